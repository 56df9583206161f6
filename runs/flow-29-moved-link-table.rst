Run flow-29: the post-freeze RTL with the link table at mid-height
=================================================================

``make final`` at 8 threads on a fresh clone of commit 83c0a6f with an empty
build folder: the two post-freeze RTL changes (commits 3054570 and b1c3fc2),
the scan outputs gated with ``scan_mode`` and the link table at mid-height of
the center region (run flow-28). Beside it ran run flow-26's sign-off, run
flow-28's scratch sessions and run flow-30.

Placement and tree
------------------

.. list-table::
   :header-rows: 1

   * - 
     - run flow-24 (commit c5fbb62)
     - run flow-29
   * - placed, ideal clocks, WNS
     - -0.20 ns
     - -0.08 ns (TNS -0.36 ns)
   * - tree stage, before its setup repair
     - 
     - -3.27 ns
   * - with the tree, after setup and hold repair
     - -2.44 ns, TNS -389 ns
     - -1.32 ns, TNS -105 ns
   * - hold buffers (fast corner, then slow)
     - 1,843 and 5
     - 1,202 and none
   * - hold with the tree, fast and slow
     - +0.04 and +0.05 ns
     - +0.05 and +0.06 ns

Global routing
--------------

The stage took 61 minutes (79 in run flow-24). The rip-up rounds ended after
thirty of the fifty allowed, with no overflow::

    [INFO GRT-0096] Final congestion report:
    Metal2          480259        276964           57.67%             0 /  0 /  0
    Metal3          681942        403583           59.18%             0 /  0 /  0
    Metal4          679425        233920           34.43%             0 /  0 /  0
    Metal5          980290        393388           40.13%             0 /  0 /  0
    Total          2821916       1307855           46.35%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 11692620 um

Overflowing gcells were 221 after ten rounds, 24 after twenty and 1 after
thirty (539, 215 and 28 at ten, thirty and fifty rounds in run flow-24). The
antenna repair found 923 and then 91 violations and added 257 jumpers and 868
diodes, and 28 nets were still over the ratio after it.

Timing on the global routes, functional mode, slow corner setup:

.. list-table::
   :header-rows: 1

   * - 
     - run flow-24
     - run flow-29
   * - WNS
     - -10.07 ns
     - -4.39 ns
   * - TNS
     - -7,694 ns
     - -3,347 ns
   * - failing setup endpoints
     - 5,029
     - 2,707
   * - wire
     - 13.42 m
     - 11.69 m

The worst setup paths now end in the allocator (``u_buffer.u_alloc.link_entries``
and ``a_wdata``) and at ``u_lookup.desc_pages``, which the table's new place
pulls apart; the worst recovery paths (-1.15 ns) end at the descriptors' reset
pins. The stage's report of hold with both corners loaded (-3.22 ns, 765
endpoints) was not read further, since each corner's hold belongs in a session
of its own (run flow-16).

Detailed routing
----------------

Bounded at four rounds (0 to 3), at 8 threads. Round by round, against run
flow-26::

    round      run flow-26    run flow-29
    0               82,964         72,178
    1               40,928         35,523
    2               39,191         33,192
    3                8,181          7,365

The stage took 3 h 1 min. The first round took about an hour, twice run
flow-24's, because scratch sessions of run flow-28 shared two of its eight
cores for part of it, and the fourth 42 minutes. What the fourth round left::

    Viol/Layer      Metal2   Via2 Metal3 Metal4 Metal5
    Metal Spacing     1617      0    124    181     21
    Recheck              2      0      0      0      0
    Short             2953      1    734    587   1145

The routed wire is 9.73 m (Metal2 2.00, Metal3 2.97, Metal4 1.87, Metal5
2.89 m, none on TopMetal1 or TopMetal2), against 11.10 m in run flow-26. An overflow-free global route alone does not make the
detailed router's task small. Where the violations lie was not read for this
run. In run flow-26, 3,187 of the 7,772 left after four rounds lay in one
window of the north band (x 450 to 720 um, y 1400 to 1520 um).

Sign-off, without the rule decks
--------------------------------

``signoff run`` on the final database in the run's own clone, with every
check but drc, mutants and rtl (``--only``, 12 jobs, its own ``--out``), 41
minutes::

    SIGNOFF FAIL evb (not signed off): 17 passed; failed: gatesim, power, ir;
    open: routing, antenna, lvs, slack, clocks, electrical; not run: mutants,
    rtl, frozen, drc, rebuilt, levels, faults, record

Gatesim, power and ir fail only on their pending rows, which describe run
flow-26: the gate-level bench now passes every test on the final netlist, so
the scan output gates did what they were for. Structure, crossings, equiv,
placement, grid, macros, corners, parasitics, sdc, constrained and exceptions
pass.

.. list-table::
   :header-rows: 1

   * - figure
     - run flow-26
     - run flow-29
   * - setup WNS, func, slow / typical / fast (ns)
     - -17.41 / -6.58 / -0.70
     - -11.29 / -2.62 / +1.75
   * - setup endpoints missing, slow
     - 6,085
     - 5,505
   * - hold WNS, slow / typical / fast (ns)
     - -1.21 / -1.13 / -1.04
     - -5.07 / -3.14 / -2.11
   * - removal WNS, slow (ns)
     - -0.43
     - -3.00
   * - shift setup, slow (ns)
     - +13.15
     - +18.65
   * - power, workload activity
     - not measured
     - 107.3 mW (clock 41.4, sequential 32.3, combinational 19.8, macros 13.7)
   * - static IR drop
     - not measured
     - 0.24% (2.9 mV)
   * - router's checker / LVS shorts
     - 7,772 / 420
     - 6,961 / 354
   * - nets over the antenna ratio
     - 109
     - 94
   * - pins over slew / capacitance, slow
     - 875 / 333
     - 495 / 265
   * - port register skew, core_clk, slow
     - 1.57 ns
     - 1.73 ns (one register)
   * - die
     - 2428.84 x 1518.03 um
     - 2434.92 x 1521.83 um

The worst setup path runs from ``ap_select`` to the allocator's
``a_wdata``: a ``nand2_1`` drives 0.85 pF (6.8 ns) and an ``o21ai_1`` after
it 4.9 ns. Nothing repairs such nets after global routing
(``SKIP_INCREMENTAL_REPAIR``), and the link table's new place stretched the
allocator's write data. The worst hold path ends at a scan input of
``u_lookup.desc_head[17]``, whose clock comes late: the clock gate of
descriptor 1's chain (``sg13g2_slgcp_1``) drives 0.89 pF with a 5.5 ns slew
to the root buffer of its own tree, 3.2 ns and then 2.7 ns of delay. The same
gate output is the worst capacitance pin, and the chain trees' sinks are the
clock slew misses (442 sinks over 150 ps). The removal misses end at the
descriptors' reset pins, behind a string of ``buf_1`` from placement.

The kit's rule decks were not run on this block (about three hours in run
flow-26), nor mutants and rtl, which do not depend on the layout.

The project's own checks on the final database, run by hand with the scripts
of commit 9466463:

* ``make scan-sim`` passed: all eight chains shift with no mismatch (398 s of
  simulation, 4,244 tree buffers and delay cells bypassed).
* ``make check-clocks``, now reading the SPEF, failed: core_clk insertion
  delay 2.63 to 7.79 ns (skew 5.16 ns, against 0.4 ns), link_clk skew
  0.435 ns, and banks 0 and 1 lead the register mean by 1.04 ns (target
  0.7 +- 0.25 ns). On placement estimates the same database had shown
  0.842 ns of core_clk skew and every lead within target.
