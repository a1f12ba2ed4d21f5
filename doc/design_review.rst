.. ----------------------------------------------------------------------------
.. design_review.rst
.. Review findings of the u3ta architecture
.. ----------------------------------------------------------------------------

============================
Snowberry-U3TA design review
============================

The architecture plan was reviewed before design work began, by working
concrete cases through it and recomputing its budgets. Only faults shown by a
failing case were reported, and the plan was fixed before the RTL was
written. A second review found five more cases, and a review of the change
that S5 made to the tracker found four more. The change of the adapter clock
gates (specification, section 5.2) was reviewed from the specification, the
interface and the proposed text alone, before the RTL changed, and gave eight
findings. The retry limit change of release 1.3.1 was reviewed in the same
way and gave eleven (section 6). The clear mark change of release 1.3.2 was
reviewed from its proposed texts and RTL, with three testbench runs, and gave
ten (section 7). The RTL of release 1.4, which holds both changes, was
reviewed against their patches and the interface before the layout, and gave
seven (section 8). The control queue of release 1.5 was reviewed from its
RTL and texts before the layout, and gave five (section 9), and the stale
drop of release 1.6, which replaces the fix of P1, gave six (section 10).
Severity is high where data, credit or a whole direction
is lost or stopped, medium where an outcome was missing or throughput
suffered, and low for a cost that was accepted.

1 Plan review
=============

The findings of the plan review are given in the next table.

==== ====================================== ======== ====================================== ========================
ID   Failing case                           Severity Fix or reason for none                 Covered by
==== ====================================== ======== ====================================== ========================
R1   The segmenter stored each segment with high     Payloads are stored unshifted from     capacity run with
     its 4-byte tunnel header, so a                  block boundaries, and the transmit     64-byte and 1024-byte
     1024-byte payload took 17 blocks                queue inserts the tunnel header and    payloads, workload run
     against 16 credits. The second                  shifts the payload by 4 bytes at its
     full-size payload of an adapter                 output.
     stalled ``hub_in`` for all adapters.
R2   A payload cut through to ``hub_out``   high     ``tun_in_ready`` depends only on       ``make model`` (egress
     waits for a lost segment while 63               reset and restart. A DPH that finds    pipeline with the
     small packets fill the tracker. The             no free entry is dropped and fetched   tracker full), review
     next DPH stalled ``tun_in``, so the             again by replay.                       run
     resent segment and the far grants
     could not arrive.
R3   A DPH of data length 0 produced no     high     A zero-length payload is sent as one   sizes run (0, 1, 16,
     segment, so the receiver waited for             segment of length 0.                   17, 256, 257 and 1024
     unit 1 and the stream stopped.                                                         bytes)
R4   The last segment of a stream's last    high     A replay timer runs for each started   ``make model`` (lossy
     payload is lost, or its HEC fails with          stream, a failed HEC starts the        links), errors run
     the type bit flipped. No later packet           timers of all started streams of the   (dropped last segment,
     arrives to prompt a replay request,             adapter, and the transmitter rewinds   corrupted type bit)
     and ``hub_out`` stays held                      when the freed counts stand still for
     mid-payload.                                    ``REWIND_TIMEOUT``.
R5   After a reset of one end the tags      high     After a core reset the configuration   ``make model``
     restart at 0 against an expected 37,            is reloaded from the ring domain.      (restart), reset_core,
     a later grant overflows the 24-entry            Each adapter runs a restart exchange   reset_ring and
     pool and releases undelivered                   that resets tags, expected positions   reset_both runs
     packets, and the core's configuration           and freed counts at both ends, and
     no longer matches the ring's.                   held and partial packets are
                                                     discarded and counted.
R6   A DPH announces 1024 bytes and the     high     The data length decides. A short       errors run (short, long
     payload ends after 200 with a bad               payload is padded, a long one is       and zero-length
     CRC-32. The far side waits for                  cut, and both are marked as errored.   payloads)
     segment 2, or frees 4 blocks against
     16 credits.
R7   With 300 ps of insertion from a        rejected The port budgets count from the mean   clocks and sdc checks
     south-edge clock root, a ``tun_out``            clock arrival at the port registers,   of the sign-off run on
     register misses the 500 ps output               so insertion cancels. The constraint   the routed design
     budget by 10 ps.                                behind the case is kept: port
                                                     registers lie within the clock
                                                     check's window of the mean arrival,
                                                     and the root is at the core centre.
==== ====================================== ======== ====================================== ========================

2 Second review
===============

The findings of the second review are given in the next table.

==== ====================================== ======== ====================================== ========================
ID   Failing case                           Severity Fix or reason for none                 Covered by
==== ====================================== ======== ====================================== ========================
S1   One tunnel is lost or restarted in     high     A restart, disable or ``RETRY_LIMIT``  review run (restart,
     mid-payload. Its open payload held              clears the adapter. Its open           disable and
     ``hub_out``, which blocked ``hub_out``          ``hub_out`` payload is ended with      ``RETRY_LIMIT`` in
     for all four adapters.                          ``last`` and an inverted CRC-32, and   mid-payload)
                                                     its ``hub_in`` traffic is discarded
                                                     until the restart completes.
S2   Back-to-back one-beat segments need a  high     A write FIFO before the data macros,   review run (eight
     word write in every cycle, twice the            with its depth derived in              back-to-back one-beat
     rate of the egress data queue.                  Snowberry-U3TA specification,          segments), sizes run
                                                     section 3.5. The rebuilder reads a
                                                     word only after it has been written.
S3   A restart answer could not be told     high     Separate request and answer flags.     ``make model``
     from a new restart request, so each             An answering end sends no tunneled     (restart), reset_core
     end could take the other's answer for           packet until a plain grant confirms,   and reset_both runs
     a request and clear the link again.             and a running end ignores answers
                                                     (Snowberry-U3TA interface, section
                                                     4.4).
S4   A header packet whose CRC-16 fails at  medium   It is dropped and counted before it    errors run
     ``hub_in`` had no defined outcome.              takes a tag, entry or credit, and its
                                                     payload is discarded up to the next
                                                     header packet (Snowberry-U3TA
                                                     interface, section 2.2).
S5   The reorder tracker dropped DPHs that  medium   An entry lives until its last segment  review run (128 credited
     held valid credits. With ``hub_out``            is accepted and all of its words are   small payloads with
     stalled, four adapters may send 128             written, and the entry of the packet   ``hub_out`` stalled),
     credited packets of 64 bytes, but               being emitted until its final word is  ``make bench-entries``
     entries lived until emission, so 32             launched. The rebuilder reads the      (32 and 96 entries),
     entries took 32 and the rest were               packet's state from a register array   goal
     dropped and fetched again.                      with one place per receive header      ``bench_max_credited_drops``
                                                     entry, so the credits alone guarantee  over every run
                                                     buffer space.
==== ====================================== ======== ====================================== ========================

3 Review of the tracker change
==============================

The change for S5 frees a tracker entry once its packet is written, where
it was freed at emission before. Cases worked through the new lifetime gave
the findings in the next table.

==== ====================================== ======== ====================================== ========================
ID   Failing case                           Severity Fix or reason for none                 Covered by
==== ====================================== ======== ====================================== ========================
T1   A payload cut through to ``hub_out``   high     The entry of the packet being emitted  review run (errored
     stalls there and its last word is               lives until the rebuilder launches its payload held at
     written. Its entry was freed at that            final word.                            ``hub_out``, 36 short
     write and taken by a DPH of another                                                    DPHs right behind its
     adapter, so the rebuilder read the                                                     last segment), seen to
     other packet's state. ``hub_out``                                                      fail with the hold
     stopped for all adapters, or an                                                        removed
     errored payload left with a good                                                       (``T1_error_mark``,
     CRC-32.                                                                                ``T1_hub_out_continues``,
                                                                                            case
                                                                                            ``entry_follow_removed``)
T2   A DPH that completed while ``hub_out`` high     A register array with one place per    review run (24 packets
     served another adapter had no entry at          receive header entry holds the DPH     of 8 bytes completed
     launch, so the rebuilder took it for a          flag, length, head block and error     behind an open payload,
     plain header. Its payload never left            flag. The tracker writes it and the    then 96 more, one packet
     and its blocks were never freed, and            rebuilder reads it in the launch       per two cycles at
     the adapter ran out of data credits.            cycle.                                 ``hub_out``)
     Reading the state from the header
     register file costs two cycles per
     packet.
T3   A zero-length payload writes no word,  high     An entry is freed when its last        review run
     so its entry was never freed. After 32          segment is accepted and all of its     (``REORDER_ENTRIES`` +
     such packets every DPH was refused,             words, possibly none, are written.     16 zero-length payloads,
     and no timer recovered.                                                                then traffic with no
                                                                                            replay request)
T4   A second write of the packet state     high     The register array of T2 holds the     review run (two
     into the header register file collides          state, so each header packet writes    completions among 24
     with header packets on its one write            the header register file once.         back-to-back header
     port, and ``tun_in_ready`` may not                                                     packets of three
     fall.                                                                                  adapters)
==== ====================================== ======== ====================================== ========================

4 Protocol models
=================

The protocol models of the specification, section 11, found three faults in
the plan before the RTL was written. Each is given in the next table with the
case that now covers it.

==== ====================================== ======== ====================================== ========================
ID   Failing case                           Severity Fix or reason for none                 Covered by
==== ====================================== ======== ====================================== ========================
M1   Two ends start together. A requester   high     A requester that takes a request       ``make model``, review
     that has answered keeps repeating its           answers it and goes to ANSWERED, so    run (repeated request
     request, and a late repeat clears the           it stops repeating (Snowberry-U3TA     crossing the answer)
     far end after it went RUNNING, so the           interface, section 4.4).
     freed counts run ahead of the packets
     sent.
M2   An end reset while the far answer to   high     An adapter that enters REQUEST         ``make model``,
     its earlier request is in flight takes          ignores its link for one               reset_core run (far
     that answer for the answer to its new           ``RESTART_INTERVAL`` (section 4.4).    answer kept on the link
     request, and the far end is never               A restart number in the grant would    across a core reset)
     cleared.                                        not rest on the round trip, and is
                                                     not built.
M3   A single one-beat segment that enters  high     The rebuilder reads a word only once   ``make model``, sizes
     the write FIFO just after a write slot          the macros hold it.                    run (one-byte payload)
     is read one cycle before it is
     written.
==== ====================================== ======== ====================================== ========================

5 Review of the adapter gate change
===================================

The change opens each adapter clock gate only for its own adapter's work,
where release 1.1 opened all eight with the enable of their direction. The
review worked clears, link restarts, ring accesses, counter increments,
grants with packets waiting, each reset alone and together, scan shift and
the exact cycles of Snowberry-U3TA interface, section 7.1 through the
proposed text. Its findings are given in the next table.

==== ====================================== ======== ====================================== ========================
ID   Failing case                           Severity Fix or reason for none                 Covered by
==== ====================================== ======== ====================================== ========================
G1   A packet of adapter a leaves           high     None needed. A release popped from     workload run with the
     ``hub_out`` right after one of                  the head is registered as a local      release-head term taken
     adapter b. The release of a reaches             free, which loads the header           out of a copy of the
     the head of the release queue in the            pointers and block count of a at the   RTL: the receive queue
     cycle in which it is freed, so the              following edge. The head of a is       check stops it; lockstep
     only work term named for the load               work in that cycle, so the gate is     run, twelve runs equal
     comes one cycle late and the free is            open. The specification now says
     lost.                                           so.
G2   The configuration transfer runs        medium   The rewind timer holds while nothing   idle run: each adapter
     without writes, one load about every            is outstanding and takes               gate is open 42 of
     42 core cycles. As proposed, each               ``REWIND_TIMEOUT`` when its stream is  10,604 idle cycles;
     load opened all four ingress adapter            picked, so the configuration load is   workload and credits
     gates for two cycles, about twelve              no work. The timer is unchanged in     runs (rewinds); lockstep
     times what the idle estimate                    every cycle with a packet              run
     counted.                                        outstanding.
G3   The stream checks load at the edge     medium   The term stays: the checks are         timing after the tree
     after the first beat enters the                 evaluated on the port register in      (``tun_in`` pins to the
     ``tun_in`` port register, so the                cycle 1 and their results are the      egress enable registers
     transfer at the pins is work. It is             records of cycle 2. The budget is      +70.8 ps at SS);
     an input path into the enable                   415 ps as section 10.3 gives.          assertion on the stream
     registers far from the pins.                                                           checks under a shut gate
G4   The assertions were derived from the   medium   Every register group behind an         twelve runs with the
     same list of load conditions as the             adapter gate has its next value as a   checks on, each check
     enables, so a condition missing from            signal, and a check fails when it      seen to fire on a copy
     the list escapes both.                          differs from the present value while   of the RTL with one
                                                     the gate is shut. Arrays without       work term removed;
                                                     reset are checked on their write       lockstep run against
                                                     enables. The lockstep run compares     gates held open (make
                                                     every output and both common enables   gate-lockstep)
                                                     with a copy whose adapter gates are
                                                     held open.
G5   The argument for the held cycle was    low      The text states that every load has    next-value checks of G4
     one cycle off: a load announced two             work of its adapter in the cycle
     cycles early would find the gate                before, and that the held cycle
     shut.                                           serves only the first cycle of a
                                                     state just set.
G6   The gate and event source of each      low      Section 5.2 lists the twelve counters  errors, reset_core and
     counter were not given, and                     with their gate and event source.      review runs (counters
     ``RESTART_DISCARDS`` also counts                Increments are registered on the free  read through the ring)
     egress discards.                                branch, and the egress pulse is
                                                     ingress work.
G7   ``RETRY_LIMIT`` and the other          low      Section 5.2 states where each field    ring and reset_ring
     configuration fields were not                   is used. None is held behind an        runs
     placed.                                         adapter gate.
G8   The idle counts were off by one gate   low      A far grant opens the egress gate of   idle run (42 open cycles
     cycle per grant, and the release 1.1            its adapter for two cycles and the     per adapter gate)
     figures had no run.                             ingress gate for two. The release
                                                     1.1 figures are those of run 17.
==== ====================================== ======== ====================================== ========================

6 Review of the retry limit change
==================================

Release 1.3.1 gives a ``RETRY_LIMIT`` of zero the meaning that an adapter is
never restarted for its retries, where zero restarted it at its first retry
before. The review worked through the proposed text of Snowberry-U3TA
interface, sections 4.3, 4.4 and 5.2 a write of zero while retries are
counted, a write below the count already reached, a write loaded in the
cycle of a retry, a ring reset, a core reset and the configuration transfer,
with both retry sources and progress in one cycle, and a link that never
recovers. The RTL change (one term of the retry compare) was held until the
texts were fixed. The findings are given in the next table.

==== ====================================== ======== ====================================== ========================
ID   Failing case                           Severity Fix or reason for none                 Covered by
==== ====================================== ======== ====================================== ========================
L1   RETRY_LIMIT is 0 and adapter 1's       high     No fallback in the RTL: zero is asked  retry_zero run of
     far-to-near path stops after the first          for as the value that never restarts   release 1.3.1
     segment of a payload that the                   for retries. Interface, section 4.3
     rebuilder has started. The payload              states the hold of ``hub_out`` and the
     holds ``hub_out`` for all four                  way out (a disable held until
     adapters, and no restart for retries            ``STATUS`` reads DOWN), and the
     comes to end it.                                specification, section 2.3 names the
                                                     ends of a held payload under zero.
L2   RETRY_LIMIT is 0 and no grant of       high     As L1: the interface states the hold   retry_zero run of
     adapter 1 arrives. Its packets are              of the hub stream under zero and the   release 1.3.1
     never released, its next hub packet             way out.
     waits at the head of the hub stream
     and ``hub_in_ready`` falls for every
     adapter.
L3   RETRY_LIMIT is 0 and REPLAY_TIMEOUT is medium   Interface, section 4.3 gives lower     none (bound stated);
     50. A lost unit 4 of a 1024-byte                bounds for REPLAY_TIMEOUT and          every run uses values
     payload is never sent again, because            REWIND_TIMEOUT and says that under     above it
     every request rewinds the far                   zero a link below them may never
     transmitter before it reaches unit 4.           recover. The reset values meet them.
L4   A retry restart meets a far restart    medium   Interface, section 4.3 gives the order none new; order
     request, an answer or a disable in one          that the RTL has and the change keeps: unchanged since release
     cycle. The next state and the count             a disable, then a request or answer    1.0
     after the clear were not given.                 taken, then the restart for retries.
                                                     The count is zero after every clear.
L5   Under zero a stuck adapter reads       medium   Wording: the retries change neither    retry_zero run reads the
     RUNNING in ``STATUS`` and its                   the link state nor ``RESTARTS``. The   counters and ``STATUS``
     ``RESTARTS`` stays flat. The proposed           counters that show a stuck link are
     words that ``RESTARTS`` does not count          named. No status bit is added, because
     contradicted section 5.3, since                 the change must fit in metal and keeps
     far-started restarts still count.               the register map.
L6   ``CONTROL`` written to disable and     medium   Interface, section 5.2 says that a     none new; behaviour
     re-enable three ``ring_clk`` cycles             value is certain to reach the core     unchanged since release
     apart. The core can miss the first              only when it stays for 12 ``ring_clk`` 1.0
     value, so the disable that is the way           cycles, and that a disable is held
     out of L1 is lost.                              until ``STATUS`` reads DOWN.
L7   Section 5.2 treats timer values of     low      Section 5.2 names the four timers and  retry_zero run (over 255
     zero as one. Read as applying to                says that RETRY_LIMIT is used as       retries at zero, no
     RETRY_LIMIT, zero never reaches the             written.                               restart)
     compare.
L8   Both streams of an adapter rewind in   low      Not a fault: the transmitter rewinds   none new
     one cycle together with a replay                at most one stream of an adapter in a
     request, three retries that the text            cycle and the other waits a cycle, so
     did not count.                                  at most two retries fall in one cycle.
                                                     Section 4.3 says so.
L9   A limit of 1 is loaded and the next    low      The table's rows say "at the next      none new
     retry falls in a cycle with progress.           retry compared with the new value",
     The paragraph gives a restart and the           and the paragraph gives the count in a
     table's words "without progress" gave           cycle with progress.
     none.
L10  The window in which a retry may meet   low      The core changes over once, in one     none new
     either value started too late, and              cycle between the entry of the data
     read word by word it let the value              word at ``ring_in`` and 12
     change back.                                    ``ring_clk`` cycles after the frame
                                                     leaves ``ring_out``.
L11  The proposed table repeated sections   low      The rows keep what concerns the count  none, wording
     5.2, 6.1 and 6.2 and gave an                    and refer to those sections. The row
     unobservable reset value of the core            of the configuration transfer is
     copy.                                           dropped.
==== ====================================== ======== ====================================== ========================

7 Review of the clear mark change
=================================

Release 1.3.2 marks a data segment that a clear of its adapter cut, because
such a segment can leave ``tun_out`` with words that were never written or
without its payload's CRC-32 verdict. It also marks every credit grant and
replay request, so that a far adapter that lost the end of a segment to a
core reset of this block marks the payload. The review worked through the
proposed texts of Snowberry-U3TA interface, sections 3.5 and 4.4 and
specification, sections 2.3 and 3.2, and the RTL of the change, for the
sending and the far adapter: a clear in a segment's first, a middle and its
last beat and in the cycle after it, a clear during a stall of ``tun_out``, a
clear of another adapter and of two adapters in one cycle, a clear in the
cycle of the payload's verdict, a disable against a restart for
``RETRY_LIMIT``, a core reset in mid-segment, the far egress with words in
the write FIFO, the data queue or the rebuilder, and the header queue. The
egress and the header queue showed no fault. The testbench ran three tests
on the changed RTL. The findings are given in the next table.

==== ====================================== ======== ====================================== ========================
ID   Failing case                           Severity Fix or reason for none                 Covered by
==== ====================================== ======== ====================================== ========================
M1   The draft raises ``tun_out_error`` on  high     Interface, sections 1 and 3.5 and      runs of M2, core reset
     every credit grant and replay request           specification, section 2.3 give the    part of the clear_cut
     (the core reset fix), but the proposed          third case of the mark (every grant    run of release 1.3.2
     interface, section 3.5 says that                and replay request), the beat on which
     grants and replay requests never carry          the receiver takes it and the core
     the mark, that the core reset case is           reset case with and without the mark.
     not covered, and that the mark is low           The port table calls the signal an
     on every beat but a segment's last.             error mark.
     Specification, section 2.3 says the
     same, and the port table calls the
     signal a payload error mark.
M2   The reference model of the testbench   high     The release 1.3.2 patch changes the    errors, reset_core and
     requires a zero mark on every grant,            reference model, which requires the    review runs of release
     replay request and header packet, so            mark on every grant and replay request 1.3.2, and a run on the
     every run of the draft fails. Runs of           beat and no mark on header packets.    release 1.3.1 RTL, which
     three tests gave 497 (errors), 477                                                     must fail the new check
     (reset_core) and 2,453 (review) failed
     checks, all of them
     ``tun_out_error_mark`` on grants, and
     no other check failed.
M3   No check sees the fault or the fix.    high     The release adds a check to the model, clear_cut run of release
     The model checks a segment of an                which requires the mark on a stale     1.3.2, whose marking
     adapter that is not RUNNING for its             segment whose last beat is first valid parts must fail on the
     HEC alone, so a cut segment without             more than a guard time after the       release 1.3.1 RTL
     the mark passes every run, and so               adapter's link change, and a directed
     would a mutant that drops the slot              case in seven parts: queued segments
     mark or takes it a cycle late. The              and a middle beat on ``tun_out``, a
     testbench has no far block, so the              stall, the verdict wait, the boundary
     marked grants after a core reset are            cycle, another adapter, two adapters
     not checked either.                             in one cycle, and a core reset on two
                                                     blocks back to back, checked at the
                                                     far ``hub_out``.
M4   The rule is given against the cycle of medium   Interface, section 3.5 gives the       boundary part of the
     the clear, which the ports do not               boundary at the ports. A restart       clear_cut run of release
     show, and some rows name internal               request taken at ``tun_in`` in cycle T 1.3.2, which also
     events (a verdict taken, a slot of the          is in the egress port register in      measures T + 3
     transmit queue). A verifier cannot              T + 1 and in the credit manager's
     tell which segment must be marked.              grant input in T + 2, where the link
                                                     state changes, and the clear is in
                                                     T + 3. A last beat first valid at
                                                     ``tun_out`` in cycle T + 5 or later is
                                                     therefore marked, and one valid by
                                                     T + 4 is not. The cycle of a clear by
                                                     a disable or by ``RETRY_LIMIT`` cannot
                                                     be seen, and only the outcome outside
                                                     a window is checked.
M5   Interface, section 1 says that every   medium   Interface, section 1 and               timing of the metal-only
     output is driven from a register, and           specification, section 10.3 say that   stage of release 1.3.2
     specification, section 10.3 that all            the outputs are driven from registers
     outputs are and that ``tun_out_ready``          through at most one AND-OR level, with
     only loads the output register.                 no path from an input, and name the
     ``tun_out_error`` is now an OR of a             registers that ``tun_out_ready``
     register with an AND of three, and              reaches. The RTL keeps the draft's
     ``tun_out_ready`` also enables the new          enable of the mark register (every
     mark register. The second sentence was          cycle without a stall) in place of
     already loose, because                          ``out_advance``, because the
     ``tun_out_ready`` reaches                       metal-only stage builds logic from
     ``queue_count`` with 25.5 ps of setup           registers and ports only. The port
     slack at SS in the release 1.3 layout.          value on a valid beat is the same.
                                                     That stage times the port paths of
                                                     ``tun_out_error`` and
                                                     ``tun_out_ready`` against 415 ps.
M6   The metal method of specification,     medium   None in the RTL. The new registers     register-level
     section 12.1 derives gates that force           have no reset, because a slot's mark   simulation of the metal
     cut nets by a zero test of existing             is cleared before a descriptor lands   netlist against the
     registers, so it cannot derive four             and the mark register is loaded before synthesized change
     new registers and a new port function.          it is read. Their spare flops take D   (specification, section
     A spare flop takes the core reset               without the reset AND2, so the metal   12.1)
     through an AND2 on D (section 9.5),             netlist and the synthesized change
     but ``queue_cut`` and ``tun_out_mark``          agree at the D pins. Specification,
     have no reset in the RTL, so the                section 2.3 says so. How the stage
     register-level equivalence of the               maps added flops to spares is left to
     metal netlist with the synthesized              the release 1.3.2 part of
     change would differ at four D pins.             specification, section 12.
M7   A segment of 12 bytes or fewer, a      low      The rows read "a beat before its       none, wording
     zero-length payload's included, is one          last", and section 3.5 says that a
     beat. The row for a first or middle             segment of 12 bytes or fewer is one
     beat on ``tun_out`` says marked, and            beat, to which only the rows of its
     the row for the last beat says not              last beat apply.
     marked.
M8   The text says that a far adapter in    low      Section 3.5 says that the far adapter  none, wording
     ANSWERED or RUNNING delivers a marked           checks a marked segment like any other
     payload with an inverted CRC-32. A far          and takes it only at its expected
     adapter in ANSWERED has been cleared            position, and that the payload of an
     and expects (0, 0), so an old segment           accepted one leaves with an inverted
     is dropped as ahead or as a duplicate,          CRC-32.
     and in RUNNING only a segment at its
     expected position is taken.
M9   Partners and the transport were not    low      Section 3.5 says that the mark         none, wording
     named. A sender of release 1.3.1 or             protects what a block of release 1.3.2
     earlier still sends cut segments and            sends, whatever the far release, that
     the grants after a core reset without           earlier releases send cut segments and
     the mark. Receivers of every release            the grants after a core reset
     take ``tun_in_error`` only into the             unmarked, and that receivers of every
     segment and payload error, so the               release read ``tun_in_error`` only for
     marked grants change no grant parsing,          segments. It requires the transport to
     replay request or counter. The                  carry the mark with every kind of
     router's transport now sees the mark            packet.
     on every grant and replay request.
M10  A segment that was written in full and low      By rule, as on egress, where a clear   none, wording
     had its verdict, but was still queued           ends a complete payload held at
     when its adapter was cleared, leaves            ``hub_out`` with an inverted CRC-32.
     marked, so the far hub gets a good              Section 3.5 says that the mark does
     payload with an inverted CRC-32. Only           not depend on whether a word or the
     the verdict row said so.                        verdict was missing.
==== ====================================== ======== ====================================== ========================

8 Review of release 1.4's RTL
=============================

Release 1.4 writes the changes of releases 1.3.1 and 1.3.2 into the RTL. The
review read the RTL difference against the two patches and Snowberry-U3TA
interface, sections 1, 3.5, 4.4 and 7, before the layout. It worked through
every port cycle around a beat that leaves with no beat behind it, a stall
on a marked last beat, a grant waiting during a stall, a core reset with
``tun_out_valid`` high, the ``tun_out`` port reset and a slot mark that
starts unknown. A proof by k-induction (depth 4) on the transmit queue with
free inputs, clocks, reset and start state found ``tun_out_error`` equal to
release 1.3.2's port, and three spoiled copies failed it. A lockstep bench of
both releases gave equal outputs at every sample of the twelve runs and the
``clear_cut`` and ``retry_zero`` runs, apart from two outputs of registers
without reset in the run that starts at random, never on a valid beat. Both
were run outside the tree; ``make port-proof`` later brought the proof into
it (N2). The retry
limit change is the patch's, byte for byte. The findings are given in the
next table.

==== ====================================== ======== ====================================== ========================
ID   Failing case                           Severity Fix or reason for none                 Covered by
==== ====================================== ======== ====================================== ========================
N1   Between beats ``tun_out_error`` is set medium   The testbench checks the port outside  ``tun_out_error_*``
     by ``out_verdict`` through the reload           transfers from the ports alone: it     checks of the twelve
     branch of its register, and no run              holds through a stall, it is low after runs, which fail on the
     sees that value, because every                  a core reset until the first beat, and copy in every run
     transfer takes the value loaded with            after a grant, replay request, header  (review: 3,676 and 706
     its own beat. A copy that loads 1 in            packet or unmarked segment beat is     failures)
     place of ``out_verdict`` passes all             taken with no beat behind it, it is
     runs.                                           low. The gap after a marked last beat
                                                     stays unchecked, because the port does
                                                     not tell the verdict from the mark.
N2   No check in the tree proves the port   low      ``make port-proof`` proves, on the     ``make port-proof``,
     equal to release 1.3.2's in every               transmit queue with release 1.3.2's    ``make port-proof-case``
     cycle. ``make rtl-1.3.2`` lists the             verdict and mark registers bound in,
     port register as retimed, so the port           that ``tun_out_error`` equals release
     rests on random cycles.                         1.3.2's port from the first reset
                                                     edge, with free inputs, clocks and
                                                     start state (k-induction, depth 4). It
                                                     takes ``u3ta.sv`` as unchanged since
                                                     release 1.3 by reading, and three
                                                     wrong reloads are refuted.
N3   Specification, section 10.3 gives      low      Both say four registers.               none, wording
     release 1.3.2's port path of
     ``tun_out_error`` as three registers
     through two gates, and integration
     notes, section 13 says its arc starts
     at three registers. The mark, last,
     valid and verdict registers are four.
N4   Interface, section 3.5 says that the   low      It says that the port holds the beat's none, wording
     port holds the mark of the beat during          value and is low from the first
     a stall, and is low after a core                ``core_clk`` edge of a core reset.
     reset. It holds the whole value, and
     before the first ``core_clk`` edge of
     the reset it still shows its register.
N5   ``out_verdict`` is a register among    low      None. Specification, sections 2.3 and  none, style
     the output stage's combinational                10.3 name it, and a rename would
     ``out_*`` signals, and the verdict              change only text.
     term is written out twice.
N6   ``queue_cut`` has no reset, and the    low      None. A slot's mark is cleared in      proof of this review
     spare-flop reason of release 1.3.2 is           every cycle in which the slot is next  from any start state
     gone in a full-layer release.                   to be written and the queue is not
                                                     full, a descriptor lands only then,
                                                     and only slots that hold one are read.
                                                     A reset would add a gate per flop.
N7   The README still says that the spare   low      The README and integration notes,      release records of
     groups follow a trial placement and             section 14 give release 1.4's figures. release 1.4
     that four spare flops are unscanned,
     and the integration notes have no
     entry for release 1.4's
     ``tun_out_error`` arc.
==== ====================================== ======== ====================================== ========================

9 Review of the control queue change
====================================

Release 1.5 sends credit grants and replay requests from a control queue of
their own, ahead of picked segments that have not started on ``tun_out``.
The review read the first version of the change (commit 4f6ac66) against
Snowberry-U3TA interface, sections 1, 3.5, 4.1, 4.3, 4.4 and 7.1, before the
layout. It ran the twelve runs and the ``clear_cut`` and ``retry_zero`` runs
on it, a bench of two blocks with each ``tun_out`` on the other's
``tun_in`` through a far restart and hub pauses, the port proof with its
registers fed by the beats that leave, and the static timing of the
synthesized netlist from ``tun_out_ready``. It did not run the layout, the
equivalence check, the sign-off command or a run with a control beat in
every cycle. The findings are given in the next table.

==== ====================================== ======== ====================================== ========================
ID   Failing case                           Severity Fix or reason for none                 Covered by
==== ====================================== ======== ====================================== ========================
P1   A far restart request clears an        high     Each descriptor slot keeps a stale     ``make twin-restart``,
     adapter whose tag-0 header packet is            bit from a clear of its adapter, and   ``make
     picked behind a stalled ``tun_out``             the credit manager selects no grant    twin-restart-case``
     beat. The answer left in cycle 1875             of an adapter with a stale slot. The
     and the header in 1879. The far                 answer now leaves in cycle 1882, after
     block, RUNNING from the answer,                 the header, and the far block delivers
     delivered the stale header and                  only the packet sent after the
     dropped the first packet of the new             restart.
     link as a duplicate.
P2   The port proof binds ``out_head.raw``, medium   The proof's registers take each beat   ``make port-proof``,
     which is gone, and the patches of               that leaves, a control beat or a       ``make port-proof-case``,
     ``make port-proof-case`` and ``make             descriptor's beat, and the four        ``make clear-case``
     clear-case`` no longer apply.                   patches are rebased.
P3   From ``tun_out_ready`` the select of   medium   The select comes from the register     sign-off slack
     the 128 ``tun_out_data`` bits between           condition ``control_first``, and
     control and segment beats gave 37               ``tun_out_ready`` reaches only the
     endpoints below zero in the                     load enable (worst +92 ps in the same
     synthesized netlist (worst -56 ps).             timing).
P4   A grant still waits behind a segment   low      None in the RTL, because a started     none, documented
     that has started and then waits for             segment cannot be split on the link,
     payload words: a pause after four               which interface section 4.1 allows.
     beats gave 1,304 cycles between                 Interface section 4.3 adds the far
     grants, against 513.                            hub's longest pause inside a payload
                                                     to the bound of ``REWIND_TIMEOUT``.
P5   Interface section 1 still says that    low      It says that the port is driven from   none, wording
     ``tun_out_error`` has release 1.3.2's           a register of its own.
     value in every cycle, while the beats
     now leave in another order.
==== ====================================== ======== ====================================== ========================

10 Review of the stale drop
===========================

Release 1.6 drops the packets of a cleared adapter that were picked for
``tun_out`` and have not started there, in place of the grant hold that
fixed P1, so the grants of a cleared adapter no longer wait behind another
adapter's segment that waits for the hub. The review read the change
(commits 6729f72 and 595defd) against Snowberry-U3TA interface, sections
1, 3.5, 4.1, 4.3, 4.4 and 7.1, and specification, section 2.3, before the
layout. It ran the sign-off bench, the two-block bench, a monitor bound into
the transmit queue over ten runs (149 dropped slots in the ``clear_cut``
run, 200 drop steps beside a control beat and 143 beside a stalled port,
none loaded on the port), a two-block run that stages a new payload in a
stale segment's entry, and both benches on a copy that sends the picked
packets. It did not run formal proofs, the layout or a gate-level
simulation. The findings are given in the next table.

==== ====================================== ======== ====================================== ========================
ID   Failing case                           Severity Fix or reason for none                 Covered by
==== ====================================== ======== ====================================== ========================
Q1   A new payload of the cleared adapter   low      A stale slot's reads and last beat     two-block run kept
     opens in the entry of one of its                wait for no payload (commit acdcfb4).  outside the tree
     stale segments once the link runs               The same run drops the segment in
     again. The drop then waited for that            cycle 1658 and sends the header in
     payload's words, and a hub pause                1660.
     held every packet behind it (dropped
     in cycle 2703, a header of adapter 3
     behind it in 2705).
Q2   The two-block case patch removes the   medium   The case now holds ``out_void`` at 0,  ``make
     grant hold, which is gone, so ``make            and both far restart runs fail on it.  twin-restart-case``
     twin-restart-case`` stops, and four             The documents follow.
     documents still describe the hold.
Q3   The sign-off bench passes a copy that  medium   The bench checks at ``tun_out`` that   clear sweep, ``make
     still sends the picked packets after            no packet of a cleared adapter starts  drop-case``
     a clear. Only the two-block bench               after its clear until a grant of the
     sees the rule.                                  adapter has left.
Q4   A near disable that meets a payload    low      None in the RTL, because the drop is   none, documented
     whose started segment is not its                what lets a grant pass. Interface
     last now drops the later segments,              section 3.5 gives the hold and its
     so a running far adapter keeps the              length.
     payload open and its ``hub_out``
     carries nothing until it restarts
     after ``RETRY_LIMIT`` retries (never
     at zero) or the adapter is enabled.
Q5   Specification section 2.3 said that a  low      It gives the header queue read as the  none, wording
     dropped header packet's beat comes              source and calls the bit a stale bit.
     from the read buffer, and called the
     stale bit a mark.
Q6   Interface section 7.1, condition 3,    low      The condition counts a packet          none, wording
     cannot hold for a packet that was               discarded or dropped at a clear as
     dropped, so read literally the exact            gone.
     cycles never apply after a clear.
==== ====================================== ======== ====================================== ========================
