Run flow-37: clock gates split per group of registers (stopped)
===============================================================

``make cts`` and part of ``make grt`` at 8 threads, from the placed database of
run flow-36 (same RTL, commit f05eff4), with each clock gate split into one
copy per group of up to eight of its registers, at the group's centroid
(commit 14f0047). The padding of the clock cells now reached every cell.

The split made 1,310 gates of the 350, each driving four to eight registers::

    cts_pre: 350 clock gates, 960 copies added for groups of up to 8 registers

With placement parasitics after the tree, the ``core_clk`` registers' clock
arrival spread over 2.93 to 3.18 ns from the 5th to the 95th percentile (run
flow-36, one gate per group of registers at their centroid: 2.85 to 3.24 ns),
and a gate's clock pin now arrives 0.8 ns ahead of its registers instead of up
to 2 ns. The descriptors' status gate enables went from -2.30 ns (run flow-36)
to -1.50 ns after the tree.

The worst path moved to the timeout scanner's 64-way select, now in a stage of
its own, which still took 10 ns from the index register through the decoded
select buffered out to the 640 inputs::

    u_lookup.u_release_seq.visit_arrival[1]$_DFF_PN0_/D   10.86   14.66   -3.80 (VIOLATED)

The padding's legalization after the tree's repair again cost most of what the
repair had gained (-1.40 ns after the repair, -2.78 ns after legalization,
-3.80 ns after hold repair). The 960 copies also added their test-enable pins
to the scan enable net after its repair at placement, so 405 pins there were
over the slew limit until the repair on the global routes.

The run was stopped in global routing, since run flow-38 carries the split
together with a one-hot select for the scanner and no padding.
