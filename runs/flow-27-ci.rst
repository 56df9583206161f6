Run flow-27: the CI target on commit b1c3fc2
============================================

``make ci`` at 4 threads on a fresh clone of commit b1c3fc2 (the staged
descriptor free on top of the registered timeout compare) with an empty HOME
and an empty build folder, beside run flow-26's detailed routing: about 37
minutes, exit 0. Every step passed::

    PASS  bench        15 of 15 items passed, 55 s
    PASS  coverage     3 of 3 items passed, 62 s
    PASS  mutants      2 of 2 items passed, 401 s
    check_floorplan: every target holds
    check-floorplan: broken copy: FAIL 2092 of 13812 scan flops are in no chain

With ideal clocks the placement gave WNS -0.12 ns and TNS -0.68 ns (run
flow-25, with the timeout change alone: -0.07 ns and -0.60 ns). The clock
tree and routing of this RTL have not been run yet, so neither change has a
figure on the paths that it was made for.
