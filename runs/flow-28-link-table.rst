Run flow-28: where the global routes of the tree overflow, and the link table
============================================================================

Scratch sessions at 2 and 3 threads on the databases of commit de299a0 (run
flow-24's build), with the committed ``flow/fastroute.tcl``, TopMetal1 in the
range at no capacity, the clock nets' non-default rule taken off as the flow
does, and thirty rip-up rounds with ``-allow_congestion``. Global routing
alone was run, without the stage's sizing or antenna repair. Two floorplans
with the link table moved were placed in clones of that commit
(``make place`` at 3 threads).

Cause
-----

The placed block routes cleanly. The same router on the database after the
tree stage (tree, macro taps and 1,848 hold buffers) does not:

.. list-table::
   :header-rows: 1

   * - database
     - overflowing gcells after 10 rounds
     - after 20 rounds
     - total overflow after 30 rounds
     - wire length
   * - placed (``3_place.odb``)
     - 93
     - 2
     - 0 (after 20 rounds)
     - 10.28 m
   * - after the tree (``4_cts.odb``)
     - 470
     - 211
     - 198
     - 13.11 m

Comparing the two routes net by net, the tree's own nets account for about
50,000 more gcell guides, and the signal nets that both databases share for
146,000 more, because the rip-up rounds detoured them: single two-pin nets went
from 9 guides to 260 and more. After ten rounds the overflow sat in one hot
spot at the link table's north-west corner (x 660 to 1060 um, y 456 to
507 um), as in run flow-24. In that window the clock nets' guides went from
478 to 2,351 and the signal nets' from 4,807 to 6,128. The clock nets there
are mostly the subtrees of the descriptors' ``chain_clk`` gates (144 of the
264 clock nets in the window): each gate clocks 27 flops of its descriptor
(mask, chain head and page count), which placement spreads over up to
500 by 350 um between channel A and the center region.

The link table sat at the bottom of the center region, pins north. It closes
Metal1 to Metal4 over 403 of the region's 875 um, so every vertical net
between the south band and the center had to pass through the 236 um gap on
either side of it, and Metal5, the only layer over the table, runs east to
west.

Fix
---

``flow/macros.tcl`` now puts the link table at mid-height of the center
region, pins still north, so that the bottom of the region is open for
vertical routes. Two placements were compared with the table at mid-height:

.. list-table::
   :header-rows: 1

   * - link table
     - overflowing gcells after 10 rounds
     - after 20 rounds
     - rounds to no overflow
     - wire length
   * - bottom, pins north (as run flow-24)
     - 93
     - 2
     - 20
     - 10.28 m
   * - mid-height, pins north
     - 115
     - 3
     - 22
     - 9.88 m
   * - mid-height, pins south
     - 88
     - 13
     - 21
     - 11.67 m

With the pins north the wire is 4% shorter. With the pins south the allocator
is pulled under the table, and the wire grows by 14%. The committed floorplan
is the first.

After the tree
--------------

The clone with the table at mid-height was taken through the tree stage
(``make cts`` at 3 threads, 31 minutes for the tree) and routed the same way:

.. list-table::
   :header-rows: 1

   * - after the tree
     - link table at the bottom (run flow-24's database)
     - link table at mid-height
   * - hold buffers (fast corner)
     - 1,848
     - 1,037
   * - setup WNS with the tree, slow corner
     - -2.44 ns
     - -1.53 ns
   * - overflowing gcells after 10 rounds
     - 470
     - 429
   * - after 20 rounds
     - 211
     - 246
   * - total overflow after 30 rounds
     - 198
     - 182
   * - wire length
     - 13.11 m
     - 12.03 m

The wire is 8% shorter and the tree stage is better on both setup and hold,
but the overflow is not gone. The hot spot at the link table is gone, and new
ones stand at the descriptor table's pin face in the north band, at the
bucket table, and along the center region's east edge by bank 2. Counted in
gcell guides, the signal nets that both databases share grow by about 19%
from the placed block to the tree in either floorplan, more than the tree's
own nets add, so most of the growth is the rip-up rounds' detours around the
hot spots that the tree's nets create. Overflow stays on Metal4 and Metal5
(90 and 87 of 182), with Metal2 and Metal3 at 58% and 60% use after their
derating.

What was not judged
-------------------

The detailed router was not run on either database. The gated clock trees of
the descriptors remain the candidate for the next change: their flops could be
kept together by placement, which was not tried.
