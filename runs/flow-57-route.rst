Run flow-57: detailed routing of run flow-56's global routes
=============================================================

Run flow-56 (commit b89b7ea) had reached detailed routing when its session
ended, and its router was stopped after 9 of its 12 rounds. Run flow-57 is
``make final`` again in the same build folder, at commit bd56f0e, whose RTL,
constraints and flow are those of b89b7ea, so every stage up to global
routing was up to date and the route stage began afresh from run flow-56's
global routes (-2.86 ns at the slow corner, no overflow), at 12 threads.

The router repeated run flow-56's counts round for round (57,351 after its
first round, 301 after its ninth) and ended its twelve rounds at 193. The
antenna check then found 69 violations, the stage put in 151 diodes, and the
router's twelve rounds on the changed block went 6,135, 1,475, 1,244 and down
to 307. The route stage took 3 hours 40 minutes to that point.

The route stage's second session (``flow/route_rounds.tcl``) started on that
database at 07:56 and went 114, 114, 114, 101, 78, 69, 69, 36 and 36 in its
first nine rounds. The early rounds took about two minutes each and the
rounds on stubborn tiles twenty or more. The session ended during its tenth
round, so the stage wrote no stamp, and no fill, final database, extraction
or sign-off of this block exists.

.. list-table::
   :header-rows: 1

   * - point
     - router's violations
   * - route stage, after 12 rounds
     - 193
   * - route stage, after the antenna round's 12 rounds
     - 307
   * - second session, after 9 rounds
     - 36

A resumed route stage starts again from the global routes, since the route
stage has one stamp for both sessions. Splitting it, so that the second
session can start from the first one's database, is the next change to the
route stage.
