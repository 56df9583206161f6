Run flow-50: one clock tree a root, bank stacks apart, an antenna round
======================================================================

Run flow-50 is the whole ``make signoff`` with ``NUM_CORES`` at 8 on commit
c73d8ae, whose flow inputs are those of commit 6b1ab68, from an empty build
folder. It changes three things against run flow-47: the clock tree builder
no longer puts the gate copies on a macro tree of their own, the bank stacks
stand on every eighth strap with the VSS rows halfway between the VDD rows,
and one antenna round follows detailed routing. A first run of the same
flow inputs (flow-49) reached the whole sign-off on an earlier machine and
was lost with it before anything was recorded, so every figure below is
from run flow-50.

Clock tree
----------

On run flow-47's tree the builder had put every sink that is not a
register's clock pin on a macro tree of its own, balanced apart from the
registers: the gate copies and the SRAMs, 4,183 sinks on ``core_clk`` and
456 on ``link_clk``, clustered in fours within 1,569 um. Its leaf nets
spanned up to 1,474 um. One of them, ``clknet_8_85_0_core_clk``, ran 400 um
to leaves beside bank 0 and took 0.536 ns of leaf delay, and that is where
the hold misses at the scan hops into ``desc_head`` came from.

The builder now runs with ``-no_insertion_delay``, which gives each root one
tree and clusters the gate copies with the registers, eight within 50 um. The
SRAMs get their early taps after the build as before. Figures at the tree
stage, on placement parasitics at the slow corner (``flow/report_clocks.tcl``
on ``4_cts.odb``; run flow-47's from its tree database):

.. list-table::
   :header-rows: 1

   * - tree stage
     - flow-47
     - flow-50
   * - ``core_clk`` insertion min / mean / max (ns)
     - 2.352 / 2.677 / 3.302
     - 2.352 / 2.656 / 2.889
   * - ``core_clk`` skew over all registers
     - 0.949 ns
     - 0.537 ns
   * - ``link_clk`` skew
     - 0.469 ns
     - 0.434 ns
   * - ``reg_clk`` skew
     - 0.008 ns
     - 0.008 ns
   * - macro leads
     - 0.74 to 0.82 ns
     - 0.68 to 0.77 ns
   * - setup before / after the tree stage's repair
     - -8.33 / -0.39 ns (TNS -12,490 / -39.4 ns)
     - -7.05 / -0.46 ns (TNS -8,571 / -14.9 ns)
   * - hold buffers at the fast corner
     - 1,202 (1,180 endpoints)
     - 254 (258 endpoints)

The skew that is left is the gate's own delay. The 200 latest registers are
all gated, at 2.70 to 2.89 ns, while most free registers lie between 2.40
and 2.70 ns.

Two other settings were tried on run flow-47's placed block and not taken.
``-balance_levels`` gave a byte-identical tree database. A macro tree of its
own with ``-macro_clustering_size 8 -macro_clustering_max_diameter 50``
gave a ``core_clk`` skew of 0.542 ns and ``link_clk`` 0.378 ns, but setup of
-0.58 ns (TNS -82 ns) after the stage's repair and 551 hold buffers.

Bank stacks
-----------

Run flow-48 traced run flow-47's Metal5 shorts over the banks to the VDD and
VSS stack rows of neighbouring straps, which shared one gcell row with their
pads in different columns. The global router counted more tracks there than
ran straight across a bank. Each bank now keeps the stacks of every eighth
strap, with the VSS rows four straps from the VDD rows. The floorplan stage
stops if any kept VDD and VSS rows of a bank stand less than 10 um apart.

.. code-block:: text

   Grid: u_buffer.u_bank1.u_sram VDD, 68 straps with stacks, 9 kept
   Grid: u_buffer.u_bank1.u_sram VSS, 68 straps with stacks, 8 kept
   Grid: u_buffer.u_bank1.u_sram, closest kept VDD and VSS rows 39.34 um apart
   Grid: 4280 via shapes removed from the bank stacks, 616 kept

Antenna round
-------------

One antenna round now follows detailed routing. Its diodes had found no room
beside the fillers in run flow-36, so the repair takes the fillers out,
places the diodes and puts the fillers back before the router runs again.

.. code-block:: text

   [INFO GRT-0012] Found 103 antenna violations.
   [INFO GRT-0015] Inserted 188 diodes.
   [INFO DPL-0001] Placed 219240 filler instances.

Global and detailed routing
---------------------------

.. list-table::
   :header-rows: 1

   * - global route
     - flow-47
     - flow-50
   * - Metal5 resources (gcell tracks)
     - 980,290
     - 982,343
   * - overflow after the rip-up rounds
     - 0
     - 0
   * - wire length
     - 11.31 m
     - 10.86 m
   * - WNS / TNS before the stage's repair (ns)
     - -2.28 / -1,431
     - -3.77 / -405
   * - after ``repair_design``
     - -4.62 / -4,077
     - -5.21 / -3,237
   * - at the end of the stage
     - -2.26 / -1,030
     - -1.31 / -280

The detailed router ran its twelve rounds in 1 h 23 min at twelve threads,
the antenna round included:

.. code-block:: text

   rounds 0 to 11      57818 25907 24812 1798 455 278 233 206 182 159 112 42
   after the diodes     7602 1697 1425 298 164 128 127 122 122 116 70 44

After the fifth round 163 of the 278 violations were Metal5 shorts over the
banks (bank 1: 92, bank 2: 43, bank 3: 19, bank 0: 9), against 692 of 743 on
run flow-47. The 44 left at the end are 35 Metal5 shorts, 34 of them over the
banks, 8 Metal2 shorts and one Metal2 spacing. Each group of shorts is one
wire that jogs across its neighbours against Metal5's direction, at an x on a
grid of 2.28 um. Their cause is not settled. About half lie within 10 um of a
pad row, and most of the others in gcell rows that carry 12 to 15 nets on
their 17 tracks.

Two further steps were tried on this block afterwards:

- Metal5 over the banks at a region adjustment of 0.30 in the global router
  (a branch of the global-route stage, run flow-51) took Metal5's resources
  from 982,343 to 928,107 gcell tracks. The rip-up rounds then ended with 135
  overflowing gcells, most at the west edges of banks 1 and 2, and 12.52 m of
  wire (10.86 m before). It was stopped there and not taken.
- The detailed router started again from this run's routed database, at
  twelve threads and up to thirty rounds, left 2 violations after its first
  round and none after its eighth, in 12 minutes:

  .. code-block:: text

     rounds 0 to 7       2 2 2 2 1 1 1 0

  The route stage now runs it as its last step (commit a9679e6), in run
  flow-52.

Sign-off
--------

The whole ``signoff run`` took 79 minutes, most of it in the kit's rule
decks:

.. code-block:: text

   SIGNOFF FAIL evb (not signed off): 22 passed; failed: clocks, record; open: routing,
   antenna, drc, lvs, slack, electrical; not applicable: frozen, rebuilt, levels, faults

The clock check passed on its own items (clock slew 140 ps worst, port
register skew 0.256 ns) and failed only because its pending row had nothing
left under it. The record check failed the same way. Its figures were within
2% of ``runs/signoff.csv``, which a record run (``--record --only``, its own
``--out``) beside the whole run had written from this database. Both rows are
removed.

.. list-table::
   :header-rows: 1

   * - check
     - flow-47
     - flow-50
   * - setup, slow corner
     - -3.25 ns (5,629 endpoints, TNS -4,378 ns)
     - -3.65 ns (5,409 endpoints, TNS -4,509 ns)
   * - setup, typical and fast
     - +0.77 / +1.69 ns
     - +1.53 / +2.29 ns
   * - hold, functional mode (slow, typical, fast)
     - -0.28 / -0.33 / -0.33 ns
     - +0.059 / +0.029 / +0.007 ns
   * - hold, shift mode
     - the same as functional
     - -0.006 ns typical, -0.043 ns fast, one endpoint
   * - router's checker
     - 231
     - 44
   * - sign-off's routing check
     - 149 shorts
     - 1 short, 1 Metal2 spacing
   * - the kit's decks
     - 6 (Metal5 width and space)
     - 1 (M2.b at 348.00, 266.52 um)
   * - LVS
     - 29 shorts
     - 1 short
   * - antenna
     - 108 nets
     - 15 nets
   * - clock slew, typical corner
     - 220 ps at 7 pins
     - 140 ps worst, passed
   * - electrical, slow corner
     - slew 296, capacitance 51, fanout 2
     - slew 204, capacitance 43, fanout 1
   * - static drop
     - 0.155%
     - 0.167% (2.01 mV)
   * - power
     - 121.5 mW (clock 56.1 mW)
     - 110.4 mW (clock 46.6 mW)
   * - routed wire
     - 9.65 m
     - 9.23 m

The worst setup path now runs from the lookup's ``free_pick[0]`` register
through a ``sg13g2_buf_1`` (``fanout49717``) that drives 455 fF and an
``inv_1`` that drives 303 fF of routed wire, 2.05 and 2.87 ns, to
``free_at_head``. Both pins are in the electrical check's capacitance list.
The global-route stage ended at -1.31 ns against run flow-47's -2.26 ns, so
the loss lies in the routed wires of such nets, which no repair after global
routing sees. Sizing these drivers on the extracted parasitics is the next
step for setup. The one hold miss is in the shift mode, from the
``stragglers_sent`` counter into ``axil_rdata[17]``; the hold repair runs in
the functional mode only.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-clocks`` on the final database and SPEF
     - fails on ``core_clk`` skew at the slow corner: 0.705 ns (2.352 to 3.057 ns, mean 2.713 ns); 0.331 ns at the fast corner; ``link_clk`` 0.368 and 0.184 ns, ``reg_clk`` 0.012 ns; macro leads 0.72 to 0.80 ns at the slow corner
   * - ``make check-clocks-fault``
     - fails on the placed block as it must (``core_clk`` skew 38.1 ns without a tree)
   * - ``make scan-sim`` on the final netlist
     - passes: all eight chains shifted, 0 mismatches, 161 s of simulation
   * - ``make xsim``
     - passes: 4,131 core cycles, no control output unknown

The gate-level bench of sign-off printed, for each of its four seeds, a
bucket decision of 5 cycles, a release read of 4 cycles and 1,000 writes and
1,000 reads per 1,000 cycles.

Not run
-------

No release run, ``make views`` or views check was run on this block. The
kit's density rules were not checked. The picture in the README is this
run's, drawn by the commands of ``make picture-routed`` on its final
database, since the target itself would have rebuilt the route stage after
commit a9679e6.
