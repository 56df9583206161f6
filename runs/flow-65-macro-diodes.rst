Run flow-65: antenna diodes at the SRAMs
========================================

Sign-off's antenna check runs ``check_antennas``, which sees of a macro only
what its LEF states. On run flow-64's GDS, where the metal and gates inside
the SRAMs are present, the kit's antenna deck in a strict form (a driver or
a diode counts only from the metal layer that joins it) found two nets into
SRAM inputs over the technology LEF's ratio of 200 on Metal4: 235 at the
link table's ``B_ADDR[0]`` and 231 at bank 3's ``A_ADDR[5]``. The kit's own
deck passes both, since it takes a net as protected when any diffusion joins
it on any layer.

Three commits answer it:

- afd7dab adds ``make check-antenna-gds``: the kit's deck, copied into the
  build folder and changed there into the strict form, on ``6_final.gds``
  with the macros merged. It first runs on two small layouts of
  ``tests/antenna_fault.py`` and must fail on a gate on a Metal4 plate of
  1000 times its area (it reads 1004.8 on Metal4) and pass on the same gate
  with a diode on Metal1. ``make signoff`` runs it beside the sign-off run.
- 1a3c876 and 21c2b3c add ``flow/macro_diodes.tcl`` to the global routing
  stage, first in ``flow/grt_pre.tcl``: the macros' keep-out becomes soft
  (the detailed placer counts a cell in a hard blockage as outside its
  rows), an ``sg13g2_antennanp`` goes on the nearest free sites outside the
  macro edge at each SRAM input pin (fixed) and beside each standard-cell
  input that an SRAM output drives (placed), on a map of the free sites of
  every row, so no cell moves. Put in after the stage's sizing, the diodes
  left the estimator's state inconsistent, and the stock repair on the
  global routes stopped with EST-0104; sourced first, the stage ran through.

Run flow-65 is the whole flow of commit 21c2b3c from an empty build folder,
at 8 threads (the route stage and the swap stage's routing at 14).

.. list-table:: Flow, slow corner
   :header-rows: 1

   * - point
     - flow-62 (5931846)
     - flow-65 (21c2b3c)
   * - tree stage, after its repair
     - -0.52, TNS -40
     - -0.52, TNS -41
   * - SRAM diodes
     - none
     - 1,688 at SRAM inputs, 368 at gates that SRAMs drive, the farthest
       11.6 um from its pin
   * - global routes, after the stage's repair
     - -0.72, TNS -327, 1,583 endpoints
     - -0.87, TNS -424, 2,014 endpoints
   * - overflow
     - 0
     - 0
   * - stock router
     - 76 minutes, 5 violations after its twelfth round
     - 52 minutes, 12 after its twelfth round
   * - route stage
     - 1 (a Metal5 short), routed again by run flow-63
     - 4 after the rounds and the antenna session (5 nets got diodes), 0
       after five nets were routed again
   * - diodes in the final database
     - 598
     - 2,483 (2,056 at the SRAMs, 427 from the antenna repairs)

The global routing stage took 23 minutes, the stock router 52 and the route
stage 18. A probe at the tree stage's database of this commit, global
routing with and without the SRAM diodes and no repair, gave -1.78 and
-1.60 ns with the same worst ``core_clk`` paths (a descriptor's hold flag
into ``free_descriptors``), none through an SRAM pin or a diode.

Sign-off at commit 21c2b3c
--------------------------

``make signoff`` ran from 06:52 on run flow-65's final database. The
verdict was SIGNOFF FAIL: 27 checks passed, drc failed, slack and
electrical open.

- ``make check-antenna-gds``: the fault layouts failed and passed as they
  must, and the deck found no marker on the GDS (0 gates over the ratio,
  31 rules, 28 minutes).
- drc: 309 NW.b1 markers (1.8 um of PWell between NWells of different
  nets) outside the macros, and 1,098 more inside their outlines in the
  deck's report, which sign-off leaves out as black boxes. The first lie
  at the right edges of bank 0, the link table and bank 2 at y 695.5 um.
  The global routing stage had made the macros' 20 um keep-out soft, so
  the SRAM diodes beside the pins, three repair buffers (two ``buf_8``, one
  ``buf_4``) and the fillers stood against the macros: 780 SRAM diodes and
  1,762 fillers lay within 3 um of a macro. The SRAMs' NWell reaches their
  edge and a cell's NWell reaches 0.24 um past its sides, and the SRAMs'
  wells are unconnected in the layout that the decks read. Every other
  rule of the decks passed.
- Setup -0.793 ns at the slow corner (477 of 33,205 endpoints, TNS
  -91.3 ns), the worst from ``u_lookup.desc_state[43]`` into a descriptor's
  status gate; +1.87 ns typical, +2.70 ns fast.
- Hold -0.0045 ns at the fast corner in both modes, one endpoint:
  ``u_lookup.u_desc_table.wdata[12]`` through a ``buf_4`` that drives 56 fF
  (the SRAM pin and its diode) to the descriptor table's ``A_DIN[12]``;
  +0.035 ns slow, +0.012 ns typical.
- Electrical: fanout 9 on ``clkbuf_leaf_936_core_clk``, as on run flow-64
  (the same tree); sign-off counts the diodes as capacitance and not as
  fanout.
- Router 0, routing, LVS, antenna, IR drop (0.18%), power (111.5 mW),
  gate-level bench and the rest passed; 104,226 cells, 8.48 m of wire.
- Own checks: ``make check-clocks`` failed on the ``core_clk`` skew
  (0.525 ns against 0.4 ns; macro leads 0.489 to 0.660 ns), the scan shift
  simulation and the four-state run passed.

A probe on the same GDS with the 2,056 SRAM diodes taken out (their cells
deleted, the wires kept; a script outside the project) made the strict deck
find 272 gates over the ratio, 254 of them first on Metal4, from 207.9 to
750.2 (median 339.1). The check therefore sees the SRAMs' gates, and the
diodes are what clears them.

Run flow-66: the hold swap
--------------------------

Commit 81a97b6 gives the swap stage a first session at the fast corner
(``EVB_STEP hold``): the block's own extraction with the capacitance at 0.85
of the rules (sign-off takes 0.88), and the driver of each SRAM input whose
hold slack is under 20 ps one drive down, kept only while the pin keeps
0.5 ns of setup slack at the slow corner. On run flow-65's routed database
it found ``A_DIN[12]`` at -7.1 ps, ``A_DIN[11]`` at +4.2 ps and ``A_DIN[0]``
at +2.4 ps, with 7.3 to 7.6 ns of setup slack. The ``buf_2`` behind
``A_DIN[0]`` went back up for slew, so two ``buf_4`` became ``buf_2`` beside
the stage's three earlier swaps.

Run flow-66 is run flow-65's build folder, copied, with the swap stage and
the final stage run again at 81a97b6 (every earlier stamp up to date). The
apply session swapped 5 cells and 24 nets were routed again, ending at 0
violations with no net over the antenna ratio. Its ``make signoff`` gave
hold met at every corner in both modes, setup -0.793 ns as before (477
endpoints), the same clock buffer's fanout, and no marker from
``make check-antenna-gds``; it was stopped in the rule decks, once run
flow-65's had shown the NW.b1 markers, which this block shares.

Run flow-67: cells kept off the macros' edges
---------------------------------------------

Commit fbc5dae makes the swap stage's apply session put a hard blockage
3 um wide round every macro, lift the fixed status of the diodes in it,
legalize (the detailed placer moves what stands in a hard blockage), fix
the diodes again, and stop with an error if any cell, fillers included, is
left in a band. On run flow-65's router database it found 783 cells in the
bands (780 SRAM diodes and 3 buffers), moved them by 7.2 um at the most,
and left 810 nets to route again; the fillers kept out of the bands. The
stage's router session then left 1 violation and 3 nets over the antenna
ratio that ``check_antennas`` names (bank 3's ``A_DIN[45]`` at 221 on
Metal2, and two gates), and commit b303646 gave that session the antenna
repair of ``flow/route_rounds.tcl`` and a second session that routes the new
diodes, as in the route stage.

Run flow-67 is run flow-66's build folder with the swap and final stages
run again at b303646. The repair put 3 diodes in, and the session that
routed them ended at 0 violations with a fourth net over the ratio
(``net44099`` into an ``o21ai_1``, 390 against 200 on Metal4). ``make
signoff`` ran on it from 09:15. Setup -0.778 ns (462 endpoints), hold met at every corner in both modes, the antenna check failing on ``net44099``, the clock buffer's fanout as before, and clocks, IR drop, LVS, routing, power and the gate-level bench passing. The rule decks passed (drc 3 of 3, 90 minutes): no marker outside the macros, where the wells deck's report holds 516 NW.b1 markers, all inside banks 1 and 3, which sign-off leaves out as black boxes. The verdict was SIGNOFF FAIL with 26 checks passed, failed on antenna (``net44099``), slack and electrical open. The own checks after it were not waited for; their figures here are run flow-65's.

Run flow-68: the antenna repair repeated
----------------------------------------

Commit 20259b8 runs the swap stage's antenna session again while it still
puts diodes in, twice with the repair and once without it at the most. Run
flow-68 is run flow-65's build folder with the swap and final stages run
again at 20259b8. The first session put 3 diodes in, the second routed them
and put 1 on ``net44099``, and the third routed it and ended at 0
violations with no net over the ratio. 2,487 diodes stand in the final
database, 2,056 of them the SRAM diodes.

Sign-off's checks ``size, placement, antenna, routing, parasitics, corners,
slack, electrical, power, constrained, exceptions, sdc, bench, lvs`` ran on
it with ``--record`` (verdict SIGNOFF PARTIAL, 12 passed, slack and
electrical open), which wrote ``runs/signoff.csv``:

- antenna: no net over the ratio; routing and LVS pass; router 0.
- Setup -0.778 ns at the slow corner (462 of 33,205 endpoints, TNS
  -90.1 ns), +1.87 ns typical, +2.70 ns fast; worst ``link_clk`` path
  +8.03 ns, ``reg_clk`` +2.80 ns.
- Hold met at every corner in both modes: +0.104 ns slow, +0.045 ns
  typical, +0.006 ns fast.
- Electrical: the same clock buffer's fanout of 9.
- Power 111.5 mW; 104,230 cells, 8.48 m of wire.

``make check-antenna-gds`` on its GDS: the fault layouts failed and passed as they must, and the deck found one SRAM input net over the ratio, in bank 0 (its two gates at 270.6, 688.5 um inside the macro, beside the pins A_CLK, A_MEN and A_BIST_MEN), at 209.2 on Metal2 against 200, and nothing else, so the check fails. Run flow-67's GDS gave the same net at 209.2 and ``net44099`` at 390.7 on Metal4, the net that ``check_antennas`` had named there. On run flow-65, with the pin diodes against the macro edges, the deck found nothing. Which of the bank's inputs it is was not traced; the diodes of run flow-65 stood nearer the pins, 780 of them moved by up to 7.2 um in the swap stage.

The rule decks, IR drop, the clock check, the gate-level bench and the own
clock report did not run on run flow-68; their figures are run flow-67's,
whose layout differs from it only by the diode on ``net44099`` and the
routes that flow-68's last router session changed.
