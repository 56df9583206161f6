Run flow-20: edge columns held for their own logic
==================================================

Commit 6666cf5 with two changes that were not committed, at 4 threads in a
scratch checkout, through global routing. It was run beside run flow-19 to
test whether the logic that the placer had spread into the west column and
the east region caused the overflow over the banks (run flow-18).

A hook before global placement set the 264 first-stage track flops, and the
second-stage flops, the register block, the divider and the reset
synchronizer of the register clock with four levels of their fan-in, beside
their pins in a 30 um strip along the core's west and east edges, held them
there, and blocked the rest of the two columns until global placement ended.
The placer's own regions could not serve. Its whitespace for a region is the
region's area less every fixed cell of the core, so with the banks and
halos (1.02 mm2) any region smaller than that diverged (GPL-0307), and a
region for the rest of the core left the few cells outside it oscillating
until it diverged too. With the cells stacked on one point per pin,
the placer's buffering stopped on a held cell's net (RSZ-2008), so they were
spread across the strip.

The second change, the removal of single-fanout chains of ``rebuffer``
cells after setup repair at the tree stage, took setup from -2.91 to -3.93
ns (TNS -233 to -478 ns). It was dropped, and this run's tree timing is not
comparable with run flow-19's.

.. list-table::
   :header-rows: 1

   * - 
     - flow-19
     - flow-20
   * - placed setup WNS, TNS, endpoints
     - -0.20 ns, -1.51 ns, 34
     - -0.31 ns, -1.51 ns, 32
   * - nets crossing banks 0, 1, 2, 3 (placed)
     - 344, 989, 581, 753
     - 537, 858, 546, 633
   * - overflowing gcells after five rounds
     - 8,004
     - 8,890
   * - after fifteen rounds
     - 7,497 (first attempt, one set of thirty)
     - 6,535 (ten, then five more after the router dropped the clock
       rule on a few nets)

Neither converged. The east region emptied, and the overflow column over
bank 3 grew lighter. The one over bank 1 stayed, and a new one rose over the
west strip, where the 264 track flops and their buffers stood together at
the height of their pins and sent their wires east across bank 0. With the
west column emptied, 858 of bank 1's 989 crossing nets remain, so most of
them come from channel A, between the bank interfaces and the center. The
change was not kept, and the run was
stopped in global routing. The map after five rounds (48 by 30 bins, north
up)::

          ..:....
          ..: ...
         ...: ...   ..........
           .: .. ....:=====-..
            . .... ...........
            .  ..
              .:. ..
             ..:....
         .   .=::-:.   ......             ..
         .   .++++.     -.:.         .    ..
      ....    +==-      *:-:.      ...    .:...
         .    +**=     .-....        ..   .-...
      -===    +++-     ..          ---:   .=:::
      -===    +++=     ...         ---:   .-==:
      -===    ***=    .:....       ::-:   :=--:
      :---    ***=   ..::..        ..::   .-:-:
     .=+==    *++=   :+*==::       ::..   .:--:
    ..==--    *++= ...--::.:..  .    ..   .=--:
    ..-=-=    ***=  . -:..           ..   .:...
    .:.:.-    ***= ..:+-:.....::.....:.   .=:::
    .:-=--    +++=  ..++*+:=:=:....+==-   :+==-
    ..=+-:    -::.    :=*-:=:-     -:-:   :+==-
    ..:::-    =--:    .-=-:=:-     ==#*:::=%==:
      -=-+:::.*-::    ..=-:=:+:    :=+%++*#@+-:
      -. ::...:...    ........-.   ...::::+=:..
      ..      .  .           ...   ..     :-...
      ..       .             ...          .:.
                              ..          ...
                               .           ..
                                            .
