Run flow-17: the CI run of commit 8ff1d4c
=========================================

``.ci/run`` on a fresh clone of commit 8ff1d4c with an empty HOME, 8 threads:
33 min 42 s, exit 0, with run flow-16's tree stage sharing the machine for
its first 18 minutes. Sign-off's design, bench, coverage and mutants, the
withdrawn-shape check, the flow's checks after global placement, the
floorplan and scan check with its failing damaged copy, and sign-off's early
checks all passed. The placement came out as in runs flow-14 and flow-15
(WNS -0.35 ns, TNS -4.35 ns, 53 endpoints), since the commit changes only the
stages after it. The surviving mutants are those of run flow-15.
