Run flow-34: the merged RTL with the flow of run flow-32 (stopped)
==================================================================

``make final`` at 8 threads on commit 15a897a, the first run of the RTL
with the functional fixes of the last review (tlast, frontier, straggler cut,
timeout copy) and the flow of run flow-32. It was stopped in the tree stage,
since placement already showed two RTL structures that the placer could not
close and that run flow-35 (the same RTL) and run flow-36 (the RTL fixed) were
started to separate.

Placement with ideal clocks, slow corner::

    tns max -188.56
    wns max -7.18
    u_lookup.u_release_seq.scan_due$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    7.88   15.06   -7.18 (VIOLATED)
    u_counters.fragments_in_q[30]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    7.58   12.77   -5.19 (VIOLATED)
    u_counters.fragments_dropped_q[31]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    7.86   12.76   -4.90 (VIOLATED)

The worst path ran from the timeout scanner's index through the 64-way
select of the descriptors' insertion times (10.6 ns, with the index buffered
out to 640 inputs across the descriptor array) and the 10-bit compare into
``scan_due``. The next group were the 32-bit status counters, whose
increments rippled through 28 cells that the placer spread over the block
(0.1 to 0.2 ns each, up to 1.7 ns on a long wire). The same RTL placed at
-0.19 ns in run flow-35 at a lower density, so the placer can hide these
structures or not from one run to the next. Both are changed in the RTL
(commit f05eff4): the select is registered ahead of the compare, and each
counter is built in 8-bit segments whose carries into the upper segments come
from registered all-ones flags.
