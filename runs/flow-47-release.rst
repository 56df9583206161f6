Run flow-47: the closing block rebuilt, its record and the release run
======================================================================

The build folder of run flow-44 went with the machine that ran it, so the
release needed the block again. Run flow-47 is ``make final`` on a fresh
clone of commit 516ce92, whose flow inputs are those of commit 69c7066,
with an empty build folder and ``NUM_CORES`` at 8. The later commits up to
the release change documents, the pending list, ``runs/signoff.csv`` and a
bench-side make target only, so the stages of the release commit's clone
were all up to date on this build.

Rebuild
-------

Every figure that the stages print matched run flow-44:

.. code-block:: text

   global route    wns max -2.28 / -4.62 after repair_design / -2.26 at the end, tns max -1030.19
   detailed route  [INFO DRT-0199]   Number of violations = 62016.   (round 0)
                   ...
                   [INFO DRT-0199]   Number of violations = 335.
                   [INFO DRT-0199]   Number of violations = 231.

Record
------

``runs/signoff.csv`` is written by ``signoff run signoff/evb.toml --record
--only ...`` (its own ``--out``) on this final database, with the checks that
give the routed block's figures (placement, routing, antenna, power, ir,
slack, clocks, electrical, exceptions, constrained, size, structure, goals,
record). A release run cannot record. It wrote 14 figures:

.. code-block:: text

   figures: synth_cells=64607 die_area_um2=3.7055e+06 core_area_um2=3.5555e+06
   cell_area_um2=1.8247e+06 wire_length_um=9.6517e+06 power_mw=121.51 period_ns=8.5
   setup_slack_ns=-3.251 hold_slack_ns=-0.32819 timed_endpoints=83416 exceptions=12
   excepted_endpoints=21720 max_delays_ns=90.45 die_aspect=1.6

That run gave SIGNOFF FAIL, because the goals check had no bench figures
with the bench left out, and because the pending row for the record no
longer had anything under it; the row is removed with the record.

The same run read a static drop of 0.155% (1.86 mV) on ``VDD`` and 0.148%
(1.77 mV) on ``VSS``, 121.5 mW of power (clock 56.1, sequential 33.1,
combinational 18.7, macros 13.7 mW), 9.65 m of routed wire (Metal2 2.09,
Metal3 3.11, Metal4 1.69, Metal5 2.77 m) and a port register skew of
0.354 ns.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-clocks`` on the final database and SPEF
     - fails on skew: ``core_clk`` 1.037 ns slow (2.453 to 3.490 ns), 0.664 ns fast; ``link_clk`` 0.461 and 0.209 ns; ``reg_clk`` 0.011 ns; macro leads 0.52 to 0.83 ns at the slow corner
   * - ``make check-clocks-fault``
     - fails on the placed block as it must (``core_clk`` skew 39.2 ns without a tree)
   * - ``make scan-sim`` on the final netlist
     - passes: all eight chains shifted (chain 7, 629 flops, 0 mismatches), 216 s of simulation
   * - ``make xsim``
     - passes: 4,131 core cycles, no control output unknown
   * - ``make views`` on the release commit
     - every view written; the views check passes and fails on the damaged copy (``FAIL Liberty slow: 1 ports missing against the LEF, first abort_ready``)

Release run
-----------

``signoff run signoff/evb.toml --release -j 8`` on the release commit
2ec5226 (its own ``--out``, 50 minutes beside the views):

.. code-block:: text

   SIGNOFF FAIL evb (not signed off): 23 passed; failed: routing, antenna, drc, lvs,
   slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

A release run takes no pending row, so every open item fails there. The
record check now passes (21 figures within 2% of ``runs/signoff.csv``), as do
the bench, gatesim (24 of 24), mutants, rtl, equiv, coverage, crossings,
grid, ir, power and macros. The failures are the pending items with the
figures of run flow-44:

.. list-table::
   :header-rows: 1

   * - check
     - release run
   * - slack
     - setup -3.251 ns at the slow corner (5,629 of 32,986 endpoints); typical +0.77 ns, fast +1.69 ns; hold -0.282 / -0.328 / -0.327 ns at the slow, typical and fast corners (6, 10 and 23 endpoints), the same in the shift mode, all at ``desc_head`` scan inputs fed from a read-pointer synchronizer; recovery and removal met
   * - drc (36 minutes)
     - M5.a twice at (671.69, 402.38) um and M5.b four times; the decks' 590 rules found nothing else
   * - lvs
     - 29 shorts; 310,798 instances, 101,983 nets and 990 ports compared, no open
   * - routing
     - 225 Metal5 shorts, 4 Metal5 spacing, 2 Metal4 shorts; 149 shorts
   * - antenna
     - 108 nets
   * - clocks
     - clock slew 220 ps at 7 of 13,978 pins at the typical corner
   * - electrical
     - slew on 296 pins and capacitance on 51 at the slow corner; fanout 16 and 9 on two clock buffers
