# Zebrafish-EVB

Zebrafish-EVB is the partial event builder of the Level-2 trigger hub. Eight
readout sources send sub-event fragments keyed by a 24-bit event number. The
block stores them in a 16 KiB buffer of four SRAM banks, builds each event from
the fragments present, sends the events in event-number order on a 64-bit
AXI4-Stream and sends fragments that come after their event has left on a
separate straggler stream. It is a flat block on IHP SG13G2 at 8.5 ns with
seven SRAM macros.

![Routed block](runs/evb_routed.png)

The picture is the routed block of run flow-47 (the closing run's flow
inputs rebuilt at commit 516ce92; the same picture as runs flow-41 and
flow-44), drawn from its database by `make picture-routed`: the macros in grey, the standard
cells coloured by unit (ports, lookup and descriptors, allocator, write
steering, read path, track stage, register block) and the routing left out.

**The block is not signed off.** The closing run is run flow-44, the whole
`make signoff` from a clean clone of commit 69c7066: every stage rebuilt to
GDS, then the whole sign-off with the kit's rule decks, the mutants and the
rtl check. Its verdict is SIGNOFF OPEN (22 checks passed; routing, antenna,
drc, lvs, slack, clocks, electrical and record open, each on the pending
list). It reproduced run flow-42 figure for figure. Setup misses by 3.25 ns
at the slow corner (5,629 endpoints) and is met at the typical and fast
corners; hold misses by 0.28 ns at the slow and 0.33 ns at the typical and
fast corners, at scan inputs of `desc_head`. The detailed router leaves 231
violations, 225 of them Metal5 shorts over the banks, with 6 violations in
the kit's decks, 29 shorts in LVS and 108 antenna nets. Clock slew is over
150 ps at 7 register clock pins and the port register skew passes. Of the
project's own checks, the clock report fails on skew (core_clk 1.037 ns
against 0.4 ns), while the scan shift through all eight chains of the final
netlist and the four-state check pass. Three attempts of different kinds
have missed setup after routing: repair on the global routes (run flow-32),
an ECO on the routed block (run flow-43) and a narrower west column and
channel A (runs flow-45 and flow-46, -5.61 ns). The open items, each with
its figure and cause, are in `signoff/pending`.

This round of work changed the following, each with its run record in `runs/`:

- The closing block was rebuilt from a clean clone (run flow-47) with run
  flow-44's figures, its main figures were recorded in `runs/signoff.csv`,
  and release 1.0 was run and the hand-off views built from it.
- The Metal5 shorts over the banks were traced to the staggered VDD and VSS
  stack pads of neighbouring straps, which leave fewer tracks across a bank
  than the global router counts. Closing the pad rows (run flow-48) cost
  2.45 ns of setup on the global routes and was not taken.
- A narrower west column and channel A (runs flow-45 and flow-46) cut the
  nets across banks 0 and 1 but left setup at -5.61 ns, and was not taken.
- `make throughput` counts the bank conflicts of the saturation run on the
  RTL: 244 per 1000 cycles, with writes and reads still at 1000.
- Clock trees on the root nets only, from buffers up to `sg13g2_buf_8`, so
  that each copy of a clock gate drives its own registers (run flow-40). Run
  flow-39 had hung a tree of three `sg13g2_buf_16` under each gate copy and
  filled a window at the north-east corner to 99%, where its detailed
  routing did not converge.
- A clock gate is copied for each group of at most four registers within
  80 um, since a descriptor's chain registers lie up to 1,000 um apart: 4,630
  copies, none over 150 ps of clock slew on placement parasitics (run
  flow-41; 1,045 of 1,310 before).
- Tie cells are placed at their loads' pins, which took 585 constant nets off
  Metal5 across banks 1 and 3, and each macro output drives a buffer just
  outside its pin (run flow-41). With these the global route had no overflow
  (26 overflowing gcells on run flow-39), and detailed routing left 231
  violations after twelve rounds instead of 778.
- The free pick's link, hash and candidate bit are selected from a one-hot
  copy of the pick (run flow-39).
- The ECO stage (`make eco`) ran to its end for the first time (run
  flow-43), after two failures that each changed the script: the router
  refused its own slanted jogs on macro and port pins when it read the kept
  wires back (DRT-1010), and with those nets destroyed too its first round
  ended at 1,800,625 violations. It now routes the whole block again. Its
  repair reached -0.55 ns and hold +0.06 ns before routing, but the new
  routes gave back almost all of it (-2.34 ns on its own extraction).

## Targets and measured results

Routed figures are from the release run of run flow-47 (`signoff run
signoff/evb.toml --release` on commit 2ec5226, whose flow inputs are those
of commit 69c7066, rebuilt from a clean clone), unless the row says
otherwise. Runs flow-41, flow-42 and flow-44 gave the same figures.

| target | required | measured | commit, run |
|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C), 5% OCV, 3% uncertainty | setup slack >= 0 at 8.5 ns | routed: -3.25 ns WNS, 5,629 of 32,986 endpoints, TNS -4,378 ns (not met); typical +0.77 ns and fast +1.69 ns (met); recovery met. Run flow-36: -6.19 ns, typical -0.45 ns | 2ec5226, flow-47 |
| hold, fast and slow corners | >= 0 | routed: -0.28 ns slow, -0.33 ns typical and fast (6, 10 and 23 endpoints, scan inputs of `desc_head`) in both modes (not met); met at both corners after the tree | 2ec5226, flow-47 |
| link clock 40.08 MHz, register clock 58.8 MHz | setup slack >= 0 | met: worst link_clk path +6.66 ns, reg_clk +4.54 ns at the slow corner | 2ec5226, flow-47 |
| scan shift at 25 MHz | setup and hold met | setup met; hold -0.33 ns on the same scan inputs (not met) | 2ec5226, flow-47 |
| static IR drop | within 3% per rail | 0.15% (1.86 mV) worst, sign-off's static analysis with the workload's activity and ideal supplies at the TopMetal2 pins (met) | 2ec5226, flow-47 |
| power | (no target; the workload's activity) | 121.5 mW: clock 56.1, sequential 33.1, combinational 18.7, macros 13.7 mW | 2ec5226, flow-47 |
| DRC and LVS | no violation (IHP: no waiver) | the kit's decks 6 (Metal5 width and space over the banks, density not checked); router's checker 231 (225 Metal5 shorts over the banks); LVS 29 shorts (not met). Run flow-26: 1,415 in the decks | 2ec5226, flow-47 |
| antennas | no violation | 108 nets over the ratio (not met) | 2ec5226, flow-47 |
| clock skew over all registers, macro lead (design review R10) | 0.4 ns per clock; macros 0.7 +- 0.25 ns ahead | `make check-clocks` on the SPEF of run flow-47: core_clk 1.037 ns slow, 0.664 ns fast; link_clk 0.461 ns slow, 0.209 ns fast; reg_clk 0.011 ns (not met); macro leads 0.52 to 0.83 ns at the slow corner (met); sign-off: port register skew 0.354 ns (passed), clock slew over 150 ps at 7 of 13,978 pins, 220 ps worst (not met) | 2ec5226, flow-47 |
| outline | 1.6:1, long west to east | 1.600:1, die 2434.92 x 1521.83 um, core 2399.52 x 1481.76 um, fixed in the floorplan script | 2ec5226, flow-47 |
| utilization at floorplan | 53% (synthesized cells and macros) | 53.2% (run flow-30; the outline is fixed since) | 2ec5226, flow-47 |
| pin edges | sources north; streams, abort south; track west to east; AXI4-Lite east | every signal pin on its edge (`tests/check_floorplan.tcl`) | b19f85d, `make ci` |
| layers | signals Metal1 to Metal5, grid Metal5, TopMetal1, TopMetal2 | routed on Metal2 to Metal5; the global router's range also names TopMetal1, at no capacity | 2ec5226, flow-47 |
| cells | about 32,000 planned | 64,607 at synthesis, twice the plan; 1.82 mm2 of standard cells routed | 2ec5226, flow-47 |
| bucket decision latency | at most 5 cycles | 5 on the RTL; 5 on the final netlist (gate-level bench, four seeds) | 69c7066, flow-44 (sign-off bench and gate-level bench) |
| release read latency | at most 4 cycles | 4 on the RTL; 4 on the final netlist | 69c7066, flow-44 (sign-off bench and gate-level bench) |
| sustained writes and reads, bank conflicts included | 1000 and 1000 per 1000 cycles | 1000 and 1000 on the RTL, with 244 bank conflicts per 1000 cycles (`make throughput`); 1000 and 1000 on the final netlist | 69c7066, flow-44 (sign-off bench and gate-level bench); f8819f6, `make throughput` |
| withdrawn 1024x64 shape | unreachable from the flow | a design naming it fails synthesis (`make check-withdrawn`) | b19f85d, `make ci` |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN at flow-44, not signed off: 22 checks passed (among them equiv, gatesim, crossings, structure, grid, ir, power, macros, mutants and rtl); routing, antenna, drc, lvs, slack, clocks, electrical and record open | 69c7066, flow-44 (the whole `make signoff`); the release run of flow-47 on 2ec5226: SIGNOFF FAIL, 23 passed (record too), the same seven items failing |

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
| `make route`, `make final` | detailed routing with fillers, twelve rounds at twelve threads and one antenna round with the fillers lifted, then the final database, netlist, SPEF and GDS |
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

Release 1.0 is this commit, tagged `v1.0`. It is handed over from the
closing run, run flow-44: the whole `make signoff` from a clean clone of
commit 69c7066, with the verdict SIGNOFF OPEN. **The block is not signed
off.** Setup at the slow corner (-3.25 ns), hold (-0.33 ns), the router's
Metal5 shorts over the banks (231 violations, 29 LVS shorts, 6 in the kit's
decks), 108 antenna nets, clock slew at 7 pins, slew and capacitance on 296
and 51 pins, the core_clk and link_clk skew of the clock report stay open, each in `signoff/pending` with its
figure and cause. The flow inputs of this commit are those of commit
69c7066, so the stages rebuild the same block.

`make views` rebuilds every hand-off view from a clean checkout of this
commit into `build/views` and checks them against each other; the views are
never committed. `runs/signoff.csv` holds the main figures of the routed
block, written by `signoff run ... --record` on the final database of run
flow-47, which rebuilt the flow inputs of commit 69c7066 from a clean clone
and gave the same figures (setup -3.251 ns, 9.65 m of wire, 121.51 mW).
`signoff run signoff/evb.toml --release` on this commit (run flow-47) gave
SIGNOFF FAIL: 23 checks passed, record among them, and the seven open items
failed, as a release run takes no pending row. `make views` on this commit
wrote every view and the views check passed; the integration notes list the
views with their sizes.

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
