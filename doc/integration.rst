Zebrafish-EVB integration notes
===============================

Zebrafish-EVB is the partial event builder of the Level-2 trigger hub. It is
handed over as a flat hard block on IHP SG13G2, a rectangle of 2434.92 by
1521.825 um (1.6:1, long west to east) with its seven SRAM macros inside. The
hub's floorplan, clock tree, grid and timing see it through the views that
``make views`` writes, listed at the end of this page.

Some figures can only be read from the final database. They come from the
routed block of run flow-47, which rebuilt the closing run's flow inputs
(those of commit 69c7066, rebuilt at commit 516ce92) from a clean clone and
gave the same block, and whose views pass the views check. That block is not
signed off.

Pins
----

Every signal pin lies on the outline: 0.2 by 0.8 um on Metal2 on the north and
south edges, and 0.8 by 0.2 um on Metal3 on the west and east edges. The pin
order view gives each pin with its edge, its place along the edge (west to east
on the north and south edges, south to north on the west and east edges), its
direction, layer and centre. Buses run from bit 0 upwards in that order.

.. list-table::
   :header-rows: 1
   :widths: 10 58 20 12

   * - edge
     - pins, in order
     - centres (um)
     - pitch (um)
   * - north
     - for each source i from 0 to 7: ``src_tdata[16i+15:16i]``,
       ``src_tvalid[i]``, ``src_tready[i]``, ``src_tlast[i]``
     - see the next table
     - 1.92
   * - north
     - ``link_clk``, ``link_rst_n``
     - x 1216.32, 1218.24
     - 1.92
   * - south
     - ``evt_tdata``, ``evt_tkeep``, ``evt_tuser``, ``evt_tlast``,
       ``evt_tvalid``, ``evt_tready``
     - x 869.28 to 1193.28
     - 4.32
   * - south
     - ``core_clk``, ``core_rst_n``
     - x 1216.32, 1218.24
     - 1.92
   * - south
     - ``strag_*`` in the order of ``evt_*``, ``abort_evn``,
       ``abort_valid``, ``abort_ready``, ``scan_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - x 1237.44 to 1751.52
     - 4.32
   * - west
     - ``trk_in``
     - y 595.14 to 926.52
     - 1.26
   * - east
     - ``trk_out``, at the heights of ``trk_in``
     - y 595.14 to 926.52
     - 1.26
   * - east
     - ``axil_clk``, ``axil_rst_n``, then the write address, write data,
       write response, read address and read data channels, each as listed
       in the interface document
     - y 947.94 to 1082.76
     - 1.26

Each source's pins are centred over its ingress slice, at (i + 0.5)/8 of the
width, so the hub can bring each source straight down to its own slice.

.. list-table::
   :header-rows: 1

   * - source
     - pins (x, um)
     - source
     - pins (x, um)
   * - 0
     - 134.88 to 169.44
     - 4
     - 1352.16 to 1386.72
   * - 1
     - 439.20 to 473.76
     - 5
     - 1656.96 to 1691.52
   * - 2
     - 743.52 to 778.08
     - 6
     - 1961.28 to 1995.84
   * - 3
     - 1047.84 to 1082.40
     - 7
     - 2265.60 to 2300.16

Clocks
------

The block takes ``core_clk`` and ``link_clk`` and drives ``axil_clk``.

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period
     - insertion delay, slow
     - insertion delay, fast
   * - ``core_clk``
     - south, x 1216.32
     - 8.5 ns
     - 2.790 ns
     - 1.234 ns
   * - ``link_clk``
     - north, x 1216.32
     - 24.95 ns, asynchronous to ``core_clk``
     - for each source, below
     -
   * - ``axil_clk`` (output)
     - east, y 947.94
     - 17.0 ns, ``reg_clk`` forwarded
     - its phase, below
     -

The clock report reads a wide spread within each tree. The ``core_clk``
registers see the edge between 2.453 and 3.490 ns at the slow corner and
between 1.082 and 1.746 ns at the fast one, a skew of 1.037 and 0.664 ns
against the 0.4 ns of the specification. The ``link_clk`` registers see it
between 2.075 and 2.535 ns (0.461 ns) and between 0.926 and 1.135 ns
(0.209 ns). This skew is inside the block and is timed there; the registers
on port paths lie within 0.354 ns of the mean, which sign-off's clock check
passes. The SRAM clock pins lead the ``core_clk`` mean by 0.52 to 0.83 ns at
the slow corner.

The figures are from the final database of run flow-47. The insertion delay is the
mean arrival of the clock's rising edge at the block's registers, counted from
the pin, as ``make check-clocks`` reports it. The Liberty models also carry
the tree's delay as clock-tree arcs. Every port
budget counts from that mean arrival and not from the pin, so the hub balances
the flops that talk to the block against the block's insertion delay. For
example, a hub flop that drives ``evt_tready`` should see its edge as long
after the edge at the ``core_clk`` pin as the block's registers do, and it then
has 3.4 ns to bring its data to the pin. The SDC of each mode names, for each
clock, the register that stands for the mean.

All eight sources are timed against the one ``link_clk`` pin, with the same
budget. The hub must therefore deliver every source's signals in step with
that one clock, and retime a source whose recovered clock has a phase of its
own. The ``link_clk`` tree fans out along the north band to the eight ingress
slices, so its arrival differs from slice to slice:

.. list-table::
   :header-rows: 1

   * - source
     - ``link_clk`` at its registers, slow
     - fast
   * - 0
     - 2.257 ns
     - 1.012 ns
   * - 1
     - 2.189 ns
     - 0.974 ns
   * - 2
     - 2.215 ns
     - 0.988 ns
   * - 3
     - 2.348 ns
     - 1.075 ns
   * - 4
     - 2.168 ns
     - 0.966 ns
   * - 5
     - 2.145 ns
     - 0.956 ns
   * - 6
     - 2.194 ns
     - 0.979 ns
   * - 7
     - 2.199 ns
     - 0.983 ns

``axil_clk`` is ``reg_clk`` taken from the divider's clock mux to the east edge
through its port buffer. ``reg_clk`` is ``core_clk`` divided by two by a flop on
``core_clk``, so every rising edge of ``axil_clk`` follows a rising edge of
``core_clk``. The rising edge reaches the pin slightly ahead of ``reg_clk`` at
the register block's flops, as the clock report (``flow/report_clocks.tcl``, run by ``make check-clocks``) read it on the final
database and SPEF of run flow-47 (commit 516ce92, mean of early and late
arrival from the ``core_clk`` edge):

.. list-table::
   :header-rows: 1

   * - corner
     - ``axil_clk`` at the pin
     - ``reg_clk`` at the register block
     - pin minus registers
   * - slow
     - 3.330 ns
     - 3.536 ns
     - -0.206 ns
   * - fast
     - 1.436 ns
     - 1.528 ns
     - -0.093 ns

The SDC bounds this delay by timing ``axil_clk`` as data against ``reg_clk``
with the 6.0 ns AXI4-Lite budget. ``axil_clk`` stays low while
``core_rst_n`` is low, and is ``core_clk`` itself while ``scan_mode`` is high.

Port budgets
------------

The budgets of the functional mode are:

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input (ns)
     - output (ns)
   * - ``src_*``
     - ``link_clk``
     - 11.2
     - 11.2
   * - ``evt_*``, ``strag_*``, ``abort_*``
     - ``core_clk``
     - 3.4
     - 3.4
   * - ``trk_in``, ``trk_out``
     - ``core_clk``
     - 4.25
     - 4.25
   * - ``axil_*``
     - ``axil_clk`` at the pin
     - 6.0
     - 6.0
   * - ``axil_clk``
     - ``reg_clk``
     -
     - 6.0
   * - ``core_rst_n``, ``link_rst_n``
     - their own clock
     - 4.25
     -
   * - ``axil_rst_n``
     - ``axil_clk`` at the pin
     - 6.0
     -
   * - ``scan_in``, ``scan_out`` of chains 0 to 5
     - ``core_clk``
     - 4.25
     - 4.25
   * - ``scan_in``, ``scan_out`` of chains 6 and 7
     - ``link_clk``
     - 4.25
     - 4.25

Each figure is the maximum delay outside the block, that is the time that the
hub may take. The minimum is 0 ns on every port, so an input must not change
before the reference edge, and an output can change right after it. The resets are also held to one period of their
clock from the pin to their synchronizer and have no hold check. The SDC
assumes an ``sg13g2_buf_4`` driving every input and 10 fF on every output, a
setup uncertainty of 3% of each period, 50 ps for hold and 5% on-chip
variation. In scan shift every port has 10.0 ns at 25 MHz.

The hub's own tree from the ``axil_clk`` pin to its AXI4-Lite master comes out
of the 6.0 ns input budget and adds to the 6.0 ns output budget, because both
count from the edge at the pin.

The Liberty models contain every port, with setup and hold arcs at the port
registers and clock-to-output arcs, for the functional mode. They are written
without the board drivers of the SDC, since the hub puts its own in front of
the block. Two groups carry no arcs. The scan ports are held by case analysis
in the functional mode. The AXI4-Lite signals are timed against ``axil_clk``,
a clock that the block drives itself, which a model of the block cannot
relate to its input clocks. The hub times them against the budgets above with
the SDC, or flat with the netlist and SPEF.

Resets
------

Each reset is asserted asynchronously and can come at any time, alone or with
the others, in any order. It is released through a two-flop synchronizer in
its own domain, so its clock must run for the release to take effect, two
edges after the pin rises. No port accepts a transfer while the logic behind
it is in reset, with one exception: a source port may take beats in the first
four ``link_clk`` edges after ``core_rst_n`` falls, and drops them with their
fragment. A shorter core reset can end inside that window, so that a fragment
started right after it is dropped as well. To avoid that, hold ``core_rst_n``
low for at least five ``link_clk`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 14 14 40 32

   * - reset
     - domain
     - while it is low
     - after it is released
   * - ``core_rst_n``
     - ``core_clk``
     - ``evt_tvalid`` and ``strag_tvalid`` fall, cutting any packet in
       progress. ``abort_ready`` falls, and every ``src_tready`` falls on the
       third or fourth ``link_clk`` edge. ``axil_clk`` ends its phase and
       stops low on the second or third ``core_clk`` edge after the pin falls
       (third or fourth if it falls too close to an edge), never with a
       phase shorter than one ``core_clk`` period. Open events are lost and
       the counters are cleared. At power-up the pin must be held low for at
       least three ``core_clk`` edges, which also sets the divider.
     - ``axil_clk`` rises again on the third ``core_clk`` edge after the pin
       rises, or the fourth if it rises too close to an edge. The sources
       accept beats again within 20 ``link_clk`` and 20 ``core_clk`` cycles,
       whichever is later. A source that was inside a fragment has the rest
       of it, up to its ``src_tlast``, dropped.
   * - ``link_rst_n``
     - ``link_clk``
     - Every ``src_tready`` is low and the source FIFOs are empty. A fragment
       being received is dropped whole, a straggler included, and nothing of
       it is sent. Stored events and both streams go on.
     - The sources accept beats again within 20 ``link_clk`` and 20
       ``core_clk`` cycles, whichever is later.
   * - ``axil_rst_n``
     - ``reg_clk``
     - ``axil_awready``, ``axil_wready`` and ``axil_arready`` are low, and so
       are ``axil_bvalid`` and ``axil_rvalid``. ``SOURCE_ENABLE`` and ``TIMEOUT`` return to
       their reset values at ``reg_clk`` edges. Counters are not touched.
     - The channels become ready on the fifth ``axil_clk`` edge after
       ``axil_rst_n`` rises, or the sixth when the rise comes too close to
       an edge for the synchronizer, and take their first transfer on the
       edge after. The configuration is out of reset by then. The core takes
       the new configuration at its next event boundary.

Note that the configuration registers take the register reset only at
``reg_clk`` edges. While ``core_rst_n`` is low ``axil_clk`` is stopped, so a
register reset given during a core reset reaches the configuration once the
core reset ends. The track bus has no reset (see below).

Track-summary bus
-----------------

The neighbour's 264-bit bus enters on the west edge and leaves on the east
edge at the same heights, so the hub routes it straight through.
``trk_out`` is ``trk_in`` two ``core_clk`` cycles later, exactly. The stage
has no valid and no reset, so it keeps passing the bus through every reset as
long as ``core_clk`` runs. Both ends are timed against ``core_clk`` with
4.25 ns outside the block.

The two flop stages are ``u_track_stage.stage1_q`` (the input registers) and
the ``trk_out`` registers. The specification places the first stage in the
west column next to the ``trk_in`` pins and the second in the east region next
to ``trk_out``, with one repeater stage in the center region. The flow does
not hold the first stage in the west column, so its place is read from the
final database. In run flow-47 both stages lie in the east region: stage 1
between x 2183.0 and 2391.4 um and stage 2 between x 2202.7 and 2400.5 um, so
the input path from the west pins crosses the block in the cycle before stage
1. On its way from the west pins to the east region the bus crosses the
four bank strips on Metal5.

Straggler stream backpressure
-----------------------------

The straggler consumer should not hold ``strag_tready`` low for long. Every
straggler is stored in the buffer and waits for the straggler stream, eight in
a queue and up to two more in the read engine, as do fragments that complete
after their event has left (orphans). Once eight wait in the queue, the block
stops writing data from all eight sources: their ``src_tready`` goes low as
soon as each port's FIFO is full, and events that time out meanwhile are sent
without the fragments held up. Nothing is lost, and the sources go on once
``strag_tready`` rises. The ``backpressure`` bench run shows the stop with
sixteen orphans.

The event consumer should not hold ``evt_tready`` low for long either. No
event is released while it is low, so the buffer fills with the fragments of
waiting events, and once it is full the sources stop in the same way until
events leave.

A source that stops inside a straggler holds only its own port and the pages
it has written, so it never stops the other sources or either stream.

Measured latencies and throughput
---------------------------------

The testbench measures these figures. On the RTL they come from sign-off's
bench check, and on the final netlist from sign-off's gate-level bench, which
runs the same bench on the routed block's netlist with four seeds.

.. list-table::
   :header-rows: 1

   * - figure
     - required
     - RTL
     - final netlist
   * - bucket decision, first header grant to the route that ends the lookup,
       no other event in the bucket
     - at most 5 cycles
     - 5
     - 5 (each seed)
   * - release read to the output port
     - at most 4 cycles
     - 4
     - 4 (each seed)
   * - sustained writes per 1000 core cycles, bank conflicts included
     - 1000
     - 1000
     - 1000 (each seed)
   * - sustained reads (words out) per 1000 core cycles
     - 1000
     - 1000
     - 1000 (each seed)
   * - bank conflicts per 1000 cycles in the saturation run
     - 
     - 244 (2,196 in 9,003 cycles)
     - not counted

The two latencies are the block's own monitors ``DECISION_MAX`` and
``READ_LATENCY_MAX``, read over AXI4-Lite at the end of the ``saturation``
run. Every other bench run reads them too and fails above the limits, with
one exception: in the ``capacity`` run headers wait for a free descriptor
with all 64 in use, and ``DECISION_MAX`` must then read above 5, because
that wait counts from the first grant. So the five cycles hold while a
descriptor is free. The sustained rates are fitted over three measuring
windows of the ``saturation`` run, with fragments of 16, 5 and 2 words from
all eight sources, and the lowest window is given. A bank conflict is a cycle
in which a write and a read go to the same bank, so the write waits in that
bank's hold queue. ``make throughput`` counts them on the RTL over the same
windows. The hold queues absorb them, and the writes stay at one a cycle.
The reads from the banks run at 970 per 1000 cycles there, because each
event's header word leaves without a bank read.

The one-cycle descriptor compare-and-update is exercised by the ``hazards``
run, which sends headers of one event at spacings of about one to four core
cycles, new and existing events, and four events in one bucket. It passes on
the RTL and on the final netlist. The bench does not count the spacing that
reaches the lookup's last stage.

The latencies and rates are from the whole sign-off of run flow-67 (the
RTL of commit 5931846, the present RTL), whose bench on the RTL and
gate-level bench on the final netlist printed the same figures, the latter
for all four seeds. That
block is not signed off, since setup misses at the slow corner, so the
gate-level figures are of a netlist simulated without delays. The bank
conflicts are from ``make throughput`` at commit f8819f6, with the RTL and
bench before the straggler changes of the RTL freeze table, and were not
counted again.

Power and keep-outs
-------------------

The supply pins ``VDD`` and ``VSS`` are on TopMetal2. They run east to west
across the whole width (x 1.26 to 2433.78 um) as stripes 2.2 um wide, each
net on a pitch of 75.6 um: ``VSS`` at y = 31.4 + 75.6k um and ``VDD`` at
y = 69.2 + 75.6k um. Each net also has two ring rows 5.0 um wide near the
north and south edges (``VDD`` at y 2.4 and 1512.16 um, ``VSS`` at y 9.4 and
1505.16 um).

Inside, the grid has Metal1 rails, Metal5 stripes over the SRAM tables,
TopMetal1 stripes running north to south (2.2 um wide, 75.6 um pitch) and a
ring on TopMetal1 and TopMetal2. Signal wiring uses Metal2 to Metal5. The
abstract obstructs Metal1 to TopMetal2 over the whole outline, so the hub must
route nothing across the block and join the supply pins on TopMetal2 only,
for example with straps that meet them at the west and east edges.

Sign-off measures the block's static drop with the workload's activity and
with every TopMetal2 supply pin held at the supply along its length:
0.15% on ``VDD`` (1.86 mV) and 0.15% on ``VSS`` (1.77 mV) on run flow-47, at
121.5 mW. Run flow-36 measured 0.21% (2.47 mV). The hub's limit of 3% per rail covers its own grid
and the block together, because their drops add. The hub's grid may therefore
drop at most 3% less the block's figure on the way to the block's pins,
that is 2.85% with this block's 0.15%.

Test
----

``scan_mode`` must be held low in functional mode and ``scan_en`` low outside
scan shift. In scan shift the tester drives ``core_clk`` and ``link_clk`` at
25 MHz, and ``scan_mode`` passes the resets straight to the flops. The eight
chains run from ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 5 on
``core_clk``, with the register block shifting on ``core_clk`` through the
``scan_mode`` bypass, and chains 6 and 7 on ``link_clk``. ``scan_out`` is low
in functional mode.

Views and rebuilding
--------------------

``make views`` builds the block to its final database (``make final``) and
then writes the views into ``build/views``. Each Liberty model and each SDC is
written in an OpenROAD session of its own, so that no corner's delays leak
into another's. The views are never committed.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``evb_top.gds``
     - the final layout with the SRAM layouts merged
   * - ``evb_top.lef``
     - abstract: size, every pin at its placed position and layer, the supply
       pins, obstructions on Metal1 to TopMetal2
   * - ``evb_top_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing models of the functional mode at 1.08 V and 125 C, 1.20 V and
       25 C, and 1.32 V and -40 C (the SRAMs at -55 C), each from the final
       database with its corner's SPEF
   * - ``evb_top.v``
     - netlist without fill, decap, antenna diodes and taps
   * - ``evb_top_physical.v``
     - netlist with every cell and the supply connections
   * - ``evb_top_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - parasitics of one extraction with the flow's rules, with the
       capacitance at 1.12, 1.0 and 0.88 times nominal, as sign-off takes the
       corners
   * - ``evb_top_func.sdc``, ``evb_top_shift.sdc``
     - the constraints of each mode as sign-off reads them on the final
       database, with clocks propagated and the reference registers chosen at
       the slow corner
   * - ``evb_top_pin_order.csv``
     - every signal pin with edge, place along the edge, direction, layer and
       centre

The views check (``make check-views``, also run by ``make views``) holds them
to each other: the same ports and directions in the LEF, each Liberty model,
both netlists and the pin order, the pin order at the LEF's pin shapes, the
GDS's extent equal to the LEF's size, every SRAM of the netlist merged in the
GDS, and the withdrawn RM_IHPSG13_1P_1024x64_c2_bm_bist named in no view. It
then shows that it fails on a copy whose slow Liberty model lacks a port.

On run flow-47's final database (``make views`` at the release commit) the
views check passed, and failed as it must on the damaged copy (``FAIL
Liberty slow: 1 ports missing against the LEF, first abort_ready``). The
sizes were:

.. list-table::
   :header-rows: 1

   * - view
     - size
   * - ``evb_top.gds``
     - 141.0 MB
   * - ``evb_top.lef``
     - 158 kB
   * - ``evb_top_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - 706 kB each
   * - ``evb_top.v``, ``evb_top_physical.v``
     - 14.3 MB, 29.6 MB
   * - ``evb_top_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - 132.5 MB each
   * - ``evb_top_func.sdc``, ``evb_top_shift.sdc``
     - 414 kB, 415 kB
   * - ``evb_top_pin_order.csv``
     - 51 kB, 988 pins (154 north, 198 south, 264 west, 372 east)

The Liberty models' own worst slacks, read as each was written, were
-3.21 ns (setup) and -0.24 ns (hold) at the slow corner, +0.81 and -0.31 ns
at the typical corner and +1.71 and -0.32 ns at the fast corner.

Views of another run's final database are written with
``make write-views check-views VIEWS_FROM=<results folder>``, which reads
``6_final.odb`` and ``6_final.gds`` there and builds nothing.
