Run flow-58: small rebuffer strings taken out at the tree stage
================================================================

On run flow-56's global routes the worst endpoint was a descriptor's status
clock gate enable, -2.86 ns at the slow corner. Its path from
``u_lookup.seq_action_desc[1]`` carried eight ``buf_1`` rebuffer cells in
series, each driving only the next with 3 to 4 fF, about 0.8 ns in all::

     1    0.004    0.103    3.979 v rebuffer59101/X (sg13g2_buf_1)
     1    0.004    0.105    4.084 v rebuffer59099/X (sg13g2_buf_1)
     ...
     1    0.005    0.107    4.689 v rebuffer56132/X (sg13g2_buf_1)

The setup repair builds such strings on side paths and then gives up on
them. On run flow-56's tree database we first took out every rebuffer string
of three or more, whatever its cells. That took the worst slack from -2.50 to
-9.62 ns, because the strings of ``buf_8`` and ``buf_16`` cells drive long
wires to the descriptors. Taking out only strings of ``buf_1`` and ``buf_2``
cells that each drive one pin gave -2.50 to -2.15 ns there (73 cells) and
-2.32 to -1.90 ns on the global-route database (63 cells, placement
parasitics).

``flow/rebuffer_strings.tcl`` does that after the tree stage's setup repair.
Run flow-58 is run flow-56's placed database (commit b89b7ea, the same RTL
and flow) taken through the tree stage and global routing with it, at 8
threads under a lower priority beside run flow-57's detailed routing.

.. list-table::
   :header-rows: 1

   * - point in the flow (slow corner)
     - flow-56
     - flow-58
   * - tree stage, after its repair and clean-up
     - -2.50 ns, TNS -3,287
     - -2.15 ns, TNS -2,547
   * - global-route stage, after the sizing ahead of routing (placement parasitics)
     - -2.43 ns, TNS -1,876
     - -1.73 ns, TNS -1,297
   * - global routes, before the repair
     - -3.47 ns
     - -2.82 ns
   * - global routes, after slew and capacitance repair
     - -4.03 ns
     - -3.92 ns
   * - global routes, stage report after setup repair
     - -2.86 ns, TNS -6,619, 6,041 endpoints
     - -2.50 ns, TNS -5,125, 5,844 endpoints
   * - hold, fast corner, global routes
     - -2.09 ns (188 endpoints, repaired after routing)
     - -2.15 ns (189 endpoints)
   * - overflow
     - 0
     - 0

The first try also took the strings out around the repair on the global
routes. There ``remove_buffers`` crashed in the router's net removal after
the repair (``Signal 11 received`` in ``grt::GlobalRouter::removeNet``), so
the step runs at the tree stage alone and the repair on the global routes
keeps its own strings (32 cells in that try).

The worst endpoints are still the status clock gates of the descriptors, so
the enable's logic depth and the spread of the 64 descriptors remain the
cause of most of the miss.

Detailed routing
----------------

The route stage then ran in the same build folder at commit dac6d2d, whose flow
up to global routing is that of this run. There the route stage has two
stamps, so that the router's own database is kept for a resumed run, and
the second router session is bounded to nine rounds and one antenna round.
The stock router's twelve rounds ran on twelve threads, the second session
on fourteen.

.. list-table::
   :header-rows: 1

   * - point
     - flow-57
     - flow-58
   * - router, first pass, after 12 rounds
     - 193
     - 154
   * - antenna check after it
     - 69 violations, 151 diodes
     - 87 violations, 142 diodes
   * - router, after the antenna round's 12 rounds
     - 307
     - 264, with 2 nets still over the antenna ratio
   * - time of the stock route step
     - 3 h 40 min
     - 4 h 42 min
   * - second session, after its first round
     - 114
     - 110
   * - second session, after nine rounds
     - 36
     - 102

The stock step took an hour longer than run flow-57's. Its first pass took
2 h 56 min and the antenna round's pass 1 h 31 min, while run flow-59's
placement, tree stage and global routing ran beside it on three of the 15
cores.

Of the 264 violations after the antenna round, 205 lie in the descriptor
band (x 800 to 1400 um, y 100 to 400 um), and 84 of the 107 after the
second session's sixth round.

The second session ended its nine rounds at 102 violations in 31 minutes.
Round 3 gave 107, rounds 4 to 7 stayed there and round 8 gave 102. Two nets
were still over the antenna ratio, so its antenna round took the fillers
out, put 3 diodes in and the fillers back, and routed again. The count then
rose to 271 after the first round and stood at 204 from the third to the
seventh, so the antenna round cost about 100 violations for 2 antenna nets.
The run was stopped during that round. The route stage wrote no stamp, and a
resumed run starts its second session again from the stock router's database
(264 violations, 2 antenna nets).
Route stage resumed, and the whole sign-off
-------------------------------------------

The counts of the stopped antenna round doubled in every class in its first
round (Metal2 spacing 25 to 50, Metal2 shorts 38 to 76, Metal5 shorts 27 to
54) while the wire length stayed the same, which points at the router
counting again what its earlier call in the same session had found. At
commit dc0daad the route stage therefore writes its database after the
second session's nine rounds, puts the diodes in with the fillers lifted
and writes again, and routes the diodes' nets in a new session.

The resumed run started again from the stock router's database (264
violations, 2 antenna nets) at 14 threads. Its rounds repeated those of the
stopped run (110, then 107, then 102 after nine rounds). The antenna check
found 2 nets over the ratio and the new session started at 169, stood at
102 from its third round, and ended its nine rounds there with one net
still over the ratio. The route stage took 86 minutes, fill and the final
database 8 more, and ``make signoff`` (commit dc0daad) 2 h 13 min for
``signoff run`` and 11 minutes for the project's own checks.

.. list-table::
   :header-rows: 1

   * - sign-off item (slow corner unless named)
     - flow-54 (commit 1488adb, the RTL before the defect fixes)
     - flow-58 (commit dc0daad)
   * - setup
     - -1.253 ns, 1,225 endpoints, TNS -438 ns
     - -2.625 ns, 5,138 of 33,711 endpoints, TNS -3,587 ns
   * - setup, typical and fast corners
     - +1.27 and +2.20 ns
     - +1.57 and +2.49 ns
   * - hold
     - met at every corner (+0.002 ns fast)
     - -0.002 ns at the fast corner, one SRAM data pin
   * - router's checker, routing check, LVS
     - 0, pass, pass
     - 102, 98 violations with 34 shorts, 23 shorts
   * - the kit's decks
     - 0 of 862 rules
     - 21 violations of 4 rules, at the router's errors
   * - antennas
     - none
     - 1 net (ratio 430.76 against 200)
   * - slew and capacitance
     - 60 and 15 pins
     - 9 and 2 pins (the slew misses at the link table's and bank 1's data-in)
   * - clock slew at register pins (typical)
     - 151.46 ps at one pin, against 150
     - met
   * - core_clk skew over all registers (own report)
     - 0.678 ns
     - 0.651 ns
   * - standard-cell area, wire length, power (typical)
     - 1.818 mm2, 9.21 m, 110.9 mW
     - 1.872 mm2, 8.72 m, 113.2 mW
   * - verdict
     - SIGNOFF FAIL, 26 passed
     - SIGNOFF FAIL, 21 passed

The verdict line and the target's own summary:

.. code-block:: text

   SIGNOFF FAIL evb (not signed off): 21 passed; failed: structure, routing, antenna, drc, lvs, clocks, record; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults

Of the failed checks, ``clocks`` failed only on the stale pending row of
run flow-54's clock slew, which is now removed, ``record`` on the figures of
run flow-54 in ``runs/signoff.csv``, now written again from this block, and
``structure`` on ``strag_tuser``, an output that the RTL holds at 0 since
the straggler changes, now listed with its reason (the structure check then
passes, run alone on this database at commit 4341afe). Routing, LVS and the
kit's decks fail on the router's errors in the descriptor band, and the
antenna check on one net.

Of the 5,138 failing setup endpoints, 2,547 are clock gate enables of the
descriptors (TNS -2,319 ns). The worst path runs from ``ap_select[3]`` to a
copy of descriptor 57's chain gate, and most of its 9.6 ns lies in small
cells that drive long routed nets::

     7  202.7510    1.0345    0.9137    4.5838 v place51523/X (sg13g2_buf_1)
     1  102.0054    1.8282    1.5855    6.4139 v _065581_/Y (sg13g2_nand4_1)
     8  187.1629    0.9579    0.8242   10.0112 v fanout57390/X (sg13g2_buf_1)
     8  216.5914    1.3552    1.2599   13.2036 ^ fanout57351/X (sg13g2_buf_1)
                                       -2.6247   slack (VIOLATED)

Sizing those drivers on the routed block would recover much of that path,
which is the work of an ECO stage. The flow's ECO (``make eco``) routes the
whole block again, which took hours and added router errors on run flow-43.
A probe outside the flow read the final database with sign-off's slow SPEF
(-2.62 ns, TNS -3,586 ns, as sign-off found) and ran the setup repair with
sizing and pin swaps alone. The repair stopped with ``Signal 11 received``
before its first move, with and without placement estimates loaded under
the SPEF, so the gain of sizing is not measured.

The gate-level bench on the final netlist, sign-off's ``gatesim``, passed
all 24 of its runs, and its four ``saturation`` runs printed a bucket
decision of 5 cycles, a release read of 4 and 1000 writes and reads per
1000 cycles, as the bench on the RTL did. Its cells have no delays.

``make signoff`` ran every check and then failed, as the target must on a
failing sign-off. After the verdict the clock report failed on the skew of
``core_clk`` (0.651 ns at the slow corner) and the lead of the link table's
clock pins (0.444 ns), its fault check failed on the placed block as it
must, the scan shift simulation passed through all eight chains and the
four-state run passed. The target ended with exit status 2:

.. code-block:: text

   signoff: verdict 'SIGNOFF FAIL', 4 pending rows, failed: signoff-run check-clocks verdict
   make: *** [Makefile:316: signoff] Error 1
