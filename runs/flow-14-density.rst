Run flow-14: placement density 0.70, scan enable tree, reg_clk tree
===================================================================

``make place``, ``make cts`` and ``make grt`` of commit 47c6468 at 8 threads
in the project's build folder, after the fixes that run flow-12 called for:
a fanout repair of ``scan_en`` at placement, placement density 0.70 instead of
0.80, the ``axil_clk`` port buffer lifted off the clock mux while the tree is
built, and global-route adjustments of 0.35, 0.25, 0.1 and 0.1.

Placement
---------

::

    wns max -0.35
    tns max -4.35
    worst setup path to core_clk    -0.346 ns
    worst setup path to link_clk     8.227 ns
    worst setup path to reg_clk      4.066 ns
    worst setup path to axil_clk     9.425 ns
    Failing setup endpoints: 53

Against flow-13 (density 0.80) the worst slack is 0.15 ns lower, still within
the -0.43 ns of the placement target. The picture in the README is this
placement.

Clock tree
----------

The reg_clk registers now get a tree of their own, and the taps put them on
the core_clk mean (3.54 against 3.57 ns at the slow corner). Legalization
after the tree moved cells by 3.9 um on average and added 4% of wire length
(7.7 um and 11% in flow-12), and after the hold buffers by 4.8 um and 5%.

.. list-table::
   :header-rows: 1

   * - 
     - flow-12, flow-13's netlist at 0.80
     - flow-14 at 0.70
   * - setup after the taps
     - -4.63 ns, TNS -882 ns
     - -4.13 ns, TNS -687 ns
   * - setup after repair
     - -11.09 ns, TNS -2084 ns
     - -6.65 ns, TNS -725 ns
   * - hold after repair
     - -1.13 ns
     - -1.48 ns

Hold repair worked through 2,216 endpoints for 3,160 rounds and stopped at
the register block's read data (``axil_rdata``, -1.69 ns). The flow holds the
slow and fast corners in one session, where a divided clock takes the slow
corner's latency up to its divider at the fast one too. A session with the
fast corner alone reads hold on the same database as -0.01 ns at one
endpoint, and one with the slow corner alone as +0.06 ns, so these misses
belong to the flow's session, not to the design. The delay cells that the
repair added for them cost setup on the register block's inputs and reads.

Setup in a session with the slow corner alone is -6.34 ns, TNS -515 ns at 704
endpoints. The classes, worst first:

.. list-table::
   :header-rows: 1

   * - endpoints
     - worst slack (ns)
     - where
   * - 89
     - -6.34
     - the 32-bit event counters (``u_counters``), increments
   * - 14 and 30
     - -3.55 and -2.01
     - register block reads (``axil_rdata``) and its write channel registers,
       behind the hold delay cells
   * - 64
     - -2.39
     - descriptors' status clock-gate enables, from the L4 decision
   * - 67
     - -1.94
     - source-port packers, from the FIFO rows
   * - 203
     - -0.51
     - bucket valid flags

Global routing
--------------

Sizing ahead of global routing took setup from -6.65 to -5.54 ns (TNS -392
ns) and left hold at -1.43 ns in the flow's two-corner session. Pin access
took 11 minutes.

Global routing still overflowed. After five rip-up rounds the congestion
report lists 12,767 gcells (7,289 horizontal, 5,478 vertical), against more
than 20,000 in flow-12 at the same stage, where the report is capped at 10,000
of each kind. After ten rounds it lists 10,160 (6,964 horizontal, 3,196
vertical), after fifteen 11,050 and after twenty 10,780: the overflow stopped
falling, and the run was stopped in round 24. The map after five rounds (48 by 30 bins over the
die, north up; darker is more overflow) puts what is left in columns over
banks 1, 2 and 3, where only Metal5 runs east to west, in the south band west
of the link table, and around the upper half of bank 3 and east of it::

                .:.                                 
                ..                                  
               ...  ......... ...                .. 
               .... :===+=+-: --:                .. 
               .... :........ ...                :..
              .:.:.                             .=-:
               :.-.                            .-+--
            . ..:-..                         ..-**+=
      .  .   :-::+:.   ......      ...:.  ..:-*%##*+
         .    -:**.     .-..       :::.   .-%@%**+++
      ....    :...     .--::.      :...   .+%@*--:::
         .    ---:     ......      :::.   :+#%+::---
      ....    =-=-                 :.:.   :+*#+:.:..
      ....    +++-                 :...   :*++-  ...
      ....    =---                 -::.   :+++-     
      ....    +==-                 :...   :*++-  ...
      ....    +++=                 -...   :***= .   
      ....    ===-                 ---:   :*++-     
      ....    +==-    .            -:-.   :*++-     
      ::::    +++=   ..........    ===:   :*+*-     
      ..::    +++=  ...--::+--.    ++*-.::-#**=.....
      ....    +++=....=++=+#+=.    =-*=---=%*#=::..:
        ..    *=++=-:.-==--*==:.:::+=+*+==*@#*=.. . 
        :----:+:-#==--+=-::+-**=++=#=+*+++*%*=*:... 
        .....::..-::..:.......:...::..::::=-:.-..   
              ....                       .::. .     
              .. .                        .:.       
               .                          ...       
                                          ..        
                                           .        

The remaining overflow follows the floorplan. The signals between the center
region and channels A and B, and the track bus, all cross banks on Metal5.
``flow/report_bank_tracks.tcl`` counts the grid's Metal5 shapes over each bank
on the placed database: the via stacks from the banks' Metal4 straps to the
TopMetal1 stripes, 1,224 on each of banks 0 to 2 and 1,088 on bank 3. They
stand somewhere on 353.6 um of each bank's 784.5 um height, so 45% of the
Metal5 tracks cannot cross a bank at all, before the router's 10% adjustment.
The specification counts on those gaps (five or six tracks in each 2.81 um gap
between strap bands), so the stacks are as planned, and what overflows is the
demand. Counted on the placed database (the same script), the nets with pins
on both sides of a bank and a box that overlaps its height number 368 for bank
0, 1,062 for bank 1, 619 for bank 2 and 813 for bank 3, against the 264 track
bits that the plan allowed for and about 850 to 1,000 free tracks. Most are
synthesized nets without a name; among the named ones are the lookup's, the
track stage's, the steering's and the counters'. The next step is to find
which logic the placer put on the far side of a bank and hold it to its region
(for example with fences), or else to thin the stacks where the array allows
it.
