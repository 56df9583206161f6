Run flow-13: the CI run of commit 4fab979, buffer grant registered
==================================================================

``.ci/run`` on a fresh clone of commit 4fab979 with an empty HOME, 8 threads:
25 min 52 s, exit 0. Sign-off's design, bench, coverage and mutants, the
withdrawn-shape check, the flow's checks after global placement, the
floorplan and scan check with its failing damaged copy, and sign-off's early
checks all passed.

Flow-11 had left the source-port packers as the worst endpoints (-0.56 ns).
Their path started at the write steering's cancel flag, went through the
steering's ready bits and the round robin (about 5.5 ns with the long wires)
and then crossed the die to the north band. The commit cuts it where the
arbiter already kept a stage register: the arbiter holds a one-hot copy of
the staged port, which masks the next round and pops the packer one cycle
after the grant. Straggler words are still taken in the cycle of their grant.
The write data is now selected from the staged port's queue head in the write
cycle, so the 64 stage data flops are gone. The append port picks its
descriptor by a registered one-hot select, which takes the decode of
``ap_desc`` (3.6 ns of fanout to all 64 descriptors) off the page-count add.

::

    wns max -2.09          (before the repair)
    tns max -1127.88
    tns max -0.61          (after the repair and detailed placement)
    wns max -0.20
    worst setup path to core_clk    -0.198 ns
    worst setup path to link_clk     8.656 ns
    worst setup path to reg_clk      4.969 ns
    worst setup path to axil_clk     9.521 ns
    Failing setup endpoints: 11

.. list-table::
   :header-rows: 1

   * - 
     - flow-11 (c78d8ae)
     - flow-13 (4fab979)
   * - WNS, slow corner, placed
     - -0.56 ns
     - -0.20 ns
   * - TNS
     - -32 ns
     - -0.61 ns
   * - failing endpoints
     - 200
     - 11
   * - cells at synthesis
     - 64,214
     - 63,582 (13,718 flip-flops, 350 clock gates)
   * - placed standard cells
     - 86,779 (1.520 mm2)
     - 86,898 (1.528 mm2)

The worst path is now the L4 decision into a descriptor's event count
(``l4_valid`` to ``desc_count[102]``, -0.20 ns), followed by a descriptor's
clock-gate enable (-0.09 ns), an expired flag (-0.08 ns) and the walk's link
(-0.07 ns). These are within the -0.43 ns (5% of the period) that the
placement target allows. The spread of 0.8 ns that flow-09 and flow-10 showed
between netlists of one logic still applies, so the margin of 0.23 ns is not
a large one.

Die 2428.8 x 1518.0 um, core 2393.3 x 1478.0 um, utilization at the floorplan
53.2%. The README showed this run's placed block until run flow-14.
