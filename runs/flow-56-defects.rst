Run flow-56: the block laid out again after the port and register clock mends
==============================================================================

Five defects of the RTL of commit a84b4dd were mended together, each at its
cause, and the design review keeps them as findings D1 to D5:

- A source stopped inside a direct straggler held the single direct path,
  and every other straggler was told to retry meanwhile (D1). Late sources
  that caught up after a stop were held to 0.558 beats a link cycle against
  the 0.600 that their trigger needed (D2). Every straggler is now written
  into the buffer and leaves from the orphan queue as a whole packet.
- An abort of an event that no source had reached moved the frontier at
  once, so the events before it became stragglers (D3). An aborted head now
  waits for its timeout.
- A core reset cleared the register clock divider asynchronously and cut a
  0.1 ns pulse into ``reg_clk`` and ``axil_clk`` (D4). The divider is now
  stopped through a synchronizer.
- A header alone in its bucket waited behind an order walk after its grant,
  and ``DECISION_MAX`` was a constant (D5). Inserts now go ahead during a
  walk, and the register measures.

Each mend has a bench case that fails on the earlier RTL and passes after it
(the specification's RTL freeze table names them). On the merged RTL,
sign-off's lock, design, bench, coverage and mutation checks pass: 16 of 16
bench items, lines 98.5% and branches 97.7% covered, 26 of 30 mutants and 20
of 20 control mutants caught.

The flow gained one step at the tree stage (``flow/clock_leaves.tcl``). On
run flow-54's inputs the tree builder had hung 13 registers on level-8 tree
buffers, two of them 480 and 630 um away with about 200 ps of clock slew at
the typical corner on placement wires (``hdr_evn[18]``, the pin that read
151.46 ps routed), and left two clock buffers over the fanout limit of 8. The
step moves each such register to the nearest leaf of its tree and splits a
buffer over the limit. In this run it moved 10 registers and found no buffer
over the limit.

Run flow-56 is ``make final`` of commit b89b7ea from an empty build folder at
8 threads (the route stage at 12), then ``make signoff`` on it. During the
tree stage, a ``make check-floorplan NUM_CORES=2`` in the same folder saw the
thread setting in the stamps as a change and ran synthesis, floorplan and
global placement again until it was stopped. Those stages were then run
again at 8 threads to restore the stamps. Synthesis gave the same netlist
byte for byte at 2 and again at 8 threads (sha256 6612cc35...), and neither
run reached detailed placement, so the placed block, the tree and the later
stages come from the run's first pass.

What the run showed up to global routing
----------------------------------------

Synthesis gave 67,501 cells (1.173 mm2), against 64,607 (1.133 mm2) for
commit a84b4dd. The outline is fixed, so the floorplan check now reads 54.5%
utilization against 53 +- 1% and fails; it stands in ``signoff/pending``.
The lookup's row write-back queue of three and the resets of its new queues
account for 14,415 um2 of the 39,773 um2 added.

.. list-table::
   :header-rows: 1

   * - point
     - setup, slow corner
   * - placement (ideal clocks)
     - -0.60 ns, TNS -74 ns
   * - tree stage, after its repair
     - -2.50 ns, TNS -3,287 ns
   * - global routes, before the stage's repair
     - -4.03 ns
   * - global routes, after the repair (its last report)
     - -2.86 ns, 6,041 endpoints, no overflow

The stage's repair stopped moving at -2.61 ns. Its worst endpoints are the
descriptors' status clock gates (``u_lookup.g_desc[*].u_entry.u_status_gate``):
the worst path read before the repair starts at one descriptor's state flop
(``u_lookup.desc_state[12]``) and ends at another descriptor's status gate
enable through about 40 cells, two strings of ``rebuffer`` cells among them
(5 and 11 ``buf_1`` and ``buf_2`` in series, about 1.6 ns), which an earlier
stage's repair had added. Removing such strings
before the stage's repair, and taking the status gates' enable from a
register, are the next steps. One new path also misses by 0.24 ns before
the repair: ``core_rst_n`` into the divider's stop synchronizer, under the
pin's bound of one core period, because the pin's buffer drives 0.37 pF.

``make signoff`` on a run that fails
------------------------------------

The target now runs every check and fails unless the verdict is PASS, or
OPEN with rows in ``signoff/pending``, and every own check passed. It was
run on a fresh clone of commit 1ab2c23 with an empty build folder and the
final and placement stages marked as made (``make -o final -o place
signoff``), so that every check met a missing database. The sub-make of the
clock report's fault check began to rebuild the placement, since ``-o`` does
not reach sub-makes, and was stopped, so it counts as failed. The target
ended with exit status 2:

.. code-block:: text

   SIGNOFF FAIL evb (not signed off): 4 passed; failed: gatesim, size, equiv, rtl, ...
   scan-sim: FAIL
   xsim: pass
   signoff: verdict 'SIGNOFF FAIL', 5 pending rows, failed: signoff-run check-clocks check-clocks-fault scan-sim verdict
   make: *** [Makefile:299: signoff] Error 1

Detailed routing
----------------

The route stage began with 57,351 violations after its first round (run
flow-54's stage took 57 minutes in all) and needed about 40 minutes for that
round and 15 to 25 for each of the next two. After 9 of its 12 rounds it had
301 left (27,796, 26,811, 2,479, 983, 725, 476, 336 and 301 after rounds 2
to 9), about two hours in, when the session ended. Nothing after global
routing was measured: no routed timing, no extraction and no sign-off of
this run.
