Run flow-15: the CI run of commit 2f90bd1
=========================================

``.ci/run`` on a fresh clone of commit 2f90bd1 with an empty HOME, 8 threads:
35 min 29 s, exit 0, while run flow-14's global routing (8 threads) shared
the machine. Sign-off's design, bench, coverage and mutants, the
withdrawn-shape check, the flow's checks after global placement, the
floorplan and scan check with its failing damaged copy, and sign-off's early
checks (exceptions, constrained, sdc) all passed.

The flow files are those of commit 47c6468 (placement density 0.70 and the
``scan_en`` fanout repair), and the placement came out as in run flow-14::

    wns max -0.35
    tns max -4.35
    worst setup path to core_clk    -0.346 ns
    worst setup path to link_clk     8.227 ns
    worst setup path to reg_clk      4.066 ns
    worst setup path to axil_clk     9.425 ns
    Failing setup endpoints: 53

Mutants surviving the CI draw (both bars pass): in the 'all' draw #4 (the
order list's head is always valid), #24 (the clock mux's scan-mode input),
#25 (the descriptor table's read enable while writing) and #30 (link table
port B during splices); in the control draw #104 (descriptor 15's expired
bit) and #109 (the register block's AW-held flag), which still need better
tests.
