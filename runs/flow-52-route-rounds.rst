Runs flow-52 and flow-53: the router again on its routed block
==============================================================

Run flow-50 left 44 violations of the router's checker after its twelve
rounds and the antenna round. The same router, started afresh in a session
of its own on that run's routed database (``5_2_route.odb``) at twelve
threads and up to thirty rounds, left none:

.. code-block:: text

   rounds 0 to 7       2 2 2 2 1 1 1 0

That took 12 minutes. These two runs put the step into the route stage.

Run flow-52: the step as a post hook
------------------------------------

Commit a9679e6 ran the same ``detailed_route`` call as the route stage's
``POST_DETAIL_ROUTE_TCL``, in the stage's own session right after the antenna
round. Run flow-52 is ``make signoff`` of that commit, in a build folder of
its own that took run flow-50's stages up to global routing (their stamps
matched). Its twelve rounds and the antenna round repeated run flow-50's
counts exactly (42 and 44), since the thread count is fixed. The extra rounds
then did not converge:

.. code-block:: text

   extra rounds        46 46 46 46 45 45 45 45 45 45 45 45 45 45 45 45 44 44 44 44 44

The run was stopped in its sign-off. Why the router converges in a fresh
session and not in the stage's own session was not found. The difference
lies in what the router builds from the database at its start, since the
routes and the thread count were the same. Commit 7428247 therefore runs the
extra rounds in a session of their own (``flow/route_rounds.tcl``) between the
stage's ``do-5_2_route`` and its filler step.

Run flow-53: final stage and sign-off on the rounds' database
-------------------------------------------------------------

The route stage of commit 7428247 has not been rebuilt by ``make`` from the
global routes. Its first step is run flow-50's detailed route, which run
flow-52 reproduced, and its new step is the fresh-session run above, which
ran the same router call on the same database at the same thread count. Run
flow-53 took that run's database as ``5_2_route.odb`` in run flow-52's build
folder and ran the rest by hand on commit 7428247: the flow's
``do-5_3_fillcell`` to ``do-gds`` steps with the Makefile's settings, then
the whole ``signoff run`` (its own ``--out``), ``make check-clocks``,
``make scan-sim`` on the final netlist and ``make xsim``.

Its whole sign-off took 95 minutes, most of it in the kit's rule decks:

.. code-block:: text

   SIGNOFF FAIL evb (not signed off): 24 passed; failed: routing, drc, lvs; open: antenna,
   slack, electrical; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - check
     - flow-50
     - flow-53
   * - router's checker
     - 44
     - 0
   * - sign-off's routing check
     - 1 Metal5 short, 1 Metal2 spacing
     - passes
   * - LVS
     - 1 short
     - passes
   * - the kit's decks
     - 1 (M2.b)
     - passes (density not checked)
   * - setup, slow corner
     - -3.655 ns, 5,409 endpoints
     - -3.655 ns, 5,408 endpoints
   * - hold, shift mode
     - -0.043 ns fast, one endpoint
     - the same
   * - antenna
     - 15 nets
     - the same 15 nets
   * - electrical
     - slew 204, capacitance 43, fanout 1 at the slow corner
     - the same
   * - clocks (sign-off)
     - passes
     - passes
   * - ``make check-clocks``
     - ``core_clk`` 0.705 ns slow, 0.331 ns fast
     - the same figures
   * - ``make scan-sim`` on the final netlist
     - passes
     - passes, 8 chains, 0 mismatches
   * - ``make xsim``
     - passes
     - passes

The routing, LVS and DRC checks failed only on their pending rows, which had
nothing left under them, and the three rows are removed. A record run
(``--record --only``, its own ``--out``) on this database wrote the same 14
figures as on run flow-50. The new rounds moved
wires only, so setup, hold and the electrical figures stayed where run
flow-50 left them. The cells are those of run flow-50, so the picture in the
README stands for both runs.
