Run flow-21: the first full pass, from the tree on
==================================================

``make signoff`` at 8 threads in a fresh clone of commit 51725ba, whose
build folder was a copy of run flow-19's up to the tree stage. The stamps
of every stage up to the tree matched, so the run began at global routing,
which now leaves antenna repair out.

Global routing
--------------

The route is flow-19's: 6,583 overflowing gcells after ten rounds, 9,928
tracks of overflow (3,795 on Metal3, 3,023 on Metal5, 2,117 on Metal4, 993
on Metal2). On global-route parasitics, in the flow's session with both
corners::

    tns max -3154.58
    wns max -6.96
    worst slack min -2.54
    Failing setup endpoints: 3852
    Failing hold endpoints: 1245

Setup is 4.8 ns worse than on placement parasitics after sizing (-2.12 ns).
The hold figure comes from a session with both corners loaded, which
misreads the divided clock (run flow-16), and is not a sign-off figure.

Detailed routing
----------------

Bounded at three rounds. Its first round had finished a fifth of the block
after twelve minutes, and was still running when this record was written.
