Run flow-23: global routing with Metal5 open, stopped in antenna repair
======================================================================

``make signoff`` at 8 threads in the clone of run flow-21, updated to commit
244c888, on 7 cores beside another run. Every stamp up to the tree matched,
so the run began at global routing on flow-19's tree, with TopMetal1 added
to the global router's range at no capacity (run flow-22) and antenna repair
back in.

Sizing ahead of global routing gave the same figures as in run flow-19
(-2.12 ns, TNS -116.5 ns). Fifty rip-up rounds then took 36 minutes and
left 19 tracks of overflow, against 9,928 in run flow-21::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          475316        318278           66.96%             0 /  0 /  0
    Metal3          678706        454230           66.93%             0 /  0 /  0
    Metal4          674069        298839           44.33%             0 /  1 / 16
    Metal5          973810        436501           44.82%             0 /  1 /  3
    Total          2801901       1507848           53.82%             0 /  2 / 19

    [INFO GRT-0018] Total wirelength: 13439102 um

Antenna repair found 825 violations, added 220 jumpers on 184 nets and then
787 diodes. The reroute of the diodes' nets had printed nothing more after
15 minutes, and the run was stopped.

The cause is in the router, which the repair calls directly. Like
``global_route``, ``repair_antennas`` sets the allow-congestion flag from its
own arguments, and the flow's stage gives it none. Without the flag, a
reroute that finds any overflow on the grid, here the 19 tracks that fifty
rounds had left, runs rip-up rounds of its own and then stops the stage with
GRT-0232 if overflow remains. It is the same silent wait as in run flow-19,
where it ran for 47 minutes.

Commit c5fbb62 passes ``-allow_congestion`` to every ``repair_antennas``
call as well, in the global-route stage and ahead of detailed routing, and
gives incremental routes five rip-up rounds instead of fifty. The first full
pass goes on from there (run flow-24).

Not reached: timing on the global routes, detailed routing.
