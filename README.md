# Zebrafish-EVB

Zebrafish-EVB is the partial event builder of the Level-2 trigger hub. Eight
readout sources send sub-event fragments keyed by a 24-bit event number. The
block stores them in a 16 KiB buffer of four SRAM banks, builds each event from
the fragments present, sends the events in event-number order on a 64-bit
AXI4-Stream and sends fragments that come after their event has left on a
separate straggler stream. It is a flat block on IHP SG13G2 at 8.5 ns with
seven SRAM macros.

![Routed block](runs/evb_routed.png)

The picture is the routed block of run flow-68, drawn from its database
with the commands of `make picture-routed`: the macros in grey, the standard
cells coloured by unit (ports, lookup and descriptors, allocator, write
steering and bank queues, read path, track stage, register block) and the
routing left out.

**The block is not signed off.** Its closing layout is run flow-68: the
whole flow of commit 21c2b3c from an empty build folder (run flow-65), with
the swap and final stages of commit 20259b8. Setup misses by 0.78 ns at the
slow corner (462 of 33,205 endpoints, TNS -90.1 ns), from one descriptor's
state into another's status gate, and is met at the typical and fast
corners. Hold is met at every corner in both modes. One clock buffer is over
the fanout limit (9 against 8). The router's checker, sign-off's routing
check, LVS and the antenna check are clean. Of the project's own checks,
`make check-antenna-gds` fails on one SRAM input net of bank 0 (209.2 on
Metal2 against the technology LEF's 200), and `make check-clocks` fails on
the `core_clk` skew (0.525 ns against 0.4 ns, on run flow-65, the same
tree). `signoff/pending` gives each open item with its figure and cause.

Sign-off's antenna check sees of an SRAM only what its LEF states, so
`make check-antenna-gds` stands in for the SRAM pins under a `tool:` row in
`signoff/pending`. It runs the kit's antenna deck in a strict form on the
GDS with the macros merged, where the diodes that the global routing stage
puts beside the SRAMs (`flow/macro_diodes.tcl`) are checked against the
SRAMs' own metal and gates.

The outline is fixed since the RTL freeze, where 53% starting utilization
gave its die, and the present RTL fills 54.5% of that core.

## Targets and measured results

Routed figures are from sign-off's checks on run flow-68 at commit 20259b8
(timing, electrical, antenna, routing, LVS, power and constraints), unless
the row says otherwise; the rule decks, IR drop, the clock check and the
gate-level bench are from the whole `make signoff` of run flow-67 at commit
b303646, whose layout differs from flow-68's only by one diode and the
routes of the router's last session there. Both are run flow-65's build
folder, built from an empty folder at commit 21c2b3c, with the swap and
final stages run again.

| target | required | measured | commit, run |
|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C), 5% OCV, 3% uncertainty | setup slack >= 0 at 8.5 ns | routed: -0.778 ns WNS, 462 of 33,205 endpoints, TNS -90.1 ns (not met), from `u_lookup.desc_state[43]` into a descriptor's status gate; typical +1.87 ns and fast +2.70 ns (met) | 20259b8, flow-68 |
| hold, fast and slow corners | >= 0 | routed, both modes: +0.104 ns at the slow corner, +0.045 ns typical, +0.006 ns fast (met) | 20259b8, flow-68 |
| link clock 40.08 MHz, register clock 58.8 MHz | setup slack >= 0 | met: worst link_clk path +8.03 ns, reg_clk +2.80 ns at the slow corner | 20259b8, flow-68 |
| scan shift at 25 MHz | setup and hold met | met: setup +21.6 ns at the slow corner, hold +0.006 ns at the fast corner | 20259b8, flow-68 |
| static IR drop | within 3% per rail | met (sign-off's static analysis with the workload's activity and ideal supplies at the TopMetal2 pins); 0.18% (2.16 mV) worst on run flow-65 | b303646, flow-67; 21c2b3c, flow-65 |
| power | (no target; the workload's activity) | 111.5 mW at the typical corner: internal 78.7, switching 32.8, leakage 0.03 mW | 20259b8, flow-68 |
| DRC and LVS | no violation (IHP: no waiver) | the kit's decks on run flow-67: sign-off's drc check passes, no marker outside the macros (the wells deck's report holds 516 NW.b1 markers, all inside banks 1 and 3, which sign-off leaves out as black boxes; density not checked); router's checker 0, sign-off's routing check passes, LVS passes | b303646, flow-67; 20259b8, flow-68 |
| antennas | no violation | sign-off's antenna check: none (met); `make check-antenna-gds`, the kit's deck in a strict form on the GDS with the macros merged, where sign-off's check does not see: fails on one SRAM input net of bank 0 at 209.2 on Metal2 against 200 (not met; sign-off's notes on closing for this kit let a ratio up to 220 stand in this strict form of the deck, and the check does not take that allowance) | 20259b8, flow-68 |
| clock skew over all registers, macro lead (design review R10) | 0.4 ns per clock; macros 0.7 +- 0.25 ns ahead | `make check-clocks` on the flow's SPEF: core_clk 0.525 ns at the slow corner (not met), 0.236 ns fast; link_clk 0.377 and 0.168 ns; reg_clk 0.029 ns; macro leads 0.489 to 0.660 ns at the slow corner (met, the link table's the least), on run flow-65; sign-off's clock check passes on run flow-67 (clock slew at register pins and port register skew) | 21c2b3c, flow-65; b303646, flow-67 |
| outline | 1.6:1, long west to east | 1.600:1, die 2434.92 x 1521.83 um, core 2399.52 x 1481.76 um, fixed in the floorplan script | 20259b8, flow-68 |
| utilization at floorplan | 53% starting (synthesized cells and macros) | 53% gave the outline at the RTL freeze (run flow-29), fixed since then; in that core the present RTL fills 54.5% (cells 1,170,068 um2 and macros 767,507 um2 over 3,555,513 um2, `make check-floorplan`) | 25ea16b, `make ci` |
| pin edges | sources north; streams, abort south; track west to east; AXI4-Lite east | every signal pin on its edge (`tests/check_floorplan.tcl`) | 25ea16b, `make ci` |
| layers | signals Metal1 to Metal5, grid Metal5, TopMetal1, TopMetal2 | routed on Metal2 to Metal5 (1.97, 2.85, 1.31 and 2.35 m, 8.48 m in all); the global router's range also names TopMetal1, at no capacity | 20259b8, flow-68 |
| cells | about 32,000 planned | 67,134 at synthesis (1.171 mm2), twice the plan; 104,230 routed, fill aside (2,487 diodes, 2,056 of them at the SRAMs), with 1.85 mm2 of standard cells | 21c2b3c and 20259b8, flow-65 and flow-68 |
| bucket decision latency | at most 5 cycles | 5 on the RTL and 5 on the final netlist (sign-off's gate-level bench, four `saturation` runs, cells without delays), measured by `DECISION_MAX` from a header's first grant to the route that ends its lookup, in every bench run while a descriptor is free; a header that waits for a free descriptor with all 64 in use reads above 5, as the `capacity` run requires | b303646, flow-67 (sign-off bench and gate-level bench) |
| release read latency | at most 4 cycles | 4 on the RTL and on the final netlist | b303646, flow-67 (sign-off bench and gate-level bench) |
| sustained writes and reads, bank conflicts included | 1000 and 1000 per 1000 cycles | 1000 and 1000 on the RTL and on the final netlist | b303646, flow-67 (sign-off bench and gate-level bench) |
| withdrawn 1024x64 shape | unreachable from the flow | a design naming it fails synthesis (`make check-withdrawn`) | 25ea16b, `make ci` |
| sign-off | SIGNOFF PASS | not signed off: SIGNOFF FAIL with 26 checks passed on run flow-67 (the whole `make signoff`; antenna failed on `net44099`, which run flow-68 repairs, slack and electrical open), SIGNOFF PARTIAL with 12 checks passed on run flow-68 (slack and electrical open); slack (setup), electrical (one clock buffer's fanout) and the GDS antenna row open in `signoff/pending`; of the own checks, `make check-antenna-gds` fails on run flow-68 (one net at 209.2), and on run flow-65 `make check-clocks` failed on core_clk skew while the scan shift simulation and the four-state run passed | b303646, flow-67; 20259b8, flow-68 |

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

`make ci` on commit 25ea16b passed here through `.ci/run` in 15 minutes
35 s from an empty build folder, beside two sign-off runs, against the 20
minutes that the project aims at. On commit a662932, with the machine to
itself, it took 13 minutes 45 s.

## Building

| command | what it does |
|---|---|
| `make synth` | run-time kit without the withdrawn shape, synthesis |
| `make floorplan` | floorplan, pins, macros, scan replacement, power grid, pin order (`build/flow/evb_pin_order.csv`) |
| `make place-gp` | global placement with the scan chains stitched, and the flow's checks |
| `make place-legal` | that global placement legalized without the repair, for CI's checks |
| `make place` | placement with slew, fanout and setup repair, tie cells at their loads and a buffer at each macro output, and a timing report |
| `make cts` | clock gates split per group of up to four registers within 80 um, clock trees on the root nets with buffers up to `sg13g2_buf_8`, registers on upper tree buffers moved to leaves and buffers over fanout 8 split, early macro and divider taps, setup repair with its strings of small rebuffer cells taken out, then hold repair at the fast and slow corners and in the shift mode |
| `make grt` | an antenna diode beside every SRAM input pin and beside each gate that an SRAM output drives (`flow/macro_diodes.tcl`, with the macros' keep-out made soft), sizing, global routing on Metal2 to Metal5 (TopMetal1 joins the router's range at no capacity, so that Metal5 stays open over the banks), antenna repair, and a timing report |
| `make drt`, `make route`, `make final` | detailed routing with fillers, twelve rounds on twelve threads and one antenna round with the fillers lifted, kept as `5_2_drt.odb` (`drt`, stamped on its own, so that a stopped run starts again from its database); then the router again on that database in a session of its own for nine rounds, and where nets are still over the antenna ratio, their diodes and nine more rounds in another session, on `ROUTE_CORES` threads (14 by default, held in the stamps), then the nets that the router's checker still names routed again from their guides in another session (`flow/route_shorts.tcl`), fill and the route stage's outputs (`route`); then the final database, netlist, SPEF and GDS |
| `make swaps` | cell swaps on the routed block (`flow/route_swaps.tcl`): the drivers of SRAM inputs within 20 ps of a hold miss at the fast corner one drive down (a session of its own), the clock divider's flop and the drivers of pins over their slew or capacitance limit one drive up, found on the block's own extraction and made in another session; then a hard blockage 3 um wide round every macro (the SRAMs' NWell reaches their edge, and a cell against it breaks the wells rule NW.b1), legalization that moves the cells in it (the SRAM diodes beside the pins among them) out, and the touched nets routed again; in the chain to the final stage |
| `make eco` | ECO on the routed database (`flow/eco.tcl`, from `5_3_fillcell.odb`): repair on extracted parasitics at the slow corner, legalization, fillers, a new global route and detailed routing of the whole block, into `5_4_eco.odb` (the repaired database before routing in `5_4_eco_repaired.odb`); not in the chain to the final stage, since its one complete run, at commit 49c1543 on run flow-41's block, gained 0.12 ns and left more router violations; it has not been run on a later block |
| `make views` | hand-off views in `build/views` (GDS, LEF, Liberty and SPEF per corner, netlists with and without physical cells, SDC per mode, pin order), then `make check-views`, which holds them to each other and must fail on a copy with a port removed; `make write-views check-views VIEWS_FROM=...` takes another run's final database (run on run flow-36's routed block: the views agree, and the damaged copy fails) |
| `make signoff` | the whole `signoff run` on the final database with `make check-antenna-gds` beside it, then the other own checks below (over three hours, most of it in the kit's rule decks); fails unless the verdict is PASS, or OPEN with pending rows, and every own check passed |
| `make check-antenna-gds` | the kit's antenna deck in a strict form (a driver or diode counts only from the metal layer that joins it), copied into the build folder and changed there, on the final GDS with the macros merged, where the SRAMs' own metal and gates count; it first runs on two small layouts of `tests/antenna_fault.py` and must fail on a gate without a diode and pass on the same gate with one (needs `$PYTHON_EXE`, a Python with the klayout module) |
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

Main has moved on from the release: the closing run is now run flow-68, and
`runs/signoff.csv` holds its main figures, written by `signoff run ...
--record --only ...` (its own `--out`, with every check that gives a
recorded figure) on its final database at commit 20259b8 (setup -0.778 ns,
hold +0.006 ns, 8.48 m of wire, 111.5 mW). No release run, `make views` or
views check was run on the blocks of runs flow-50 to flow-68. The
integration notes give the figures of the release's block, except the
measured latencies and rates, which are from run flow-67.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD
with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog,
KLayout with its Python module (`$PYTHON_EXE`, for `make check-antenna-gds`),
the IHP SG13G2 PDK in `$PDK_ROOT`, Python 3, and rumur for `make model`.

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking, clock tree, sizes and budgets
- `doc/interface.rst`: ports and registers
- `doc/integration.rst`: integration notes
- `doc/design_review.rst`: review findings and the tests that cover them
- `runs/`: the run table and a record of each run that decided something
