Run flow-48: the Metal5 rows of the bank stacks closed
======================================================

Cause read from run flow-47
---------------------------

The detailed router's report after its fifth round on run flow-47 held 743
violations, 692 of them Metal5 shorts over the banks (bank 1: 268, bank 2:
241, bank 0: 91, bank 3: 92), 42 of them against a supply. They come in
groups in which one net shorts against three or four neighbours at one x,
one track apart in y:

.. code-block:: text

   Short Metal5 u_bank0 (181.58, 580.86) net48899 net53175
   Short Metal5 u_bank0 (181.58, 581.28) net49157 net53175
   Short Metal5 u_bank0 (181.58, 581.70) net53175 net54828

The net in common runs against Metal5's direction there. Its guide is one
straight Metal5 run through a single gcell row across bank 0 (x 57.6 to
360 um, y 576.0 to 583.2 um). In that row the VDD stack pads of one kept
strap (y 576.4 to 579.2 um) and the VSS pads of the next (y 582.0 to
584.9 um) stand 6 um wide every 37.7 um, staggered by 18.8 um. The global
router counts the tracks of each gcell, which are free between the pads, but
only the tracks between the two pad rows run free across the whole bank. The
detailed router then has to change tracks inside the bank, where Metal5 is
the only layer, and its jogs cross the wires beside them.

Change
------

The global-route stage closed each pad row over the whole width of its bank
with a Metal5 obstruction (216 rows over the four banks), so that both
routers see only the tracks that cross a bank straight. The change was made
in the global-route stage's script on a branch and started from run
flow-47's tree, at a lower priority beside the release run.

Result
------

.. list-table::
   :header-rows: 1

   * - global route
     - flow-47
     - flow-48
   * - Metal5 resources (gcell tracks)
     - 1,115,528
     - 1,083,267
   * - overflow after the rip-up rounds
     - 0
     - 0
   * - wire length
     - 11.31 m
     - 11.78 m
   * - WNS / TNS before the stage's repair (ns)
     - -2.28 / -1,431
     - -4.73 / -2,294
   * - after ``repair_design``
     - -4.62 / -4,077
     - -7.72 / -11,231

With 2.9% less Metal5, the nets that crossed the banks on the closed tracks
went round them, and setup on the global routes lost 2.45 ns before any
repair. The run was stopped in the stage's timing repair, before detailed
routing, to land the release; whether the shorts over the banks fall was
not measured. The obstruction stays out of main. A fix that keeps the
tracks would put the VDD and VSS stacks of a strap pair in the same
columns. The gcell that holds a pad column then loses the tracks of both
rows, so the global router's count there equals the tracks that run free
across the bank, and the rest of the row keeps its capacity.
