Run flow-22: Metal5 over the banks in global routing
====================================================

Scratch sessions on run flow-19's placed database and tree, at 2 and 4
threads, with the committed ``flow/fastroute.tcl``. They were run to find why
the global router gave Metal5 over bank 1 capacities of 0 to 7 tracks a gcell
edge, where the layer has 17 tracks in a 7.2 um gcell and the bank leaves it
free except for the via stacks on every fourth strap (run flow-18).

Cause
-----

The router's resource table with every signal net removed, for four
versions of the placed block, read the cause off directly::

    version                          Metal5 original   Metal5 derated
    as placed                                973,082          854,243
    via stacks over the banks removed        974,560          855,652
    bank supply pins disconnected            973,082          854,243
    the four banks removed                 1,130,573          995,119
    TopMetal1 added to the range           1,108,059          973,810

The banks alone took 157,000 gcell tracks of Metal5, which is all of the
layer over them. The router treats the top layer of its range as closed over
a macro that obstructs the layer below it, and the banks obstruct Metal1 to
Metal4. With Metal5 as the top layer, no signal could cross a bank, so every
crossing net overflowed, and the overflow spread onto Metal2 to Metal4 beside
the banks. The earlier finding that the stacks changed Metal5's capacity by
0.7% (run flow-18) was right for the same reason: the stacks sat on tracks
that the router had already closed.

Fix
---

``flow/grt_pre.tcl`` gives the global router Metal2 to TopMetal1, with a
layer adjustment of 1.0 on TopMetal1, so TopMetal1 carries no signal and
Metal5 is no longer the top of the range. ``flow/fill_cells.tcl`` sets the
range back to Metal2 to Metal5 ahead of detailed routing. The stacks over the
banks still take about 22,000 gcell tracks, mostly in the gcell rows that a
stacked strap touches.

Global routing of flow-19's tree (``global_route`` alone, without the
stage's sizing and antenna repair, 4 threads):

.. list-table::
   :header-rows: 1

   * - 
     - flow-21 (Metal5 on top)
     - flow-22 (TopMetal1 added, no capacity)
   * - overflowing gcells after ten rounds
     - 6,583
     - 519
   * - after twenty rounds
     - not run
     - 196
   * - total overflow after ten rounds
     - 9,928
     - 854
   * - total overflow after thirty rounds
     - not run
     - 178 (Metal4 102, Metal5 74, Metal3 2)
   * - guides on TopMetal1
     - 
     - 0
   * - wire length
     - 
     - 13.12 m

The final report::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          475316        316571           66.60%             0 /  0 /  0
    Metal3          678706        448245           66.04%             1 /  0 /  2
    Metal4          674069        285481           42.35%             0 /  2 / 102
    Metal5          973810        424195           43.56%             1 /  1 / 74
    Total          2801901       1474492           52.62%             2 /  3 / 178

The overflow left after twenty rounds stood over bank 1, in the gcell rows
of the stacked straps, where bank 1's 854 crossing nets meet them. The map
after twenty rounds (48 by 30 bins, north up)::

              =                            :
              -                            :
              %-=-     -=                  -
              #==-                         -
              -:-:                         :
              #==-                         -:
              #*=-                         =:
              --=-
              *-=-                         =
              *-=-                         -
              *-=-    ##                   -
              -   *-: @%                   -
              =                            =
              -:::                         :
              -                            -
                :-    #:                  :

Not checked here: timing on these routes, and detailed routing. Both come
from the first full pass on this commit.
