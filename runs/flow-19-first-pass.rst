Run flow-19: the first full pass
================================

``make signoff`` at 8 threads in a fresh clone with an empty build folder,
started at commit 1412ecd (the thinned bank stacks) and carried to commit
b9105f5 as the run found faults in the global-route stage. Each restart
reran only the stages whose inputs had changed, so every stage ran once on
the inputs of b9105f5. It was stopped in global routing's antenna repair,
and the pass went on from its tree stage in run flow-21.

Placement and clock tree
------------------------

Synthesis gave 63,582 cells (13,718 flip-flops, 350 clock gates), and the
floorplan the same die as before, 2428.8 by 1518.0 um with a core of 2393.3
by 1478.0 um at 53.2%.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - TNS (ns)
     - endpoints
     - hold
   * - placed, ideal clocks
     - -0.20
     - -1.51
     - 34
     - 
   * - tree built, after the taps
     - -3.34
     - -945
     - 
     - 
   * - after setup repair
     - -2.33
     - -226
     - 
     - 
   * - after hold repair (slow corner alone)
     - -2.44
     - -383
     - 767
     - +0.04 fast, +0.05 slow, 1,848 hold buffers

Global routing
--------------

The stage failed three times before it ran through:

- After fifteen rip-up rounds the router still overflowed in 7,497 gcells,
  at about three minutes a round, and was heading for a second set of
  thirty. Rounds were limited to ten.
- After each set of ten it dropped the non-default rule of a few clock nets
  and began another set, four sets in half an hour. The rule is now taken
  off every net before the stage (818 nets).
- With the overflow allowed in the main route, the incremental route after
  power recovery stopped with GRT-0116, since every ``global_route`` call
  sets that flag afresh. A wrapper now passes ``-allow_congestion`` to each
  call of the stage.

The route that went through overflowed in 6,583 gcells after ten rounds
(4,639 horizontal, 1,944 vertical), with 9,928 tracks of overflow in all:
3,795 on Metal3, 3,023 on Metal5, 2,117 on Metal4 and 993 on Metal2. Sizing
ahead of the route took setup from -2.44 to -2.12 ns (TNS -117 ns, placement
parasitics). The antenna repair then found 1,074 violations, added 256
jumpers and 1,048 diodes, and its first incremental route was still running
47 minutes later, when the run was stopped. Antenna repair is left out of the
stage for now (commit 51725ba). The final map (48 by 30 bins, north up) keeps the
columns over banks 1 and 3 and the band west of the link table::

               :-:   .
               -=:   .
               .-:  ......
               .::    *#+:
               .::  . ....
               .:.
               :-..
               :::.
              .:-+.                  .    ..  .
         .    --++                   . ....-::.
         .    +++=      .          ...    .---:
         .    +++=     ..            .    .:...
         .    ***+                 ....   :***=
         .    ###+                 ...    .=++-
         .    ###+                   .    :***=
         .    ###+                 ....   :***=
      ...     %%%*                 :...   -###=
      ....    ###+                 ..:.   :***=
         .    ###+                 ..:.   :###=
         .    ##%#--=--.....  .    :..    :###=
         .    ==+***#*@*.--.       :...   :#**=
        ..    =-=-    :-:==:...    ..=::-.=*--:
         .    =---    :-.--.        .+=-=-+#--:
         .    ...%====#+.--.  ..... :+%###@#:
         .    . .:-----.....  .    ...::::-..
    
    
    
    
    

Not reached
-----------

Detailed routing, the final database and GDS, the hand-off views and the
whole sign-off run were not reached in this run. Run flow-21 continued the
pass from a copy of its build folder.
