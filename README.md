# Zebrafish-EVB

Zebrafish-EVB is the partial event builder of the Level-2 trigger hub. Eight
readout sources send sub-event fragments keyed by a 24-bit event number. The
block stores them in a 16 KiB buffer of four SRAM banks, builds each event from
the fragments present, sends the events in event-number order on a 64-bit
AXI4-Stream and sends fragments that come after their event has left on a
separate straggler stream. It is a flat block on IHP SG13G2 at 8.5 ns with
seven SRAM macros.

![Routed block](runs/evb_routed.png)

The picture is the routed block of run flow-26 (commit de299a0), drawn from
its GDS by `make picture-routed`: Metal2 (blue), Metal3 (green), Metal4
(orange) and Metal5 (purple), which covers the rest. The four turned banks
stand in the middle band with the track bus and the channel nets crossing
them on Metal5, the descriptor table in the north band and the bucket and
link tables between banks 1 and 2. The placed block of run flow-14 is in
`runs/evb_placed.png`.

**The block is not signed off.** The first full pass reached the GDS and a
whole sign-off run (runs flow-24 and flow-26, commits c5fbb62 and de299a0).
Global routing works once the router is given Metal5 over the banks (run
flow-22): overflow fell from 9,928 tracks to 26 after fifty rip-up rounds,
which cleared the last of it by detours along the link table's pin face.
Detailed routing, bounded at four rounds, left 8,181 violations. On the
routed block setup misses by 17.41 ns at the slow corner, through nets of up
to 0.55 pF on those detours, and hold by 1.21 ns. The open items, with the
sign-off checks that failed, are in `signoff/pending`.

The RTL is frozen at commit 4fab979. A later change to `rtl/` needs a reason
from a report, a design review finding or a failing test. Two such changes
followed the first pass, for the two largest setup classes: commit 3054570
registers the timeout scanner's compare, and commit b1c3fc2 prepares each
descriptor free a cycle ahead (the specification's RTL freeze section gives
the reports). With both, placement gives -0.12 ns with ideal clocks (run
flow-27). Neither has been through the clock tree or routing yet.

## Targets and measured results

| target | required | measured | commit, run |
|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C), 5% OCV, 3% uncertainty | setup slack >= 0 at 8.5 ns | routed, sign-off's timing tables: -17.41 ns WNS, -24,414 ns TNS (setup and recovery) in the functional mode at the slow corner, -6.58 ns typical, -0.70 ns fast, worst at `u_lookup.seq_action_desc`, through nets of up to 0.55 pF on the global route's detours; -10.07 ns on global-route parasitics; -2.44 ns with the tree on placement parasitics; -0.20 ns placed with ideal clocks (not met) | de299a0, flow-26; c5fbb62, flow-24 |
| hold, fast and slow corners | >= 0 | routed, sign-off's timing tables: -1.21 ns slow, -1.13 ns typical, -1.05 ns fast, worst at a scan input of the event walk (not met); +0.04 ns fast and +0.05 ns slow with the tree on placement parasitics (1,848 hold buffers) | de299a0, flow-26; c5fbb62, flow-24 |
| link clock 40.08 MHz, register clock 58.8 MHz | setup slack >= 0 | +6.38 ns and +4.94 ns after placement | b9105f5, flow-19 |
| scan shift at 25 MHz | setup and hold met | routed: setup +13.15 ns at the slow corner; hold -1.21 ns slow, -1.05 ns fast (not met) | de299a0, flow-26 |
| static IR drop | within 3% per rail | the flow's own analysis on the final database, slow corner, default activity (0.21 W): 1.37% VDD, 1.00% VSS; sign-off's figure is in run flow-26's record when its run ends | de299a0, flow-26 |
| outline | 1.6:1, long west to east | 1.600:1, die 2428.8 x 1518.0 um, core 2393.3 x 1478.0 um | c5fbb62, flow-24 |
| utilization at floorplan | 53% (synthesized cells and macros) | 53.2% | c5fbb62, flow-24 |
| pin edges | sources north; streams, abort south; track west to east; AXI4-Lite east | every signal pin on its edge (`tests/check_floorplan.tcl`) | 4fab979, flow-13 |
| layers | signals Metal1 to Metal5, grid Metal5, TopMetal1, TopMetal2 | routed: signal wire on Metal2 to Metal5 only (11.10 m, none on TopMetal1 or TopMetal2); the global router's range also names TopMetal1, at no capacity | de299a0, flow-26 |
| cells | about 32,000 planned | 63,582 at synthesis (13,718 flip-flops, 350 clock gates), twice the plan; 86,898 placed with repair buffers and taps | 4fab979, flow-13 |
| macro clock lead (design review R10) | about 0.7 ns ahead of the register tree | 0.73 to 0.78 ns at the slow corner (`flow/report_clocks.tcl`) | b1a7c6c on c78d8ae's placement, flow-12 |
| bucket decision latency | at most 5 cycles | 5 | 4fab979, bench run saturation of `make ci` (flow-13) |
| release read latency | at most 4 cycles | 4 | 4fab979, bench run saturation of `make ci` (flow-13) |
| sustained writes and reads | 1000 and 1000 per 1000 cycles | 1000 and 1000 | 4fab979, bench run saturation of `make ci` (flow-13) |
| withdrawn 1024x64 shape | unreachable from the flow | a design naming it fails synthesis (`make check-withdrawn`) | 4fab979, `make ci` (flow-13) |
| sign-off | SIGNOFF PASS | whole `signoff run` on the routed block (`make signoff`, run flow-26): lock, design, size, bench, coverage and mutants pass; placement, grid, equivalence, parasitics, corners, macros, exceptions, constrained, sdc and rtl fail, with the rest still running when this page was written (see run flow-26's record); the detailed router left 8,181 violations after four bounded rounds and 109 nets over the antenna limit | de299a0, flow-26 |

The bench figures come from `signoff run signoff/evb.toml --only bench`,
which runs the eleven bench runs of `design.json` on the RTL.

## Test

CI runs `.ci/run`, which calls

    make ci

That target runs the sign-off command's lock, design, bench, coverage and
mutant checks, the withdrawn-shape check, and the flow through placement.
After global placement the flow's own checks stop it on a constraint that
matches nothing, an unconstrained endpoint, an illegal macro or an
unconnected supply. On the placed database it then runs the sign-off
command's early checks and the floorplan and scan target check
(`tests/check_floorplan.tcl`), which must also fail on a damaged copy of the
database. On a fresh clone with an empty HOME it took 26 minutes at 8
threads on an idle machine (run flow-13), and 34 to 35 minutes beside another
8-thread run (runs flow-15 and flow-17, the latter at commit 8ff1d4c).

## Building

| command | what it does |
|---|---|
| `make synth` | run-time kit without the withdrawn shape, synthesis |
| `make floorplan` | floorplan, pins, macros, scan replacement, power grid, pin order (`build/flow/evb_pin_order.csv`) |
| `make place-gp` | global placement with the scan chains stitched, and the flow's checks |
| `make place` | placement with slew, fanout and setup repair, and a timing report |
| `make cts` | clock tree, early macro and divider taps, setup and hold repair |
| `make grt` | sizing, global routing on Metal2 to Metal5 (TopMetal1 joins the router's range at no capacity, so that Metal5 stays open over the banks), antenna repair, and a timing report |
| `make route`, `make final` | detailed routing with fillers (bounded at four rounds, without antenna rounds, for the first full pass), final database, netlist, SPEF and GDS |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC, pin order (not yet run) |
| `make signoff` | the whole `signoff run` on the final database, then the own checks below |
| `make check-clocks` | insertion delay and skew of every clock and the macro lead (`flow/report_clocks.tcl`); `make check-clocks-fault` shows it failing on the placed block |
| `EVB_ODB=... openroad -exit flow/report_bank_tracks.tcl` | share of Metal5 left free across each macro by the power grid, and the nets that must cross each bank |
| `make picture`, `make picture-routed` | the layout picture of the placed block, and of the routed block from the final GDS |
| `make model` | Murphi models of the page and lookup protocols (outside CI) |
| `make scan-sim` | shift through all eight scan chains of the placed netlist in Icarus (outside CI) |
| `make xsim` | four-state RTL run: no control output unknown after any reset (outside CI) |
| `make function` | sign-off's lock, design, bench, mutant and coverage checks |
| `make early` | sign-off's early checks on the placed database |

Each stage reruns when the content of its inputs changes. `NUM_CORES` (8)
sets the threads of every tool, and `SRC_FIFO_DEPTH` (8) the source FIFO
depth.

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
