# Zebrafish-EVB

Zebrafish-EVB is the partial event builder of the Level-2 trigger hub. Eight
readout sources send sub-event fragments keyed by a 24-bit event number. The
block stores them in a 16 KiB buffer of four SRAM banks, builds each event from
the fragments present, sends the events in event-number order on a 64-bit
AXI4-Stream and sends fragments that come after their event has left on a
separate straggler stream. It is a flat block on IHP SG13G2 at 8.5 ns with
seven SRAM macros.

![Routed block](runs/evb_routed.png)

The picture is the routed block of run flow-50 (commit c73d8ae), drawn from
its database with the commands of `make picture-routed`: the macros in grey, the standard
cells coloured by unit (ports, lookup and descriptors, allocator, write
steering, read path, track stage, register block) and the routing left out.

**The block is not signed off.** The closing run is run flow-50, the whole
`make signoff` of commit c73d8ae from an empty build folder: every stage
rebuilt to GDS, then the whole sign-off with the kit's rule decks, the
mutants and the rtl check. Its verdict is SIGNOFF FAIL: 22 checks passed;
routing, antenna, drc, lvs, slack and electrical are open on the pending
list, and clocks and record failed only because their pending rows had
nothing left under them. Both rows are now removed, since the clock check
passes and `runs/signoff.csv` holds this run's figures. Setup misses by
3.65 ns at the slow corner (5,409 endpoints) and is met at the typical and
fast corners. Hold is met in the functional mode at every corner and misses
by 0.043 ns at one endpoint in the shift mode. The detailed router leaves 44
violations, sign-off's routing check 2, the kit's decks 1 (a Metal2
spacing), LVS 1 short, and 15 nets break the antenna rule. Of the project's
own checks, the clock report fails on `core_clk` skew (0.705 ns against
0.4 ns at the slow corner), while the scan shift through all eight chains of
the final netlist and the four-state check pass. Three attempts of
different kinds have missed setup after routing: repair on the global routes
(run flow-32), an ECO on the routed block (run flow-43) and a narrower west
column and channel A (runs flow-45 and flow-46); the best figure is -3.25 ns
(run flow-47). The open items, each with its figure and cause, are in
`signoff/pending`.

Run flow-53 routes that block clean. It is the final stage and the whole
sign-off on run flow-50's routed database after the route stage's new step,
the router again in a session of its own, which was run by hand on that
database. The route stage has not yet been rebuilt by `make` with the step
(see the run record). The router's checker leaves no violation, and
sign-off's routing, LVS and DRC checks pass (the kit's decks, density not
checked). Its verdict is SIGNOFF FAIL with 24 checks passed: routing, drc
and lvs failed only on their pending rows, now removed, and antenna, slack
and electrical are open. Setup, hold, the antenna nets, the electrical
figures and the clock report are those of run flow-50.

This round of work changed the following, each with its run record in `runs/`:

- The clock tree builder gives each root one tree, with the gate copies
  among the registers (`-no_insertion_delay`). It had put the 4,183 gate
  copies and SRAMs of `core_clk` on a macro tree of their own, whose leaf
  nets spanned up to 1,474 um. On the routed block `core_clk` skew fell from
  1.037 to 0.705 ns at the slow corner and `link_clk` from 0.461 to 0.368 ns,
  clock slew now passes at every register, and the fast-corner hold repair
  needs 254 buffers instead of 1,202 (run flow-50).
- The bank stacks stand on every eighth strap, with the VSS rows halfway
  between the VDD rows. The Metal5 shorts over the banks after five router
  rounds fell from 692 to 163, and at the end of routing from 225 to 34 (run flow-50).
- One antenna round follows detailed routing, with the fillers lifted while
  its diodes are placed: 15 nets break the rule instead of 108 (run flow-50).
- The detailed router runs again on its own routed block after the antenna
  round, in a session of its own. Started on run flow-50's routed database
  it left no violation after eight rounds (run flow-53); as a post hook in
  the stage's own session it stayed at 44 (run flow-52).
- A region adjustment of 0.30 on Metal5 over the banks (run flow-51) left
  135 overflowing gcells and 15% more global-route wire, and was not taken.
- CI runs sign-off's RTL checks beside the flow through placement.

## Targets and measured results

Routed figures are from the whole `make signoff` of run flow-50 on commit
c73d8ae, whose flow inputs are those of commit 6b1ab68, unless the row says
otherwise.

| target | required | measured | commit, run |
|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C), 5% OCV, 3% uncertainty | setup slack >= 0 at 8.5 ns | routed: -3.65 ns WNS, 5,409 of 32,916 endpoints, TNS -4,509 ns (not met; best -3.25 ns on run flow-47); typical +1.53 ns and fast +2.29 ns (met); recovery met | c73d8ae, flow-50 |
| hold, fast and slow corners | >= 0 | routed, functional mode: +0.059 ns slow, +0.029 ns typical, +0.007 ns fast (met); shift mode: -0.043 ns fast and -0.006 ns typical at one endpoint (not met) | c73d8ae, flow-50 |
| link clock 40.08 MHz, register clock 58.8 MHz | setup slack >= 0 | met: worst link_clk path +6.52 ns, reg_clk +4.66 ns at the slow corner | c73d8ae, flow-50 |
| scan shift at 25 MHz | setup and hold met | setup met; hold -0.043 ns at one endpoint (`stragglers_sent` counter into `axil_rdata[17]`, not met) | c73d8ae, flow-50 |
| static IR drop | within 3% per rail | 0.17% (2.01 mV) worst on `VDD`, 0.12% on `VSS`, sign-off's static analysis with the workload's activity and ideal supplies at the TopMetal2 pins (met) | c73d8ae, flow-50 |
| power | (no target; the workload's activity) | 110.4 mW: clock 46.6, sequential 33.1, combinational 17.0, macros 13.7 mW | c73d8ae, flow-50 |
| DRC and LVS | no violation (IHP: no waiver) | the kit's decks 1 (Metal2 space, density not checked); router's checker 44 (35 Metal5 shorts, 34 of them over the banks); sign-off's routing check 2; LVS 1 short (not met). Run flow-47: 6, 231 and 29. Run flow-53, the same cells after the router's new step: router's checker 0, sign-off's routing check, LVS and the kit's decks pass (density not checked) | c73d8ae, flow-50; 7428247, flow-53 |
| antennas | no violation | 15 nets over the ratio (not met; 108 on run flow-47) | c73d8ae, flow-50 |
| clock skew over all registers, macro lead (design review R10) | 0.4 ns per clock; macros 0.7 +- 0.25 ns ahead | `make check-clocks` on the SPEF: core_clk 0.705 ns slow (not met), 0.331 ns fast; link_clk 0.368 ns slow, 0.184 ns fast; reg_clk 0.012 ns; macro leads 0.72 to 0.80 ns at the slow corner (met); sign-off: port register skew 0.256 ns and clock slew 140 ps worst (passed) | c73d8ae, flow-50 |
| outline | 1.6:1, long west to east | 1.600:1, die 2434.92 x 1521.83 um, core 2399.52 x 1481.76 um, fixed in the floorplan script | c73d8ae, flow-50 |
| utilization at floorplan | 53% (synthesized cells and macros) | 53.2% (run flow-30; the outline is fixed since) | c73d8ae, flow-50 |
| pin edges | sources north; streams, abort south; track west to east; AXI4-Lite east | every signal pin on its edge (`tests/check_floorplan.tcl`) | 57e8ca4, `make ci` |
| layers | signals Metal1 to Metal5, grid Metal5, TopMetal1, TopMetal2 | routed on Metal2 to Metal5; the global router's range also names TopMetal1, at no capacity | c73d8ae, flow-50 |
| cells | about 32,000 planned | 64,607 at synthesis, twice the plan; 1.79 mm2 of standard cells routed | c73d8ae, flow-50 |
| bucket decision latency | at most 5 cycles | 5 on the RTL; 5 on the final netlist (gate-level bench, four seeds) | c73d8ae, flow-50 (sign-off bench and gate-level bench) |
| release read latency | at most 4 cycles | 4 on the RTL; 4 on the final netlist | c73d8ae, flow-50 (sign-off bench and gate-level bench) |
| sustained writes and reads, bank conflicts included | 1000 and 1000 per 1000 cycles | 1000 and 1000 on the RTL, with 244 bank conflicts per 1000 cycles (`make throughput`); 1000 and 1000 on the final netlist (four seeds) | c73d8ae, flow-50 (sign-off bench and gate-level bench); f8819f6, `make throughput` |
| withdrawn 1024x64 shape | unreachable from the flow | a design naming it fails synthesis (`make check-withdrawn`) | 57e8ca4, `make ci` |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL at flow-53 (7428247), 24 checks passed, antenna, slack and electrical open, routing, drc and lvs failed on their pending rows alone, which are now removed. SIGNOFF FAIL at flow-50, not signed off: 22 checks passed (among them equiv, gatesim, crossings, structure, grid, ir, power, macros, mutants, goals and rtl); routing, antenna, drc, lvs, slack and electrical open; clocks and record failed on their pending rows alone, which are now removed | 7428247, flow-53; c73d8ae, flow-50 (the whole `make signoff`) |

The bench figures come from `signoff run signoff/evb.toml --only bench`,
which runs the bench runs of `design.json` on the RTL.

## Test

CI runs `.ci/run`, which calls

    make ci

That target runs the sign-off command's lock, design, bench, coverage and
mutant checks beside the withdrawn-shape check and the flow through
placement, and prints their log once both have ended. After global
placement the flow's own checks stop it on a constraint that matches
nothing, an unconstrained endpoint, an illegal macro or an unconnected
supply. On the placed database it then runs the sign-off command's early
checks and the floorplan and scan target check
(`tests/check_floorplan.tcl`), which must also fail on a damaged copy of the
database. A rehearsal of `.ci/run` on a fresh clone of commit 57e8ca4 with
an empty HOME passed in 10 minutes 34 s, with a flow run at 8 threads
beside it on the same 15-core machine (the mutant check took 190 s of it).
The same rehearsal of commit 9800b64, with the checks one after the other
on the machine of that time, had taken 23 minutes 29 s.

## Building

| command | what it does |
|---|---|
| `make synth` | run-time kit without the withdrawn shape, synthesis |
| `make floorplan` | floorplan, pins, macros, scan replacement, power grid, pin order (`build/flow/evb_pin_order.csv`) |
| `make place-gp` | global placement with the scan chains stitched, and the flow's checks |
| `make place` | placement with slew, fanout and setup repair, tie cells at their loads and a buffer at each macro output, and a timing report |
| `make cts` | clock gates split per group of up to four registers within 80 um, clock trees on the root nets with buffers up to `sg13g2_buf_8`, early macro and divider taps, setup and hold repair |
| `make grt` | sizing, global routing on Metal2 to Metal5 (TopMetal1 joins the router's range at no capacity, so that Metal5 stays open over the banks), antenna repair, and a timing report |
| `make route`, `make final` | detailed routing with fillers, twelve rounds at twelve threads, one antenna round with the fillers lifted, then the router again on its routed block in a session of its own for up to thirty rounds, then the final database, netlist, SPEF and GDS |
| `make eco` | ECO on the routed database (`flow/eco.tcl`, from `5_3_fillcell.odb`): repair on extracted parasitics at the slow corner, legalization, fillers, a new global route and detailed routing of the whole block, into `5_4_eco.odb` (the repaired database before routing in `5_4_eco_repaired.odb`); not in the chain to the final stage, since its run on run flow-41's block gained 0.12 ns and left more router violations |
| `make views` | hand-off views in `build/views` (GDS, LEF, Liberty and SPEF per corner, netlists with and without physical cells, SDC per mode, pin order), then `make check-views`, which holds them to each other and must fail on a copy with a port removed; `make write-views check-views VIEWS_FROM=...` takes another run's final database (run on run flow-36's routed block: the views agree, and the damaged copy fails) |
| `make signoff` | the whole `signoff run` on the final database, then the own checks below (over three hours, most of it in the kit's rule decks) |
| `make check-clocks` | insertion delay and skew of every clock and the macro lead on the final database and its SPEF (`flow/report_clocks.tcl`); `make check-clocks-fault` shows it failing on the placed block |
| `EVB_ODB=... openroad -exit flow/report_bank_tracks.tcl` | share of Metal5 left free across each macro by the power grid, and the nets that must cross each bank |
| `make picture`, `make picture-routed` | the layout picture of the placed and of the routed block, with the standard cells coloured by unit, from the database |
| `make model` | Murphi models of the page and lookup protocols (outside CI) |
| `make scan-sim` | shift through all eight scan chains of the placed netlist (`SCAN_SIM_ODB` names another, such as the final one) in Icarus, with the clock tree's buffers bypassed (outside CI) |
| `make throughput` | the saturation run on the RTL with the bank conflicts counted over its measuring windows, beside the sustained rates (outside CI) |
| `make xsim` | four-state RTL run: no control output unknown after any reset (outside CI) |
| `make function` | sign-off's lock, design, bench, mutant and coverage checks |
| `make early` | sign-off's early checks on the placed database |

Each stage reruns when the content of its inputs changes. `NUM_CORES` (8)
sets the threads of every tool, and `SRC_FIFO_DEPTH` (8) the source FIFO
depth.

## Release

Release 1.0 is commit 2ec5226, tagged `v1.0`, handed over from the block of
run flow-47 (the flow inputs of commit 69c7066) with the verdict SIGNOFF OPEN.
**That block is not signed off.** `make views` at that commit rebuilds every
hand-off view into `build/views` and checks them against each other, and the
integration notes give the figures of that block. The views are never
committed. `signoff run signoff/evb.toml --release` on that commit gave
SIGNOFF FAIL: 23 checks passed, record among them, and the seven open items
failed, as a release run takes no pending row.

Main has moved on from the release: the closing run is now run flow-50, and
`runs/signoff.csv` holds its main figures, written by `signoff run ...
--record` (its own `--out`) on its final database (setup -3.655 ns, 9.23 m of
wire, 110.4 mW). The same record run on run flow-53's final database wrote
the same 14 figures. No release run, `make views` or views check was run on
the blocks of runs flow-50 and flow-53.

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
