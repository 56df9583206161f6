Run flow-59: clock gate copies split at global placement
=========================================================

After the antenna round of run flow-57, 276 of the router's 307 violations
lay in one window, x 800 to 1100 um and y 200 to 300 um, most of them on
Metal2. Run flow-58 has the same placed block. That window is in the
descriptor band south of the banks. We measured the standard-cell area in
100 by 100 um squares at each stage of run flow-58::

    stage             band x 800-1400, y 100-400 um
    global placement  62 to 75%
    placed            64 to 77%
    tree stage        78 to 101%
    global routes     81 to 101%

The tree stage adds the jump. Its first step splits each clock gate into
one copy per group of up to four registers within 80 um
(``flow/cts_pre.tcl``), 4,015 copies in all, and the legalizer then packs
them among their registers. In the 700 by 300 um window the copies are
1,124 cells and 34,670 um2, 17% of the window's area, next to the 1,439
flip-flops that they clock.

Run flow-59 tried the split at global placement, so that the placer spreads
the copies with everything else. After the stock global placement, a hook
split the gates with the same rule, left the 4,014 copies unplaced, and ran
the placer again in its incremental mode (``global_placement -incremental``,
routability-driven; its timing-driven mode stopped with ``EST-0104
inconsistent parasitics state`` on the split nets). The tree stage then split
only 138 more copies. The run went on to global routing. The run used run flow-58's synthesis and floorplan (the
flow of commit dac6d2d and the hook, on a branch), at 8 threads confined to 3
cores beside run flow-58's detailed routing.

.. list-table::
   :header-rows: 1

   * - point (slow corner)
     - flow-58
     - flow-59
   * - largest 100 um square after the tree stage
     - 101%
     - 84%
   * - descriptor band after the tree stage
     - 78 to 101%
     - 70 to 78%
   * - placed, ideal clocks
     - -0.60 ns, 506 endpoints
     - -6.04 ns, 5,800 endpoints
   * - tree stage, after its repair
     - -2.15 ns, TNS -2,546, 3,328 endpoints
     - -4.77 ns, TNS -8,362, 6,455 endpoints
   * - global routes, stage report after repair
     - -2.50 ns, TNS -5,125, 5,844 endpoints
     - -6.05 ns, TNS -14,413, 6,585 endpoints
   * - global routes: overflow, wire length
     - 0, 10.52 m
     - 0, 10.41 m

The density came out as intended, but setup got worse by 2.6 ns. The
worst path is a status gate enable again, now through a ``nand4_1`` and a
``nand3_1`` that each drive about 80 fF (1.2 and 1.0 ns), because the
spread-out descriptors lengthened the enable logic's nets. The incremental
placement also moved cells that the first placement had put in place, among
them the ``core_rst_n`` input buffer, which now drives 0.15 pF and misses
the reset's one-period bound by 0.78 ns (0.29 ns in run flow-58). The placed
figure is also worse because the placement repair worked on 4,364 gate
enables with the enable nets unbuffered, where run flow-58 had 350.

Of run flow-58's 4,365 gates after the split, 3,227 are the 256 gates of
the 64 descriptors (chain 1,455, status 840, identity 714, tail 218), about
13 copies a gate, because the placer puts each field's registers next to
their data logic rather than next to each other.

The split at placement therefore did not stay in the flow. A layout with
fewer gate copies in the band, or a shorter status enable, has to win back
both the density and the setup.
