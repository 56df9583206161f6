Run flow-44: the whole ``make signoff`` from a clean checkout
=============================================================

``make signoff`` on a fresh clone of commit 69c7066, with an empty build
folder and ``NUM_CORES`` at 8: every stage from synthesis to GDS, then the
whole ``signoff run signoff/evb.toml`` (rule decks, mutants and rtl check
included), then the project's own checks. The flow inputs are those of run
flow-42 (commit 345efcd); only documents and the clock report's script
changed in between.

The machine that ran it was replaced before its build folder and logs could
be kept, so this record holds the figures that were read off the run while
it stood; run flow-47 rebuilt the same commit's flow inputs for the release.

Determinism
-----------

The run reproduced run flow-42 figure for figure: global route -2.28 ns
before the stage's repair and -2.26 ns at its end, 11.31 m of global-route
wire, 231 violations of the router's checker after twelve rounds, setup
-3.251 ns at the slow corner with 5,629 failing endpoints and a TNS of
-4,378 ns. The flow at a pinned thread count repeats.

Sign-off
--------

The verdict line::

   SIGNOFF OPEN evb (not signed off): 22 passed; open: routing, antenna, drc,
   lvs, slack, clocks, electrical, record; N/A frozen, rebuilt, levels, faults

Every failing check was on the pending list, so the run gave SIGNOFF OPEN
rather than FAIL. ``make signoff`` itself then ended with "signoff: no
verdict found", because its last step looked only for PASS and FAIL; commit
516ce92 accepts OPEN as a verdict.

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - slack
     - setup -3.251 ns slow (5,629 endpoints, TNS -4,378 ns), typical and fast met; hold -0.28 ns slow, -0.33 ns typical and fast, at scan inputs of ``desc_head``
   * - drc (the kit's decks, 4,051 s)
     - 6: M5.a width twice at (671.69, 402.38) um, M5.b space four times, all on Metal5 over the banks
   * - routing
     - 225 Metal5 shorts, 4 Metal5 spacing, 2 Metal4 shorts by the router's checker; 149 shorts in sign-off's check
   * - lvs
     - 29 shorts
   * - antenna
     - 108 nets over the ratio
   * - electrical
     - slew on 296 pins, capacitance on 51, fanout on 2 (``clkbuf_0_net7494`` 16, ``clkbuf_leaf_364`` 9)
   * - clocks
     - clock slew 220 ps at 7 register clock pins; port register skew passed
   * - ir, power
     - 0.15% worst static drop; 121.5 mW
   * - mutants
     - passed (survivors 5 and 26 of the draw, as before)
   * - rtl, gatesim
     - passed; the gate-level bench passed 24 of 24 runs
   * - record
     - 13 figures of the routed block not yet in ``runs/signoff.csv``

Own checks
----------

- ``make check-clocks`` failed on skew: ``core_clk`` 1.037 ns at the slow
  corner and 0.664 ns at the fast one, ``link_clk`` 0.461 and 0.209 ns,
  ``reg_clk`` 0.011 ns, against 0.4 ns.
- ``make check-clocks-fault``, which the failing target above had kept from
  running and which was run on its own afterwards (commit 516ce92 runs it
  either way), failed on the placed block, as it must.
- ``make scan-sim`` on the final netlist shifted through all eight chains
  (70 s).
- ``make xsim`` passed: 4,131 cycles, no control output unknown.

The gate-level bench logs of the final netlist printed, for each of its four
seeds, a bucket decision of 5 cycles, a release read of 4 cycles and 1,000
writes and 1,000 reads per 1,000 cycles, the same as the RTL bench.
