Run flow-36: the scanner and counter fixes, routed
==================================================

``make final`` at 8 threads (detailed routing at 12) on the RTL with the
timeout scanner's select registered and the segmented status counters
(commit f05eff4), with the flow of run flow-35: density 0.60, clock gates
moved to their registers' centroid, the clock cells padded at the tree's
legalizations (by names, which reached 4,935 of them) and detailed routing
to twelve rounds with one antenna round.

Placement
---------

The two RTL fixes removed the groups that led run flow-34::

    tns max -2.95
    wns max -0.50

Clock tree
----------

After the tree the worst paths ended at the descriptors' status gate
enables, -3.11 ns (TNS -629.71 ns). The repair took that to -1.47 ns and
the padded legalization back to -2.30 ns, and hold repair left -2.32 ns
(TNS -236.13 ns) with hold met at both corners.

Global routing
--------------

The first attempt stopped in the repair on the global routes::

    [ERROR ODB-0372] Attempt to disconnect iterm place36223/VSS of dont_touch net VSS

The hold repair marks every port net into a kept scan buffer as dont_touch
(commit d758d4c), and VSS is such a net, so the repair could not remove a
buffer. The global-route stage now clears dont_touch on the supplies first,
and the hold repair leaves them out (commits of runs flow-36 and flow-38).

The second attempt ended its fifty rip-up rounds with 16 overflowing gcells
and 12.28 m of wire. Repair on the global routes:

.. list-table::
   :header-rows: 1

   * - point
     - WNS (ns)
     - TNS (ns)
   * - routed, before repair
     - -6.10
     - -5,446.91
   * - after slew and capacitance repair (and its incremental reroute)
     - -3.66
     - -3,113.18
   * - after setup repair, 1,500 moves
     - -2.63
     - -616.9
   * - end of stage, after the antenna diodes and the incremental reroutes
     - -3.45
     - -1,052.85

At the end of the stage 1,784 endpoints failed setup and 420 hold (-2.15 ns
at the fast corner), with 96 slew, 11 capacitance and 37 fanout
violations. The repair stopped at the status gate enables, which are checked
at the gate's clock pin ahead of the registers that the gated tree clocks.
The block went on to detailed routing regardless, so that these runs had
one routed block.

Detailed routing
----------------

A first detailed routing ran its twelve rounds in 45 minutes and then
stopped in the antenna round, whose diodes found no room beside the fillers
that the flow places ahead of routing::

    [INFO GRT-0012] Found 91 antenna violations.
    [ERROR DPL-0036] Detailed placement failed.

The antenna round is left out again (commit 871cbe6), and the second
detailed routing repeated the first one's rounds exactly, at 12 threads::

    66,381  28,050  26,314  2,697  1,560  1,472  1,350  1,226  1,152  1,125  876  778

Of the 778 left, 767 are Metal5 shorts, 600 of them at x 500 to 750 um and
y 250 to 1000 um, where bank 1 leaves Metal5 as the only signal layer and
the grid's pads stand on it. Four rounds of run flow-32 had left 6,976, most
of them on Metal2 around the pile of clock gates.

Sign-off
--------

``signoff run signoff/evb.toml --only`` with every check but drc, mutants and
rtl, 8 jobs, its own ``--out``: SIGNOFF PARTIAL, 20 passed, open routing,
antenna, lvs, slack, clocks, electrical and record. equiv, gatesim, power, ir,
crossings and structure pass on this netlist::

    fail setup/func/slow_1p08V_125C: -6.1886 ns (at least 0), u_lookup.l4_valid$_DFF_PN0_/Q to u_lookup.g_desc[23].u_entry.u_status_gate.u_cell/GATE; 4206 of 28450 endpoints miss, by 4357 ns in all
    fail setup/func/typ_1p20V_25C: -0.44657 ns (at least 0), ...; 2 of 28450 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.36778 ns (at least 0), u_lookup.desc_head[15]$_DFF_PN0_/Q to ap_select[10]$_DFFE_PN0P_/SCD; 99 of 28367 endpoints miss
    fail recovery/func/slow_1p08V_125C: -0.49089 ns (at least 0), u_core_reset_sync.stage2$_DFF_PN0_/Q to u_lookup.desc_hash[447]$_DFF_PN0_/RESET_B; 9 of 8129 endpoints miss
    fail port_skew/func/slow_1p08V_125C/core_clk: 0.79356 ns (at most 0.5), gen_src[0].u_src_port.u_fifo.g_sync[2].u_wr_gray_sync.stage1$_DFF_PN0_/CLK
    fail slew/func/typ_1p20V_25C: 663.13 ps (at most 150), u_lookup.g_desc[0].u_entry.done$_DFFE_PN0P_/CLK; 325 of 13850 pins over
    fail nets: 91 nets break an antenna rule
    fail shorts: 51 shorts (LVS), VDD with VSS at _47651_ among them
    ir drop/VDD 0.20592 % (at most 3), 2.47 mV

.. list-table::
   :header-rows: 1

   * - figure
     - run flow-32
     - run flow-36
   * - setup, slow / typical / fast (ns)
     - -17.27 / -6.94 / -1.01
     - -6.19 / -0.45 / met
   * - endpoints failing setup, slow
     - 4,477
     - 4,206
   * - hold, slow / fast (ns)
     - -2.49 / -1.87
     - -0.37 / -0.37
   * - router's checker after detailed routing
     - 6,976 (four rounds)
     - 778 (twelve rounds)
   * - LVS shorts
     - 351
     - 51
   * - antenna nets
     - 112
     - 91
   * - clock slew over 150 ps, typical
     - 529 pins, 3.85 ns
     - 325 pins, 0.66 ns
   * - power, IR drop
     - 107.7 mW, 0.24%
     - 108.0 mW, 0.21%

``make check-clocks`` on the final database and its SPEF, slow corner:
``core_clk`` 2.701 to 3.737 ns over 12,497 registers (skew 1.036 ns),
``link_clk`` 2.052 to 2.910 ns (0.858 ns), ``reg_clk`` 0.033 ns; the macro
leads 0.66 to 0.98 ns, the bucket table over the 0.95 ns bound. At the fast
corner the ``core_clk`` skew is 0.715 ns and the ``link_clk`` skew 0.355 ns.
The slow setup paths still end at the status gates' enables, which the gate
split of run flow-38 moves 1.2 ns later, and the clock slew misses are the
descriptors' gated trees. ``make scan-sim`` on the final netlist shifted all
eight chains with 0 mismatches (2,098 to 2,099 flops a chain on ``core_clk``,
629 on ``link_clk``). The rule decks, the mutants and the rtl check were not
run on this block.
