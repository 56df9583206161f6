Run flow-62: the L4 decision's fanout cut in the RTL
====================================================

The RTL changes of the last round (the row write-back queue of three, the
order list's queue of waiting links, the decision timers) made the block
slower with the same flow: -0.60 ns at placement against -0.10 ns on the RTL
of commit 1488adb, and run flow-58 ended at -2.62 ns. At placement, 378 of
the 434 failing ``core_clk`` endpoints were the descriptors' order links and
44 their status clock gate enables, all behind the lookup's L4 decision.

We placed the present RTL again (commit 3bbc8a8, which gave the same
figures as an earlier placement of it from an empty build folder) and read
where the order link and the status gate
paths spend their time. Two things stood out:

- Both start at the release sequencer's action register. Its descriptor
  number selects that descriptor's state out of all 64, and the select,
  spread over the descriptor band, took 3.1 ns (an ``a22oi_1`` drove 81 fF
  with 1.07 ns of slew) before the release decision, the lookup's frontier
  choice and the insert.
- The placer had put the 384 order link flops west of bank 1 (x 18 to
  544 um), with the waiting-link and write-back queues, while the status
  gates and the decision logic lay in the middle of the die, so the path
  from the insert to each order link crossed about 0.5 mm twice.

Three RTL changes followed, each placed with the same flow:

- Commit 64f302b. The free entries of the write-back queue and of the
  waiting-link queue take the decided row in every cycle, and only the queued
  bit or count follows the insert. This took 240 load enables off the insert.
- Commit 125eb4c. The sequencer reads the head's open state in its wait
  cycle and takes in an abort marked in that cycle, so the act cycle starts
  from a register. An assertion holds the two equal. With assertions
  enabled in the bench (a probe build, not committed) all twelve runs
  passed, and without the abort term the ``races`` run failed it.
- Commit 5931846. Every insert's order-list link goes through the waiting-link
  queue, six entries now, and is linked from the queue's registers in a later
  cycle. The order link writes, their half of the status gate enable and the
  compare with the tail's event number no longer hang off the decision. The
  lookup pipeline model queues every insert too, and both Murphi models
  pass.

.. list-table:: Placement, slow corner (``make place``, its report)
   :header-rows: 1

   * - RTL
     - WNS (ns)
     - TNS (ns)
     - failing endpoints
   * - 1488adb (the same flow, an earlier placement from an empty build folder)
     - -0.10
     - -1.6
     - 51
   * - 3bbc8a8
     - -0.60
     - -73.8
     - 506
   * - 64f302b (queue loads)
     - -1.72
     - -1,067
     - 2,439
   * - 125eb4c (with the sequencer's state read)
     - -0.44
     - -50.0
     - 392
   * - 5931846 (with the queued links)
     - -0.55
     - -23.2
     - 183

Commit 64f302b alone placed worse in every part of the lookup (384 order
links at -1.47 ns, 384 bucket links at -0.86 ns), with a buffer of the
sequencer's path left as ``buf_1`` on 159 fF, so at this size one small
change of the netlist moves the placement a long way. We judged each change
by the paths it removes, not by that figure. At 5931846 no order link and no
status gate enable fails at placement. The worst endpoints are the bucket
walk's link register (-0.55 ns, from the order walk's phase through the
table port's select) and a source port's packer.

.. list-table:: Tree stage and global routes, slow corner
   :header-rows: 1

   * - point
     - flow-61 (3bbc8a8's flow on flow-58's placement)
     - 125eb4c
     - flow-62 (5931846)
   * - gate copies added
     - 3,373
     - 3,410
     - 3,447
   * - tree stage, before its repair
     - -8.45
     - -8.76
     - -9.47
   * - tree stage, after its repair
     - -1.92, TNS -932
     - -0.79, TNS -231
     - -0.52, TNS -40
   * - global routes, after the stage's repair
     - -2.71, TNS -3,722, 4,137 endpoints
     - -1.41, TNS -763, 2,200 endpoints
     - -0.72, TNS -327, 1,583 endpoints
   * - overflow
     - 0
     - 0
     - 0

Run flow-62 is the whole ``make signoff`` of commit 5931846 from an empty
build folder, at 7 threads (the route stage at 14). Synthesis to global
routing took 48 minutes.

Detailed routing
----------------

The stock router's twelve rounds took 76 minutes (53,636 violations after
the first round, 853 after the fourth, 5 after the twelfth), against 4 h 42
min on run flow-58, and its antenna round put 145 diodes on 88 nets and
ended at 1. The second session's rounds stayed at 1 and put 8 diodes in,
and the antenna session (272, 34 and 30 violations in its first rounds)
ended at 1 violation with no net over the ratio.
The route stage took 87 minutes in all. The one violation is a Metal5 short
over bank 1 (``net45519`` against ``net51749`` at 560, 885 um).

Sign-off at commit 5931846
--------------------------

``make signoff`` ran ``signoff run`` on the final database from 04:53.

.. list-table::
   :header-rows: 1

   * - check (slow corner unless named)
     - run flow-54 (listed before)
     - run flow-58
     - run flow-62
   * - setup
     - -1.253 ns, 1,225 endpoints, TNS -438 ns
     - -2.625 ns, 5,138 endpoints, TNS -3,587 ns
     - -0.866 ns, 533 endpoints, TNS -136.1 ns
   * - setup, typical and fast corners
     - met
     - +1.57 and +2.49 ns
     - +1.81 and +2.63 ns
   * - hold
     - met
     - -0.002 ns at the fast corner, one SRAM data pin
     - -0.118 ns slow (4 endpoints), -0.023 ns typical (1), +0.012 ns fast
   * - ``core_rst_n`` into the stop synchronizer
     - (no such path)
     - 4.5 ps over
     - +0.259 ns
   * - router's checker, sign-off's routing check
     - 0, pass
     - 102; 98 with 34 shorts
     - 1; 1 short (Metal5, over bank 1)
   * - antenna
     - 0
     - one net
     - 0

The worst setup path is the append's page count, from ``ap_select[2]``
through the select of the appended descriptor's fields into
``u_lookup.desc_pages[49]``. It carries a ``nand2_1`` that drives 145 fF
with 1.35 ns of slew (1.26 ns) and an ``inv_1`` on 76 fF (1.06 ns), which
the repair on the global routes did not reach in its 1,500 moves. No
descriptor gate enable and no order link is among the failing endpoints.

The hold misses are scan hops from the track stage's output flops
(``core_clk``) into the register block (``reg_clk``), the worst
``trk_out[127]`` to ``axil_rdata[4]/SCD``. The clock divider's flop lies at
(1796, 544) um, beside the tree buffer that clocks it early, and its output
drives 216 fF to the clock mux at (2333, 885) um, 1.25 ns at the slow
corner. In the hold check ``reg_clk`` therefore reaches the capturing
register at 4.29 ns and ``core_clk`` the launching one at 2.88 ns, and the
5% derate on that long unshared clock path takes the rest of the hop's
margin. The global-route stage's own
report already showed the path at -0.086 ns, and no hold repair runs after
the tree stage.

Sign-off ran from 04:53 on this block and was stopped at 05:44, once run
flow-63 below had started its own, with its checks up to LVS done: the
figures above, LVS with the one short and every other check that had ended
passing. Its kit decks did not finish.

Run flow-63: the short routed again
-----------------------------------

Commit fc6834b adds a last step to the route stage: the nets that the
router's checker still names lose their wires, and a new router session
routes them again from their guides (``flow/route_shorts.tcl``). On run
flow-62's route database, tried first by hand, the router ended at 0
violations after two rounds, with no net over the antenna ratio, in 10
minutes.

Run flow-63 is run flow-62's build folder, copied, with the route stage
run again at fc6834b from the stock router's database (its stamps showed
every earlier stage up to date). The route stage's rounds repeated run
flow-62's counts exactly (1 violation after the second session, 8 diodes,
1 after the antenna session), and the new step routed ``net45519`` and
``net51749`` again and ended at 0. ``make signoff`` then ran at commit
25ea16b, whose only change after fc6834b is ``signoff/pending``. Its record
check read ``runs/signoff.csv`` of commit 4c51c47, which a record run of
sign-off (``--record --only ...``, its own ``--out``) had written from this
run's final database while the decks ran; the worktree was moved to that
commit before the check, and the files that the run reads are otherwise
those of 25ea16b.

.. list-table:: Sign-off of run flow-63 (slow corner unless named)
   :header-rows: 1

   * - check
     - run flow-63
   * - verdict
     - SIGNOFF OPEN, 28 checks passed; slack and electrical open, as listed in ``signoff/pending``
   * - setup
     - -0.866 ns, 533 of 33,205 endpoints, TNS -136.1 ns; typical +1.81 ns, fast +2.63 ns
   * - hold, functional mode
     - -0.118 ns (4 endpoints), typical -0.023 ns (1), fast +0.012 ns
   * - hold, shift mode
     - +0.082, +0.043 and +0.012 ns
   * - electrical
     - slew over the limit on 8 pins (one repair net with four diodes, 2.59 ns against 2.507; the link table's ``B_DIN[7]`` and ``B_DIN[5]``), capacitance 300.4 fF against 300 on one flop, fanout 9 on one clock leaf
   * - router's checker, routing check, LVS, antenna
     - 0, pass, pass, pass
   * - kit decks
     - 0 violations of 862 rules, the macros' insides aside (86 minutes); density not checked
   * - IR drop, power
     - 0.19% on ``VDD``, 0.13% on ``VSS``; 111.5 mW at the typical corner
   * - own checks
     - ``make check-clocks`` fails on ``core_clk`` skew (0.547 ns at the slow corner, macro leads 0.468 to 0.669 ns pass); its fault check fails on the placed block as it must; the scan shift simulation passes through all eight chains and the four-state run passes. ``make signoff`` ended with ``failed: check-clocks``

The setup and hold figures equal run flow-62's, as only the two shorted
nets were routed again.

Run flow-64: cell swaps on the routed block
-------------------------------------------

Commit 80b3bf2 puts a swap stage between the route stage and the final
database (``flow/route_swaps.tcl``). It extracts the routed block with the
kit's rules, takes the capacitance times 1.15 (sign-off takes 1.12 at the
slow corner), and gives the clock divider's flop and the driver of every
pin over its slew or capacitance limit the next drive. The swaps are found
in one session and made in another, since the extraction rewrites the wires
in the database and a router session on such a database stopped at once on
its own slanted jogs at the ports (``[ERROR DRT-1010] Unsupported
non-orthogonal wire``, tried on run flow-62's block). After legalization the
nets of the swapped and moved cells lose their wires and the router routes
them again in a session of its own.

Run flow-64 is run flow-63's build folder, copied, with the swap stage,
final database and ``make signoff`` at 80b3bf2. The stage swapped six cells
(three flops to ``sdfrbpq_2``, the divider's, ``u_buffer.u_alloc.a_wdata[11]``
and ``u_lookup.desc_state[9]``, and three buffers to ``buf_4``), legalization
moved cells by 6.7 um at most, and 45 nets were routed again: 231, 37, 30, 3, 3
and 0 violations in its rounds, with no net over the antenna ratio.

``make signoff`` at 80b3bf2 ran from 06:31 to the end. Its record check
read ``runs/signoff.csv`` as a record run had written it from this run's
final database while the decks ran (commit eaa22a6). Its fault check of the clock report read a placed database that a stray ``make picture-routed`` at 4 threads was rebuilding in the same folder; it failed as it must.

.. list-table::
   :header-rows: 1

   * - check (slow corner unless named)
     - run flow-63
     - run flow-64
   * - verdict
     - SIGNOFF OPEN, 28 passed
     - SIGNOFF OPEN, 28 passed
   * - setup
     - -0.866 ns, 533 endpoints, TNS -136.1 ns
     - -0.865 ns, 508 endpoints, TNS -134.3 ns
   * - hold, both modes
     - -0.118 ns (4 endpoints), typical -0.023 ns, fast +0.012 ns
     - +0.082 ns, typical +0.043 ns, fast +0.012 ns
   * - electrical
     - slew 8 pins, capacitance 1, fanout 1
     - fanout 1 (``clkbuf_leaf_936_core_clk``, 9 against 8)
   * - routing, LVS, antenna, decks, equiv, gatesim, crossings, IR, power
     - pass
     - pass
   * - ``reg_clk`` register mean after ``core_clk`` mean (``make check-clocks``)
     - 0.96 ns
     - 0.50 ns
   * - own checks
     - ``check-clocks`` fails on skew (0.547 ns)
     - ``check-clocks`` fails on skew (0.552 ns); the scan shift simulation and the four-state run pass; ``make signoff`` ended with ``failed: check-clocks``

The swap stage therefore closes hold and the slew and capacitance limits
on this block. The fanout of 9 is the tap of the clock mux's scan_mode side,
which the tree stage hung on a leaf that already drove eight registers
(``flow/clock_taps.tcl`` does not look at a buffer's fanout). Setup is
still set by the append's page count.

What is left
------------

- Setup, -0.865 ns at the slow corner on run flow-64. The worst paths carry
  small cells on long wires that the repair on the global routes left, so a
  sizing pass in the swap stage is the next step, then the page count's
  logic if that is not enough.
- The clock divider's flop lies 880 um from the clock mux. The swap stage
  only gives it a larger drive; placing it beside the mux would keep
  ``reg_clk`` on the ``core_clk`` mean as the tree stage plans.
- The clock taps' fanout, and the ``core_clk`` skew of 0.552 ns against the
  project's 0.4 ns (``make check-clocks``).
