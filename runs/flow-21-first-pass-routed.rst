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

Bounded at three rounds. The first round took 52 minutes at 8 threads and
left 106,564 violations, most of them shorts on Metal2 and Metal3, where the
overflowing gcells push the wires of the bank columns::

    Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
    Cut Spacing          0      6      0      0      0      7      0    231      0
    Metal Spacing        0      0  13112      0    476      0   1629      0    416
    NS Metal             0      0      2      0      0      0      0      0      0
    Short                0    103  30757    222  15385    553   8773    527   6034

Wire length 11.13 m (Metal2 2.54, Metal3 3.50, Metal4 2.36, Metal5 2.73 m),
887,573 vias. The second round was running when the session ended, so the
final stage, the GDS and the whole sign-off run were not reached. With this
many violations three rounds cannot make the block clean: the overflow has to
go first.
