# Zebrafish-EVB

Zebrafish-EVB is the partial event builder of the Level-2 trigger hub. Eight
readout sources send sub-event fragments keyed by a 24-bit event number. The
block stores them in a 16 KiB buffer of four SRAM banks, builds each event from
the fragments present, sends the events in event-number order on a 64-bit
AXI4-Stream and sends fragments that come after their event has left on a
separate straggler stream. It is a flat block on IHP SG13G2 at 8.5 ns with
seven SRAM macros.

![Routed block](runs/evb_routed.png)

The picture is the routed block of run flow-58 (commit dc0daad), drawn from
its database with the commands of `make picture-routed`: the macros in grey,
the standard cells coloured by unit (ports, lookup and descriptors,
allocator, write steering and bank queues, read path, track stage, register
block) and the routing left out.

**The block is not signed off.** The present RTL, with this round's changes
below, was laid out as run flow-58 and taken through the whole `make
signoff` at commit dc0daad. Setup misses by 2.62 ns at the slow corner
(5,138 of 33,711 endpoints, TNS -3,587 ns) and is met at the typical and
fast corners. Half of the failing endpoints are the clock gate enables of
the 64 descriptors, behind the lookup's decision and small repair cells that
drive up to 0.22 pF once routed. Hold misses by 2 ps at one SRAM data pin at
the fast corner. The detailed router left 102 violations of its checker,
most of them in the descriptor band south of the link table, where the tree
stage's clock gate copies fill the standard-cell area to 95 to 101%. There
sign-off's routing check finds 98 violations, its LVS 23 shorts and the
kit's decks 21 violations, and one net is still over the antenna ratio. The
verdict was SIGNOFF FAIL with 21 checks passed. The best setup figure so far
is still run flow-54's -1.25 ns, on the RTL before this round's changes.
Five attempts of different kinds have missed setup after routing, and the
open items, each with its figure and cause, are in `signoff/pending`.

Since run flow-58, the tree stage groups the registers of each clock gate
by merging the closest groups (run flow-61, 642 fewer gate copies and a
third less negative slack at global routing, 0.21 ns worse at the worst
endpoint). No layout of that flow has been routed yet. The outline is fixed
since the RTL freeze, where 53% starting utilization gave its die, and the
present RTL fills 54.5% of that core.

This round of work changed the following. The design review's table keeps
each case as findings D1 to D5, and the specification's RTL freeze table
each change with its reason.

- Every straggler is written into the buffer and leaves from the orphan
  queue as a whole packet. A source that stops inside a straggler no longer
  holds up other late sources, and late sources catch up after a stop (the
  `backpressure` and `timeouts` runs). The direct straggler path and the
  truncation word are gone; `strag_tuser` is always 0.
- An aborted event or marker at the head of the order leaves it only once
  its timeout has expired, so the events before it that no source has
  reached yet are still built (`aborts` run).
- The register clock divider is stopped through a synchronizer of
  `core_rst_n`, so a core reset never cuts a short pulse into `reg_clk` or
  `axil_clk` (`resets_core` run).
- A header that would insert while an order walk is open gets its route at
  once, and `DECISION_MAX` measures from a header's first grant to the route
  that ends its lookup (`capacity` run).
- `make signoff` runs every check and then fails unless the verdict is
  SIGNOFF PASS, or SIGNOFF OPEN with rows in `signoff/pending`, and every
  own check passed.
- The tree stage moves registers that the tree builder hung on an upper
  tree buffer to the nearest leaf, and splits clock buffers over the fanout
  limit of 8 (`flow/clock_leaves.tcl`).
- The route stage routes the diodes of its last antenna round in a new
  router session. A second call of the router in the same session doubled
  its count of every kind of violation, and a new session did not (run
  flow-58).
- CI runs its early and floorplan checks on the legalized global placement,
  without the placement repair.
- The interface document and the integration notes were corrected where
  they were false or left the ports' behaviour open: the full source rate
  from 6 beats, the rate at `SRC_FIFO_DEPTH` 4, the register fields and
  address bits, the timeout's bounds, the counters' definitions and the
  waits on a full buffer.

## Targets and measured results

Routed figures are from the whole `make signoff` of run flow-58 at commit
dc0daad, unless the row says otherwise. That build folder was filled stage
by stage over several sessions: synthesis to placement at commit b89b7ea, the
tree stage and global routing on a branch with the same inputs as dc0daad,
and detailed routing from dac6d2d on. Each stage's inputs equal those of
dc0daad, as their content stamps show, so the stages were not run again.

| target | required | measured | commit, run |
|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C), 5% OCV, 3% uncertainty | setup slack >= 0 at 8.5 ns | routed: -2.62 ns WNS, 5,138 of 33,711 endpoints, TNS -3,587 ns (not met); the best figure so far is -1.25 ns on run flow-54 (1488adb, the RTL before this round); typical +1.57 ns and fast +2.49 ns (met); recovery met (+0.13 ns) | dc0daad, flow-58 |
| hold, fast and slow corners | >= 0 | routed, both modes: -0.002 ns at the fast corner at one SRAM data pin, `u_lookup.u_desc_table.u_sram/A_DIN[4]` (not met); +0.017 ns slow, +0.024 ns typical | dc0daad, flow-58 |
| link clock 40.08 MHz, register clock 58.8 MHz | setup slack >= 0 | met: worst link_clk path +7.96 ns, reg_clk +3.48 ns at the slow corner | dc0daad, flow-58 |
| scan shift at 25 MHz | setup and hold met | setup met (+23.2 ns); hold -0.002 ns at the fast corner, at the same SRAM pin (not met) | dc0daad, flow-58 |
| static IR drop | within 3% per rail | 0.18% (2.18 mV) worst on `VDD`, 0.14% (1.66 mV) on `VSS`, sign-off's static analysis with the workload's activity and ideal supplies at the TopMetal2 pins (met) | dc0daad, flow-58 |
| power | (no target; the workload's activity) | 113.2 mW at the typical corner: internal 79.9, switching 33.3, leakage 0.03 mW | dc0daad, flow-58 |
| DRC and LVS | no violation (IHP: no waiver) | the kit's decks: 21 violations of 4 rules (M2.a, M2.b, M3.b, M4.b), all at the router's errors in the descriptor band (density not checked); router's checker 102; sign-off's routing check 98 violations with 34 shorts, LVS 23 shorts (not met) | dc0daad, flow-58 |
| antennas | no violation | one net over the ratio, 430.76 against 200 (not met) | dc0daad, flow-58 |
| clock skew over all registers, macro lead (design review R10) | 0.4 ns per clock; macros 0.7 +- 0.25 ns ahead | `make check-clocks` on the SPEF: core_clk 0.651 ns slow (not met), 0.288 ns fast; link_clk 0.339 ns slow, 0.145 ns fast; reg_clk 0.094 ns; macro leads 0.60 to 0.75 ns at the slow corner, but the link table's 0.444 ns (not met); sign-off's clock check passes (clock slew at register pins and port register skew) | dc0daad, flow-58 |
| outline | 1.6:1, long west to east | 1.600:1, die 2434.92 x 1521.83 um, core 2399.52 x 1481.76 um, fixed in the floorplan script | dc0daad, flow-58 |
| utilization at floorplan | 53% starting (synthesized cells and macros) | 53% gave the outline at the RTL freeze (run flow-29), fixed since then; in that core the present RTL fills 54.5% (`make check-floorplan` on run flow-56's placed block; this round's RTL changes added 39,773 um2 of cells), 1488adb filled 53.4% | b89b7ea, flow-56; 1488adb, `make ci` |
| pin edges | sources north; streams, abort south; track west to east; AXI4-Lite east | every signal pin on its edge (`tests/check_floorplan.tcl`) | b2c1e2f, `make ci` |
| layers | signals Metal1 to Metal5, grid Metal5, TopMetal1, TopMetal2 | routed on Metal2 to Metal5 (1.97, 2.91, 1.46 and 2.39 m); the global router's range also names TopMetal1, at no capacity | dc0daad, flow-58 |
| cells | about 32,000 planned | 67,501 at synthesis (1.173 mm2), twice the plan; 103,800 routed, fill aside, with 1.87 mm2 of standard cells | b89b7ea and dc0daad, flow-58 |
| bucket decision latency | at most 5 cycles | 5 on the RTL and 5 on the final netlist (sign-off's gate-level bench, four `saturation` runs, cells without delays), measured by `DECISION_MAX` from a header's first grant to the route that ends its lookup, in every bench run while a descriptor is free; a header that waits for a free descriptor with all 64 in use reads above 5, as the `capacity` run requires | dc0daad, flow-58 (sign-off bench and gate-level bench) |
| release read latency | at most 4 cycles | 4 on the RTL and on the final netlist | dc0daad, flow-58 (sign-off bench and gate-level bench) |
| sustained writes and reads, bank conflicts included | 1000 and 1000 per 1000 cycles | 1000 and 1000 on the RTL and on the final netlist; 244 bank conflicts per 1000 cycles on the RTL before the straggler changes (`make throughput`) | dc0daad, flow-58 (sign-off bench and gate-level bench); f8819f6, `make throughput` |
| withdrawn 1024x64 shape | unreachable from the flow | a design naming it fails synthesis (`make check-withdrawn`) | b2c1e2f, `make ci` |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL at flow-58, not signed off: 21 checks passed (among them equiv, gatesim, crossings, grid, ir, power, macros, mutants, goals and rtl); slack and electrical open; routing, lvs, drc and antenna failed on the router's errors; structure failed on `strag_tuser`, since listed with its reason (the check then passes, run alone at 4341afe); clocks failed only on flow-54's stale pending row and record on flow-54's figures, both since renewed | dc0daad, flow-58 (the whole `make signoff`) |

The bench figures come from `signoff run signoff/evb.toml --only bench`,
which runs the bench runs of `design.json` on the RTL.

## Test

CI runs `.ci/run`, which calls

    make ci

That target runs the sign-off command's lock, design, bench, coverage and
mutant checks beside the withdrawn-shape check and the flow through global
placement, and prints their log once both have ended. After global
placement the flow's own checks stop it on a constraint that matches
nothing, an unconstrained endpoint, an illegal macro or an unconnected
supply. The global placement is then legalized without the placement
repair (`make place-legal`), and on that database CI runs the sign-off
command's early checks and the floorplan and scan target check
(`tests/check_floorplan.tcl`), which must also fail on a damaged copy of the
database. The floorplan check holds the die and core to the outline fixed
at the RTL freeze and reports the utilization in it. `make early` and
`make check-floorplan` alone still take the repaired placement.

`make ci` on commit a662932 passed here in 13 minutes 45 s from an empty
build folder, with the machine to itself, against the 20 minutes that the
project aims at. The last landing before this CI path, commit 8c54faa, took
24 minutes 8 s in CI with the repaired placement.

## Building

| command | what it does |
|---|---|
| `make synth` | run-time kit without the withdrawn shape, synthesis |
| `make floorplan` | floorplan, pins, macros, scan replacement, power grid, pin order (`build/flow/evb_pin_order.csv`) |
| `make place-gp` | global placement with the scan chains stitched, and the flow's checks |
| `make place-legal` | that global placement legalized without the repair, for CI's checks |
| `make place` | placement with slew, fanout and setup repair, tie cells at their loads and a buffer at each macro output, and a timing report |
| `make cts` | clock gates split per group of up to four registers within 80 um, clock trees on the root nets with buffers up to `sg13g2_buf_8`, registers on upper tree buffers moved to leaves and buffers over fanout 8 split, early macro and divider taps, setup repair with its strings of small rebuffer cells taken out, then hold repair at the fast and slow corners and in the shift mode |
| `make grt` | sizing, global routing on Metal2 to Metal5 (TopMetal1 joins the router's range at no capacity, so that Metal5 stays open over the banks), antenna repair, and a timing report |
| `make drt`, `make route`, `make final` | detailed routing with fillers, twelve rounds on twelve threads and one antenna round with the fillers lifted, kept as `5_2_drt.odb` (`drt`, stamped on its own, so that a stopped run starts again from its database); then the router again on that database in a session of its own for nine rounds, and where nets are still over the antenna ratio, their diodes and nine more rounds in another session, on `ROUTE_CORES` threads (14 by default, held in the stamps), fill and the route stage's outputs (`route`); then the final database, netlist, SPEF and GDS |
| `make eco` | ECO on the routed database (`flow/eco.tcl`, from `5_3_fillcell.odb`): repair on extracted parasitics at the slow corner, legalization, fillers, a new global route and detailed routing of the whole block, into `5_4_eco.odb` (the repaired database before routing in `5_4_eco_repaired.odb`); not in the chain to the final stage, since its one complete run, at commit 49c1543 on run flow-41's block, gained 0.12 ns and left more router violations; it has not been run on a later block |
| `make views` | hand-off views in `build/views` (GDS, LEF, Liberty and SPEF per corner, netlists with and without physical cells, SDC per mode, pin order), then `make check-views`, which holds them to each other and must fail on a copy with a port removed; `make write-views check-views VIEWS_FROM=...` takes another run's final database (run on run flow-36's routed block: the views agree, and the damaged copy fails) |
| `make signoff` | the whole `signoff run` on the final database, then the own checks below (over three hours, most of it in the kit's rule decks); fails unless the verdict is PASS, or OPEN with pending rows, and every own check passed |
| `make check-clocks` | insertion delay and skew of every clock and the macro lead on the final database and its SPEF (`flow/report_clocks.tcl`); `make check-clocks-fault` shows it failing on the placed block |
| `EVB_ODB=... openroad -exit flow/report_bank_tracks.tcl` | share of Metal5 left free across each macro by the power grid, and the nets that must cross each bank |
| `make picture`, `make picture-routed` | the layout picture of the placed and of the routed block, with the standard cells coloured by unit, from the database |
| `make model` | Murphi models of the page and lookup protocols (outside CI) |
| `make scan-sim` | shift through all eight scan chains of the placed netlist (`SCAN_SIM_ODB` names another, such as the final one) in Icarus, with the clock tree's buffers bypassed (outside CI) |
| `make throughput` | the saturation run on the RTL with the bank conflicts counted over its measuring windows, beside the sustained rates (outside CI) |
| `make xsim` | four-state RTL run: no control output unknown after any reset (outside CI) |
| `make function` | sign-off's lock, design, bench, mutant and coverage checks |
| `make early` | sign-off's early checks on the placed database |

Every stage estimates wires with the figures of `flow/wire_rc.tcl`, which `flow/fit_wire_rc.py` writes from a routed DEF and its extracted SPEF. Each stage reruns when the content of its inputs changes. `NUM_CORES` (8)
sets the threads of every tool, and `SRC_FIFO_DEPTH` (8) the source FIFO
depth. Depth 8 or 16 keeps the full source rate, while at 4 each port takes
at most four beats in five `link_clk` cycles at the rated clocks.

## Release

Release 1.0 is commit 2ec5226, tagged `v1.0`, handed over from the block of
run flow-47 (the flow inputs of commit 69c7066) with the verdict SIGNOFF OPEN.
**That block is not signed off.** `make views` at that commit rebuilds every
hand-off view into `build/views` and checks them against each other, and the
integration notes give the figures of that block. The views are never
committed. `signoff run signoff/evb.toml --release` on that commit gave
SIGNOFF FAIL: 23 checks passed, record among them, and the seven open items
failed, as a release run takes no pending row.

Main has moved on from the release: the closing run is now run flow-58, and
`runs/signoff.csv` holds its main figures, written by `signoff run ...
--record --only ...` (its own `--out`, with every check that gives a
recorded figure) on its final database at commit 4341afe (setup -2.625 ns,
8.72 m of wire, 113.2 mW). No release run, `make views` or views check was
run on the blocks of runs flow-50 to flow-58. The integration notes give the
figures of the release's block, except the measured latencies and rates,
which are from run flow-58.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD
with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog,
KLayout, the IHP SG13G2 PDK in `$PDK_ROOT`, Python 3, and rumur for
`make model`.

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking, clock tree, sizes and budgets
- `doc/interface.rst`: ports and registers
- `doc/integration.rst`: integration notes
- `doc/design_review.rst`: review findings and the tests that cover them
- `runs/`: the run table and a record of each run that decided something
