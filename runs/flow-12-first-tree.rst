Run flow-12: first clock tree and global route
==============================================

The new stages of commit b1a7c6c (clock tree with the early taps, repair,
sizing ahead of global routing, global routing) were run with ORFS at 8
threads in a scratch build folder, starting from the placed database of run
flow-11 (commit c78d8ae, a fresh clone). The same tree stage was also run on
the placed database of run flow-13 (commit 4fab979). Neither reached detailed
routing: global routing overflowed and was stopped.

Clock tree
----------

The stock builder made 4,056 clock buffers. The gated branches are two to
four buffers deep below their clock gates. ``flow/clock_taps.tcl`` then hung
every macro on its own buffer and moved the divider up the tree. Its report
(``flow/report_clocks.tcl``) on the tree after repair, flow-11's netlist::

    clock       sinks     min    mean     max    skew  limit    (slow corner)
    core_clk    12351   2.519   2.730   3.042   0.523    0.4 FAIL
    link_clk     1258   1.530   1.615   1.773   0.243    0.4 ok
    reg_clk        94   3.880   3.910   3.930   0.049    0.4 ok
    macro clock pins: lead 0.728 to 0.782 ns on the core_clk mean

At the fast corner the macro lead is 0.32 to 0.40 ns and the core_clk skew
0.40 ns. The taps put the reg_clk registers 0.11 ns after the core_clk mean,
but after repair they are 1.18 ns after it, which has not been traced yet.

Timing after the tree
---------------------

::

    flow-11 netlist                      flow-13 netlist
    after the taps   wns -3.77  tns -3055   wns -4.63  tns -882   (setup, slow)
                     hold -2.62              hold -2.85
    after repair     wns -11.16 tns -1750   wns -11.09 tns -2084
                     hold -0.45              hold -1.13
    hold buffers     3,060                   3,437

Three causes were read from the paths:

* Legalization after the tree moved every cell by 7.7 um on average (at most
  344 um) and added 11% of wire length, and the legalization after the hold
  buffers another 6.4 um and 9%. Placement density 0.80 had left no room
  for 4,000 clock buffers. The worst path after repair is the error
  counter's 32-bit increment, whose gates were spread apart (0.6 to 1.0 ns
  each on nets of 40 to 70 fF).
* Clock gates: a gate's clock pin arrives about 0.95 ns before its flops,
  because its branch is built below it. The enables come from the L4
  decision late in the cycle, so the descriptors' status gates miss by
  3.8 ns. A trial that split each gate into copies of eight flops each (960
  copies) was worse (-7.97 ns before repair), since each enable then drove
  four gates far apart, and was dropped.
* The 0.7 ns macro lead costs the bank address paths as much (-1.9 ns at
  bank 1's ``A_ADDR``).

Sizing-only setup repair ahead of global routing brought flow-11's netlist
from -11.16 to -5.07 ns (TNS -634 ns) in 14 minutes.

Global routing
--------------

Two attempts, both on flow-11's netlist, with layer adjustments of 0.65,
0.5, 0.15 and 0.15 (Metal2 to Metal5) and of 0.35, 0.25, 0.1 and 0.1. Both
still overflowed after 30 rip-up rounds (about 2 minutes each). The router
then took the non-default rules off clock nets and began again, and was
stopped. ``scan_en`` was routed as one net of 14,055 pins: it is a constant
in the functional SDC, so placement's repair had never buffered it.

The congestion report after 20 rounds (second attempt, gcells of 7.2 um,
both directions, capped at 10,000 entries each) shows overflow over most of
the logic, worst in the lookup's region west of the descriptor table and over
banks 1, 2 and 3, where only Metal5 is free.

Fixes that followed
-------------------

* ``scan_en`` gets its own fanout repair at placement (2,535 buffers in a
  trial on flow-11's placement, 50 s).
* Placement density 0.70 instead of 0.80, for room for the tree and the hold
  buffers and for routing.
* Global-route adjustments stay at the second attempt's 0.35, 0.25, 0.1
  and 0.1, which leave the router the most room of the two.

Run flow-14 took these. Not done here: detailed routing, GDS and the whole
sign-off run. The clock gate enables and the macro lead against the address
paths need design work.
