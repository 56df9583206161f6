Run flow-26: the first full pass, detailed routing to the GDS and sign-off
==========================================================================

``make signoff`` at 8 threads in a clone of commit de299a0, whose build
folder was a copy of run flow-24's up to global routing. The stamps of every
stage up to global routing matched, so the run began at detailed routing,
now bounded at four rounds (0 to 3) with no antenna rounds after them. The
run was on seven cores beside run flow-24 for its first 17 minutes, and on
all fifteen after flow-24 was stopped.

Detailed routing
----------------

The first round repeats flow-24's exactly (82,964 violations). Each round
took about half an hour::

    [INFO DRT-0199]   Number of violations = 82964.
    [INFO DRT-0199]   Number of violations = 40928.
    [INFO DRT-0199]   Number of violations = 39191.
    [INFO DRT-0199]   Number of violations = 8181.

The third round removed only 1,737 of them, and the fourth 31,010. The stage took 2 h 16 min. What was left after the
fourth round::

    Viol/Layer      Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
    Cut Spacing          0      2      0      0      0      0      0
    Metal Spacing     1895      0    148      0    176      0     27
    Min Area             1      0      0      0      0      0      0
    Recheck              4      0      0      0      0      0      0
    Short             3068      0    918      1    527      1   1413

Wire length 11.10 m (Metal2 2.28, Metal3 3.26, Metal4 2.31, Metal5 3.24 m,
TopMetal1 and TopMetal2 none), 885,472 vias. The flow's antenna check after
routing found 109 nets over the limit. Where the violations lie was not read
in this run.

Final stage
-----------

Fill, extraction, the final report and the GDS took about ten minutes. The
flow's own drop analysis on the final database, at the slow corner with its
default activity (0.21 W), gave 1.37% on VDD and 1.00% on VSS; sign-off's
figure is the one that counts. ``make picture-routed`` drew
``runs/evb_routed.png`` from the GDS.

Sign-off
--------

The whole ``signoff run`` began at 18:50 on the machine's clock and ran for
over 45 minutes. Its timing tables (the ``sta.tsv`` of each mode and corner,
read directly), worst slack and the sum of the negative ones:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup and recovery WNS (ns)
     - setup and recovery TNS (ns)
     - hold WNS (ns)
     - hold TNS (ns)
   * - func, slow
     - -17.41
     - -24,414
     - -1.21
     - -147
   * - func, typical
     - -6.58
     - -1,929
     - -1.13
     - -233
   * - func, fast
     - -0.70
     - -6.7
     - -1.05
     - -335
   * - shift, slow
     - +13.15
     - 0
     - -1.21
     - -143
   * - shift, typical
     - +19.88
     - 0
     - -1.13
     - -223
   * - shift, fast
     - +23.60
     - 0
     - -1.05
     - -309

The worst setup path in the functional mode ends at
``u_lookup.seq_action_desc[1]``, as on the global routes, and the worst hold
path at the scan input of ``u_buffer.u_read.u_event_walk.chain0_header``. The
recovery paths of the core reset's tree miss by up to 3.94 ns at the slow
corner. On the global routes of run flow-24 the buffers of that tree drove
up to 0.41 pF.

The checks that had ended when this record was written::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  size         2 of 2 items passed, 33 s
    PASS  bench        15 of 15 items passed, 68 s
    PASS  coverage     3 of 3 items passed, 139 s
    FAIL  placement    3 of 4 items passed, 146 s
    FAIL  grid         7 of 8 items passed, 328 s
    FAIL  equiv        6 of 7 items passed, 444 s
    FAIL  parasitics   3 of 4 items passed, 726 s
    FAIL  corners      12 of 13 items passed, 747 s
    FAIL  macros       19 of 20 items passed, 1378 s
    FAIL  exceptions   3 of 4 items passed, 1707 s
    FAIL  constrained  19 of 20 items passed, 1711 s
    FAIL  sdc          21 of 22 items passed, 1715 s
    PASS  mutants      2 of 2 items passed, 2775 s
    FAIL  rtl          7 of 8 items passed, 3838 s

The KLayout rule decks were still running 75 minutes into the run, with
gatesim, structure, crossings, routing, antenna, power, ir, lvs, slack,
clocks and electrical not yet reported. The failing item of each failed
check, the verdict, the DRC and LVS counts, sign-off's IR drop and power,
and the project's own checks that ``make signoff`` runs after it (clock
report, scan shift, four-state simulation) were not read for this record.
