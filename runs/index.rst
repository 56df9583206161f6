Runs
====

Each row is one flow run, at 8 threads unless its record says otherwise.
Timing is setup at the slow corner (1.08 V, 125 C) in the functional mode,
with 5% derates and 3% uncertainty, on placement parasitics, at the last stage
reached: with ideal clocks up to placement, with the built tree after it. Hold
is after the tree, read as the record of each run says (both corners in one
session up to flow-14, each corner alone from flow-16). DRC is the
detailed router's count until a run reaches the sign-off decks. Area is the placed
standard-cell area, repair buffers and taps included, macros aside.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area (mm2)
   * - :doc:`flow-01 <flow-01-floorplan-exceptions>`
     - 1307754
     - floorplan, stopped at macro placement (STA-0562)
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`flow-02 <flow-02-dont-touch>`
     - 7261b7a
     - global placement, stopped in its first timing-driven repair (RSZ-3006)
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`flow-03 <flow-03-supplies>`
     - 7261b7a
     - global placement, flow checks failed (supply pins)
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`flow-04 <flow-04-arbiter-stage>`
     - c842566
     - detailed placement
     - -4.53
     - -3414
     - not run
     - not run
     - not run
     - 1.531
   * - :doc:`flow-05 <flow-05-abc-target>`
     - 4b29af6
     - detailed placement
     - -4.15
     - -6734
     - not run
     - not run
     - not run
     - 1.532
   * - :doc:`flow-06 <flow-06-density>`
     - 606673d
     - detailed placement
     - -3.09
     - -2973
     - not run
     - not run
     - not run
     - 
   * - :doc:`flow-07 <flow-07-place-repair>`
     - 1454f12
     - setup repair on flow-06's placement
     - -2.30
     - -2536
     - not run
     - not run
     - not run
     - 
   * - :doc:`flow-08 <flow-08-first-set>`
     - 6e2ad71
     - detailed placement
     - -1.21
     - -734
     - not run
     - not run
     - not run
     - 
   * - :doc:`flow-08 <flow-08-first-set>`
     - 6e2ad71
     - setup repair on the placement
     - -0.21
     - -4.1
     - not run
     - not run
     - not run
     - 1.535
   * - :doc:`flow-09 <flow-09-repair-in-place>`
     - a818e84
     - detailed placement, setup repair inside the stage
     - -0.21
     - -7.3
     - not run
     - not run
     - not run
     - 1.535
   * - :doc:`flow-10 <flow-10-ci>`
     - 8a2ec46
     - detailed placement, in CI
     - -1.02
     - -57
     - not run
     - not run
     - not run
     - 1.527
   * - :doc:`flow-11 <flow-11-serial-compare>`
     - c78d8ae
     - detailed placement, in CI
     - -0.56
     - -32
     - not run
     - not run
     - not run
     - 1.520
   * - :doc:`flow-12 <flow-12-first-tree>`
     - b1a7c6c on c78d8ae's placement
     - global route, stopped with overflow after 30 rounds
     - -5.07
     - -634
     - -0.47
     - over most of the logic
     - not run
     - 
   * - :doc:`flow-13 <flow-13-staged-grant>`
     - 4fab979
     - detailed placement, in CI
     - -0.20
     - -0.61
     - not run
     - not run
     - not run
     - 1.528
   * - :doc:`flow-14 <flow-14-density>`
     - 47c6468
     - global route, stopped with overflow in its rip-up rounds; placement -0.35 ns, -4.4 ns TNS
     - -5.54
     - -392
     - -1.43 (both corners in one session; -0.01 with the fast corner alone)
     - 12,767 gcells after five rounds
     - not run
     - 
   * - :doc:`flow-15 <flow-15-ci>`
     - 2f90bd1
     - detailed placement, in CI
     - -0.35
     - -4.4
     - not run
     - not run
     - not run
     - 
   * - :doc:`flow-16 <flow-16-hold-sessions>`
     - 8ff1d4c on flow-14's placement
     - clock tree with hold repair at each corner alone
     - -3.25
     - -452
     - +0.04 fast, +0.05 slow
     - not run
     - not run
     - 
   * - :doc:`flow-17 <flow-17-ci>`
     - 8ff1d4c
     - detailed placement, in CI
     - -0.35
     - -4.4
     - not run
     - not run
     - not run
     - 
   * - :doc:`flow-18 <flow-18-bank-stacks>`
     - 1412ecd's grid on flow-16's tree
     - global routing, stopped after 30 rounds
     - 
     - 
     - 
     - 6,567 gcells after 20 rounds
     - not run
     - 
   * - :doc:`flow-20 <flow-20-edge-columns>`
     - 6666cf5 with edge columns held (not kept)
     - global routing, stopped
     - -4.80
     - -997
     - +0.09 slow
     - 8,890 gcells after five rounds
     - not run
     - 
   * - :doc:`flow-19 <flow-19-first-pass>`
     - b9105f5 (first full pass, clean clone)
     - global routing with its overflow kept, antenna repair (still running)
     - -2.12
     - -117
     - +0.04 fast, +0.05 slow
     - 6,583 gcells after ten rounds
     - not run
     - 
   * - :doc:`flow-21 <flow-21-first-pass-routed>`
     - 51725ba from flow-19's tree
     - detailed routing, second of three rounds
     - -6.96 (global-route parasitics)
     - -3,155
     - 
     - 6,583 gcells after ten rounds
     - 106,564 router violations after the first round
     - 
   * - :doc:`flow-22 <flow-22-metal5-over-banks>`
     - fd09526 on flow-19's tree, scratch sessions (4 threads)
     - global routing alone, with Metal5 open over the banks
     - 
     - 
     - 
     - 178 tracks after thirty rounds (was 9,928 after ten)
     - not run
     - 
   * - :doc:`flow-23 <flow-23-antenna-reroute>`
     - 244c888 from flow-19's tree (7 cores)
     - global routing's antenna repair, stopped
     - -2.12 (after sizing)
     - -117
     - 
     - 19 tracks after fifty rounds
     - not run
     - 
   * - :doc:`flow-24 <flow-24-first-pass-signoff>`
     - c5fbb62 (first full pass, clean clone)
     - detailed routing, second of thirty rounds, stopped
     - -10.07 (global-route parasitics)
     - -7,694
     - -2.59 (both corners in one session)
     - 26 tracks after fifty rounds
     - 82,964 router violations after the first round
     - 
   * - :doc:`flow-25 <flow-25-ci>`
     - 3054570 (CI target, 4 threads)
     - placement
     - -0.07
     - -0.60
     - 
     - 
     - not run
     - 
   * - :doc:`flow-26 <flow-26-first-pass-routed>`
     - de299a0 from flow-24's global route
     - GDS, whole sign-off run (SIGNOFF FAIL)
     - -17.41 (routed, sign-off)
     - -24,290 (setup)
     - -1.21 slow, -1.04 fast (routed)
     - 26 tracks after fifty rounds
     - 1,415 in the kit's decks; 7,772 by the router's checker; LVS 420 shorts
     - 
   * - :doc:`flow-27 <flow-27-ci>`
     - b1c3fc2 (CI target, 4 threads)
     - placement
     - -0.12
     - -0.68
     - 
     - 
     - not run
     - 
   * - :doc:`flow-28 <flow-28-link-table>`
     - de299a0 with the link table moved (scratch, 2 and 3 threads)
     - tree stage, global routing alone
     - -1.53 (with the tree, link table at mid-height)
     - 
     - +0.05 fast, +0.06 slow (with the tree)
     - 182 tracks after thirty rounds (198 with the table at the bottom)
     - not run
     - 
   * - :doc:`flow-29 <flow-29-moved-link-table>`
     - 83c0a6f (clean clone)
     - GDS, sign-off without the rule decks (SIGNOFF FAIL)
     - -11.29 (routed, sign-off); -4.39 on the global routes
     - -11,180 (setup)
     - -5.07 slow, -2.11 fast (routed)
     - none after thirty rounds
     - 6,961 by the router's checker; LVS 354 shorts; decks not run
     - 
   * - :doc:`flow-30 <flow-30-ci>`
     - 0057573 (CI target, 4 threads)
     - placement
     - -0.08
     - -0.36
     - 
     - 
     - not run
     - 
   * - :doc:`flow-31 <flow-31-ci>`
     - 9e75b8f (CI target, 4 threads)
     - placement
     - -0.08
     - -0.36
     - 
     - 
     - not run
     - 
   * - :doc:`flow-32 <flow-32-clock-gates-grt-repair>`
     - 840d297 (gates at their registers, repair on the global routes)
     - GDS, sign-off without drc, mutants, rtl
     - -17.27
     - -16,110
     - -2.49
     - 0
     - 6,976 (router's checker)
     - 1,776,082
   * - :doc:`flow-33 <flow-33-capture-flops>`
     - d758d4c (capture flops held at the SRAM pins, merged RTL; stopped)
     - global route
     - -28.56 (global routes, before repair)
     - -7,624
     - 
     - 167,475
     - not run
     - 
   * - :doc:`flow-34 <flow-34-merged-rtl>`
     - 15a897a (merged RTL, flow of run flow-32; stopped)
     - tree
     - -7.18 (placed)
     - -188.56
     - 
     - 
     - not run
     - 
   * - :doc:`flow-35 <flow-35-density>`
     - a13c434 (density 0.60, clock cell padding)
     - tree, then global-route layer trial
     - -1.33
     - -73.37
     - met at both corners
     - 8 (flow's adjustments), 2,749 (0.55 / 0.40 / 0.15 / 0.15)
     - not run
     - 
   * - :doc:`flow-36 <flow-36-rtl-fixes>`
     - 871cbe6 (scanner and counter fixes, density 0.60, gates at the centroid)
     - GDS, sign-off without drc, mutants, rtl
     - -6.19
     - -4,357
     - -0.37 slow, -0.37 fast (routed)
     - 16
     - 778 (router's checker); LVS 51 shorts; decks not run
     - 1,810,900
   * - :doc:`flow-37 <flow-37-gate-split>`
     - 14f0047 (clock gates split; stopped)
     - tree, global route stopped
     - -3.80
     - -268.56
     - met at both corners
     - 
     - not run
     - 
   * - :doc:`flow-38 <flow-38-gate-split-one-hot>`
     - 1cb8a40 (gate split, one-hot scanner select, no padding)
     - global route; detailed routing stopped twice, the second time in its last round
     - -9.74 (global routes, end of stage)
     - -1,408.26
     - -2.16 (global routes)
     - 84
     - 2,925 after eleven rounds (router's checker)
     - 
   * - :doc:`flow-39 <flow-39-free-pick>`
     - d8d9cbe (one-hot free pick on the flow of flow-38)
     - detailed routing, stopped in its tenth round
     - -0.48 (tree), -1.47 (global routes after repair)
     - -21.81 (tree)
     - met at both corners (tree)
     - 26
     - 7,913 after nine rounds (router's checker)
     - 
   * - :doc:`flow-40 <flow-40-clock-buffers>`
     - d8d9cbe, two tree-stage trials (buffer list; trees on the root nets only)
     - tree
     - -0.41 (A), -0.62 (B)
     - -35.94 (A), -32.93 (B)
     - met at both corners
     - 
     - not run
     - 
   * - :doc:`flow-41 <flow-41-ties-pin-buffers>`
     - d027a35 (ties at their loads, macro output buffers, gate copies within 80 um)
     - GDS, sign-off without drc, mutants, rtl
     - -3.25
     - -4,378
     - -0.28 slow, -0.33 fast (routed)
     - 0
     - 231 (router's checker); decks 6; LVS 29 shorts
     - 1,824,700
   * - :doc:`flow-42 <flow-42-supplies>`
     - 345efcd (output buffers joined to the supplies)
     - GDS, sign-off without drc, mutants, rtl
     - -3.25
     - -4,378
     - -0.28 slow, -0.33 fast (routed)
     - 0
     - 231 (router's checker); LVS 29 shorts
     - 1,824,700
   * - :doc:`flow-43 <flow-43-eco>`
     - 49c1543 (ECO script) on run flow-41's routed block
     - ECO, third attempt to its end (first stopped by DRT-1010, second by 1,800,625 violations after the router's first round); not taken to sign-off
     - -2.34 (the ECO's extraction; -0.55 on its estimate before routing)
     - -1,668.4
     - -0.20
     - 
     - 284 (router's checker)
     - 
   * - :doc:`flow-44 <flow-44-clean-signoff>`
     - 69c7066 (flow inputs of 345efcd), clean clone
     - GDS, the whole ``make signoff`` (rule decks, mutants, rtl), SIGNOFF OPEN
     - -3.25
     - -4,378
     - -0.28 slow, -0.33 typical and fast (routed)
     - 0
     - 231 (router's checker); decks 6; LVS 29 shorts
     - 1,824,700
   * - :doc:`flow-45 <flow-46-narrow-west>`
     - branch of 69c7066: west column 30, channel A 90, centre 750 of the planned widths
     - placement
     - -0.21
     - -1.14
     - 
     - 
     - not run
     - 
   * - :doc:`flow-46 <flow-46-narrow-west>`
     - the same branch, clean clone
     - GDS, sign-off without the rule decks (stopped)
     - -5.61
     - -11,790
     - -0.14 slow, -0.11 typical, -0.09 fast (routed)
     - 0
     - 267 (router's checker); LVS 49 shorts
     - 
   * - :doc:`flow-47 <flow-47-release>`
     - 516ce92 (flow inputs of 69c7066), clean clone; record and release runs on 2ec5226
     - GDS, sign-off with --record (own --out), then the release run
     - -3.25
     - -4,378
     - -0.28 slow, -0.33 typical and fast (routed)
     - 0
     - 231 (router's checker); LVS 29 shorts
     - 1,824,700
   * - :doc:`flow-48 <flow-48-bank-rows>`
     - branch of 2ec5226: Metal5 rows of the bank stacks closed over each bank, from run flow-47's tree
     - global route, stopped in the stage's repair
     - -4.73 (global routes, before repair)
     - -2,294
     - 
     - 0
     - not run
     - 
   * - :doc:`flow-50 <flow-50-tree-stacks-antennas>`
     - c73d8ae (flow inputs of 6b1ab68), empty build folder
     - GDS, whole ``make signoff``, then a record run (own --out)
     - -3.65
     - -4,509
     - met in the functional mode; -0.04 fast, -0.006 typical in the shift mode (routed)
     - 0
     - 44 (router's checker); sign-off's routing check 2; LVS 1 short
     - 1,787,130
   * - :doc:`flow-51 <flow-50-tree-stacks-antennas>`
     - branch of c73d8ae: Metal5 over the banks at a region adjustment of 0.30
     - global route, stopped after the rip-up rounds
     - 
     - 
     - 
     - 135
     - not run
     - 
   * - :doc:`flow-52 <flow-52-route-rounds>`
     - a9679e6, from run flow-50's global routes (stamps matched)
     - GDS, stopped in its sign-off
     - 
     - 
     - 
     - 0
     - 44 (router's checker, after twenty more rounds in the stage's session)
     - 1,787,130
   * - :doc:`flow-53 <flow-52-route-rounds>`
     - 7428247; route stage's new step run by hand on run flow-50's routed database
     - GDS, whole sign-off (own --out), record run
     - -3.65
     - -4,509
     - met in the functional mode; -0.04 fast in the shift mode (routed)
     - 0
     - 0 (router's checker); routing check, LVS and the kit's decks pass
     - 1,787,130
   * - :doc:`flow-54 <flow-54-wire-rc>`
     - 1488adb (stages up to the tree built with c781138, the same inputs)
     - GDS, whole sign-off, record run (own --out)
     - -1.25
     - -438
     - met in both modes at every corner (+0.002 fast, routed)
     - 0
     - 0 (router's checker); routing check and LVS pass
     - 1,818,460
   * - :doc:`flow-55 <flow-54-wire-rc>`
     - branch of 1488adb: critical nets first in the global router
     - global route, from run flow-54's tree
     - -5.13
     - -632
     - 
     - 0
     - not run
     - 
   * - :doc:`flow-56 <flow-56-defects>`
     - b89b7ea, empty build folder
     - detailed routing, not finished when the session ended
     - -2.86 (global routes)
     - -6,619
     - 
     - 0
     - 301 (router's checker, after 9 of its 12 rounds)
     - 
   * - :doc:`flow-57 <flow-57-route>`
     - bd56f0e (the RTL and flow of b89b7ea), run flow-56's build folder
     - detailed routing, second session stopped when the session ended
     - -2.86 (global routes)
     - -6,619
     - 
     - 0
     - 36 (router's checker, after 9 rounds of the second session)
     - 
   * - :doc:`flow-58 <flow-58-rebuffer-strings>`
     - branch of 409947d: small rebuffer strings out at the tree stage; routed at dac6d2d and dc0daad
     - GDS, whole sign-off at dc0daad
     - -2.62
     - -3,587
     - -0.002 at the fast corner, one SRAM data pin, both modes (routed)
     - 0
     - 102 (router's checker); routing check 98 with 34 shorts, LVS 23 shorts, decks 21
     - 1,871,587
   * - :doc:`flow-59 <flow-59-gates-at-placement>`
     - dac6d2d with the clock gates split at global placement (not kept)
     - global route, from run flow-58's floorplan
     - -6.05 (global routes)
     - -14,413
     - 
     - 0
     - not run
     - 
   * - :doc:`flow-61 <flow-61-gate-groups>`
     - a7ffb25 (dc0daad with the gate copies grouped by smallest joint box)
     - global route, from run flow-58's placed block
     - -2.71 (global routes)
     - -3,722
     - 
     - 0
     - not run
     - 
   * - :doc:`flow-62 <flow-62-queued-links>`
     - 5931846 (the L4 decision's fanout cut: queue loads, the sequencer's state read, queued order-list links)
     - GDS, sign-off stopped after LVS
     - -0.866
     - -136.1
     - -0.118 at the slow corner, -0.023 typical (4 scan hops into the register block), +0.012 fast
     - 0
     - 1 (router's checker); routing check 1 short, LVS 1 short; decks not finished
     - 1,834,957
   * - :doc:`flow-63 <flow-62-queued-links>`
     - 25ea16b (flow-62's build with the route stage of fc6834b)
     - GDS, whole sign-off
     - -0.866
     - -136.1
     - -0.118 at the slow corner, -0.023 typical (4 scan hops into the register block), +0.012 fast
     - 0
     - 0 (router's checker); routing check and LVS pass; decks 0
     - 1,834,957
   * - :doc:`flow-64 <flow-62-queued-links>`
     - 80b3bf2 (flow-63's build with the swap stage)
     - GDS, whole sign-off
     - -0.865
     - -134.3
     - met at every corner, both modes
     - 0
     - 0 (router's checker); routing check and LVS pass; decks 0
     - 1,835,000
   * - :doc:`flow-65 <flow-65-macro-diodes>`
     - 21c2b3c (the SRAMs' antenna diodes at global routing), from an empty build folder
     - GDS, whole sign-off
     - -0.793
     - -91.3
     - -0.0045 at the fast corner (one SRAM data pin), +0.035 slow
     - 0
     - 0 (router's checker); routing check and LVS pass; decks 309 NW.b1 at the macro edges
     - 1,846,553
   * - :doc:`flow-66 <flow-65-macro-diodes>`
     - 81a97b6 (flow-65's build with the swap stage's hold swaps)
     - GDS, sign-off stopped in the decks
     - -0.793
     - -91.3
     - met at every corner, both modes
     - 0
     - 0 (router's checker); routing check and LVS pass; decks not finished
     - 
   * - :doc:`flow-67 <flow-65-macro-diodes>`
     - b303646 (flow-65's build with the swap stage's 3 um bands round the macros)
     - GDS, whole sign-off
     - -0.778
     - -90.1
     - met at every corner, both modes
     - 0
     - 0 (router's checker); routing check and LVS pass; decks pass; antenna check fails on one net
     - 
   * - :doc:`flow-68 <flow-65-macro-diodes>`
     - 20259b8 (flow-65's build with the swap stage's repeated antenna repair)
     - GDS, sign-off's timing, electrical, antenna, routing, LVS, power and constraint checks
     - -0.778
     - -90.1
     - met at every corner, both modes (+0.006 fast)
     - 0
     - 0 (router's checker); routing check and LVS pass; decks not run
     - 1,846,564
