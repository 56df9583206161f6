Run flow-18: via stacks on every fourth bank strap
==================================================

Global routing of commit 1412ecd's grid on the tree of run flow-16 (flow-14's
placement), at 4 threads in a scratch build folder. The grid change was
applied to that database by ``flow/bank_stacks.tcl`` alone, and the stage ran
through ORFS's ``do-5_1_grt`` with the committed hooks.

Run flow-14 had found that the via stacks from each turned bank's Metal4
straps to the TopMetal1 stripes closed 45% of the bank's height to Metal5,
the only layer that crosses a bank. The straps of one supply are joined
inside the macro, so only every fourth strap of each supply keeps its stack
now. ``flow/report_bank_tracks.tcl`` on the floorplan::

    macro                                  orient    height  shapes    blocked   free
    u_buffer.u_bank0.u_sram                   R90   784.5um     306     88.4um    89%
    u_buffer.u_bank1.u_sram                  R270   784.5um     306     88.4um    89%
    u_buffer.u_bank2.u_sram                   R90   784.5um     306     88.4um    89%
    u_buffer.u_bank3.u_sram                  R270   784.5um     272     88.4um    89%

``check_power_grid`` still reports every shape of VDD and VSS connected.

Overflowing gcells after each five rip-up rounds:

.. list-table::
   :header-rows: 1

   * - rounds
     - flow-14 (all stacks)
     - flow-18 (every fourth)
   * - 5
     - 12,767
     - 8,683
   * - 10
     - 10,160
     - 6,230
   * - 15
     - 11,050
     - 5,928
   * - 20
     - 10,780
     - 6,567
   * - 25
     - (stopped)
     - 9,288

The overflow fell by about 40% but did not converge, and the run was stopped
after the router's thirtieth round, when it dropped the clock's non-default
rule and began another thirty. The map after ten rounds (48 by 30 bins, north
up) still has its columns over banks 1 and 3::

                :.                                  
                :.                                  
                ..                                  
                ..                                  
                ... .                               
               .... .                               
                ...                                 
                .-.                                 
              . :*.    ..          . .    ..        
         .    +=+*                   .    .....     
         .    ***=      .          ...    .....     
         .    ###+     ..   .        .    .:...     
         .    ###+                 ....   .:--:     
         .    ***=                 ...    .=--:     
         .    ###+                   .    :***=     
      ....    ###+                 ::-:   :***-     
      ....    ###+                 --::   :###=     
         .    ###+                 :::.   :###=     
         .    ###+                 ..:.   :###=     
      ....    ###+    .       .    ....   :###=     
      ....    ***=    .            -:::   :###=     
        ..    ***=                 :.--.::-###=     
         .    +++=                 ..+***+%@**=     
         . . .=.:=---:-.     :+-===+-*##*#%#::.     
         .   .. .:......     .:....:..::::-....     
                                           .        
                                                    
                                                    
                                                    
                                                    

The stacks are not what the global router sees as full. Its Metal5 resources
over the whole die differ by only 0.7% between all stacks and none (967,458
against 974,376 track segments, counted on this database with all but 200
nets removed), since it takes from a gcell edge only the tracks that a pad
crosses. So the drop against flow-14 probably comes mostly from the other difference
between the two databases, flow-16's hold repair in sessions of one corner,
which left 2,364 hold buffers where flow-14 had spent 3,160 rounds on the
register block. The freed tracks are still real for the detailed router.
Over bank 1 the report also lists gcell rows about 22 um apart with no
capacity at all, which do not line up with the remaining stacks. Their cause
was not found.

What overflows is the demand. Counted on the placed database of run flow-19,
27,000 um2 of named lookup flops and 14,000 um2 of logic without a name stand
west of bank 1, and 29,000 um2 of logic without a name, 16,500 um2 of
counters and 10,700 um2 of source slices east of bank 2. All of it talks to
the center across a bank.

The first full pass (run flow-19) therefore keeps the overflow and goes on to
detailed routing, and the next placement holds the edge columns for their own
logic (run flow-20).
