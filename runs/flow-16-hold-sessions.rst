Run flow-16: hold repair in sessions of one corner
==================================================

The tree stage of commit 8ff1d4c (ORFS's tree step with the taps and bounded
setup repair, then ``flow/hold_repair.tcl`` at the fast and then the slow
corner) at 8 threads in a scratch build folder, on run flow-14's placed
database. It stopped after the tree stage; global routing was not run again.

Run flow-14 had repaired hold with both corners in one session, where the
divided ``reg_clk`` takes the slow corner's latency up to its divider at the
fast corner too. That session reported hold misses of up to 2.9 ns that
sessions with one corner do not show, and its delay cells cost setup.

::

                                  flow-14            flow-16
    setup after repair (slow)     -6.65 ns, -725 ns  -2.23 ns, -151 ns  (before hold repair)
    hold, fast corner alone       -0.01 ns           -0.56 ns, 2,044 endpoints before repair
                                                     +0.04 ns after, 2,332 hold buffers
    hold, slow corner alone       +0.06 ns           -0.30 ns, 23 endpoints before repair
                                                     +0.05 ns after, 32 hold buffers
    setup after hold repair       -6.34 ns, -515 ns  -3.25 ns, -452 ns  (slow corner alone)

In flow-16 the fast session's misses were mostly scan shift hops (``SCD``
pins of neighbouring flops), which the functional constraints time once
``scan_en`` is left free. In flow-14 the tree stage had spent its hold
repair on the register block and never reached them; its fast-corner figure
of -0.01 ns was read with ``scan_en`` held at 0.

Setup at the slow corner alone after both hold sessions, by class:

.. list-table::
   :header-rows: 1

   * - endpoints
     - worst slack (ns)
     - where
   * - 64
     - -3.25
     - descriptors' status clock-gate enables, from the L4 decision
   * - 64
     - -1.69
     - ``evt_tdata`` output ports
   * - 64 and 11
     - -1.03
     - descriptors' expired flags; hold-queue slot clock-gate enables
   * - 106
     - -0.78
     - event output queue entries
   * - 7
     - -0.80
     - bank 1 address, against the 0.7 ns macro lead
   * - 226
     - -0.72
     - bucket valid flags

797 endpoints fail in all, against 704 in flow-14, but the worst slack and
TNS are half. The event counters, worst in flow-14 at -6.34 ns, have 15
failing endpoints left, since the needless delay cells are gone. The
clock-gate enables are now the largest miss. They need an enable that is
ready earlier in the cycle, which is an RTL change.
