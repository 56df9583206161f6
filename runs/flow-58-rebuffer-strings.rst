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