Run flow-61: clock gate copies grouped by smallest joint box
============================================================

The tree stage gives each group of up to four registers within 80 um (width
plus height) its own copy of their clock gate (``flow/cts_pre.tcl``). On run
flow-58 it cut each gate's registers in halves along the longer side until
every part met that rule. That made 4,365 gates from 350, and 2,055 of them
clocked a single register, since halving by count splits pairs that lie
close together whenever an odd register lies far away.

The stage now starts from one group per register and merges the two groups
whose joint box is smallest, for as long as a merge stays within four
registers and 80 um. On run flow-58's placed block (commit b89b7ea) that
gives 3,723 gates, 1,199 of them for one register, in 18 seconds. The rule
for a group, and so the load and slew of each copy, is the same as before.

Run flow-61 took run flow-58's placed database through the tree stage and
global routing with that change (branch commit a7ffb25 on dc0daad, the
same change as commit aa63132 on main), at 8
threads confined to 7 cores, beside run flow-58's route stage and sign-off.

.. list-table::
   :header-rows: 1

   * - point (slow corner)
     - flow-58
     - flow-61
   * - gate copies added
     - 4,015
     - 3,373
   * - tree stage, before its repair
     - -8.59 ns, 5,202 endpoints (run flow-56, the same point)
     - -8.45 ns, 4,645 endpoints
   * - tree stage, after its repair and clean-up
     - -2.15 ns, TNS -2,547
     - -1.92 ns, TNS -932
   * - global routes, stage report after repair
     - -2.50 ns, TNS -5,125, 5,844 endpoints
     - -2.71 ns, TNS -3,722, 4,137 endpoints
   * - hold, fast corner, global routes
     - -2.15 ns (189 endpoints)
     - -2.06 ns (184 endpoints)
   * - overflow, wire length
     - 0, 10.52 m
     - 0, 10.40 m
   * - descriptor band after the tree stage (100 um squares)
     - 88 to 101%
     - 83 to 101%

The total negative slack fell by a third at the tree stage and global
routing, and 1,700 fewer endpoints fail, but the worst endpoint at global
routing is 0.21 ns worse. It is again a descriptor's status gate enable,
now from ``u_lookup.desc_state[12]`` through 41 cells, among them an
``a22oi_1`` that drives 0.10 pF with 1.3 ns of slew, and the gate copy is
clocked 0.77 ns ahead of the launching register::

     1    0.100    1.300    1.077    5.451 ^ _050648_/Y (sg13g2_a22oi_1)
     ...
     4    0.316    0.086    0.224   13.610 ^ rebuffer55810/X (sg13g2_buf_16)
                   0.197    0.076   13.686 ^ u_lookup.g_desc[59].u_entry.u_status_gate.u_cell_split4/GATE (sg13g2_slgcp_1)
                                    -2.709   slack (VIOLATED)

The band gained room in most squares, but its fullest square (x 900 to 1000,
y 300 to 400 um) stays at 101%: there the flops alone fill 48% and the gate
copies 17%, since the flops of many descriptors share the square and each
gate has only one or two of its registers in it. Fewer copies alone
therefore do not relieve the router there.

A probe then set a weight of 8 on every gated clock net before global
placement (``dbNet`` weight, in a hook ahead of the placer, branch commit 7c256cf,
not in main), to pull each gate's registers together. The placer gave the same
placement as without it, to the same 3,720 groups on the global placement,
so the installed placer does not read that weight.

The change is kept, since it removes 642 cells with the same limits on every
copy. The run was not routed. What remains is the depth of the status enable
logic after the lookup's decision, and the spread of each descriptor's
registers, which the placer puts next to their read multiplexers.
