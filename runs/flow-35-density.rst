Run flow-35: placement density 0.60, and the global-route layer trial
=====================================================================

``make cts`` at 8 threads on the RTL of run flow-34, with three flow changes
(commit a13c434): placement density 0.60 instead of 0.70, two sites of
padding beside every clock gate and clock tree buffer at the tree stage's
legalizations, and detailed routing to sixteen rounds with one antenna round.
The run was taken to the tree only, since the RTL fixes of run flow-36 were
ready by then, and its tree database served the trial of global-route layer
adjustments below.

The lower density gave room that the tree, the hold buffers and the repair
later fill, and the same RTL placed at -0.19 ns (TNS -5.24 ns) where run
flow-34 had -7.18 ns (TNS -188.56 ns). The GP result is chaotic at this size,
so one run does not prove the density the cause.

After the tree the worst path ended at a descriptor's status clock gate
enable, which is checked at the gate's clock pin, up to 2 ns ahead of its
registers. The padding was applied by ``get_cells`` names and missed every
cell whose name holds the descriptors' escaped brackets (``[WARNING STA-0349]
instance 'clkbuf_2_3_0_u_lookup.g_desc\\[47\\].u_entry.chain_clk' not
found``). Its legalization after the tree's repair moved the repaired cells
again::

    final |  16 |  333 |  135 |  0 |  76 |  +0.1% |  -0.618 |  -351.6 |  -16.8 |  67 | u_lookup.g_desc\[61\].u_entry.u_status_gate.u_cell/GATE
    clock_padding: 4795 clock gates and tree buffers padded
    wns max -1.06

The tree stage ended at -1.33 ns after hold repair, hold met at both corners.

Layer adjustment trial
----------------------

Global routing alone (fifty rip-up rounds, no repair) on this tree database,
with three sets of adjustments on Metal2 to Metal5:

.. list-table::
   :header-rows: 1

   * - Metal2 / 3 / 4 / 5
     - overflow after 50 rounds
     - wire (m)
     - usage Metal2 / 3 / 4 / 5
     - setup before repair (ns)
   * - 0.35 / 0.25 / 0.10 / 0.10 (the flow's)
     - 8
     - 12.03
     - 60% / 63% / 36% / 40%
     - -4.43
   * - 0.55 / 0.40 / 0.15 / 0.15
     - 2,749
     - 13.21
     - 73% / 76% / 51% / 51%
     - -7.42
   * - 0.65 / 0.50 / 0.15 / 0.15
     - stopped after 41 rounds, slower than the second
     -
     -
     -

Taking Metal2 and Metal3 tracks from the router pushed the demand onto
Metal4 and Metal5 with detours and overflow, so the flow keeps its
adjustments. The Metal2 shorts of the detailed router are left to the
placement and clock changes of the following runs.
