Run flow-47: the closing block rebuilt, its record and the release run
====================================================================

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
