Run flow-26: the first full pass, detailed routing to the GDS and sign-off
==========================================================================

``make signoff`` at 8 threads in a clone of commit de299a0, whose build
folder was a copy of run flow-24's up to global routing. The stamps of every
stage up to global routing matched, so the run began at detailed routing,
now bounded at four rounds (0 to 3) with no antenna rounds after them. The
run was on seven cores beside run flow-24 for its first 17 minutes, and on
all fifteen after flow-24 was stopped.

Detailed routing
----------------

The first round repeats flow-24's exactly (82,964 violations). Each round
took about half an hour::

    [INFO DRT-0199]   Number of violations = 82964.
    [INFO DRT-0199]   Number of violations = 40928.
    [INFO DRT-0199]   Number of violations = 39191.
    [INFO DRT-0199]   Number of violations = 8181.

The third round removed only 1,737 of them, and the fourth 31,010. The stage took 2 h 16 min. What was left after the
fourth round::

    Viol/Layer      Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
    Cut Spacing          0      2      0      0      0      0      0
    Metal Spacing     1895      0    148      0    176      0     27
    Min Area             1      0      0      0      0      0      0
    Recheck              4      0      0      0      0      0      0
    Short             3068      0    918      1    527      1   1413

Wire length 11.10 m (Metal2 2.28, Metal3 3.26, Metal4 2.31, Metal5 3.24 m,
TopMetal1 and TopMetal2 none), 885,472 vias. The flow's antenna check after
routing found 109 nets over the limit. Where the violations lie was not read
in this run.

Final stage
-----------

Fill, extraction, the final report and the GDS took about ten minutes. The
flow's own drop analysis on the final database, at the slow corner with its
default activity (0.21 W), gave 1.37% on VDD and 1.00% on VSS; sign-off's
figure is the one that counts. ``make picture-routed`` drew
``runs/evb_routed.png`` from the GDS.

Sign-off
--------

The first whole ``signoff run`` began at 18:50 on the machine's clock and was
still in KLayout's rule decks when the session ended, so it gave no verdict.
``make signoff`` was run again at 20:37 in the same clone (commit de299a0, 8
threads), with every stage up to date, beside runs flow-28 to flow-30. It ran
3 h 13 min, 3 h of it in the rule decks (one deck file alone took over two
hours), and ended::

    SIGNOFF FAIL evb (not signed off): 7 passed; failed: equiv, rtl, placement,
    macros, grid, corners, parasitics, sdc, constrained, exceptions, record;
    open: gatesim, structure, crossings, routing, antenna, power, ir, drc, lvs,
    slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

Passed: lock, design, size, bench, coverage, mutants and goals (the four
latency and throughput figures).

Timing, from the report's figures (worst slack in ns, setup and recovery
together, hold and removal together):

.. list-table::
   :header-rows: 1

   * - mode
     - slow setup
     - slow hold
     - typical setup
     - typical hold
     - fast setup
     - fast hold
   * - func
     - -17.41
     - -1.21
     - -6.58
     - -1.13
     - -0.70
     - -1.04
   * - shift
     - +13.15
     - -1.21
     - +19.88
     - -1.13
     - +23.60
     - -1.04

What failed, check by check:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - slack
     - 17 of 39 items. Setup -17.41 ns at the slow corner (6,085 of 28,186
       endpoints, TNS -24,290 ns), worst from ``u_lookup.desc_mask`` to
       ``u_lookup.seq_action_desc``. Recovery -3.94 ns and removal -0.43 ns on
       the core reset's tree. Hold -1.21 ns at a scan input of the event walk.
       Output hold on ``trk_out`` -0.09 ns at the fast corner (171 of 470)
     - detours of the global route through the overflow (setup), the tree's
       skew on the routed clock nets (hold)
   * - electrical
     - 19 of 19 items. Slew over 2.5 ns on 875 pins (12.5 ns worst), over
       300 fF on 333 pins (1.36 pF worst), one leaf clock buffer at fanout 9,
       and nine ports that meet logic with no buffer (scan inputs,
       ``scan_mode`` and scan outputs)
     - the same detours, with no repair after global routing; the port
       buffering at the floorplan left the scan inputs (no load yet) and
       ``scan_mode`` (kept cells only) bare, and repair took two scan
       outputs' buffers off
   * - clocks
     - 7 of 22 items. Skew at the port registers of core_clk 1.57 ns (0.5 ns
       limit), clock slew 1.48 ns at 839 of 13,718 sinks (150 ps limit)
     - clock nets detoured like the rest
   * - routing
     - 13 of 17 items. The router's own checker: 7,772 violations (2,810 shorts
       and 1,852 spacing on Metal2, 1,411 shorts on Metal5), and 2,670 shorts
     - detailed routing bounded at four rounds. 3,187 of the 7,772 lie in one
       window of the north band (x 450 to 720 um, y 1400 to 1520 um), where
       the LVS shorts name the lookup's bucket flags and walk hash. Only 209
       of the 7,772 name a supply net
   * - drc
     - 9 of 12 items. 1,415 in the kit's decks: Metal2 space 1,117, Metal4
       space 138, Metal3 space 104, Metal2 width 24, Metal5 space 23 and 27
       more. Density was not checked
     - the router's leftovers
   * - lvs
     - 12 of 13 items. 420 shorts, the supplies among them
     - the router's shorts
   * - antenna
     - 109 nets over the ratio
     - no antenna rounds after detailed routing
   * - gatesim
     - 11 of 22 items. Every test fails on the final netlist, at 108 ns:
       ``scan_out is not low in functional mode``
     - the scan stitch wired the last flop of each chain straight to the
       port
   * - power, ir
     - not measured: the workload fails on the final netlist for the same
       reason
     - as gatesim
   * - structure
     - 2 constant outputs and 28 unread inputs of the register port, not
       listed
     - no ``[[allow]]`` entries
   * - crossings
     - 64 pointer crossings unlisted, and an entry that matches nothing
     - the entry named the Gray registers, which the final netlist calls by
       the synchronizers' input nets
   * - equiv, rtl, placement, macros, grid, corners, parasitics, sdc,
       constrained, exceptions
     - one item each: ``nothing fails under the pending row``
     - stale rows in ``signoff/pending``; each check passes otherwise
   * - record
     - 11 main figures not in ``runs/signoff.csv``
     - the routed block's figures have not been recorded

The flow's own drop analysis remains the only IR figure for this block:
1.37% on VDD and 1.00% on VSS at 0.21 W, slow corner, default activity.

The project's own checks that ``make signoff`` runs afterwards:

* ``make check-clocks`` failed: core_clk skew 0.819 ns over all registers
  and link_clk 0.424 ns, against 0.4 ns. The macro clock pins lead the
  core_clk register mean (3.200 ns) by 0.73 to 0.81 ns, within the
  0.7 +- 0.25 ns target.
* ``make scan-sim`` failed on seven of eight chains (chain 0: 2030 of 2077
  flops, 1050 mismatches). The kit's functional models have no delay, so
  each of the tree's buffers is one more simulation step, and deep leaves
  took their neighbour's new value in the same edge. With the tree's buffers
  taken out of the simulated netlist (commit 941fed8) the same final
  database shifts all eight chains with no mismatch.
* ``make xsim`` passed (4131 core cycles, no unknown control output).

Fixes that followed: the entries for the register port and the pointer
crossings, and the stale pending rows taken out (commit fbb7c5f, structure and
crossings then pass on this database), the scan outputs gated with
``scan_mode`` (commit 73cb0b0), and the link table moved to mid-height
against the overflow (commit 83c0a6f, run flow-28).
