Run flow-30: the CI target on commit 0057573
============================================

``.ci/run`` with ``NUM_CORES=4`` on a fresh clone of commit 0057573 (the scan
output gates, the link table at mid-height, and the sign-off entries for the
register port and the pointer crossings), with an empty HOME and an empty
build folder, beside run flow-29's global routing and run flow-26's rule
decks: 35 minutes, exit 0. Every step passed::

    PASS  bench        15 of 15 items passed, 117 s
    PASS  coverage     3 of 3 items passed, 130 s
    PASS  mutants      2 of 2 items passed, 576 s
    check_floorplan: every target holds
    check-floorplan: broken copy: FAIL chain 3 does not end on scan_out[3] (1 flops)
    PASS  exceptions   3 of 3 items passed, 191 s
    PASS  constrained  19 of 19 items passed, 192 s
    PASS  sdc          21 of 21 items passed, 194 s

The floorplan check follows each chain through its new AND gate to
``scan_out`` and still fails on the damaged copy. With ideal clocks the
placement gave WNS -0.08 ns and TNS -0.36 ns (-0.12 ns and -0.68 ns with the
link table at the bottom, run flow-27).
