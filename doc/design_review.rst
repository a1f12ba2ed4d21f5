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
written. A second review found five more cases. Severity is high where data,
credit or a whole direction is lost or stopped, medium where an outcome was
missing or throughput suffered, and low for a cost that was accepted.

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
S5   The reorder tracker drops DPHs that    medium   The entry lifetime until emission is   ``make model`` (egress
     hold valid credits, and ``hub_out``             kept, because the entries hold the     pipeline), review run
     then went idle until the replay timer           state that the rebuilder uses and      (tracker full with
     expired, with packets outstanding.              bound the buffered data packets. The   ``hub_out`` stalled)
                                                     replay request is sent at once when
                                                     an entry frees (Snowberry-U3TA
                                                     interface, section 4.3). With many
                                                     small payloads and a stalled
                                                     ``hub_out`` some DPHs are still
                                                     fetched twice, which is a known
                                                     weakness.
==== ====================================== ======== ====================================== ========================

3 Protocol models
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
M2   An end reset while the far answer to   high     An adapter that enters REQUEST         ``make model`` only. The
     its earlier request is in flight takes          ignores its link for one               looped testbench flushes
     that answer for the answer to its new           ``RESTART_INTERVAL`` (section 4.4).    its channel at a core
     request, and the far end is never               A restart number in the grant would    reset, so it has no case
     cleared.                                        not rest on the round trip, and is     for this.
                                                     not built.
M3   A single one-beat segment that enters  high     The rebuilder reads a word only once   ``make model``, sizes
     the write FIFO just after a write slot          the macros hold it.                    run (one-byte payload)
     is read one cycle before it is
     written.
==== ====================================== ======== ====================================== ========================
