Zebrafish-EVB specification
===========================

Zebrafish-EVB is the partial event builder of the Level-2 trigger hub. Eight
readout sources send sub-event fragments, each keyed by a 24-bit event number,
at different lags after each Level-1 accept. The block stores each fragment in
a 16 KiB buffer, builds each event from the fragments present, and sends the
events in event-number order on a 64-bit AXI4-Stream. A fragment that arrives
after its event has left goes out on a second stream, the straggler stream, so
that a late source never stalls the ordered one.

The block is closed flat on IHP SG13G2 at 8.5 ns (117.6 MHz) with seven SRAM
macros and about 32,000 cells. What the ports and registers show is in the
Zebrafish-EVB interface document. This document describes how the block does
it, and the sizes, budgets and margins behind the design.

Data flow
---------

Data moves north to south. Each source port has a dual-clock FIFO on the link
clock and a packer that turns 16-bit beats into 64-bit words. The packer sends
a copy of each fragment's event number to the lookup and holds the fragment's
words until the lookup has decided what to do with them. The lookup finds the
event's descriptor, or inserts one, and answers with one of four routes:

.. list-table::
   :header-rows: 1

   * - route
     - when
     - what happens to the words
   * - buffer
     - the event is open, or was just inserted
     - written to the buffer, appended to the event when the last word is in
   * - straggler
     - the event is absent and not after the last released event, or it is
       being released
     - written to the buffer, and the pages go to the orphan queue when the
       last word is in
   * - drop
     - the event is aborted
     - discarded and counted
   * - retry
     - no descriptor is free
     - kept in the port, which asks again

The release sequencer watches the oldest open event. Once every enabled source
has appended a fragment, or the event's timeout has expired, it sends the
event header word and then reads the event's pages out of the buffer onto the
event stream. When the last page has been read, the pages go back to the free
list.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - unit (module)
     - clock
     - function
   * - ``evb_src_port`` x8
     - link, core
     - dual-clock FIFO (``evb_src_fifo``), inside-fragment bit, reset
       handshake, packer, header request, route handling
   * - ``evb_ingress_arbiter``
     - core
     - one header a cycle to the lookup, one word a cycle to the buffer,
       round robin over the ports
   * - ``evb_lookup``
     - core
     - pipeline L0 to L4 over the bucket and descriptor tables, forwarding,
       descriptor state, order list, frontier, release sequencer, aborts,
       timeouts, descriptor free
   * - ``evb_alloc``
     - core
     - page allocator and link table
   * - ``evb_buffer``
     - core
     - write steering with hold queues, the four banks, read engine, bank mux,
       event and straggler stream outputs
   * - ``evb_regs``
     - reg
     - AXI4-Lite slave and configuration
   * - ``evb_counters``
     - core
     - event, fragment and error counters, latency monitors
   * - ``evb_event_counter``
     - core
     - one 32-bit status counter in four 8-bit segments
   * - ``evb_track_stage``
     - core
     - two flop stages on the 264-bit track-summary bus
   * - ``evb_clock_divider``
     - core
     - reg_clk, core_clk divided by two, bypassed in test mode

SRAMs, clock gates, clock multiplexers and synchronizers sit behind wrapper
modules (``evb_sram_*``, ``evb_clock_gate``, ``evb_clock_mux``, ``evb_sync``,
``evb_reset_sync``). The SRAM wrappers tie the BIST inputs inactive and the
delay selects (``A_DLY``, ``B_DLY``) to 1, as the memory datasheets ask.

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - use
     - clock to data, slow corner
   * - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 4
     - buffer banks 0 to 3
     - 6.42 ns
   * - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 1
     - descriptor table (event number of each descriptor)
     - 5.15 ns
   * - RM_IHPSG13_1P_256x16_c2_bm_bist
     - 1
     - bucket table (head descriptor of each bucket)
     - 5.00 ns
   * - RM_IHPSG13_2P_512x16_c2_bm_bist
     - 1
     - link table, port A allocator pops and page writes, port B release
       reads and splices
     - 6.36 ns

The foundry's memory release withdrew the 1024x64 single-port shape, on which
the buffer was first planned as two banks. The buffer is now four 512x64
banks. The technology set-up of the flow copies only the four shapes above
into the build folder, so any reference to the withdrawn one fails the build.

With the 5% late derate a bank's data arrives 6.74 ns after the clock edge,
which leaves about 1.5 ns of the period, less 0.255 ns of uncertainty, for
wire and setup. Every macro output therefore goes through a buffer at its pin straight into a flop,
with no logic in between. The macro inputs need long holds at the
slow corner (data 1.05 ns, address 0.85 ns), so the macro clock pins are
clocked about 0.7 ns ahead of the register tree.

Buffer and pages
----------------

A page is four words at row p of all four banks, with word w in bank
(w + p) mod 4. Every fragment starts on a new page, so a fragment of L beats
takes ceil(L/4) words and ceil(L/16) pages. The link table entry of page p
holds

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 8..0
     - next page
   * - 9
     - end of fragment
   * - 11..10
     - valid words in the page, less one
   * - 13..12
     - valid beats in the page's last word, less one

A page that is not the last of its fragment has the end bit clear and four
words. The last page of a fragment has the end bit set, and its next field
points to the first page of the fragment appended before it (the event's
chain head at the append), or is unused for the event's first fragment.

Fragments are chained by prepending. When the last word of a fragment is
written, the fragment is appended to its event: its last page's entry is
written with the event's current chain head as next page, and the event's
head becomes the fragment's first page. The event's tail, the last page of its
first fragment, is kept from the first append on. A fragment therefore enters
its event's chain only once it is complete, so a release never walks into a
partial fragment, and an append is one link write that needs no read.

Reads have priority over writes in each bank. A write that meets a read in its
bank waits in that bank's hold queue and is written in the next cycle the bank
has no read, while writes to other banks go ahead. A read of an address that
is held is served from the queue. This happens to a fragment's last word,
which is appended in the cycle it enters the queue. An orphan or straggler of
one page can be read three cycles later, and a word with three others queued
ahead of it, in a bank that the event stream reads every other cycle, is still
held then (last section of the ``races`` bench run). The match is made in R1 on the registered
read address, which is safe because the read kept the bank in R0, so no entry
it could need has drained, and no newer write to a page being read can exist.
The plan asked for three entries. The queue has four, because a port is given
a word only when the bank's queue can take it whatever the next cycle's read
is.

The arbiter puts each granted word into a stage register, and the write
steering works on it in the next cycle. A port's ready bit is therefore
decided two cycles before its word reaches the bank, and it counts both words
ahead of it: the one in the stage register and the one in the bank write
register. When both go to the same bank, the queue must have two free entries
more than the word needs. The port in the stage register is left out of the
next round, because its own page state does not count its word yet. No port
sends two words in consecutive cycles at the source rate, so this costs
nothing in steady traffic, and the saturation run still sustains 1000 writes
per 1000 cycles. The link, splice and orphan queues are counted the same way.

The ready bits come from the steering beside the banks, and the packers sit in
the north band, so the buffer grant does not go back to the ports in the
cycle it is made. The arbiter keeps a one-hot copy of the stage register's
port, and a port pops its word when it sees its bit there, one cycle after
the grant. In that cycle the round already leaves the port out, so the word
still at the head of its queue is never granted twice. If a link reset cuts
the fragment between the grant and the pop, the cut has already emptied the
queue, so the pop is dropped and the port goes on to send its cancel.

The stage register holds the word's port, descriptor, beats and flags, but
not its 64 data bits. The steering takes those in the write cycle from the
staged port, where the word is still at the head of the queue. The data
select then hangs on the one-hot register and no longer on the round, whose
ready bits arrive late. For example, port 2's word granted in cycle n has its
fields in the stage register in cycle n+1. In that cycle the steering reads
its data from port 2 and port 2 pops it, and port 2 can be granted again in
cycle n+2.

When the fourth word of a page is not the fragment's last, the next page is
taken with it and the full page's link entry is written then, so that no word
needs two link writes.

Allocator
---------

The allocator hands out pages one at a time to the write steering from a pool
of four free pages kept in flops, so that allocation never waits for the link
table's read loop (6.68 ns of data, captured at the pins, so one pop every two
cycles). It refills the pool in cycles when port A is free:

- After a core reset the buffer contents are stale and unreachable. Pages come
  from a counter (0 to 511) until every page has been handed out once.
- After that, pages are popped from the head of the free list by reading the
  head's link entry on port A.

Page link writes wait in a queue of ten entries and take the port A cycles
that the pop loop leaves. A pop goes first whenever its loop is ready, the
pool has room and the list holds more than two pages, because at one word a
cycle with two-word fragments port A is busy every cycle. A splice of a
cancelled fragment, an aborted fragment or a free chain waits until that
queue is empty, so that no page is popped before its link entry is written.

A release or orphan walk that wants a page's link entry on port B waits while
a write to that page is still in the queue, the cycle of the write included.
This matters for the last page of a fragment, whose entry is queued at the
append: a release walk can ask for it a few cycles later, and behind pops the
write can wait longer than that. The check also keeps a walk's read and a
queued write of one address out of the same cycle. The last page of an orphan
or straggler of one page gets no entry at all. Its word and beat counts travel
in the orphan queue and the orphan walk never reads its entry, so no write to
it can still be queued when it is freed.

Freed pages are spliced at the tail of the free list by one write on port B
(the old tail's next field gets the first freed page), after the last read of
those pages has been issued. A chain of any length is spliced in one write,
because its first and last page and its page count are known. Once pages come
from the list, at least two always stay on it, because a read and a write of
one address on the two ports in one cycle are undefined. The first splice
after a reset sets the list's head without a write.

Port budgets
------------

The sources together offer 8 x 40.08 = 320.6 million beats a second, which
is 2.725 beats per core cycle. A fragment of L beats is ceil(L/4) words, so
the sources' word rate is 2.725 x ceil(L/4) / L a cycle, and it must stay
below the buffer's one write a cycle.

.. list-table::
   :header-rows: 1

   * - L (beats)
     - words
     - words a cycle
     - headers a cycle
   * - 5
     - 2
     - 1.09
     - 0.545
   * - 6
     - 2
     - 0.91
     - 0.454
   * - 8
     - 2
     - 0.68
     - 0.341
   * - 16
     - 4
     - 0.68
     - 0.170

Five beats would need more than one write a cycle, so the shortest fragment at
full rate is six beats. At six beats every fragment is one page of two words,
and the ports of the tables are loaded as follows, for events that collect a
fragment from all eight sources (h = 0.454 headers and 0.057 events a cycle):

.. list-table::
   :header-rows: 1

   * - port
     - clients
     - accesses a cycle
   * - descriptor table
     - L2 read of each header (h), row write at insert, row read at release
       and at retire
     - 0.454 + 0.057 + 0.057 = 0.57
   * - bucket table
     - L0 read of each header, head write at insert, head write at unlink
     - 0.454 + 0.057 + 0.057 = 0.57
   * - link port A
     - pool refill pops (one a page), page writes (one a page, the append
       included)
     - 0.454 + 0.454 = 0.91
   * - link port B
     - release walk reads (one a page), splices (one an event and one an
       orphan)
     - 0.454 + 0.057 = 0.51

The pop loop allows 0.5 pops a cycle against 0.454 pages a cycle. The release
walk reads one link entry a page, every two cycles at most, which keeps up
with one word a cycle as long as pages hold two words or more on average. A
fragment of 4k+1 words ends on a one-word page, but the four-word pages in
front of it leave the walk two cycles ahead.

Descriptor state (count, mask, chain head and tail, state) lives in flops with
one write path, so appends and decisions never use the descriptor table. When
events collect only one fragment each (timeouts), the descriptor table needs
three accesses a header, and the lookup then serves fewer headers than the
sources offer. The ports wait, and no data is lost, but the full rate is not
guaranteed there.

Fragment lengths and capacity
-----------------------------

A fragment holds 2 to 960 beats, and at least 6 beats for the full rate. The
longest fragment is 60 pages, so eight unfinished fragments, one for each
port, take at most 480 pages, fewer than the 510 that the allocator can hand
out once pages come from the free list (all 512 in the first fill after a core
reset). The pages of complete fragments are freed when their event is
released, so a full buffer holds every port until a release frees pages.
Events are released in order, each on its timeout at the latest, so the wait
ends at the latest with the release of the oldest event that holds pages. A
fragment of a released event that found no page leaves as an orphan once it is
written.

Every fragment starts on a new page, so the buffer holds much less than
16 KiB of short fragments:

.. list-table::
   :header-rows: 1

   * - fragment (beats)
     - pages each
     - fragments held
     - payload held (bytes)
   * - 6
     - 1
     - 510
     - 6,120
   * - 16
     - 1
     - 510
     - 16,320
   * - 17
     - 2
     - 255
     - 8,670
   * - 64
     - 4
     - 127
     - 16,256
   * - 960
     - 60
     - 8
     - 15,360

Lookup pipeline
---------------

The bucket table holds the head descriptor of each of 256 buckets. The
descriptor table holds the event number of each of 64 descriptors. Both are
single-port. The hash is the XOR of the three bytes of the event number.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - L0
     - grant of one header (or abort), hash, bucket table read issued
   * - L1
     - bucket data captured at the macro
   * - L2
     - descriptor read issued at the bucket head, or at the next entry during
       a walk
   * - L3
     - descriptor data captured at the macro
   * - L4
     - compare and update, with forwarding; hit, walk, insert, straggler,
       drop or retry is decided here

A header whose bucket holds no other event is decided in L4, the fifth cycle
counting its grant in L0 as the first, whatever else the lookup is doing once
it has been granted. Its route is registered there and reaches the port in the
next cycle. No header is held once it has been granted, but the grant itself
can wait. L0 grants nothing while an order walk is open, so a header that asks
then waits for the walk to end. A walk takes two cycles for each event it
reads and two more, which is at most 128 cycles with 63 events in the order
list, plus any cycles in which the bucket walk or a write-back takes the table
port. Links that waited for the walk can each open a walk of their own right
after it (see Order list and frontier), and L0 may grant in the one cycle
between two such walks, so in the worst case a header waits for six walks in a
row. For example, with events 100, 102, ..., 218 open, the insert of event 217
opens a walk of 122 cycles, and a header that asks a few cycles after the
insert is granted about 120 cycles after it asked.

``DECISION_MAX`` holds the longest time from a header's first grant to the
route that ends its lookup (buffer, straggler or drop), over headers whose
bucket held no other event at each of their decisions. It is counted so that a
header decided in L4 at once reads 5, and it saturates at 65,535. A retry ends
nothing, so a header that is told to retry keeps the time of its first grant,
and one that waits for a free descriptor reads above 5. The time is kept for
each source port. When a port drops its retried header after a link reset,
the drop ends that header's time, and a malformed fragment that the port
drops while its header waits for the retry also restarts the time, which then
reads low.

Work that needs a table port beyond the header reads is fitted around them:

- The descriptor table serves the L2 read first. A row write at insert, a
  sequencer row read, a bucket walk step and an order walk step take the
  cycles in which no header is in L2, in that order. If one of them has waited
  eight cycles, L0 grants nothing for one cycle to open a slot.
- The bucket table serves the L0 read, and a bucket-head write takes a cycle in
  which L0 grants nothing.
- A header that must walk its bucket past another event leaves the pipeline
  for the walk register, and the headers behind it go on. While a walk is
  open, a header of the same bucket is told to retry at L4, since it could be
  of the same event. Such a header shares its bucket with another event, so the
  five-cycle bound does not apply to it. A header that finds a walk open for
  its bucket at L2 makes no row read. The walk register decides, and sends its
  route, in a cycle in which no header is in L4, and L0 grants nothing while
  it waits for one.
- While an order walk is open, L0 grants nothing, so the walk has the
  descriptor table at two cycles a step. A header already granted that
  would insert a new event is inserted at once, and only its order-list link
  waits for the walk.

A header reads the tables up to four cycles before it reaches L4, so the
tables can be stale by then. The lookup covers this in three ways:

- Each insert broadcasts its event number and descriptor to the headers in L0
  to L4. (The walk register needs no broadcast, because headers of its bucket
  are retried while it is open.) A header whose event number matches records
  the descriptor as a forced hit, which wins over its own table reads. Headers
  of one event that arrive close together are therefore served from this
  forwarding at one a cycle.
- Each change of a bucket head (insert or unlink) is broadcast to the headers
  in L0 to L4 with the same hash, which take the new head in place of the one
  they read. An insert links the new descriptor to the head as L4 sees it.
- A descriptor row write at insert waits in a write-back queue of three
  entries until it gets the table port. The queue goes before every other
  client of the spare cycles, so only an L2 read can meet a waiting entry, and
  an L2 read issued while an entry waits, at the entry's address, takes the
  entry's event number instead of the row. An insert's bucket write keeps L0
  from granting in the next cycle, so L2 is empty three cycles after every
  insert. At most the rows of the last three inserts wait, and no insert is
  told to retry for want of room.

A hit is taken only if the descriptor is still valid at L4. A freed
descriptor is not reused until every header that was in L0 to L4 or in the
walk register when it was freed has left, so a header that read a freed
descriptor still finds its row and its bucket link unchanged.

Aborts pass through L0 to L4 and the walk register like headers, so all of
the above holds for them too. An abort takes forced hits and new bucket heads
from the broadcasts, an abort marker's insert is broadcast like an event's,
and a freed descriptor also waits for the aborts in flight.

The bucket links (next descriptor in the bucket) and the bucket valid bits are
flops. A new event takes the free descriptor with the lowest number, and is
inserted at the head of its bucket. When a descriptor
is freed, it is unlinked: its predecessor in the bucket, found by comparing
the link of every valid descriptor, takes its next link, or, if it was the head, the
bucket table gets its next link as the new head. Unlinking a descriptor keeps
every chain short and loop-free, because a reused descriptor is never still
linked to its old bucket.

A descriptor that is due to be freed is freed in the background over three
cycles. The first cycle picks it, the second finds its next link, hash and
predecessor and registers them, and the third frees and unlinks it from the
registered values. A free in the second cycle, or an insert that links its new
descriptor to the picked one, can change those links, so the registered values
are dropped and the descriptor is picked again. An insert in the third cycle
takes the link write path, which both need, so that free does not happen and
the descriptor, still due, is picked again later. At most one descriptor is
freed every two cycles.

Descriptors
-----------

Each of the 64 descriptors has a row in the descriptor table (its event
number) and these flops:

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - use
   * - valid
     - 1
     - in use
   * - state
     - 2
     - open, aborted, releasing
   * - mask
     - 8
     - sources that have appended a fragment
   * - count
     - 4
     - fragments in flight: raised at L4, lowered at the append; a header
       that finds it at 15 is told to retry
   * - head, tail
     - 9 + 9
     - page chain
   * - pages
     - 10
     - pages in the chain
   * - hash
     - 8
     - its bucket
   * - bucket link
     - 1 + 6
     - next descriptor in the bucket
   * - order link
     - 6
     - next descriptor in the order list
   * - arrival
     - 10
     - coarse time of insertion
   * - expired, retired, chain done
     - 1 + 1 + 1
     - timeout seen, aborted descriptor retired from the order list, release
       read finished

Every change of descriptor state goes through L4, the append port or the
release sequencer, and these never write one field in the same cycle.

An abort leaves the expired bit as it is, because an aborted event keeps the
time of its insertion. An open event that has expired behind the head and is
then aborted is therefore retired as soon as it reaches the head.

The append port picks its descriptor with ``ap_select``, a one-hot copy of
``ap_desc`` that the write steering registers together with it. Each
descriptor's fields go through an AND-OR tree to the page-count add and the
answer, and no decoder of ``ap_desc`` has to reach all 64 descriptors first.
The append still reads and writes a descriptor in the same cycle, so two
appends to one event in consecutive cycles see each other's update.

Order list and frontier
-----------------------

Open events and abort markers are kept in an order list by event number,
linked through the order links, with head and tail registers and the tail's
event number in a register. Here and for the frontier, "after" is the serial
order of the interface document, so the list and the straggler test hold
across the wrap of the event number. An insert gets its descriptor, its bucket
entry and its route in L4, and its order-list link goes into a queue of six.
The queue links one entry a cycle, in the order of the inserts, from the cycle
after the insert on, so the link writes start from the queue's registers and
not from the L4 decision. An entry after the tail is appended at once. An
entry before the tail is inserted in order by a walk from the head, which
reads each descriptor's row (two cycles a step), and the queue waits while the
walk is open. A walk opens in the cycle after its entry's insert, and the
entry leaves the queue then. L0 grants nothing in the cycle after an insert
(its bucket write) nor while a walk is open, so only the headers and aborts
granted before the insert (four at most) and the one in the walk register
can insert while the walk is open. A chain of walks frees each opening entry
before the next grant, and every append frees one entry a cycle. The queue
therefore never holds more than six. While a walk is open or a link waits,
the sequencer neither releases nor retires, so the frontier never passes an
event that is not yet in the list. A release whose act cycle meets a waiting
link starts over with a new row read (about 4 to 12 cycles), and links that
open walks one after another hold releases back for the whole chain.

The frontier is the number of the last released or retired event. After a
core reset it is unset, and the first header or abort that L0 grants sets it to
one before its own number, whatever its outcome at L4. Nothing can be in the
order list before that grant and the stages keep their order, so this is also
the first header or abort to be decided at L4. Aborts must count too: if only
headers set the frontier, a marker inserted for an earlier abort could lie
behind the frontier that a later header sets, and retiring the marker would
move the frontier back (design review M1). A header whose event is absent and
whose number is not after the frontier is a straggler. An abort for an absent
event whose number is not after the frontier inserts no marker.

Release sequencer
-----------------

The sequencer looks at the head of the order list. It keeps a copy of the
source enable mask and the timeout, and takes new values from the register
block only when it moves on to a new head.

- An aborted event or abort marker at the head is retired once its timeout
  has expired, counted from its insertion as for an open event. Until then it
  holds the head, and an event with a lower number that arrives meanwhile is
  inserted in front of it by an order walk and released first. So the events
  below an aborted number have as long to arrive as they would behind an open
  head. At the retire the frontier takes its number and it leaves the list,
  but it stays in its bucket, so that its fragments are still dropped, until
  the next release moves the frontier past it. It is freed then, once its
  count is zero. It is also freed, earlier, as soon as no descriptor is left
  for an insert. Otherwise 64 aborts of absent
  events with no release between them would leave every descriptor holding a
  retired marker, and no event could be inserted or released again. After
  such an early free the event's late fragments leave as stragglers. The
  early free also waits for a zero count, so an aborted event keeps its
  descriptor until the appends of its fragments in flight have freed them.
- An open event at the head is released when its mask covers every enabled
  source, or when it has expired.

Either step needs the head's event number for the frontier, so the sequencer
first asks for the head's row. The read takes a spare cycle of the descriptor
table, which can take up to about ten cycles while headers fill L2. In the
cycle the row arrives the sequencer acts only if the same descriptor is still
the head, an open event is still open, no order-list link waits, and neither
an order walk nor the load of a free chain is in progress. It then marks the
event releasing (or the marker retired), moves the frontier and takes the
head off the list, all in that one cycle. Otherwise it drops the step and
looks at the head again, which costs the release a new row read. For example,
with event 11 at the head and its row being read, a header of event 10 (after
the frontier) is inserted in front of it by an order walk; the sequencer drops
the release of 11 and releases 10 first. An abort decided before the release
cycle wins. An abort or header that reaches L4 in the release cycle finds the
event releasing, so the abort is late and the header a straggler. L4 also
compares an absent event with the new frontier in that cycle, so a header of
event 10 decided in the release cycle of 11 is a straggler and is never
inserted behind it. The chain (mask, head, tail and page count) is read in the next
cycle, so an append answered as chain in the release cycle is in it. The
read engine then gets these in a release command, together with the event
number, the enable mask and the timeout flag.

A timeout scanner visits one descriptor a cycle. The descriptor's valid bit
and insertion time are registered at the visit, the time since insertion, in
ticks of 16 core cycles, is compared with the timeout in the next cycle, and
that result is registered and sets the expired bit in the cycle after, but
only if the descriptor is then still valid, open or aborted, and not expired.
A freed descriptor is held for at least seven cycles before it is inserted
again, so a free after the visit always cancels the write. A release or free
landing in between cancels it. An abort does not, because an aborted event
keeps the time of its insertion. A descriptor inserted in between is not
expired on that visit because it was free when it was compared. A visit
every 64 cycles (four ticks) keeps the 10-bit arrival time from wrapping
unseen as long as the timeout is at most 1020 ticks, so a larger setting is
taken as 1020.

The scanner compares with the sequencer's copy of the timeout, which a new
head takes in the cycle after it appears. After a core reset the copy holds
the reset value of ``TIMEOUT`` (64 ticks) until the first head takes it. The
first event is at most one tick old in that cycle, so it cannot expire there,
whatever ``TIMEOUT`` holds.

Fragments still in flight when their event is released are orphaned. When
such a fragment's last word is in, the append sends its pages to the read
engine's orphan queue, which reads them onto the straggler stream and then
frees them. A straggler is written into the buffer like any other fragment,
and when its last word is in, the write steering sends its pages to the same
queue itself. Its append never reaches the lookup, because no descriptor
counts it. Straggler packets therefore leave whole, in the order in which
their last words were written. Any number of ports can have a straggler in
progress at once, so a source that stops inside one holds only its own port
and the pages written so far.

The queue holds eight fragments, and the orphan walk takes two more. While
the queue is full, or holds seven and a word in hand could add one, the write
steering takes no words from any port. A straggler stream held low behind more
than eight waiting fragments therefore stops every source port, as the
interface document states. The ``backpressure`` run holds sixteen orphans that
way and checks that no source beat is taken for 100 link cycles. A releasing
descriptor is freed when its chain has been read and its count is zero.

Aborts
------

An abort enters the lookup pipeline at L0 like a header, from a one-entry
register behind ``abort_ready``, which is low while the register is full. An
abort that needs a marker and finds no free descriptor stays in the register
and enters L0 again later. At L4 an open event is marked aborted and
its chain is freed at once. Fragments of it that complete later are freed at
their append, and later headers of it are dropped. An absent event after the
frontier gets an abort marker, an aborted descriptor with no pages, inserted
in the bucket and in the order list. The outcomes are listed in the interface
document.

Read engine and output streams
------------------------------

A release read is issued in R0, the data is captured at the bank's pins in
R1, passes the bank mux into the output queue in R2 and is on the port in R3.
The read engine keeps a walk for the event stream and one for orphans, and an
output queue of four words for each stream. Each cycle it issues one word
read, for a stream whose queue has room for it and for every read in flight,
alternating between the two when both can go. A stalled stream therefore
never blocks the other. The last word of a chain waits until the walk's
finished-chain register has been taken by the splice side; it never looks at
the splice side's ready bit in the same cycle, because that bit follows the
cycle's appends.

The straggler stream carries only what the orphan walk reads, one fragment
after the other. Each orphan queue entry also holds the word and beat counts
of the fragment's last page, so the walk puts a one-page fragment among its
fetched pages without a link read, as soon as no read is in flight. The words
of consecutive one-page fragments then follow each other without a gap, and
port B sees only their splices. Eight late sources sending 6-beat stragglers
at the full rate offer a fragment of two words every 2.2 cycles, and the walk
takes them at that rate. A fragment of more pages is walked as on the event
stream, with a link read a page.

Source ports
------------

The link side writes beats (16 bits and ``tlast``) into the FIFO of
``SRC_FIFO_DEPTH`` entries with Gray-coded pointers, which cross through
two-flop synchronizers. ``src_tready`` comes from a ``link_clk`` register. The
link side keeps an inside-fragment bit, set by an accepted beat without
``tlast`` and cleared by one with ``tlast`` and by the link reset.

The two sides of a port come out of reset by a handshake through
synchronizers, so that each sees every reset of the other however short:

- Each side has an alive flag, cleared by its own reset. The link side's flag
  also follows the synchronized core flag, so it falls after a core reset
  alone and rises again after the core flag. The core side holds its flag low
  until it has seen the link side's flag low after its own reset (or the link
  side was already in reset), then raises it. A core reset alone therefore
  completes the handshake without a link reset.
- The link side writes beats into the FIFO only while its own flag and the
  synchronized core flag are high. The core side reads only while both flags
  are high.
- A side whose peer is not alive clears its FIFO pointer. The FIFO is
  therefore empty whenever either side is in reset.

A core reset drops ``src_tready`` on the third or fourth ``link_clk`` edge
after it (the synchronizer and then the register), so the source and the port always agree about each beat. Beats
taken in those edges still update the inside-fragment bit. If the bit is set
when the core side comes back, the port discards beats up to and including the
next ``tlast``, so a payload beat is never read as a header.

The beats taken in those edges never reach the core, whose side of the FIFO
is gone, so the fragment in progress is dropped whole, and so is a fragment
whose first beat falls in them. A core reset shorter than about four
``link_clk`` cycles has ended before ``src_tready`` falls, so a fragment sent
right after such a reset can be taken and then dropped. The window cannot be
closed without clearing ``src_tready`` asynchronously, which would bring back
the disagreement about one beat of the design review's finding N4, so the
interface document states it as the source ports' exception to the reset
rule.

The packer reads one beat a cycle, builds words, puts the port number into
word 0, and sends the event number to the arbiter once beat 1 is in. Its words
wait in a queue of two words until the route is known. A port asks for the
next fragment's route once the previous fragment's last word has left. That
word leaves one cycle after its grant, and the port then asks at once, so the
request comes two cycles after the last word's grant. A port that was told to
retry is left out of the header round for three cycles. A fragment cut by a
link reset is finished by the port with a cancel, which frees the pages
written so far. On the buffer route the cancel also lowers the descriptor's
count, and a cancelled straggler is freed by the write steering alone.

Resets and clocks
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - domain
   * - ``core_clk``
     - input port
     - 8.5 ns
     - everything but the two below
   * - ``link_clk``
     - input port, asynchronous to ``core_clk``
     - 24.95 ns
     - write side of the eight source FIFOs
   * - ``reg_clk``
     - ``core_clk`` divided by two in the block
     - 17.0 ns
     - register block
   * - ``axil_clk``
     - output port, ``reg_clk`` forwarded
     - 17.0 ns
     - reference for the AXI4-Lite budgets

Each reset is asserted asynchronously and released through a two-flop
synchronizer of its own domain. The register block's configuration registers
see the assertion of ``axil_rst_n`` synchronized to ``reg_clk`` too, so that a
register reset never changes the configuration in the middle of a cycle.

The core reset stops the divider through a two-flop synchronizer of its own,
which samples ``core_rst_n`` and has no clear. ``reg_clk`` therefore ends its
high phase and stays low from the second or third ``core_clk`` edge after
``core_rst_n`` falls, and rises again on the third edge after it rises (one
edge later in each case when the pin changes too close to an edge). We avoid
clearing the divider from the synchronized core reset, because that reset
asserts at once and would cut a runt pulse into ``reg_clk`` and ``axil_clk``.
The divider flop has no reset either, so a core reset of at least three
``core_clk`` edges is needed at power-up to set it.

Paths between ``core_clk`` and ``reg_clk`` are timed as related clocks.
Counters count on ``core_clk`` and the register block samples them there.

In scan shift the tester drives ``core_clk`` and ``link_clk`` at 25 MHz with
``scan_en`` and ``scan_mode`` high. ``scan_mode`` bypasses the divider and the
reset synchronizers, so the register block shifts on ``core_clk``. There are
eight chains, each inside one clock domain: two on ``link_clk`` and six on
``core_clk``. No chain ends on the first stage of a synchronizer. Clock gates
are ``sg13g2_slgcp_1`` behind ``evb_clock_gate``, with ``scan_en`` on their
test enable.

The RTL ties ``scan_out`` low. The flow stitches the chains after global
placement and puts an AND gate with ``scan_mode`` in place of each tie, so
that ``scan_out`` stays low in functional mode as the interface requires. The
routed block of run flow-26 had the last flop wired straight to the port, and
the bench failed on its netlist for that reason. The stitch also puts a
buffer on each scan port that has none: the port buffering at the floorplan
passes over the scan inputs, which have no load until the chains are
stitched, and over ``scan_mode``, which then feeds only kept cells, and repair
took the scan outputs' buffers off. These buffers are kept through repair.

Before detailed placement two kinds of cell are moved or added by script.
The global placer left many tie cells on the far side of the bank whose BIST
inputs they hold, so 265 constant nets crossed bank 1 and 320 crossed bank 3
on Metal5, the only signal layer over a bank (run flow-40). Each tie cell is
now put at its load's pin, outside the macro's edge, and legalized from
there. The macro outputs allow 64 fF, but the flops and repair buffers that
they drive were placed up to 400 um away, and one bank output carried 456 fF
once routed (run flow-36). Each of the 368 macro outputs now drives a
``sg13g2_buf_4`` placed just outside the pin, which the repairs keep. At
placement of run flow-41 no tie net crosses a bank and no macro output has a
load more than 33 um away.

Clock tree
----------

The tree is built by OpenROAD's clock tree synthesis from the placed block,
with at most eight sinks on a leaf (the kit's fanout limit) and
``sg13g2_buf_16`` repeaters every 100 um. Two things are then changed by
script, because the stock tree balances every sink to one insertion delay:

* Each macro gets its own ``sg13g2_buf_8`` next to its clock pin. It is fed
  from the buffer of the ungated ``core_clk`` tree within 600 um whose
  arrival, plus about 0.2 ns for the new buffer, comes nearest 0.7 ns before
  the mean arrival at the ``core_clk`` registers. This covers the long hold
  of the SRAM inputs and gives the read data 0.7 ns more.
* The divider register is moved up the tree in the same way, by the time that
  ``reg_clk`` spends in the divider, the clock mux and its own tree, so that
  the register block's flops see their edge at the ``core_clk`` mean. The
  mux's ``scan_mode`` input is moved to match, for the shift mode.

Each descriptor has four clock gates (status, chain, identity and tail), and
every other gate of the block serves a few registers too. A descriptor's
registers are written from shared buses and so lie spread over the
descriptor array, up to 500 by 350 um. With one gate each, the gate drove a
gated tree of its own, its enable was checked at the gate's clock pin up to
2 ns ahead of its registers, and the gates and the upper levels of their 40
trees all stood near the middle of the array (runs flow-29 and flow-32).
Before the tree is built, the flow therefore splits the registers of each
gate into groups by repeated halving across the longer side, until a group
holds at most four registers within 80 um (width plus height), and puts one
copy of the gate, with the same clock, enable and test enable, at the
centroid of each group. The 350 gates of the RTL become 4,630, and the
builder reaches every copy from the ungated tree. A descriptor's chain
registers lie up to 1,000 um apart, so groups of eight by count alone (run
flow-40) left 1,045 copies with more than 150 ps of slew at the typical
corner and clocked their registers up to 1.2 ns after the gate. With the
80 um bound the worst copy gives 125 ps and 0.29 ns (run flow-41, placement
parasitics), and the gates take 0.14 mm2.

The builder still takes each gated net as a tree of its own, and with no
buffer list it uses ``sg13g2_buf_16`` as root and leaf buffer, so each copy of
a gate drives a root and two leaves even for six registers. Run flow-39 held
5,660 clock buffers (0.26 mm2) after the tree, and a window at the north-east
corner filled up with them, where the detailed router then left three
quarters of its violations. The builder is therefore given the root nets
alone (``core_clk``, ``link_clk`` and the clock mux's output) and buffers of
up to ``sg13g2_buf_8``, so that each copy of a gate drives its registers
itself. At the tree stage of run flow-40 that left 1,728 clock buffers
(0.04 mm2), at the cost of a wider ``core_clk`` skew (1.08 ns against 0.85 ns
on placement parasitics), since a gated register sees its gate's delay. With
the smaller groups of run flow-41 the skew is 0.95 ns, and what is left comes
from the tree's own leaves, which reach the gates between 1.50 and 3.02 ns.

The builder also puts every sink that is not a register's clock pin, which
a gate copy is, on a macro tree of its own, balanced apart from the
registers and clustered in fours within 1,569 um. In run flow-47 the leaf
nets of that tree spanned up to 1,474 um, and it gave a ``core_clk`` skew of
1.04 ns on the routed block and the hold misses at the scan hops into
``desc_head``. The builder now runs with ``-no_insertion_delay``, which
gives each root one tree and clusters the gate copies with the registers,
eight within 50 um. The SRAMs need no macro tree, since they get their
early taps after the build.

The builder skips a net that already drives a buffer, which the ``axil_clk``
port buffer on the clock mux's output is, so that buffer is taken off the net
while the tree is built and put back on the root afterwards. Otherwise the
register block's 94 flops hang on the mux unbuffered.

The SDC is then read again with the tree built, so that the port budgets
count from the new mean arrival, and setup is repaired. Hold is repaired
afterwards at the fast and then the slow corner, each in a session of its
own. With both corners loaded together, the divided ``reg_clk`` takes the
slow corner's latency up to its divider at the fast corner too, which shows
hold misses of up to 2.9 ns that neither corner has.
``flow/report_clocks.tcl`` reports the insertion delay and skew of every
clock over all its registers at the slow and fast corners, since sign-off's
clock figures cover only the registers on port paths. The plan is a skew of
at most 0.4 ns within each clock at the slow corner and a macro lead of
0.7 +- 0.25 ns.

Track stage
-----------

The neighbour's 264-bit track-summary bus crosses the block from west to
east. It is registered in a west column next to its input pins, crosses banks
0 and 1 on Metal5, is repeated once in the center region, crosses banks 2 and
3 and is registered again in the east region. ``trk_out`` is ``trk_in`` two
cycles later, exactly. The stage has no reset and no valid.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - region
     - position
     - contents
   * - north band
     - full width, under the north edge
     - ingress slices 0 to 7 from west to east under their pins, the
       descriptor table in the middle (pins south) with the lookup below it
   * - west column
     - about 70 um wide, middle band
     - track stage 1
   * - bank strips
     - middle band
     - the four banks turned 90 degrees, in two facing pairs around channels A
       and B
   * - channels A and B
     - about 150 um wide
     - data-in registers and hold queues, read capture flops, bank control
   * - center region
     - between bank 1 and bank 2
     - lookup walk, descriptor state and order list, allocator, link table
       (at mid-height, pins north), bucket table (at the top, pins south),
       release sequencer, the track bus repeaters
   * - east region
     - about 190 um wide, middle band
     - track stage 2, register block, divider, ``axil_clk`` output
   * - south band
     - full width
     - bank mux and output registers, event and straggler streams, abort port

The outline is 1.6 times as wide as it is high. The core was sized at the RTL
freeze so that the synthesized cells and the macros (767,500 um2) filled 53%
of it, and it has been fixed since then. Later RTL changes move only the
utilization, which the flow prints at the floorplan stage and the floorplan
check reports (54.5% on the present RTL).

The full function synthesizes to about 65,000 cells (1.13 mm2, 13,700
flip-flops, 350 clock gates), twice the 32,000 that the plan assumed, so the
core is about 2400 by 1486 um instead of 2000 by 1250 um (runs flow-08 to
flow-10). Most
of the difference is the lookup, whose 64 descriptors keep their changing
fields in flops with a 64-way write and read path each.

``SRC_FIFO_DEPTH`` stays at 8 although 4 would come nearer the plan's count,
because a FIFO entry is free again only five ``link_clk`` cycles after it was
written. At the rated clocks the write pointer crosses in three ``core_clk``
cycles and the packer reads the beat in the fourth, 25.5 to 34 ns after the
write and so just after the next link edge. The read pointer then crosses on
the two link edges after that, and ``src_tready`` rises on the edge after
those. With depth 4 a port therefore takes at most four beats in five
``link_clk`` cycles, 32.1 million a second against the 40.08 million that a
source sends. Depth 8 or 16 covers the round trip and keeps the full rate.

The bank strips block Metal1 to Metal4, so Metal5 is the only signal layer
over them. Every net between a channel and the center region crosses a bank
there too, not only the 264 track bits: counted on the placed block of run
flow-14, 368 nets cross bank 0, 1,062 bank 1, 619 bank 2 and 813 bank 3.
A via stack on each of a bank's Metal4 straps would close half its height to
Metal5 (the straps stand 5.6 um apart and are 2.8 um wide), so only every
eighth strap of each supply gets a stack. The straps of one supply are joined
inside the macro. Each row of stack pads closes about eight tracks over the
whole bank, so the 17 rows leave about 1,730 of a bank's 1,868 Metal5 tracks
open. The VSS rows stand halfway between the VDD rows, 39 um or more from
them. The VDD and VSS pads of a row pair stand in different columns, and
when both rows shared one gcell row (every fourth strap, up to run flow-47),
the global router counted more tracks there than ran straight across the
bank. The detailed router then had to jog on Metal5 against its direction,
which gave 225 shorts over the banks. With the rows apart, run flow-50 left
34 there after its twelve rounds and the antenna round, and none once the
router ran again on its routed block. On run flow-62 one Metal5 short over
bank 1 stayed through every round. The route stage now takes the wires off
the nets that the router's checker still names and routes them again from
their guides in a session of its own, which cleared it (run flow-63).

The link table stands at mid-height in the center region rather than at its
bottom. At the bottom it blocked Metal1 to Metal4 over 400 of the region's
875 um, so the vertical nets between the south band and the center, among
them the trees of the 64 descriptors' gated clocks, had only the two gaps
beside it. The tree added 2.8 m of global route there (10.3 m on the placed
block, 13.1 m after the tree), and the hot spot at the table's north-west
corner was what the rip-up rounds detoured around (runs flow-24 and flow-28).
With the table at mid-height the placed block routes in 9.9 m, and 12.0 m
after the tree, with fewer hold buffers (1,037 instead of 1,848). The tree
still overflows, now at the pin faces of the descriptor and bucket tables,
so the spread of each descriptor's gated flops is the next thing to address.

Note that OpenROAD's global router closes the top layer of its range over a
macro that obstructs the layer below it. With Metal5 as the top layer it sees
no Metal5 over the banks at all, so the flow gives it TopMetal1 as well, with
no capacity, and the detailed router works on Metal2 to Metal5 alone.

The power grid has Metal1 rails, Metal5 stripes, TopMetal1 stripes running
north to south and TopMetal2 stripes running east to west, with the block's
supply pins on TopMetal2. The SRAM supply pins are Metal4 straps. On the
tables that are not turned, Metal5 stripes cross them. On the turned banks the
straps run east to west, so TopMetal1 stripes over each bank reach every
eighth of them through stacked vias. VDD! reaches the array only in four straps and
otherwise lies in the 38.8 um next to the pin face, so each bank gets a VDD
TopMetal1 stripe inside that column.

The block as built
------------------

This section gives the sizes and margins of the closing block, measured on
the routed block of run flow-68 (commit 20259b8, the RTL of 5931846), with
the clock trees as ``make check-clocks`` read them on run flow-65, the same
trees. The block is not signed off, and the misses below are on the pending
list.

.. list-table::
   :header-rows: 1

   * - item
     - plan
     - as built
   * - die
     - 1.6:1, 53% starting utilization
     - 2434.92 by 1521.83 um (3.706 mm2), core 2399.52 by 1481.76 um, fixed at the RTL freeze
   * - standard cells
     - about 32,000
     - 67,134 at synthesis, 104,230 routed with the tree, gate copies, repair buffers, diodes, ties and taps (1.85 mm2); 2,487 diodes, 2,056 of them beside the SRAMs' inputs and the gates that the SRAMs drive
   * - banks
     - four strips in the middle band
     - lower left corners at x 112.3, 506.4, 1575.4 and 1969.4 um, y 302.4 um, each 191.3 by 784.5 um
   * - signal wire
     - Metal2 to Metal5
     - 8.48 m routed (Metal2 1.97, Metal3 2.85, Metal4 1.31, Metal5 2.35 m)
   * - ``core_clk`` tree
     - skew 0.4 ns
     - insertion 2.809 ns mean at the slow corner (2.574 to 3.100 ns, skew 0.525 ns), 1.226 ns at the fast corner (skew 0.236 ns)
   * - ``link_clk`` tree
     - skew 0.4 ns
     - 1.574 ns mean at the slow corner (skew 0.377 ns), 0.683 ns at the fast corner (0.168 ns)
   * - ``reg_clk`` tree
     - at the ``core_clk`` mean
     - 3.184 ns at the slow corner, 0.38 ns after the ``core_clk`` mean; skew 0.029 ns
   * - macro lead
     - 0.7 +- 0.25 ns at the slow corner
     - 0.489 to 0.660 ns, the link table's the least
   * - setup, slow corner
     - slack >= 0 at 8.5 ns
     - -0.778 ns on 462 of 33,205 endpoints; typical and fast corners met
   * - hold
     - slack >= 0
     - met at every corner in both modes (+0.104 ns at the slow corner, +0.006 ns at the fast corner)
   * - static IR drop
     - 3% per rail, shared with the hub
     - met on run flow-67 (sign-off's static analysis); 0.18% (2.16 mV) worst on run flow-65
   * - power
     - 
     - 111.5 mW on the workload at the typical corner

On run flow-68 the worst setup path runs from ``u_lookup.desc_state[43]``
into the status clock gate of descriptor 44, and sign-off's report shows
three more status gate enables and the drop counter among the worst
``core_clk`` endpoints. The failing endpoints were not read beyond
sign-off's report.

The clock divider's flop is placed beside the early tree buffer that clocks
it, far from the clock mux that it drives, so ``reg_clk`` reaches the
register block after the ``core_clk`` mean rather than on it (table above).
The swap stage after routing gives that flop the next drive, and the
drivers of pins over their slew or capacitance limit likewise, which keeps
the scan hops from the track stage into the register block within hold.

Every stage estimates wires with figures fitted to sign-off's extraction
of a routed block (``flow/fit_wire_rc.py`` writes ``flow/wire_rc.tcl``
from run flow-50's routed DEF and slow-corner SPEF), which give Metal5
0.218 fF/um and Metal2 to Metal4 0.18 to 0.23 fF/um.

The SRAMs' antenna diodes
~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's antenna check sees of an SRAM only what its LEF states. In the
GDS with the macros merged, the SRAMs' own wire adds to the route that joins
an input, and a gate that an SRAM output drives is joined to the SRAM's
driver only through the metal that reaches it inside the macro. The global
routing stage therefore puts an ``sg13g2_antennanp`` beside every SRAM input
pin and beside each standard-cell input that an SRAM output drives
(``flow/macro_diodes.tcl``), 1,688 and 368 on this block. The swap stage
then keeps every cell 3 um from the macros, because the SRAMs' NWell
reaches their edge and a cell against it breaks NW.b1; that moved 780 of
the pin diodes by up to 7.2 um. ``make check-antenna-gds`` runs the kit's
antenna deck in a strict form on the final GDS to see what sign-off's check
does not.

Internal interfaces
-------------------

These are the contracts between the units. All are on ``core_clk``, and a
transfer happens in a cycle where valid and ready are both high.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - group
     - direction
     - signals
   * - header request
     - arbiter to lookup
     - ``hdr_valid``, ``hdr_ready``, ``hdr_port[2:0]``, ``hdr_evn[23:0]``
   * - route
     - lookup to ports
     - ``route_valid``, ``route_port[2:0]``, ``route_kind[1:0]`` (0 buffer, 1
       straggler, 2 drop, 3 retry), ``route_desc[5:0]``; one a cycle, no ready
   * - buffer word
     - arbiter to buffer
     - ``wr_valid``, ``wr_port[2:0]``, ``wr_desc[5:0]``, ``wr_data[63:0]``,
       ``wr_beats[1:0]`` (valid beats less one), ``wr_first``, ``wr_last``,
       ``wr_straggler``, ``wr_cancel``, from the arbiter's stage register, and ``wr_data``
       from the staged port's queue head in the same cycle; the buffer gives
       ``wr_port_ready[7:0]``, a port's next word can be granted this cycle
       and reach the buffer in the next
   * - append
     - buffer to lookup
     - ``ap_valid``, ``ap_desc[5:0]``, ``ap_select[63:0]`` (``ap_desc``
       one-hot), ``ap_port[2:0]``, ``ap_first[8:0]``,
       ``ap_last[8:0]``, ``ap_pages[9:0]``, ``ap_cancel``; answered in the same
       cycle by ``ap_kind[1:0]`` (0 chain, 1 orphan, 2 free),
       ``ap_head[8:0]``, ``ap_head_valid``; the last word or cancel of a
       straggler makes no append
   * - release
     - lookup to buffer
     - ``rl_valid``, ``rl_ready``, ``rl_desc[5:0]``, ``rl_evn[23:0]``,
       ``rl_mask[7:0]``, ``rl_enable[7:0]``, ``rl_timeout``, ``rl_head[8:0]``,
       ``rl_tail[8:0]``, ``rl_pages[9:0]``; the buffer answers ``rl_done``
       with ``rl_done_desc[5:0]`` once the chain has been read and spliced
   * - free chain
     - lookup to buffer
     - ``fc_valid``, ``fc_ready``, ``fc_head[8:0]``, ``fc_tail[8:0]``,
       ``fc_pages[9:0]``

Verification
------------

The reference model in ``model/`` turns a stimulus file of ``tests/cases/``
into the expected event and straggler streams and register reads. The
self-checking testbench in ``tb/`` was written from this document and the
interface document, and compares the design's streams with the model's where
the outcome is fixed, and with the rules of the interface document where the
order is free.

The protocol of pages, descriptors and the order list is model-checked in
Murphi (``make model``), and each model must finish within five minutes. One
model covers the messages (fragments, appends, releases, timeouts, aborts,
splices, pops) with two sources, three events, two descriptors and five
pages, in fragments of at most two pages. It leaves out pipeline timing, the
quarantine of freed descriptors, the link-write queue, event-number wrap, the
pages of stragglers (a straggler header writes nothing there), the source mask
and timeout values, and core resets. The
other model covers the lookup pipeline cycle by cycle with the tables, the
walk register, the write-back queue, the staged free, the quarantine and
the stalls and bypasses stated above, at every header spacing, for three
sources, four events (three of them in one bucket), three descriptors and four
grants. When a free fires, the model checks that the link and predecessor
registered for it still match the tables. With its ``PREPARE_DROPS_ON_FREE``
or ``PREPARE_DROPS_ON_LINKING_INSERT`` constant set to false, a preparation
that a free or a linking insert has made stale is kept, and the model reports
the stale predecessor. It leaves out aborts, counts and masks, the sequencer's
row reads and the straggler stream, takes the set of released events in place
of the frontier, and keeps of the order walk its port reads and the links
that wait for it. The design review table lists the test or run that covers
each finding.

The messages model found that aborts of absent events could leave a retired
marker in every descriptor, with no release that could free them, which is
why retired markers are now also freed when no descriptor is left. Its
``FREE_RETIRED_WHEN_FULL`` constant set to false replays that deadlock, and
the ``aborts`` bench run sends seventy such aborts in a row. Its
``FIRST_ABORT_SETS_FRONTIER`` constant set to false lets only headers set the
frontier, as the RTL did before the change in section RTL freeze, and the
model then finds a listed event that is not after the frontier.

Sign-off's mutation check catches 26 of its 30 mutants and all 20 control
mutants with the bench on the RTL with stragglers through the buffer. The four
that survive change nothing at the ports in any legal use, so no test is
written for them:

.. list-table::
   :header-rows: 1

   * - mutant
     - why the ports cannot show it
   * - a descriptor's valid bit stuck at 1 where the release sequencer
       tests whether the order list's head is aborted
     - the head is always valid. A descriptor becomes valid at its insert
       and joins the list later, from the queue of waiting links, and is
       freed only after release or retirement has taken it off. An assertion of this in a copy of an earlier RTL held in all
       eleven bench runs of that time, which is a check and not a proof, and
       it was not run again on the present RTL.
   * - the descriptor table read also on its write cycles
     - its output is captured and used only two cycles after a read grant of
       the same client, and a write cycle grants no read
   * - the link table's second port read also on splice writes
     - the same: the captured data is used only when a walk's own fetch lands,
       two cycles after its grant
   * - a port's page state in the write steering updated also by the
       fragment's last word
     - the state is read only while the port's page flag is set, and the
       same last word clears that flag, so the next fragment starts from the
       pool whatever the state holds

The ``capacity`` run's section on frees that meet inserts also relies on the
order in which the ingress arbiter's round robin grants the sources (source 0
last in each round), which this specification leaves free. If that order
changes, the section must be checked again to see that its frees still meet
inserts.

Two more runs rely on latencies that this specification does not fix. The
frontier sections at the end of the ``aborts`` run present an abort three
cycles after a source hands over beat 1 of the first fragment after a core
reset. L0 grants the abort two cycles ahead of that fragment's header, and the
stimulus states this order (``ahead``), which the testbench cannot see. The
last section of the ``races`` run places every page through the allocator's
order after a core reset, and times its writes against the read walks so that an orphan's
last word is read from the hold queue. It does so at two timings. After a
change of the port, lookup or read engine latencies, or of the pages that a
fragment takes, sign-off's coverage must still show the read engine's
held-data path as reached.

RTL freeze
----------

The RTL is frozen at commit 4fab979, the first whose placement meets the
placement target (run flow-13). A later change to ``rtl/`` needs a reason from
a timing or sign-off report, a design review finding or a failing test, and
the commit message names it.

.. list-table::
   :header-rows: 1

   * - change after the freeze
     - reason
   * - the timeout scanner's compare is registered, and its write to the
       expired bit is checked again a cycle later
     - the worst setup paths with the clock tree (run flow-19, -2.44 ns, about
       124 endpoints) ran from the scanner's index through the arrival-time
       mux and compare into the descriptors' expired flags and status clock
       gate enables
   * - the free of a descriptor is prepared a cycle ahead, from registered
       link, hash and predecessor values
     - the next setup paths with the clock tree (run flow-19, -1.57 ns, about
       230 endpoints) ran from the free pick through the link and hash muxes
       and the predecessor search into the bucket-head broadcast, and on into
       ``l4_head`` and the stages' bucket valid flags
   * - ``evt_tlast`` and ``strag_tlast`` are gated with their output queue's
       head valid bit
     - a failing test: the four-state check (``make xsim``), once it judged
       tlast whatever its tvalid, failed with ``xsim: strag_tlast is x at 170
       ns (idle)`` and ``xsim: 4131 core cycles checked, 5679 unknown control
       outputs``, because the queues' data slots have no reset. It passes with
       the gate.
   * - the first header or abort that L0 grants after a core reset sets the
       frontier, where before only the first header did, and an assertion
       checks that the order list is empty when it does
     - design review M1: the RTL did not follow this specification's rule.
       An abort granted just ahead of the first header was judged against
       that header's frontier, and a marker decided earlier could be passed
       by it. The frontier sections of the ``aborts`` run fail on the earlier
       RTL (``ABORTS_LATE is 1, expected 0..0``, and the fragments of event
       0x042200 sent in an event packet instead of as stragglers) and pass
       with the change.
   * - every straggler is written into the buffer and leaves from the orphan
       queue as a whole fragment, and the direct straggler path, with its
       claim, retry and truncation word, is gone. The orphan walk places a
       fragment of one page without a link read.
     - design review, findings D1 and D2: one port held the direct path from
       its claim to its last word and every other straggler header was told
       to retry, so a
       source stopped inside a straggler held up every other late source,
       and four sources late by 2,000 link cycles were taken at 0.558 beats a
       link cycle against the 0.600 that their trigger needed and never
       caught up. With the change they catch up at the full rate. Before the
       orphan walk placed one-page fragments, it took 6-beat stragglers from
       seven sources at 0.72 of their rate. The ``backpressure`` run (a source
       stopped inside a straggler) and the ``timeouts`` run (late sources
       that catch up) fail on the earlier RTL and pass with the change.
   * - the sequencer's copy of the timeout resets to the reset value of
       ``TIMEOUT`` (64 ticks) instead of zero
     - a failing test: zero acts as a timeout of one tick, and the scanner
       uses the copy in the cycle before the first head after a core reset
       takes it. An event inserted in the last cycle of a tick, just ahead
       of the scanner's visit to its descriptor, expired at once.
       The last section of the ``resets_core`` run failed with ``event 050852
       released on its timeout 25 cycles after its first beat, below the 16
       ticks set`` (three of 120 rounds), and passes with the change.
   * - the timeout scanner registers the visited descriptor's valid bit and
       insertion time before the compare, so the expired bit is written two
       cycles after the visit
     - the worst setup path at placement of the merged RTL (run flow-34,
       -7.18 ns) ran from the scanner's index through the 64-way select of
       the insertion times (10.6 ns of 15.1 ns) and the compare into
       ``scan_due``
   * - each 32-bit status counter is built in four 8-bit segments, with the
       upper segments stepped by registered all-ones flags
     - the next setup paths at placement of run flow-34 (-5.19 ns into bit
       30 of the fragment counter) were the counters' 32-bit increments, which
       rippled through 28 cells spread over the block
   * - the scanner's select is an AND-OR over a one-hot copy of its index
       (``scan_select``, which an assertion in the RTL compares with the
       decoded index)
     - the worst setup path with the tree in run flow-37 (-3.80 ns) still ran
       through the decoded select into ``visit_arrival``, 10 ns from the index
       register, whose copies fanned out to all 640 inputs across the array
   * - the free pick's link, hash and candidate bit are selected by an
       AND-OR over a one-hot copy of the picked index (``free_pick_select``,
       which an assertion in the RTL compares with the index)
     - the worst setup path after global routing of run flow-38 ran from
       ``free_pick`` through the 64-way select of the bucket hashes into
       ``free_hash`` (-1.54 ns with placement wires, -9.74 ns in the stage's
       own report, where one AND-OR cell of the select drove 0.51 pF)
   * - an aborted event or marker at the head retires only once its timeout
       has expired
     - design review, finding D3: the events before an aborted one that no
       source had reached became stragglers (``aborts`` run)
   * - the register clock divider has no reset and is stopped through a
       synchronizer of ``core_rst_n``
     - design review, finding D4: a core reset cut a 0.1 ns pulse into
       ``reg_clk`` and ``axil_clk`` (``resets_core`` run)
   * - an insert during an order walk is decided at once and only its link
       waits, the row write-back is a queue of three, and ``DECISION_MAX``
       is measured
     - design review, finding D5: a header alone in its bucket waited 131
       cycles behind a walk after its grant, and ``DECISION_MAX`` was a
       constant (``capacity`` run)
