Zebrafish-EVB interface
=======================

This is what the event builder shows at its ports and registers. A testbench
or a reference model can be written from this page and the clocking and reset
sections of the specification alone. The design's own behaviour is described
in the Zebrafish-EVB specification.

Ports
-----

All resets are active low and asserted asynchronously. Every bus is packed
little-endian (bit 0 is the least significant).

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 16 52

   * - port
     - dir
     - width
     - clock
     - use
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 8.5 ns
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset
   * - ``link_clk``
     - in
     - 1
     -
     - recovered bunch-crossing clock, 24.95 ns, asynchronous to ``core_clk``
   * - ``link_rst_n``
     - in
     - 1
     - async
     - link reset, write side of the eight source FIFOs
   * - ``src_tdata``
     - in
     - 128
     - ``link_clk``
     - source port i in bits 16i+15..16i
   * - ``src_tvalid``
     - in
     - 8
     - ``link_clk``
     - bit i for source port i
   * - ``src_tready``
     - out
     - 8
     - ``link_clk``
     - bit i for source port i, driven by a ``link_clk`` register
   * - ``src_tlast``
     - in
     - 8
     - ``link_clk``
     - last beat of a fragment
   * - ``evt_tdata``
     - out
     - 64
     - ``core_clk``
     - event stream data
   * - ``evt_tkeep``
     - out
     - 8
     - ``core_clk``
     - valid bytes; two bytes for each 16-bit beat
   * - ``evt_tuser``
     - out
     - 1
     - ``core_clk``
     - last word of a fragment, and the event header word
   * - ``evt_tlast``
     - out
     - 1
     - ``core_clk``
     - last word of an event
   * - ``evt_tvalid``
     - out
     - 1
     - ``core_clk``
     -
   * - ``evt_tready``
     - in
     - 1
     - ``core_clk``
     -
   * - ``strag_tdata``
     - out
     - 64
     - ``core_clk``
     - straggler stream data
   * - ``strag_tkeep``
     - out
     - 8
     - ``core_clk``
     - valid bytes
   * - ``strag_tuser``
     - out
     - 1
     - ``core_clk``
     - always 0, the twin of ``evt_tuser``
   * - ``strag_tlast``
     - out
     - 1
     - ``core_clk``
     - last word of a straggler fragment
   * - ``strag_tvalid``
     - out
     - 1
     - ``core_clk``
     -
   * - ``strag_tready``
     - in
     - 1
     - ``core_clk``
     -
   * - ``abort_evn``
     - in
     - 24
     - ``core_clk``
     - event number to abort
   * - ``abort_valid``
     - in
     - 1
     - ``core_clk``
     -
   * - ``abort_ready``
     - out
     - 1
     - ``core_clk``
     -
   * - ``trk_in``
     - in
     - 264
     - ``core_clk``
     - track-summary bus from the west neighbour
   * - ``trk_out``
     - out
     - 264
     - ``core_clk``
     - ``trk_in`` delayed by exactly two ``core_clk`` cycles
   * - ``axil_clk``
     - out
     - 1
     -
     - register clock, ``core_clk`` divided by two, forwarded. It stays low
       while the core is in reset, and is ``core_clk`` itself while
       ``scan_mode`` is high.
   * - ``axil_rst_n``
     - in
     - 1
     - async
     - register reset
   * - ``axil_*``
     -
     -
     - ``axil_clk``
     - AXI4-Lite slave, 12-bit addresses, 32-bit data (table below)
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, low in functional mode
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode, low in functional mode
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs; low in functional mode

The AXI4-Lite signals are ``axil_awaddr[11:0]``, ``axil_awvalid``,
``axil_awready``, ``axil_wdata[31:0]``, ``axil_wstrb[3:0]``, ``axil_wvalid``,
``axil_wready``, ``axil_bresp[1:0]``, ``axil_bvalid``, ``axil_bready``,
``axil_araddr[11:0]``, ``axil_arvalid``, ``axil_arready``,
``axil_rdata[31:0]``, ``axil_rresp[1:0]``, ``axil_rvalid`` and
``axil_rready``. They are sampled and driven on the rising edge of
``axil_clk``.

Source fragments
----------------

A fragment is a packet on one source port. Its first two beats are the
header and carry the event number:

.. list-table::
   :header-rows: 1

   * - beat
     - bits 15..8
     - bits 7..0
   * - 0
     - event number bits 15..8
     - event number bits 7..0
   * - 1
     - reserved, sent as zero
     - event number bits 23..16
   * - 2 onwards
     - payload
     - payload

``src_tlast`` marks the last beat. A fragment holds at least 2 beats and at
most 960 beats. The block keeps its full rate for fragments of 6 beats or
more. Shorter ones are handled correctly, but the rate is not guaranteed for
them (see the specification, section Port budgets). The full rate needs
``SRC_FIFO_DEPTH`` 8 (the default) or 16. At depth 4 each port takes at most
four beats in five ``link_clk`` cycles at the rated clocks.

- A fragment whose ``src_tlast`` comes on beat 0 is malformed. It is dropped
  and counted in ``ERRORS``.
- A fragment that reaches 960 beats without ``src_tlast`` is closed after beat
  960 as if that beat had carried ``src_tlast``. The beats after it, up to and
  including the next ``src_tlast``, are dropped, and the fragment is counted in
  ``ERRORS``.

Beats are packed four to a 64-bit word, beat k of a fragment in bits
16(k mod 4)+15..16(k mod 4) of word k/4. Word 0 therefore holds both header
beats and the first two payload beats. When the block stores word 0 it writes
the source port number into bits 26..24 (beat 1, bits 10..8) and zero into
bits 31..27, in place of the reserved bits.

Event numbers
-------------

Event numbers are 24-bit and compared in serial arithmetic: A is after B when
(A - B) mod 2^24 lies in 1..2^23-1. Every live event (open, being released,
or an abort marker) must lie less than 2^22 numbers away from every other
live event and from the last released event. The event stream keeps this
order across the wrap from 0xFFFFFF to 0x000000.

Event stream
------------

One packet on the event stream is one event. Its first word is the event
header, followed by the event's fragments, each as stored:

.. list-table::
   :header-rows: 1

   * - header bits
     - field
   * - 23..0
     - event number
   * - 31..24
     - mask of the sources whose fragments follow in this packet
   * - 39..32
     - source enable mask that the release used
   * - 40
     - timeout: the release was made because the event's timeout expired
   * - 63..41
     - zero

The header word has ``evt_tkeep`` 0xFF and ``evt_tuser`` 1, and ``evt_tlast``
1 only if no fragment follows. Every fragment word after it has ``evt_tkeep``
0xFF except the last word of a fragment, whose ``evt_tkeep`` has two bits set
for each valid beat (0x03, 0x0F, 0x3F or 0xFF). ``evt_tuser`` is 1 on the last
word of each fragment. ``evt_tlast`` is 1 on the last word of the packet, and 0
whenever ``evt_tvalid`` is low.

The order of the fragments inside one event is free. The consumer finds each
fragment's source in bits 26..24 of its first word. A source that sends two
fragments of one event has both in the packet, and its bit in the mask is set
once.

Events leave in event-number order. An event is released when every source
that is enabled in ``SOURCE_ENABLE`` has completed a fragment of it, or when
its timeout has expired, whichever comes first. A source that is not enabled
is still received and its fragments join their events, but no release waits
for it.

Straggler stream
----------------

One packet on the straggler stream is one whole fragment, word 0 first, with
the same ``strag_tkeep`` rule as the fragments on the event stream and
``strag_tlast`` on its last word. ``strag_tuser`` is always 0.
``strag_tlast`` is 0 whenever ``strag_tvalid`` is low.

A fragment goes to the straggler stream when

- its header arrives while its event is absent and its number is not after the
  frontier, or while its event is being released, or
- it was in flight (its header decided, its last word not yet written) when its
  event was released (an orphan).

Either kind is stored in the buffer and sent once its last word has been
written. Straggler packets leave in the order in which their last words were
written. Any number of sources can be inside a straggler at once, and a source
that stops inside one holds up no other source and neither stream.

The frontier is the number of the last released event. After a core reset it
is unset until the block takes its first fragment header or abort, which sets
it to one before its own number, whatever that header or abort then does. So an
event before that first one is a straggler too. An abort marker that is
retired at the head of the order moves the frontier as a release does.

A straggler that a link reset cuts short is cancelled. The words written so
far are freed, nothing of it is sent, and it counts once in
``FRAGMENTS_DROPPED``.

A stream whose ``tready`` is held low stops only itself at first. Its
fragments wait in the buffer, and the source ports go on writing until the
buffer or a queue is full:

- Straggler stream. Stragglers and orphans wait in a queue of eight
  fragments, besides at most two that the read engine has already taken. Once
  eight wait in that queue, no source port gets another word into the buffer.
  Each port goes on taking beats until its FIFO and packer are full, and then
  holds ``src_tready`` low. The event stream still sends every event released
  so far, and timeouts go on releasing events. An event that times out then is
  sent without the fragments that could not be written, and those leave later
  on the straggler stream.
- Event stream. An event stream held low releases nothing, so the pages of
  its events stay in the buffer. Once the buffer is full, the source ports
  hold ``src_tready`` low too, until events leave.

Nothing is lost. Once ``tready`` rises, the waiting fragments and events
leave in order and the ports go on.

Abort port
----------

An abort is a transfer on ``abort_valid`` and ``abort_ready`` that names an
event. Its outcome depends on the event's state when the abort is decided:

.. list-table::
   :header-rows: 1

   * - event state
     - outcome
   * - open (fragments collected, not yet released)
     - The event is never sent. Its stored fragments are freed, fragments of it
       still in flight are dropped when complete, and later fragments of it are
       dropped. Counted in ``ABORTS``.
   * - absent, and after the frontier (or the frontier unset since the core
       reset)
     - A marker is kept, so that later fragments of the event are dropped.
       Counted in ``ABORTS``.
   * - being released, or released
     - Nothing changes. Counted in ``ABORTS_LATE``.
   * - absent and not after the frontier
     - Nothing changes. Counted in ``ABORTS_LATE``.
   * - already aborted
     - Nothing changes. Counted in ``ABORTS``.

An aborted event and a marker keep their place in the event order. At the
front they wait as an open event does, until their timeout has expired,
counted from the time the event or marker was inserted. An event with a lower
number that arrives meanwhile is inserted in front of them and released as
usual. Once the timeout has expired, the frontier moves to the aborted event as
for a release, but its descriptor stays until the next event is released and
no fragment of the aborted event is in flight. It is freed earlier, once no
fragment of it is in flight, when no descriptor is left for a new event. While
the descriptor stays, in the order or after it has moved the frontier, a later
fragment of the event is dropped and a repeated abort changes nothing and
counts in ``ABORTS``. After that, fragments of the event go to the straggler
stream, and a repeated abort counts in ``ABORTS_LATE``.

For example, with ``TIMEOUT`` at 64 ticks (1,024 ``core_clk`` cycles) and
event B+1 the last released, an abort of B+5 leaves a marker. Fragments of
B+2 to B+4 that arrive 500 cycles later are built and sent in order, the
fragment of B+5 is dropped, and B+6 is built and sent once the marker has been
retired.

``abort_ready`` is low while an earlier abort is still waiting, for example
for a free descriptor for its marker. It is also low during a core reset, and
rises on the third ``core_clk`` edge after ``core_rst_n`` rises, or the
fourth when the rise comes too close to an edge for the synchronizer. An abort
and a fragment header of the same event may be presented in the same cycle.
Their order is then free: the fragment is either dropped as aborted or, if
the header is decided first, stored and then freed by the abort. Either way
the event is not sent.

Dropped fragments are counted in ``FRAGMENTS_DROPPED``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - two headers of one event, any spacing
     - Both fragments join one event. One descriptor is used.
   * - a fragment completes while its event is being released
     - The fragment goes to the straggler stream (orphaned), never into the
       released packet.
   * - the last enabled source completes in the cycle that the timeout expires
     - Either reason may release the event. The timeout bit says which was
       taken. The packet holds every fragment completed before the release.
   * - abort against release
     - The first one decided wins. An abort that comes after the release
       started is counted in ``ABORTS_LATE``.
   * - a buffer read against a held write to the same word
     - The read returns the held (new) data. The block reads a fragment only
       after its last word was handed to the buffer, but that word can still
       wait in its bank's queue, for example when an orphan is read at once
       while the event stream keeps the bank busy.
   * - a page pop against a splice of freed pages
     - Both go ahead in the same cycle. A page is popped only while the free
       list holds more than two pages, so they never touch one address.
   * - an abort and a fragment header of different events, both waiting while
       the frontier is unset
     - The one taken first sets the frontier. Which one that is, is free.
   * - a register write and a read of the same register in one cycle
     - The order is free: the read returns the old or the new value.

Registers
---------

The register block is an AXI4-Lite slave on ``axil_clk``. Every register is 32
bits wide at a word address, and address bits 1..0 are ignored. Writes to a
read-only register and to an unmapped address complete with ``axil_bresp``
SLVERR (2'b10) and change nothing. Reads of an unmapped address return zero
with ``axil_rresp`` SLVERR. Other responses are OKAY. Byte strobes are
honoured on the writable registers. A write needs its address and data, which
may come in either order or together; its response follows in a later cycle.
Reads and writes are independent, and their order against each other is free.

Counters are 32 bits, count on ``core_clk``, wrap, and are cleared by the
core reset. They read as zero while the core is in reset.

.. list-table::
   :header-rows: 1
   :widths: 10 24 8 12 46

   * - address
     - name
     - access
     - reset value
     - meaning
   * - 0x000
     - ``ID``
     - RO
     - 0x45564201
     - block identifier and version
   * - 0x004
     - ``SOURCE_ENABLE``
     - RW
     - 0x000000FF
     - bits 7..0: sources that a release waits for. Bits 31..8 read as zero
       and ignore writes.
   * - 0x008
     - ``TIMEOUT``
     - RW
     - 0x00000040
     - bits 9..0: event timeout T in ticks of 16 core cycles. It reads back
       as written, and acts as 1 when written 0 and as 1020 when written
       above 1020. An event expires more than T-1 and less than T+5 ticks
       after its first header is decided, and is released once it is at the
       front of the event order. T is the value that the event at the front
       took when it reached the front. Bits 31..10 read as zero and ignore
       writes.
   * - 0x00C
     - ``STATUS``
     - RO
     -
     - bits 9..0 free pages (512 when idle), bits 22..16 free descriptors
       (64 when idle), bit 31 core out of reset
   * - 0x010
     - ``EVENTS_SENT``
     - RO
     - 0
     - event packets sent
   * - 0x014
     - ``EVENTS_TIMEOUT``
     - RO
     - 0
     - event packets sent because of a timeout
   * - 0x018
     - ``FRAGMENTS_IN``
     - RO
     - 0
     - fragment headers decided. A malformed fragment has no header and is
       not counted.
   * - 0x01C
     - ``STRAGGLERS_SENT``
     - RO
     - 0
     - packets sent on the straggler stream
   * - 0x020
     - ``FRAGMENTS_DROPPED``
     - RO
     - 0
     - fragments dropped: fragments of aborted events that were in flight
       when the abort was decided or came later, fragments cut by a link
       reset after their first beat reached the core (once each, stragglers
       included), malformed fragments
   * - 0x024
     - ``ABORTS``
     - RO
     - 0
     - aborts that took effect
   * - 0x028
     - ``ABORTS_LATE``
     - RO
     - 0
     - aborts that came too late
   * - 0x02C
     - ``ERRORS``
     - RO
     - 0
     - malformed and oversize fragments
   * - 0x030
     - ``WORDS_WRITTEN``
     - RO
     - 0
     - 64-bit words written to the buffer
   * - 0x034
     - ``WORDS_READ``
     - RO
     - 0
     - 64-bit words read from the buffer
   * - 0x038
     - ``DECISION_MAX``
     - RO
     - 0
     - bits 15..0: longest time in core cycles from a header's first grant to
       the route that ends its lookup (buffer, straggler or drop), over
       headers whose bucket held no other event. A retry does not end it, and
       it holds at 0xFFFF
   * - 0x03C
     - ``READ_LATENCY_MAX``
     - RO
     - 0
     - longest buffer read issue to output port, in core cycles, over reads
       whose stream was ready

``STATUS`` free pages counts the pages that a fragment can be given: the
never-used pages of the allocator's counter, the free list and the pages held
ready in the allocator. It reads 512 when the block holds no data. After a
core reset all 512 pages are handed out from the counter before the free list
is used, so in that first fill it can read 0. Once pages come from the free
list, at least two stay on it.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - what it does
   * - ``core_rst_n``
     - Clears all core state: open events are lost, both output streams drop
       ``tvalid`` and may cut a packet, ``abort_ready`` goes low, and every
       ``src_tready`` goes low on the third or fourth ``link_clk`` edge after
       ``core_rst_n`` falls. A source that was not reset and was inside a
       fragment has the rest of that fragment, up to and including its
       ``src_tlast``, dropped after the reset, and so has a fragment whose
       first beat is taken in those edges; the fragments after them are
       received whole. Configuration registers keep their values.
       ``axil_clk`` completes its phase and stops low on the second or third
       ``core_clk`` edge after ``core_rst_n`` falls, and rises again on the
       third edge after ``core_rst_n`` rises (one edge later when the pin
       changes too close to an edge for the synchronizer). No ``axil_clk``
       phase is shorter than one ``core_clk`` period.
   * - ``link_rst_n``
     - Clears the source FIFOs and the inside-fragment state of all eight
       ports. A fragment that was being received is dropped whole, also on
       the straggler route. Events already stored are not touched. A source
       must start a new fragment after the link reset, because its next beat
       is taken as beat 0 of a header.
   * - ``axil_rst_n``
     - Returns ``SOURCE_ENABLE`` and ``TIMEOUT`` to their reset values. The
       core uses the new values from its next event boundary. Counters are not
       touched.

No port accepts a transfer while the logic behind it is in reset, with one
exception. A source port's ``src_tready`` is driven by a ``link_clk``
register, which learns of a core reset only through a synchronizer, so the
port may take beats in the first four ``link_clk`` edges after ``core_rst_n``
falls. Those beats are dropped with their fragment as stated above. A core
reset shorter than four ``link_clk`` cycles can have ended by then, and a
fragment that a source starts right after it is then taken and dropped as
well. To avoid that, hold ``core_rst_n`` low for at least five ``link_clk``
cycles. After a reset ends, a source port accepts beats again within 20
``link_clk`` cycles and 20 ``core_clk`` cycles, whichever is later.
