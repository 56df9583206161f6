Run flow-25: the CI target on the registered timeout compare
============================================================

``make ci`` at 4 threads with an empty HOME and an empty build folder, on a
fresh clone of the commit that registered the timeout compare, before the
history was reordered to put commit de299a0 ahead of it. The commit is now
3054570, and its files differ from the ones run only in
``flow/fill_cells.tcl``, which the CI target does not read. The run was on six cores beside run flow-24: about 27
minutes, exit 0. Sign-off's lock, design, bench (15 of 15), coverage and
mutants, the withdrawn-shape check, the flow's checks after global
placement, the floorplan and scan check with its failing damaged copy, and
sign-off's early checks all passed::

    PASS  bench        15 of 15 items passed, 74 s
    PASS  coverage     3 of 3 items passed, 81 s
    PASS  mutants      2 of 2 items passed, 438 s
    check_floorplan: every target holds
    check-floorplan: broken copy: FAIL 2077 of 13725 scan flops are in no chain

This is the first placement with the registered timeout compare. With ideal
clocks it gave WNS -0.07 ns and TNS -0.60 ns, against -0.20 ns and -1.51 ns
for the same flow on the RTL before it (runs flow-19 and flow-24). The clock
tree and routing of this RTL have not been run yet.
