Run flow-31: the CI target on commit 9e75b8f
============================================

``.ci/run`` with ``NUM_CORES=4`` on a fresh clone of commit 9e75b8f (the
scan port buffers on top of run flow-30's commit), with an empty HOME and an
empty build folder, beside run flow-29's detailed routing: 31 minutes, exit 0.
Every step passed::

    PASS  bench        15 of 15 items passed, 90 s
    PASS  coverage     3 of 3 items passed, 98 s
    PASS  mutants      2 of 2 items passed, 554 s
    check_floorplan: every target holds
    check-floorplan: broken copy: FAIL chain 3 does not end on scan_out[3] (1 flops)
    PASS  exceptions   3 of 3 items passed, 141 s
    PASS  constrained  19 of 19 items passed, 142 s
    PASS  sdc          21 of 21 items passed, 143 s

Placement with ideal clocks gave WNS -0.08 ns and TNS -0.36 ns, as in run
flow-30.
