Zebrafish-EVB design review
===========================

The plan was reviewed against the requirements before any design work, by
reviewers who had no part in it and were given only the requirements and the
plan. Each finding below was shown with a concrete failing case and was fixed
in the plan, and so in the specification. A second reading of the plan gave
the cases N1 to N6, and the Murphi models gave M1 to M7 and L1 to L4 as the
specification grew. A reading of the specification of the four-bank design,
after the RTL freeze, gave C1 to C5; each was worked through the RTL before
anything was changed. Cases worked through the RTL of the laid-out block gave
D1 to D5, and the changes they led to were read again against the
architecture before they were made. The order list's change to link every
insert from its queue in a later cycle, made for timing, was read again
against the requirements and the specification alone, which gave E1 to
E3. The last column names the bench run
(``+test=NAME`` of the testbench) or the run that covers the finding.

Findings of the plan review
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Two headers of a new event granted two cycles apart both miss the
       bucket and insert the event twice; a later header's write-back drops an
       earlier one's source bit.
     - serious
     - Forced hits broadcast by every insert to L0 to L4, bucket-head
       broadcast, write-back register, state changes in one place.
     - ``hazards``; Murphi ``lookup``
   * - R2
     - The last source's header sets the mask, the event is released and
       freed, and its fragment is appended 188 cycles later into a freed
       descriptor; an abort during a release splices a chain twice.
     - serious
     - Mask set at the append, count of fragments in flight, states open,
       aborted and releasing, orphans to the straggler stream, late aborts
       only counted.
     - ``timeouts``, ``aborts``; Murphi ``messages``
   * - R3
     - After a core reset alone a source resumes mid-fragment and payload
       beats are read as a header; stale SRAM valid bits hit.
     - serious
     - Link-side inside-fragment bit, valid bits in flops, pages from a
       counter after reset.
     - ``resets_core``, ``resets_other``
   * - R4
     - Every fragment after event 0xFFFFFF is a straggler; a frontier reset to
       0 makes every fragment a straggler.
     - serious
     - Serial-number compares, bounded spread of live events, frontier unset
       after a core reset.
     - ``wrap``
   * - R5
     - A straggler header waiting for the busy straggler stream, or a miss
       with no free descriptor, stops the whole lookup.
     - serious
     - The header is told to retry and only its port waits.
     - ``backpressure``, ``capacity``
   * - R6
     - At six-beat fragments the single-port descriptor table needs 1.02 to
       1.93 accesses a cycle; two appends of one event read the same tail.
     - serious
     - Per-fragment fields in flops with one write path, prepend appends,
       port budgets in the specification.
     - Specification, section Port budgets; ``saturation``
   * - R7
     - Header words take arbiter slots but are not written, capping writes at
       875 per 1000 cycles.
     - serious
     - Header beats packed into word 0, which is stored.
     - ``saturation``
   * - R8
     - Word w of every page in bank w: two-word fragments use bank 0 only,
       writes drop to 800 to 889 per 1000 cycles.
     - serious
     - Word w of page p in bank (w + p) mod 4, hold queues (four entries in
       the design, see the specification, section Buffer and pages).
     - ``saturation`` (three patterns)
   * - R9
     - A pop takes two cycles, and a splice at the list head in the cycle
       after a pop is overwritten and leaks its pages.
     - serious
     - Pool of prefetched pages, splices at the list tail on the other port
       after the chain's last read, two pages always left on the list.
     - ``saturation``; free pages back to 512 in every run; Murphi
       ``messages``
   * - R10
     - SRAM inputs need 0.85 to 1.05 ns of hold at the slow corner against
       about 0.4 ns of flop clock-to-output on 800 pins.
     - minor
     - Macro clock pins clocked about 0.7 ns ahead of the register tree.
     - Hold at both corners in the sign-off run (not yet run)
   * - R11
     - 64 of the 68 VDD! straps of a turned bank lie in the 38.8 um next to
       the pin face, which a stock stripe pitch misses.
     - minor
     - A VDD TopMetal1 stripe inside that column of each bank, found by
       query.
     - Sign-off grid and macros checks (not yet run); ``make floorplan``
       checks the grid
   * - R12
     - Eight headers of one event offered together decide the eighth at
       cycle 18.
     - minor
     - Same-event headers served from the forwarding at one a cycle, latency
       counted from the grant.
     - ``hazards``, ``saturation`` (``bucket_decision_cycles``)
   * - R13
     - Counters on the register clock miss core strobes.
     - minor
     - Counters count on the core clock.
     - ``saturation``, counters compared in every run
   * - R14
     - A register reset changes the configuration in mid-cycle.
     - minor
     - Reset assertion synchronized to the register clock, configuration
       sampled at event boundaries.
     - ``resets_other``
   * - R15
     - An abort that arrives before any fragment of its event is lost.
     - minor
     - Abort marker, outcomes per event state in the interface document.
     - ``aborts``
   * - R16
     - Every fragment starts a page, so short fragments hold far less than
       16 KiB.
     - minor
     - Capacity for each fragment length in the specification.
     - ``capacity``

Second reading of the plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - N1
     - Events 0x000000, 0x000101, 0x000202 and 0x000303 share bucket 0. A
       freed descriptor is reused while its old bucket still links to it, and
       a walk loops for ever.
     - serious
     - Bucket links in flops, unlink at free, reuse only after every header
       in flight has left.
     - ``hazards``; Murphi ``lookup``
   * - N2
     - A released event keeps its pages until its late fragment ends, and
       that fragment needs those pages: the block hangs.
     - serious
     - Pages spliced once read, orphans freed one by one, longest fragment 60
       pages so eight unfinished fragments always fit.
     - ``timeouts``, ``capacity``
   * - N3
     - A late abort of an already released event inserts a marker before the
       frontier and moves it back, or leaks a descriptor.
     - serious
     - No marker for an event not after the frontier, counted late.
     - ``aborts``
   * - N4
     - ``src_tready`` falls asynchronously at a core reset and the source and
       the port disagree about one beat.
     - serious
     - ``src_tready`` from a link register lowered through a synchronizer,
       the inside-fragment bit kept on the link side.
     - ``resets_core``
   * - N5
     - The read port switches streams only at fragment ends, so a stalled
       stream blocks the other.
     - serious
     - Per-word arbitration, an output queue for each stream, reads issued
       only for a stream with room.
     - ``backpressure``
   * - N6
     - A link reset cuts a direct straggler, leaving a packet without its end
       on the straggler stream.
     - serious
     - Truncation word defined in the interface.
     - ``resets_other``

Findings of the Murphi models
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - An abort before the first header leaves a marker behind the frontier
       that header sets, and retiring it moves the frontier back.
     - serious
     - The first header or abort sets the frontier. The RTL had let only
       headers set it, and follows the rule since (specification, section RTL
       freeze).
     - Murphi ``messages``; ``wrap``; ``aborts`` (an abort taken two cycles
       ahead of the first header)
   * - M2
     - An abort decided between the release decision and the row read frees
       the chain, which the release then frees again.
     - serious
     - The event is marked releasing at the decision.
     - Murphi ``messages``; ``aborts``
   * - M3
     - A marker retired during an order walk makes the walk link the new event
       after a freed descriptor.
     - serious
     - No release or retire while a walk is open.
     - Murphi ``messages``
   * - M4
     - A header takes the last free descriptor before an abort reaches L4, and
       the abort has no outcome.
     - serious
     - The abort stays in its register and enters L0 again.
     - Murphi ``messages``; ``capacity``
   * - M5
     - Stragglers were defined by the last released event in one document and
       by the frontier in the other.
     - minor
     - Both documents use the frontier.
     - ``aborts``, ``wrap``
   * - M6
     - The orphan queue had no stated depth, and orphans can pile up while the
       straggler stream is held low.
     - minor
     - Depth (eight) stated in the specification, with the limit it sets:
       more than eight waiting orphans hold the buffer's inputs. What the
       ports then see is stated in the interface document and the
       integration notes.
     - ``backpressure`` (sixteen orphans, no source beat taken for 100 link
       cycles)
   * - M7
     - Aborts of absent events with no release between them leave a retired
       marker in every descriptor. Only a release frees them, and a release
       needs an open event, which needs a free descriptor.
     - serious
     - Retired markers are also freed as soon as no descriptor is left.
     - Murphi ``messages``; ``aborts`` (seventy aborts in a row, which stop
       the old design)
   * - L1
     - The unlink's predecessor search matches a freed descriptor whose link
       is kept, so the bucket head is never replaced.
     - serious
     - Only valid descriptors are searched.
     - Murphi ``lookup``; ``hazards``
   * - L2
     - An insert and an unlink of one bucket head in one cycle link the new
       descriptor to the freed one.
     - serious
     - No descriptor is freed in a cycle with an insert.
     - Murphi ``lookup``
   * - L3
     - The bucket-head broadcast stopped at L3, so a header walking in L4
       inserted with a link to a freed head.
     - serious
     - The broadcast reaches L4 and the walk register.
     - Murphi ``lookup``
   * - L4
     - A header whose bucket has a walk open reads the chain as it was before
       the walk's insert and misses its own open event.
     - serious
     - Such a header is told to retry, whether it sees the walk at L2 or at
       L4.
     - Murphi ``lookup``

Reading of the changed architecture
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Event 11 is at the head and its release decided, and its row read waits
       for the table. A header of event 10 is inserted in front of it by an
       order walk, and the sequencer takes off the wrong entry; an abort or
       append at L4 in the release cycle frees the chain twice or is never
       read.
     - minor
     - None in the RTL, which acts only if the head is unchanged and open
       with no order walk or chain load when the row arrives, and marks,
       moves the frontier and removes in that one cycle. An abort or header
       at L4 then finds the event releasing, and the chain is taken a cycle
       later. The specification had the order wrong and now gives it.
     - ``races`` (order walks, aborts and appends around the release cycle)
   * - C2
     - An expired event behind the head is aborted and reads as retired while
       still in the order list; the next release frees it under its
       predecessor's link. The scanner's write can land in the abort's cycle.
     - minor
     - None in the RTL: the abort clears the expired bit and wins over the
       scanner's write in the same cycle. Stated in the specification.
     - ``races`` (an abort moved across the scanner's write, 40 rounds)
   * - C3
     - A release or orphan walk reads the link entry of a fragment's last
       page while its write still waits behind pops on port A, or in the
       cycle it is written.
     - minor
     - None in the RTL: a walk's read waits while a write to its page is
       queued. Stated in the specification.
     - ``races`` (orphans behind one-page fragments)
   * - C4
     - After a core reset alone the link flag never falls, so no source is
       taken again until a link reset; ``src_tready`` stays high for up to
       four link edges into the reset, and after a reset of two cycles a
       fragment sent once it has ended is taken and dropped.
     - minor
     - The link flag follows the synchronized core flag, so the first part
       cannot happen. The window cannot close without an asynchronous
       ``src_tready`` (N4), so the interface states it as the source ports'
       exception and asks for a core reset of five link cycles or more.
     - ``resets_core``; ``races`` (a two-cycle core reset)
   * - C5
     - Port 7 stops inside a direct straggler, which holds the straggler
       stream. Ten orphans queue behind it, the buffer takes no words, and
       every source and the event stream stop until port 7 goes on, with
       ``strag_tready`` high.
     - serious
     - The stream closes a direct straggler with a truncation word once seven
       orphans wait in their queue, starts none meanwhile, and the port drops
       the rest and counts it. Sending stragglers through the buffer would
       keep them whole, but changes the ports, the lookup and the stream.
     - ``races`` (a straggler stopped after 20 beats; the event behind it is
       sent)

Cases worked through the laid-out RTL
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - Port 2 stops inside a direct straggler of event B. Port 3's late
       fragment of B is told to retry for as long as port 2 holds the path,
       its FIFO fills, and events B+1 to B+30 leave on their timeouts
       without port 3. No orphan waits, so the cut of C5 never comes.
     - serious
     - Every straggler is written into the buffer and, once its last word is
       in, leaves from the orphan queue as a whole packet. The direct path,
       its claim and retry, the cut and the truncation word are gone, so any
       number of ports can have a straggler in progress. This replaces the
       fix of C5.
     - ``backpressure`` (a source stopped inside a straggler); ``races``;
       Murphi ``messages`` (orphan pages)
   * - D2
     - Sources 4 to 7 stop for 2,000 link cycles with a trigger every 15
       link cycles, then send at full rate. Their fragments are direct
       stragglers that pass one at a time, at 0.558 beats a link cycle
       against the 0.600 that the trigger needs, so they never catch up and
       every later event leaves without them.
     - serious
     - As D1: stragglers are stored at the sources' rate and read out at up
       to one word a cycle, taking turns with the event stream.
     - ``timeouts`` (four late sources at 60% of their rate, then seven at
       50%)
   * - D3
     - With ``TIMEOUT`` 64, an abort of event B+5, which no source has
       reached, leaves a marker that is retired at once and moves the
       frontier to B+5. B+2 to B+4, sent 500 cycles later, are stragglers and
       are never built.
     - serious
     - An aborted event or marker at the head retires only once its timeout
       from insertion has expired, as an open event is released. The
       scanner marks aborted descriptors too, and a flag of their own marks
       them retired.
     - ``aborts`` (events before an aborted head, sent within its timeout)
   * - D4
     - ``core_rst_n`` falls 100 ps after a rising edge of ``axil_clk``. The
       synchronized reset clears the divider at once, so ``reg_clk`` and
       ``axil_clk`` have a high phase of 0.1 ns, and a write held in that
       cycle can clear its address and data without an answer.
     - serious
     - The divider has no reset. It is stopped through a two-flop
       synchronizer of ``core_rst_n``, so ``reg_clk`` stops low after a full
       high phase and starts again with full phases.
     - ``resets_core`` (core resets at many phases of ``axil_clk``)
   * - D5
     - Port 1 inserts event 217 before the tail, which opens an order walk
       of 122 cycles, and port 2 sends event 300, alone in its bucket, in the
       same link cycle. Port 2's header is told to retry at L4 and gets its
       route 131 cycles after its grant, while ``DECISION_MAX`` reads the
       constant 5.
     - serious
     - An insert during a walk gets its descriptor, bucket entry and route at
       once, and only its order-list link waits in a queue, with no release
       while a link waits. Every insert's link now passes through that queue,
       of six entries (E1 to E3). The row write-back is a queue of three.
       ``DECISION_MAX`` is measured from a header's first grant to the route
       that ends its lookup.
     - ``capacity`` (a header decided while an order walk is open, and one
       that waits for a descriptor); Murphi ``lookup``

Findings on the queued order-list links
---------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Event 11 is the only event in the list, and its release happens in
       the cycle in which L4 inserts event 10 (after the frontier 9). The
       link of 10 waits in the queue, 11 is released first, and 10 would
       follow it and move the frontier back.
     - serious
     - No change. L4 compares an absent event with the new frontier in the
       release cycle, so the header of 10 is a straggler and is never
       inserted. The specification now states it.
     - ``races`` (a probe of the bench counted the case twice in that run)
   * - E2
     - The sequencer's row of the head arrives in the cycle after an
       insert, while that insert's link waits. The release is dropped and
       its row read again, about 4 to 12 cycles later when headers fill L2.
     - minor
     - No change. The specification gives the cost. The sustained rates
       stay at 1000 and 1000 per 1000 cycles.
     - ``saturation``
   * - E3
     - An abort marker for event 110 is in the list while events 100 to 103
       are open. Each insert of 104 to 109 then opens an order walk of about
       12 cycles, and L0 grants nothing meanwhile, so at the full source
       rate the sources are held back until those events are in. The block
       recovers afterwards. This was so before the change too.
     - minor
     - No change.
     - not covered: no bench run sends such a marker at the full rate
