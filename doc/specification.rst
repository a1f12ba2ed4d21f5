.. ----------------------------------------------------------------------------
.. specification.rst
.. Implementation specification of u3ta
.. ----------------------------------------------------------------------------

=============================
Snowberry-U3TA specification
=============================

Snowberry-U3TA is the USB3 Gen 2x2 tunnel adapter block of the dock router.
One instance, ``u3ta``, serves the four USB3 adapters of the router (adapter 0
upstream-facing, adapters 1 to 3 downstream-facing). It takes USB3 packets
from the dock's internal hub, holds them in replay-safe queues and sends them
into the USB4 transport as tunneled packets, and it rebuilds the tunneled
packets of the far adapters into USB3 packets for the hub. Ports, packet
formats, protocol and registers are given in Snowberry-U3TA interface and are
not repeated here.

The block is closed flat, as one level with top module ``u3ta``, in ASAP7 at a
core clock period of 943 ps (1.0604 GHz). About 50,000 instances as placed
were planned, and the frozen RTL gives about 88,000, eight of them SRAM
macros (section 10.2). Module names carry the prefix ``u3ta_``.

1 Design
========

1.1 Data flow
-------------

The ingress path carries packets from ``hub_in`` to ``tun_out`` and the egress
path carries them from ``tun_in`` to ``hub_out``. Each path moves up to one
128-bit beat per cycle (Snowberry-U3TA interface, section 7) and works
cut-through, so a packet can leave before its last beat has arrived.

On the ingress path the ingress unit registers each beat, checks CRC-16 and
CRC-32 and passes headers and payload data to the segmenter. The segmenter
gives each header packet its tag and header entry, takes data blocks for a
payload and writes the payload unshifted into the transmit queue. The transmit
queue sends a packet once the credit manager reports its far credits, inserts
the tunnel header with a 4-byte shift of the payload, and keeps the packet
until a credit grant shows it delivered.

On the egress path the egress unit registers each beat, checks the tunnel
header and the expected position of its stream, and removes the 4-byte shift.
The reorder tracker matches each data segment to its packet and gives its
write address. The receive queue holds the header entries and data blocks, and
the rebuilder emits whole USB3 packets at ``hub_out`` with both CRCs
regenerated.

The two paths meet at the credit manager, which also runs the restart exchange
of each adapter. Credit grants and replay requests for the egress direction
leave on ``tun_out`` between ingress packets, and those of the far adapter
arrive on ``tun_in`` among its traffic. The ring station, the register bridge,
the counters and the clock control complete the block.

1.2 Units
---------

The units are listed in data-flow order in the next table.

=================== ===================== ==================================================
Unit                Module                Function
=================== ===================== ==================================================
Ingress             ``u3ta_ingress``      ``hub_in`` port registers and skid buffer, CRC-16
                                          and CRC-32 checks, header and data split, type
                                          decode
Segmenter           ``u3ta_segmenter``    tags, header entries and data blocks, segments of
                                          at most 256 bytes from the DPH's data length
Transmit queue      ``u3ta_tx_queue``     header and data queues, scheduler, tunnel header
                                          insertion and 4-byte shift, replay, release on
                                          grant
Credit manager      ``u3ta_credit_mgr``   far credit pools, freed counts, grant and replay
                                          request beats, link states and restart
Egress              ``u3ta_egress``       ``tun_in`` port registers, HEC and position checks,
                                          replay timers, 4-byte realignment
Reorder tracker     ``u3ta_reorder``      one entry per incomplete data packet, one-cycle
                                          segment match and write address
Receive queue       ``u3ta_rx_queue``     header and data queues, block bitmaps and links,
                                          write FIFO
Rebuilder           ``u3ta_rebuilder``    packet selection, byte aligner, CRC-16 and CRC-32
                                          regeneration, ``hub_out`` port registers
Ring station        ``u3ta_ring_station`` ring pipeline stage, configuration registers,
                                          counter copies
Register bridge     ``u3ta_csr_bridge``   configuration load into the core domain, counter
                                          copy into the ring domain
Counters            ``u3ta_counters``     twelve counters per adapter
Clock control       ``u3ta_clock_ctrl``   activity detection, enables of the root clock
                                          gates
=================== ===================== ==================================================

Kit cells are instantiated only inside the wrappers in the next table.

===================== ========================= ===================================
Wrapper               Contains                  Used for
===================== ========================= ===================================
``u3ta_sram_256x128`` ``fakeram_256x128``       one half of a data queue
``u3ta_rf_128x64``    ``fakeregfile_128x64``    one half of a header queue
``u3ta_clock_gate``   ``ICGx1_ASAP7_75t_R``     root clock gates
``u3ta_sync``         two flops                 signals between the clock domains
``u3ta_reset_sync``   two flops with
                      asynchronous reset        reset release in one clock domain
===================== ========================= ===================================

2 Pipelines
===========

The latency bounds are those of Snowberry-U3TA interface, section 7: 10 cycles
on ingress and 12 on egress, in order and without contention. Cycle 0 below is
the cycle of the transfer at the input port, and the count ends in the first
cycle in which the output beat is valid. Each data queue writes and reads in
alternate cycles of its own clock branch, so the first segment of a payload
takes one cycle more or less with the phase of that branch. The exact counts
are given in Snowberry-U3TA interface, section 7.1.

2.1 Ingress
-----------

A header packet passes through the header queue alone and leaves ``tun_out``
in cycle 9. The first segment of a payload must have its first word written to
the data queue first. The word of the latest write cycle is still held in the
write data register, and while the read buffer is empty it is taken from there
instead of from the macros, which saves the two cycles of a macro read. The
stages are given in the next table, for a payload of more than 16 bytes whose
first word misses the write cycle.

===== ====================================== ==========================================
Cycle Header packet                          First beat of a payload
===== ====================================== ==========================================
0     transfer at ``hub_in``                 transfer at ``hub_in``, DPH in cycle -1
1     port register, CRC-16 check, decode    port register
2     skid buffer, header taken              skid buffer, beat taken
3     segmenter (tag, header entry)          lookahead register
4     header queue write                     segmenter, first beat to write staging
5     stream ready, scheduler pick           second beat completes the first word
6     header queue read                      scheduler pick, word waits for a write cycle
7     read data returned                     data queue write, read engine loaded
8     tunnel header and HEC insertion        word taken from the write data register
9     ``tun_out`` valid                      4-byte shift, tunnel header insertion
10                                           ``tun_out`` valid
===== ====================================== ==========================================

When cycle 6 is a write cycle the word is written there and the segment leaves
in cycle 9, right behind the header of its DPH, which leaves in cycle 8. A
payload of 1 to 12 bytes completes its word in cycle 5 and leaves in cycle 9
when cycle 5 is a write cycle, else in cycle 10. One of 13 to 16 bytes always
leaves in cycle 9, because it waits for the DPH's header beat in either case,
and a zero-length payload leaves in cycle 10. The write cycles alternate on the
edges of the ingress branch (section 5.2). After idle they stand where the
branch stopped, so either count can follow an idle period. The counts by
length and phase are given in Snowberry-U3TA interface, section 7.1.

2.2 Egress
----------

A segment's first payload word needs its first three beats, because the
realignment takes bytes 0 to 3 of each beat into the beat before. The stages
of the first beat are given in the next table, for a segment of more than 16
bytes whose first word misses the egress write cycle.

===== ==================================================================
Cycle First beat of a segment
===== ==================================================================
0     transfer at ``tun_in``
1     port register
2     HEC, kind and expected-position check
3     tracker match gives the write address, first realigned beat enters
      the write FIFO, the rebuilder launches the DPH
4     second realigned beat completes the first word
5     data queue write in the egress write cycle
6     rebuilder launches the word, data queue read
7     macro read
8     byte aligner on the read word, DPH beat valid at ``hub_out``
9     CRC-32 update
10    CRC-32 insertion, ``hub_out`` port register
11    ``hub_out`` valid
===== ==================================================================

When cycle 4 is a write cycle the word is written there and read in cycle 5,
and the beat leaves in cycle 10. A segment of 1 to 16 bytes completes its word
in cycle 3 and leaves in cycle 9 or 10 in the same way. A zero-length payload
leaves in cycle 9, and a header packet that is not a DPH leaves in cycle 9.
The DPH leaves in cycle 8 in every case, so one or two idle cycles can lie
between it and its payload at ``hub_out``. The count is at most 11 cycles
against the bound of 12.

2.3 Cut-through rules
---------------------

The transmit queue reads a data word only in a read cycle after the cycle in
which that word was written. The rebuilder does the same, counting a word as
written when it has left the write FIFO and been written to the macros. Later
words of a segment arrive at one word every two cycles, which is the rate at
which they are read, so a cut-through packet does not overtake its data.

In the transmit queue two waits keep a segment behind its payload. The read
engine reads a word of the payload being written only once it is written, and
the output stage holds the last beat of a payload's last segment until the
CRC-32 verdict of the payload is in its entry. A clear of the adapter ends
both waits, because the payload is no longer written and no verdict follows.
A segment of that adapter that has started on ``tun_out`` is then sent in
full from whatever the data queue holds.

Grants and replay requests do not enter the descriptor queue. They wait in
a control queue of two slots, whose ready comes from its count, and the
output stage sends the oldest of them whenever no segment has started on
``tun_out``, ahead of the descriptor at the head. A grant therefore waits at
most for the rest of the segment on the port, and a segment that waits for
its first word or for its verdict before its first beat holds back no
control beat. The data, adapter and bytes of ``tun_out`` are selected by
that condition, which comes from registers, so ``tun_out_ready`` reaches
only their load enable.

A clear of an adapter sets a stale bit in every slot that holds a
descriptor of it, header packets included (``queue_stale``). A stale slot
that reaches the head of the queue with no beat loaded on ``tun_out`` is
dropped there, without the port. A header packet is dropped once its header
queue read has returned. The payload beats of a segment are taken from the
read buffer as the read engine delivers them, so the read engine, the buffer
and the block pointers of the streams stay in step, and ``out_dropping``
carries the drop past the first beat. For a stale slot the read engine and
the output stage wait for no payload's words or verdict, because a new
payload of the adapter can open in the same entry once the link runs again.
Control beats pass a dropped slot. A stale slot whose first beat was loaded
in the cycle of the clear or before is sent in full. No packet picked
before the clear therefore follows a grant of the new link, and the grants
of a cleared adapter wait for nothing but the packet on the port.

Each slot of the descriptor queue has a mark bit (``queue_cut``), which is
set in the cycle of a clear of the adapter of the segment that the slot
holds. The bit is dropped in every cycle in which the slot is the next to be
written and the queue is not full, so it is zero when a descriptor lands,
and it needs no reset. ``tun_out_error`` is an output register of the output
stage, loaded with each beat like ``tun_out_last``. On the last beat of a
header packet or segment it takes the payload's verdict (on a last segment)
or the mark bit of the slot at the output. On a grant or replay request it
takes a one, and on every other beat it takes zero. A second register
(``out_verdict``) takes the verdict alone with each beat. In a cycle in which no beat is loaded and ``tun_out`` is not
stalled (``tun_out_valid`` low or ``tun_out_ready`` high), ``tun_out_error``
takes ``out_verdict``. The port therefore holds the mark of its beat through
a stall and falls back to the verdict once the beat has left. Both registers
are reset.

A segment whose last beat is loaded in the cycle of the clear or before is
not marked, because both waits still held in that cycle. Header packets never
carry the mark. Grants and replay requests carry it so that a far adapter
that lost the end of a segment to a core reset of this block, and takes the
grants that follow as its remaining beats, marks the payload. The read
engine's assertion on a first segment's header allows a slot whose mark is
set, because the clear has already dropped the header information of the
segment's stream. The outcomes are listed in Snowberry-U3TA interface,
section 3.5.

Release 1.3.2 made the same change in metal (section 12.3). It had the same
mark bits, kept the verdict register of release 1.3, which is loaded as
``out_verdict`` is, and added a mark register without reset. The port was
the OR of the verdict register with the AND of the mark register,
``tun_out_last`` and the valid register of ``tun_out``, formed by two gates
in front of the pin. From release 1.4 the port is one register.

A payload that is held at ``hub_out`` because a later segment is lost or late
holds ``hub_out`` for all four adapters. The replay timers fetch the segment
again (Snowberry-U3TA interface, section 4.3), and a restart (by the far
adapter, or for retries under a non-zero ``RETRY_LIMIT``) or a disable of
the adapter ends the payload at once (Snowberry-U3TA interface, section
4.4). Under a ``RETRY_LIMIT`` of zero only the far adapter, a disable or a
core reset ends it.

2.4 Critical paths
------------------

Three paths are planned as the longest and are fixed in the RTL before the
layout is tuned:

* the egress read word, which comes from two macros and enters the byte
  aligner in its read cycle (section 10.4),
* the tracker match, which compares a segment's key against all entries and
  forms the write address of the same beat,
* the CRC-32 tail logic, which is placed after the aligner register.

The byte aligner is kept to at most a 16:1 byte multiplexer per byte lane.

3 Memories
==========

3.1 Memory change
-----------------

The architecture used one 256x256 single-port macro (``fakeram7_256x256``)
per direction for data, with its 256-bit word written and read on alternate
cycles. The current memory release withdraws that shape, and the technology
set-up removes it from the macro list at build time. Each data queue is built
instead from two ``fakeram_256x128`` macros side by side, and each header queue
from two ``fakeregfile_128x64`` two-port (1R1W) macros. The eight macros are
listed in the next table.

=============== ============================ ============== ============
Queue           Macros                       Organization   Capacity
=============== ============================ ============== ============
Transmit data   2 x ``fakeram_256x128``      256 x 256 bits 8 KB
Transmit header 2 x ``fakeregfile_128x64``   128 x 128 bits 128 entries
Receive data    2 x ``fakeram_256x128``      256 x 256 bits 8 KB
Receive header  2 x ``fakeregfile_128x64``   128 x 128 bits 128 entries
=============== ============================ ============== ============

The credits, the queue capacity and the latency bounds are those of the
architecture and do not change with the macros.

3.2 Data queues
---------------

A data word is 256 bits and holds two consecutive beats of a segment, the first
beat in the low macro (bits 127:0) and the second in the high macro. Both
macros of a pair share one address. Where only one beat is present, its half is
written alone by enabling only its macro. A free-running phase bit writes on
even cycles and reads on odd ones, so the single port of each macro carries
the write stream and the read stream at full rate.

A block is two words (64 bytes). The 8-bit word address is the 7-bit block
number followed by the word within the block. Payloads are stored unshifted,
and each segment starts on a block boundary in both directions. A payload of
n bytes then takes ceil(n / 64) blocks, which equals its data credits, and a
1024-byte payload takes 16 blocks.

A payload that is padded to its data length (Snowberry-U3TA interface,
section 2.2) is written at the same rate of one word every two cycles, and the
hub stream waits while the padding is written.

The macro contents are not reset. Section 2.3 keeps each read behind the
write of its word. The exception is a segment cut by a clear of its adapter,
which can carry unwritten words to ``tun_out`` and leaves with the error mark
(section 2.3), so no unwritten word reaches an output unmarked.

3.3 Header queues
-----------------

A header entry is 128 bits, bits 63:0 in one register file and bits 127:64 in
the other, and holds the 12-byte USB3 header. In the transmit queue the entry
of a DPH also holds the head block, the payload length and the error flag. In
the receive queue that state is kept in the reorder tracker while the payload
arrives, and the DPH flag, length, head block and error flag in a launch
record of each header entry (section 3.6). The write port is
used by the segmenter or the egress unit and the read port by the scheduler or
the rebuilder, so reads and writes do not compete. An entry is read at the
earliest one cycle after its write. Both clock pins of each register file are
on the gated datapath branch of their direction.

3.4 Partitions
--------------

Entries and blocks are divided statically between the adapters and types, in
both directions, as given in the next table.

============== ================= =================== ===================
Resource       Adapter a         Type-1              Type-2
============== ================= =================== ===================
Header entries 32a to 32a + 31   32a to 32a + 23     32a + 24 to 32a + 31
Data blocks    32a to 32a + 31   any of the 32       any of the 32
Data words     64a to 64a + 63   any of the 64       any of the 64
============== ================= =================== ===================

Each type range of header entries is a circular buffer in tag order. The
blocks of an adapter are allocated by a find-first search of its 32-bit free
bitmap, and the blocks of a packet are linked in a next-block table of
128 x 7 bits held in registers. A clear of an adapter (restart, disable or
``RETRY_LIMIT``) resets its bitmap, its header pointers and its stream state in
one cycle.

On ingress, a packet waits at the head of the hub stream while its adapter has
no room for it, which is a header entry of its type and, for a DPH,
ceil(n / 64) blocks, and ``hub_in_ready`` falls once the skid buffer is full. One full adapter holds up the hub stream for
the other three until its far adapter frees credit or the adapter is cleared.
On egress, room is not signalled back to the transport. A packet beyond its
adapter's partition is dropped and fetched again by replay (Snowberry-U3TA
interface, section 4.3), which happens only when the far adapter exceeds its
credits.

3.5 Egress write FIFO
---------------------

A write FIFO of six words stands before the receive data macros. It is needed
because a one-beat segment writes a separate word, the next segment starting
on a new block, while the macros take one word every two cycles. The FIFO does
not hold up ``tun_in``, and its depth covers the worst burst.

A segment of L bytes, with L = 32k + r and r from 1 to 32, takes
B = ceil((4 + L) / 16) beats and writes W = ceil(L / 32) = k + 1 words. Its
beats allow B / 2 macro writes, so it adds W - B / 2 words to the FIFO. The
next table gives that growth.

=========== ======== ======= ==========
r           B        W       W - B / 2
=========== ======== ======= ==========
1 to 12     2k + 1   k + 1   +1/2
13 to 28    2k + 2   k + 1   0
29 to 32    2k + 3   k + 1   -1/2
=========== ======== ======= ==========

Header packets, zero-length segments, grants and replay requests write nothing
and take one beat each, for a growth of -1/2. All segments but the last of a
payload are 256 bytes long (r = 32). Only a last segment with r from 1 to 12
grows the FIFO, and before the next such segment of the same stream the
receiver must accept the stream's next DPH, which writes nothing. In any
interval the growing segments therefore outnumber the beats that write nothing
by at most one per stream, eight in all (four adapters and two types), and the
backlog is at most 8 x 1/2 = 4 words. One word more comes from the write phase
at which a burst starts, and one more because a word that enters a FIFO that
is not empty reaches the macros at the earliest in the next write cycle. The
depth is 6 words. The FIFO holds a seventh entry for the word that is
being assembled, which is not yet closed.

3.6 Reorder tracker
-------------------

The tracker has ``REORDER_ENTRIES`` entries. The planned size is 64, and values
from 32 to 96 are accepted. The value was to bring the placed instance count
nearest the first estimate of 50,000. Synthesis gave 78,011 cells with 64
entries and 73,492 with 32 (run 01), both above 50,000, so the block has 32
entries, and the planned size is corrected in section 10.2.

An entry is taken when a DPH is accepted and holds the fields in the next
table.

=============== ==== ============================================================
Field           Bits Content
=============== ==== ============================================================
Key             11   adapter, type and tag of the DPH
Header entry    5    receive header entry of the DPH within its adapter
Head block      7    first block of the payload, set by its first beat
Beats written   7    beats of the payload written to the data macros
Written         1    the payload is written in full
Error           1    a segment of the payload carried ``tun_in_error``
Taken           1    the rebuilder is emitting the packet
=============== ==== ============================================================

A data segment is matched against all keys in one cycle, and the hit gives the
write address of that segment's first word in the same cycle. A beat counts as
written only when the receive queue reports its word written to the macros.
The payload is written in full when the word that holds its last beat is
written, or, for a zero-length payload, when its one segment is accepted.

An entry is freed when its payload is written in full, unless the rebuilder
has taken it. The rebuilder takes the entry of a packet that it launches
before the payload is written in full, follows the packet through the beats
written, the written flag and the error flag of that entry, and releases it
when it launches the final word, or the CRC beat of a zero-length payload.
The entry therefore stays the packet's own for as long as the rebuilder reads
it. Written entries are freed one per cycle. An entry is picked in one cycle
and freed in the next, and the free is dropped if the rebuilder takes the
entry in the cycle of the pick. A clear of an adapter frees all of its entries
at once and drops a pending free of one of them.

Each of the 128 receive header entries has a launch record in registers beside
the header queue. It holds what the rebuilder needs in the launch cycle for a
packet whose entry may already be gone, and it is kept apart from the header
register file, whose one write port every accepted header packet takes. The
fields are given in the next table.

======= ==== ============================ ==============================================
Field   Bits Written                      Use at launch
======= ==== ============================ ==============================================
DPH     1    with the header              header packet alone, or DPH with payload
Length  11   with the header              beats, blocks and bytes of the last beat
Head    5    by the tracker, at the free  first block of a payload written in full
Error   1    by the tracker, at the free  inverted CRC-32 of a payload written in full
======= ==== ============================ ==============================================

The header register file answers two cycles after the launch, while the first
word of a payload is launched in the cycle after its header. The length is
therefore held in the record as well, because taking it from the header entry
would cost two cycles per packet and halve ``hub_out`` for payloads of 12
bytes or less. The head field holds the block within the adapter's 32, and
the adapter gives the upper two bits.

The rebuilder reads the record at the head of its candidate stream in the
launch cycle, together with a lookup of the candidate's key in the tracker, and
launches the packet as the next table shows. The read selects among the
records of a stream by its read pointer and then among the eight streams. It
starts from registers and is not pipelined, because it is no longer than the
tracker lookup beside it.

===== ====== ==================================================================
DPH   Lookup Launch
===== ====== ==================================================================
0     miss   header packet alone, released when it has left ``hub_out``
1     hit    the rebuilder takes the entry and follows it up to the final word
1     miss   payload written in full, head block and error flag from the record
===== ====== ==================================================================

The tracker does not report a hit on the entry that it frees in the same cycle.
The record written at that edge is passed straight to the rebuilder by the
receive queue, so a packet whose entry frees in its launch cycle is launched as
written in full. A clear of an adapter resets the DPH flags of its 32 records
together with its header pointers.

A DPH that finds no free entry is dropped with its expected position kept.
When an entry frees, a replay request is sent at once for each stream that
lost a DPH in this way (Snowberry-U3TA interface, section 4.3). This path is
kept for safety and must not be taken by a DPH within its credits.
``tun_in_ready`` does not depend on the tracker or the queues.

The entries needed at once follow from the order of acceptance. Each stream
(adapter and type) is accepted in order, so a stream has at most one packet
between its DPH and the end of its last segment, and an entry of a complete
packet lives only while its last words are on their way to the macros or the
rebuilder emits it. The next table counts the live entries in the cycle in
which a DPH is accepted.

==================================================== ===== ==================================
Live entry                                           Count Bound
==================================================== ===== ==================================
the arriving DPH                                     1
open packets of the seven other streams              7     one open packet per stream
closed words in the write FIFO                       6     backlog of section 3.5, each word
                                                           may end another packet
beats in realignment and write staging               2     the last beats of the units just
                                                           ahead of the DPH
packet taken by the rebuilder                        1     written in full, final word not
                                                           yet launched
Total                                                17
==================================================== ===== ==================================

The terms cannot reach their maxima together, because a backlog of six words
needs a growing last segment from every stream with no later DPH of that
stream, while each open packet needs such a DPH. The sum of 17 is therefore an
upper bound, and 32 entries leave at least 15 spare. The credits alone allow
up to 128 buffered packets (the header credits of four adapters, with
payloads of 64 bytes or less), but only the packets counted above hold an
entry.

No other transfer takes an entry. Every unit that go-back-N sends again after
a lost segment, the DPH and the segments already taken, lies behind the
expected position and is dropped as a duplicate ahead of the tracker, and the
segment that was lost continues the entry that its DPH took. A position ahead
of the expected one is dropped and answered by a replay request, and a
tunneled packet beyond the credits is dropped and counted. A clear frees every
entry of its adapter and drops that adapter's words in the write FIFO, so no
packet from before a restart holds an entry afterwards. A DPH within its
credits therefore always finds a free entry, and throughput does not depend
on ``REORDER_ENTRIES``. The testbench checks this in every run (the figure
``credited_drops``), and ``make bench-entries`` gives the same ``hub_out``
rate with 32 and 96 entries after a stall with all credits filled.

The RTL checks the rules below with immediate assertions:

* the rebuilder reads only an entry that it has taken and that is still valid,
  takes an entry at most once and releases only an entry that it holds,
* an entry is freed once, either by the rebuilder or as written in full, and
  no word is written for an entry after its payload is written in full,
* a record is written only for a header entry that holds a DPH not yet
  launched, and the rebuilder launches only header entries that hold a packet,
* a header packet launched alone is not a DPH in the header register file,
  and a DPH is launched with its payload,
* a DPH within its header credits always finds a free entry.

4 Credits and capacity
======================

The credit pools per adapter are 24 type-1 header entries, 8 type-2 header
entries and 32 data blocks of 64 bytes (Snowberry-U3TA interface, section
4.1). The queues are sized from them as the next table shows.

================= =========== ============= ====================================
Quantity          Per adapter Four adapters Storage in each direction
================= =========== ============= ====================================
Type-1 entries    24          96            header queue
Type-2 entries    8           32            header queue
Header entries    32          128           128 x 128 bits, 2 x fakeregfile_128x64
Data blocks       32          128           256 x 256 bits, 2 x fakeram_256x128
Data bytes        2048        8192          same
================= =========== ============= ====================================

Each queue holds the credits of four adapters and no more, and the static
partition backs each credit with storage in its adapter's partition. The
testbench measures the credits advertised per adapter in its credits run and
the queue capacity of both directions in its capacity run.

A data credit returns after its packet has been sent, emitted at the far
``hub_out`` and reported in a grant. With 1024-byte payloads the 32 data
credits of an adapter cover two packets, which at the adapter's 20 Gb/s share
of hub traffic last 886 cycles. The part of that loop spent in the two blocks,
with a far adapter of this design, is about 120 cycles: 69 beats of the packet
on ``tun_out``, up to 12 cycles through the far egress, up to 16 cycles of
grant spacing, up to 17 beats of a packet ahead of the grant, and a few cycles
to take the grant in. About 760 cycles (720 ns) are then left for the transport
in both directions before credit limits the rate.

5 Clocks
========

5.1 Clocks and modes
--------------------

The two clocks are asynchronous to each other and are given in the next table.

============ ============= ========== ===================================================
Clock        ``func``      ``shift``  Domain
============ ============= ========== ===================================================
``core_clk`` 0.943 ns      10 ns      datapath, control, core side of the bridge
``ring_clk`` 10 ns         10 ns      ring station, configuration registers, counter
                                      copies, ring side of the bridge
============ ============= ========== ===================================================

Setup uncertainty is 28 ps and hold uncertainty 8 ps on both clocks. The SDC
names these two clocks and the two modes ``func`` and ``shift`` and nothing
else. In ``shift`` both clocks run at 100 MHz with ``scan_en`` high.

5.2 Root clock gates
--------------------

Eleven root clock gates divide ``core_clk`` into branches, as given in the next
table. Synthesis adds finer gates below them.

================= ===== ================================================ ================================
Gate              Count Branch                                           Enable
================= ===== ================================================ ================================
Free              1     input port registers and skid buffers, timers,   tied high
                        credit manager, clock control, core side of the
                        bridge
Ingress           1     common ingress datapath, transmit queue macros   ingress active
Egress            1     common egress datapath, receive queue macros     egress active
Ingress adapter   4     per-adapter ingress state and counters           ingress work of the adapter
Egress adapter    4     per-adapter egress state and counters            egress work of the adapter
================= ===== ================================================ ================================

A direction is active in a cycle when its group was busy in either of the two
previous cycles, when a valid beat was present at ``hub_in`` or ``tun_in`` in
any of the 32 previous cycles, or when the control group has a control beat or
a clear pending. A group is busy while a pipeline stage holds a beat, a queue
or table holds an entry, a timer of the group runs, or a request to another
group is pending. The data queues write in alternate cycles of the two common
branches (Snowberry-U3TA interface, section 7.1), so these two enables do not
depend on the adapter gates.

An adapter gate opens only for its own adapter. Adapter a has work in a cycle
when an event of that cycle can load one of its registers at the next edge, or
when its registers hold a state that loads them by itself, such as a running
timer. The work of each direction is given in the next table.

========= ======================================================================
Direction Work of adapter a
========= ======================================================================
both      a clear of a decided by the credit manager, which reaches the
          adapter's registers as a pulse in the next cycle
both      a counter event of a for a counter behind the gate of that direction
ingress   a header beat of a in the ``hub_in`` port register, in a live skid
          entry, in the lookahead register or in the item register
ingress   a payload of a open in the segmenter
ingress   a grant of a with taken counts or a replay request of a issued by the
          credit manager, or a replay request of a held in the transmit queue
ingress   a header queue read for a stream of a, a segment of a not yet read by
          the read engine, or a release of a picked for its blocks
ingress   a stream of a that is ready for the scheduler, has a packet written
          and not sent, is inside a packet, has packets to release or
          outstanding, or has a rewind due, and restart discards of a still
          being counted
egress    a transfer at ``tun_in`` with ``tun_in_adapter`` equal to a
egress    a header or segment beat of a in the ``tun_in`` port register, a
          header or segment record of a, or a tracker entry or write context
          of a
egress    a candidate, open packet or final block free of a in the rebuilder,
          or a release of a at the head of its release queue
egress    a header entry of a waiting for launch, an expected position of a
          inside a payload, a replay request of a outstanding or owed, a lost
          DPH of a, and restart discards of a still being counted
========= ======================================================================

Each event of the table comes in the cycle before the edge that it loads. A
release at the head of the release queue in cycle t - 1, for example, is
registered as a local free and loads the receive queue at the edge that ends
cycle t. The enable of each adapter gate is registered from the work of its
adapter and held for one more cycle, so the gate is open in cycle t when the
adapter had work in cycle t - 1 or t - 2. The held cycle only covers the first
cycle of a state that a load has just set, before the state shows as work.
The transfer term comes from the ``tun_in`` ports, because a first beat loads
the expected position of its stream at the edge after it enters the port
register. Its path ends at the egress adapter enable registers and must meet
the transport budget of section 10.3.

Every counter event is first registered on the free branch, and the
registered increment loads the counter at the next edge. The gate that clocks
each counter and the source of its events are given in the next table.

====================== =============== ==========================================
Counter                Gate            Events from
====================== =============== ==========================================
``IG_PACKETS``         ingress adapter ingress unit
``IG_HEADER_ERRORS``   ingress adapter ingress unit
``IG_PAYLOAD_ERRORS``  ingress adapter ingress unit
``IG_DISCARDS``        ingress adapter ingress unit
``TX_REWINDS``         ingress adapter transmit queue
``EG_PACKETS``         egress adapter  rebuilder
``EG_HEC_ERRORS``      egress adapter  egress unit
``EG_DROPS``           egress adapter  egress unit
``EG_DUPLICATES``      egress adapter  egress unit
``RX_REPLAY_REQUESTS`` egress adapter  credit manager
``RESTARTS``           ingress adapter credit manager
``RESTART_DISCARDS``   ingress adapter ingress discard backlog and receive queue
                                       restart discards, summed
====================== =============== ==========================================

The configuration reaches no register behind an adapter gate outside the
work of the table. ``CONTROL``, ``RETRY_LIMIT``, ``GRANT_INTERVAL`` and
``RESTART_INTERVAL`` are used by the credit manager on the free branch, and a
change of ``CONTROL`` reaches the adapters as a clear. ``REPLAY_TIMEOUT`` is
compared with the replay timers, which run only while their gate is open. The
rewind timer of a stream takes ``REWIND_TIMEOUT`` at a clear, when a grant
moves its release position, when it rewinds, and when the scheduler picks the
stream with no packet outstanding. With nothing outstanding it holds its value
otherwise, so the configuration transfers that run continuously (section 7)
open no gate, and a first transmission still starts the timer from the
current value.

The enables of all eleven gates and their held cycles are set during reset so
that the registers behind the gates see the reset edges. Each gate is a
``u3ta_clock_gate`` with its test enable driven by ``scan_en``. Immediate
assertions on the free branch check after the first reset that no register
behind an adapter gate is due to change in a cycle whose edge the gate holds
back, and name clears, counter increments and running timers on their own.

The idle target is set for all tunnels linked, no traffic and the ring clock
running. In that state each far adapter repeats its grant every
``GRANT_INTERVAL`` cycles (512 after reset), and each grant keeps both
directions active for at least 32 cycles. In the idle run of the testbench
the four far grants arrive close together, so the common branches run for
about 8% of the idle cycles. A grant of adapter a opens the egress gate of a
for two cycles as it arrives at ``tun_in``, and the ingress gate of a for two
cycles as its counts reach the transmit queue, which is 0.4% of the idle
cycles. No other event opens an adapter gate at idle.

5.3 Clock tree
--------------

The ``core_clk`` root stands at the centre of the core, fed from the
``core_clk`` pin at the south edge, and the eleven gates are placed next to
it. All branches from the root have the same structure of one gate and its
tree, so the branches can be balanced to the same insertion delay. The skew
target is 80 ps across all ``core_clk`` sinks, the clock pins of the eight
macros included.

The port budgets count from the mean clock arrival at the port registers.
Each port register must therefore lie within the window of the sign-off
clocks check around that mean, at each corner. The ``ring_clk`` tree is small
and ungated, and runs from its pin to the ring station at the south edge.

6 Resets
========

6.1 Mechanism
-------------

``core_rst_n`` feeds a ``u3ta_reset_sync`` in the core domain and
``ring_rst_n`` one in the ring domain. The AND of both pins feeds one more in
each domain, which resets the handshake registers of the register bridge on
that side. Each synchronizer is cleared asynchronously by its input, so its
output falls at once, and its output rises at the second rising edge of its
clock after the input has risen. Registers with a reset value take it
synchronously from the synchronizer output, because no ASAP7 scan flop has an
asynchronous reset. Datapath registers without reset are qualified by valid
bits that are reset.

The stream readies and valids are registers gated by the output of a port
reset synchronizer (``u_hub_port_reset_sync``, ``u_tun_port_reset_sync``),
which is cleared asynchronously, so they fall as soon as ``core_rst_n``
falls, without a clock edge. ``ring_out_valid`` is gated in the same way by
the ring domain's synchronizer. Every register of the domain then takes its
reset value at the next edges of its clock.
After release, the block behaves as given in Snowberry-U3TA interface,
section 6. The sections below give the mechanism behind that behaviour.

6.2 Core reset alone
--------------------

All core registers are reset, the enables of the root gates are set, and the
core side of the bridge is reset. Because the AND of the pins also clears the
ring-side bridge synchronizer, the ring side of both handshakes is reset too,
and a transfer in flight is abandoned. The ring station, the configuration
registers and the counter copies keep running, so counter reads return the
last copies.

After release ``config_loaded`` is low until the configuration channel
completes a transfer, and only then do ``hub_in_ready`` and ``tun_in_ready``
rise. The ingress discards ``hub_in`` beats up to the next header packet, the
egress discards ``tun_in`` beats up to the first ``last``, and the credit
manager moves each enabled adapter from DOWN to REQUEST.

6.3 Ring reset alone
--------------------

The ring station, the configuration registers and the counter copies are
reset, and ``ring_out_valid`` is low. Both sides of the bridge are reset, and
a configuration transfer in flight is abandoned before the core has loaded it.
The core keeps the configuration of its last complete load and traffic goes
on. After release the next transfer carries the reset values into the core.
An adapter that this enables starts its restart exchange.

6.4 Both resets
---------------

Both domains and the bridge are reset. The pins may be released in either
order. The core raises its readies only after the first configuration
transfer, which needs both domains out of reset.

6.5 Minimum length
------------------

Each reset pin must be held low for at least 10 ns, one ``ring_clk`` period.
The next table gives what each reset must clear and how long it takes.

============== ================================ ==============================================
Reset          Must clear                       Takes
============== ================================ ==============================================
``core_rst_n`` core registers                   one ``core_clk`` edge after the gate enables
                                                are set, which is the second edge in reset
``core_rst_n`` core side of the bridge          one ``core_clk`` edge
``core_rst_n`` ring side of the bridge          one ``ring_clk`` edge
``ring_rst_n`` ring station and registers       one ``ring_clk`` edge
``ring_rst_n`` both sides of the bridge         one edge of each clock
============== ================================ ==============================================

A synchronizer output stays low from the fall of its input until the
second rising edge of its clock after the input rises. A register reset
synchronously therefore sees at least two edges of its clock in reset for any
pulse that clears the synchronizer, and a pulse of 10 ns gives the core domain
at least ten more. A pipeline stage clears in one edge, because its valid
bit is reset, and both handshakes of the bridge restart from their reset state.
The synchronizer flops alone would take a far shorter pulse. The minimum of
one ``ring_clk`` period makes sure that all synchronizers fed by a pin are
cleared, so a short pulse cannot reset one of them and miss another.

7 Clock-domain crossings
========================

All signals between the domains pass through ``u3ta_csr_bridge``. It has
two independent channels, each a request and acknowledge toggle handshake
with ``u3ta_sync`` synchronizers on both toggles, and data that is held stable
while a request is outstanding. The crossings are listed in the next table.

============================ ============ ========================================
Signal                       Direction    Use
============================ ============ ========================================
configuration request toggle ring to core synchronized, starts a load
configuration transfer set   ring to core qualified, 76 bits (``CONTROL``,
                                          four timers, ``RETRY_LIMIT``)
configuration acknowledge    core to ring synchronized, ends the transfer
copy request toggle          core to ring synchronized, starts a copy
copy transfer value          core to ring qualified, one 32-bit word
copy acknowledge             ring to core synchronized, ends the copy
core and ring reset pins     both         into the bridge reset synchronizers
============================ ============ ========================================

The ring side loads the transfer set one cycle before it toggles the request
and holds it until the acknowledge returns. The core loads all configuration
registers in one cycle when the synchronized request differs from its
acknowledge, and sets ``config_loaded``. Timer values of zero are taken as one
at that load. The loop takes four ``ring_clk`` cycles, so a write takes effect
in the core within six ``ring_clk`` cycles after its data word leaves
``ring_out``, inside the 12 cycles of Snowberry-U3TA interface, section 5.2.

The copy channel walks 49 words in turn, the 48 counters and then ``STATUS``
(the link states and ``config_loaded``). The core side loads the word one cycle
before it toggles the request, and the ring side walks a matching index in step.
A word takes three ``ring_clk`` cycles, so each copy is refreshed within 147
``ring_clk`` cycles, inside the 256 of the same section.

The qualified data is sampled only in the cycle in which the synchronized
request differs from the acknowledge, and it is stable from the cycle before
the toggle. Its paths are bounded in the SDC to one period of the receiving
clock, which is less than the time from its last change to its sampling.

8 Scan
======

The block has eight scan chains, from ``scan_in[k]`` to ``scan_out[k]``. Each
chain lies within one clock domain, the chains of a domain are balanced in
length, and the domains share the eight chains in proportion to their flops.
The ring domain holds about 1,800 flops, most of them in the 48 counter
copies. It takes one chain (``scan_in[7]`` to ``scan_out[7]``) and the core
domain the other seven for any core domain above about 7,800 flops. In run 04
the core domain has 17,848 scan flops in seven chains of 2,549 or 2,550, and
the ring domain 1,793 in one chain.

Flops are replaced by scan flops after the floorplan, and the chains are
stitched by location after the first global placement. The root clock gates
pass the clock while ``scan_en`` is high, and ``scan_en`` is buffered as a tree
from its pin. The reset synchronizers are not on the chains, because their
flops have an asynchronous reset and no scan twin. The flops of ``u3ta_sync``
are on the chains of their domain, and no chain ends on a first stage, so
a value captured from the other clock has a shift cycle to settle before it
reaches ``scan_out``. The macros are not on the chains.

9 Floorplan
===========

9.1 Outline
-----------

The outline is a rectangle of aspect 1.6:1, long east-west, at a starting
utilization of 53% (standard cells and macros over the core area). With the
planned areas of section 10.2 the core is about 207 um by 130 um. Signals
route on M1 to M7, and M8 and M9 carry power.

The RTL is frozen at commit 472a54e, and the outline is fixed from the area
that its synthesis gives, measured by the floorplan stage from the cells'
outlines, as the next table shows. The floorplan stage keeps this outline for
every later netlist and reports the utilization that results, and the
sign-off configuration holds the core and die sizes as goals.

===================== ==============================================
Item                  Value
===================== ==============================================
Standard cells        11,501.7 um2
Macros                6,741.5 um2
Core                  234.576 x 146.610 um (4,344 sites by 543 rows)
Core area             34,391.2 um2
Utilization           53.0%
Aspect                1.600
Die                   238.896 x 150.930 um (2.16 um margin)
===================== ==============================================

After the freeze every RTL change needs a reason from a sign-off report, a
review finding or a failing test, which its commit names. Commit 8caeec1
moved the reflected CRC byte step into the package after a code review, and
synthesis gives the same netlist, byte for byte.

9.2 Macros
----------

The ingress path runs west to east along the north half and the egress path
east to west along the south half, and each queue is placed on the path that
uses it. Each data queue is a pair of ``fakeram_256x128`` macros (16.72 um by
84 um, signal pins on the left edge on M4) placed face to face around a 20 um
channel. The channel holds the write staging, the read capture and, for the
receive queue, the byte aligner, so the 256-bit word is formed and used between
the two macros. The two register files of a header queue (8.36 um by 33.6 um)
are stacked beside their data pair, with their pins toward the unit that reads
them. The placement is given in the next table.

=============== ========================================= ========================
Queue           Position                                  Orientation
=============== ========================================= ========================
Transmit data   against the north edge, right of centre   west macro MY, east R0
Transmit header east of the transmit data pair            MY (pins east, toward
                                                          the scheduler)
Receive data    against the south edge, left of centre    west macro MY, east R0
Receive header  west of the receive data pair             R0 (pins west, toward
                                                          the rebuilder)
=============== ========================================= ========================

The macros are 84 um tall in a core of about 130 um, so the two data pairs
overlap in height by about 38 um and must stand apart east to west. The
plan puts the ingress unit and segmenter in the north-west, the credit manager
and scheduler in the north-east, the reorder tracker in the south-east and the
rebuilder in the south-west, with the ring station and the register bridge by
the ring, clock and scan pins on the south edge. The clock root gates stand at
the centre of the core.

The placer takes a region as a hard fence, which would leave no room for the
clock and repair buffers, so the units are placed without regions and follow
their connections. The next table gives the mean position of each unit's
registers in the layout of run 07, in um from the die origin. The receive
queue's pair stands at about x = 54 to 108 and the transmit queue's at about
x = 131 to 185.

==================== ================ ==================
Unit                 Plan             Placed (x, y)
==================== ================ ==================
``u_tx_queue``       north, east      (145, 81)
``u_rx_queue``       south, west      (67, 77)
``u_ingress``        north-west       (100, 131)
``u_segmenter``      north-west       (156, 110)
``u_credit_mgr``     north-east       (180, 53)
``u_reorder``        south-east       (22, 93)
``u_egress``         not given        (115, 44)
``u_rebuilder``      south-west       (22, 40)
``u_csr_bridge``     south, centre    (221, 33)
``u_counters``       not given        (222, 100)
``u_ring_station``   south, centre    (208, 23)
==================== ================ ==================

The reorder tracker sits west of the receive queue next to the rebuilder,
and the register bridge, counters and ring station at the east end of the
south pins. Setup and hold are met in this arrangement.

9.3 Pins
--------

The pins are placed by interface on the edges given in the next table.

====== ============ ======================================== =====
Edge   Half         Interface                                Pins
====== ============ ======================================== =====
West   north        ``hub_in``                               139
West   south        ``hub_out``                              139
East   north        ``tun_out``                              138
East   south        ``tun_in``                               138
South  centre       ring, clocks and resets, scan            87
North               none                                     0
====== ============ ======================================== =====

A half edge of about 65 um carries 139 pins, one every 0.47 um, which is
about ten M4 tracks. The south edge carries 66 ring pins, 4 clock and reset
pins and 17 scan pins.

9.4 Power grid
--------------

The grid is built from the layers given in the next table.

====== ========== ==========================================================
Layer  Direction  Use
====== ========== ==========================================================
M1     horizontal standard-cell rails
M2     horizontal standard-cell rails, over the M1 rails
M5     vertical   straps over the core, reaching the M4 supply pins of the
                  macros where they cross them
M6     horizontal straps over the core
M8     horizontal mesh
M9     vertical   mesh, whose straps are the block's supply pins
====== ========== ==========================================================

The static IR drop must stay within 3% of the supply on each rail. The
analysis takes the standard-cell power of the workload run and 3.0 mW for each
``fakeram_256x128`` and 1.2 mW for each ``fakeregfile_128x64`` at full rate,
16.8 mW for the eight macros. Half of that is drawn by each queue, within the
data pair and its register files, so the straps over the two data pairs carry
the densest load. The 3% is the block's share, measured from its M9 pins.

9.5 Spare cells
---------------

The block carries spare cells, so that a late functional change can be made
in metal and vias alone. They stand in groups, and every group holds the cells
of the next table.

============= ======================= ===== ==========
Function      Cell                    Count Width (um)
============= ======================= ===== ==========
Scan flop     ``SDFHx1_ASAP7_75t_L``  2     1.350
Inverter      ``INVx2_ASAP7_75t_L``   4     0.216
Buffer        ``BUFx4_ASAP7_75t_L``   2     0.378
NAND2         ``NAND2x1_ASAP7_75t_L`` 2     0.324
NOR2          ``NOR2x1_ASAP7_75t_L``  2     0.324
AND2          ``AND2x2_ASAP7_75t_L``  2     0.324
OR2           ``OR2x2_ASAP7_75t_L``   1     0.324
NAND3         ``NAND3x1_ASAP7_75t_L`` 1     0.594
NOR3          ``NOR3x1_ASAP7_75t_L``  1     0.594
AND3          ``AND3x1_ASAP7_75t_L``  1     0.324
OR3           ``OR3x1_ASAP7_75t_L``   1     0.324
AOI21         ``AOI21x1_ASAP7_75t_L`` 1     0.432
OAI21         ``OAI21x1_ASAP7_75t_L`` 1     0.432
AOI22         ``AOI22x1_ASAP7_75t_L`` 1     0.540
OAI22         ``OAI22x1_ASAP7_75t_L`` 1     0.540
XOR2          ``XOR2x2_ASAP7_75t_L``  1     0.594
AO22          ``AO22x1_ASAP7_75t_L``  2     0.486
Tie low       ``TIELOx1_ASAP7_75t_L`` 4     0.162
============= ======================= ===== ==========

A group is 30 cells (26 spares and 4 ties), 12.58 um of row and 3.40 um2. The kit has no
two-input multiplexer, so one is made from an AO22 and an inverter of the
group, with the select on A2 and, through the inverter, on B2. An XNOR is an
XOR2 followed by an inverter. The two AND2 cells also serve the reset of the
two flops (see below).

Every spare is an LVT cell. A change most often lands on a path that must
still meet the 943 ps clock at SS, and a spare cannot change its threshold
later without new base layers, so the faster LVT is taken over RVT. SLVT
leaks about nine times as much as LVT at TT in this block. Each gate has the
smallest drive that the flow allows (fractional drives are barred), and the
inverters (x2) and buffers (x4) are stronger to drive the longer wire of a
change. The XOR2 is the x2 cell because it is smaller than the x1.

The groups are inserted after the clock tree and the hold repair of shift
mode, before routing, into the rows that the placed logic left free. The
core is divided into tiles of 29.32 um, 8 columns by 5 rows, which is the
group pitch. Each tile with free rows gets one group for every 350 um2 of
the logic placed in it, clock and hold buffers included, rounded up, and at
least one. A tile of n groups is split into k by k parts, with k the square
root of n rounded up, and its groups stand at the centres of the n parts
that hold the most logic. Each cell takes the free site nearest to its
group's centre. Every placed cell (the root clock gates, clock buffers, taps
and end caps included) is taken out of the rows, and so are the macro halos.
The supply straps and the macro pin keep-outs are on M5 and above, so they
do not limit the rows.

Neither the timing-driven placement nor the clock tree sees the groups. In
release 1.3 the groups were placed and fixed before the logic, from a trial
placement without timing, with one group for every 250 um2 of trial logic.
The logic was then placed around them, and the clock tree of release 1.3
took 211 buffers more than that of release 1.2 (2,939 against 2,728), which
raised the idle power check by 0.21 mW (run 27). In trials of the tree about
150 uW of the rise came with the logic placed around the groups, and the
rest with the spare cells standing in the rows while the buffers were
placed.

In release 1.5 the placed logic is 15,330.4 um2, and 18 tiles take one
group and 22 take two. Its totals and those of release 1.3 are given in the
next table (runs 34 and 35 for release 1.5, whose final DEFs are equal, and
runs 22 and 24 for release 1.3).

================================ ====================== ======================
Item                             Release 1.5            Release 1.3
================================ ====================== ======================
Tiles                            40, 29.32 x 29.32 um   40, 29.32 x 29.32 um
Groups                           62 (18 tiles of one,   69 (11 tiles of one,
                                 22 of two)             29 of two)
Spare cells                      1,860, of which 248    2,070, of which 276
                                 ties                   ties
Spare area                       210.6 um2              234.4 um2
Share of the logic at placement  1.37% of 15,350.5 um2  1.63% of 14,352.8 um2
Share of the final cells         1.34% of 15,668 um2    1.49% of 15,708 um2
================================ ====================== ======================

Every logic cell of the final layout has a spare of each function of a
group within D = 32 um, measured between cell centres along x plus y. The
worst distance of each function is checked on the final layout by ``make
spare-distance``, which fails above D. In the final layout of release 1.3
(run 24) it is 28.6 um (INV) to 30.3 um (XOR2), and 99% of the logic cells
lie within 25.0 to 25.9 um. The farthest cells stand in the corners of the
core and by the ports, a half tile from the group centres in both
directions.

In the final layout of release 1.5 (run 34, equal to run 35's) it is 28.7 um
(INV) to 30.8 um (AOI22, OAI21 and OAI22), and 99% of the logic cells lie
within 24.4 to 25.7 um.

Every input of a spare is tied low by a tie cell of its own group, with at
most 16 inputs on a tie, and every output is left open. A tie cell keeps the
input off the supply rails, so that a change frees the pin by cutting a short
branch of an ordinary signal net. Low ties give every gate a known output and
hold a spare flop still with its clock, scan enable and data low. One kind of
tie serves every pin, so the cut is the same for each. The connections of a
spare flop are given in the next table.

======= ============ ======================================================
Pin     Base         When a change uses the flop
======= ============ ======================================================
``CLK`` tied low     the nearest leaf net of the clock tree that serves the
                     registers of the same clock branch as the changed logic
``D``   tied low     a spare AND2 of the group, whose inputs take the new
                     data and the active-low synchronized reset of the
                     domain
``SI``  tied low     stays tied, so the flop stays off the scan chains
``SE``  tied low     stays tied
``QN``  open         the changed logic
======= ============ ======================================================

The design resets synchronously, because the kit's scan flop has no reset
pin. The reset of the core domain is the output of ``u_core_reset_sync``
(``core_reset_n``), which the netlist carries as the inverted ``QN`` of
``u_core_reset_sync.stages[1]`` and its buffer tree. The ring domain takes
``ring_reset_n`` of ``u_ring_reset_sync`` in the same way. The change connects
the AND2 to the nearest net of that tree with the active-low polarity.

Every instance is named ``spare_<group>_<function>_<index>`` (ties
``spare_<group>_tie_<index>`` on nets ``spare_<group>_low_<index>``), so
that a query by prefix finds them. Every spare, flops included, every tie and
every tie net is marked dont_touch, so repair after routing never removes or
resizes them. The scan chains are stitched and ordered, and the clock tree is
built, before the groups exist, so no chain reaches a spare flop and the tree
takes none of them. The threshold swap leaves every spare as it is, the
post-route ECO fails if a spare was resized or moved, and the fill goes
around them. In release 1.3 the spare flops were left unmarked, because the
clock tree builder stops on a register that carries the mark.

10 Sizes and margins
====================

10.1 Throughput
---------------

One beat per cycle is 128 bits at 1.0604 GHz, or 135.7 Gb/s in each direction.
The four tunnels carry 80 Gb/s of USB3 traffic, and the next table adds the
encapsulation for 1024-byte payloads.

============================= ============== ===============
Per 1024-byte packet          Hub side       Tunnel side
============================= ============== ===============
Beats                         66             69
Layout                        1 header,      1 header,
                              65 payload     4 x 17 segment
USB3 bits counted             8,352          8,352
Bits per cycle at full rate   126.5          121.0
Gb/s at full rate             134.2          128.4
Cycles used for 80 Gb/s       59.6%          62.3%
============================= ============== ===============

The tunnel side limits the rate, at 128.4 Gb/s or 1.6 times the 80 Gb/s. With
``GRANT_INTERVAL`` of 15 or more, grants take at most one beat per adapter
every 16 cycles, which is 25% of ``tun_out``, and even then 12.7% of the
cycles are spare. Below 15 an idle adapter repeats its grant as often as
every 6 cycles. Replay requests are
sent only after a loss.

The testbench counts the bits of USB3 packets at the hub edge, header packets
as 16 bytes and payloads with their CRC-32, over the sustained part of the
workload run, and divides them by its cycles. The workload runs all four
adapters in both directions at once with 1024-byte bulk payloads and type-2
header packets mixed in, against a far-adapter model that returns credit. The
target is 75.5 bits per cycle in each direction, which is 80 Gb/s at
1.0604 GHz.

10.2 Core size
--------------

The core area follows from the cell and macro areas at 53% utilization, as the
next table shows.

======================== ====== ================ ===========
Item                     Count  Size (um)        Area (um2)
======================== ====== ================ ===========
``fakeram_256x128``      4      16.72 x 84.0     5,617.9
``fakeregfile_128x64``   4      8.36 x 33.6      1,123.6
Standard cells (planned)                         7,500
Total                                            14,241.5
Core at 53%                     207.4 x 129.6    26,870
======================== ====== ================ ===========

The synthesized standard-cell area of the frozen RTL is 11,501.7 um2, half as
much again as planned, so the core grows to 234.6 um by 146.6 um (34,391 um2)
at 53.0% (section 9.1). The outline stays as frozen.

The first estimate of 50,000 instances is corrected to what the design needs
at 32 tracker entries, the lowest accepted size. The next table gives the
cells and registers of each unit in the synthesized netlist of the RTL with
the tracker change of review case S5. It is written by
``scripts/size_by_unit.py``, which counts each register under its unit and
each other cell under the unit of the nearest register or macro that it
drives.

======================== ======= ========= =========================================
Unit                     Cells   Registers Main registers
======================== ======= ========= =========================================
``u_tx_queue``           23,069  5,552     next-block table, free lists, stream state
                                           and replay positions of 8 streams
``u_rx_queue``           14,998  6,006     next-block table, bitmaps, header pointers,
                                           128 launch records of 18 bits
``u_rebuilder``          10,688  1,916     launch pipeline, aligner, CRC-32
``u_counters``           6,221   1,632     event counters of the four adapters
``u_reorder``            5,408   1,193     32 entries
``u_ingress``            5,357   1,399     port registers, CRC-16 and CRC-32
``u_credit_mgr``         4,495   716       credit pools and link states
``u_csr_bridge``         3,114   1,760     configuration and counter copies
``u_egress``             2,994   935       port registers, positions, replay timers
``u_segmenter``          2,377   718       segment state of 8 streams
``u_ring_station``       1,187   159       ring frame registers
others                   1,173   25        clock control, gates, reset synchronizers,
                                           output logic
Total                    81,081  22,011
======================== ======= ========= =========================================

The planned size is therefore corrected to about 81,000 synthesized cells
and 93,000 placed instances. The layout stages add about 12,000 cells for
port and repair buffering, the clock trees and about 3,900 hold buffers.
Before the tracker change the frozen RTL gave 73,883 cells (19,868
registers) and 88,131 placed instances (run 07). The change adds the 2,304
registers of the launch records. No function is added or removed to move the
count.

10.3 Port budgets
-----------------

All input ports land in registers, and all output ports are driven from
registers. The handshake outputs are the AND of their register with the
synchronized reset (section 6.1), and every other output, ``tun_out_error``
included, leaves its register without a gate. In release 1.3.2
``tun_out_error`` was the OR of its verdict register with the AND of the
mark register, ``tun_out_last`` and the valid register of ``tun_out``
(section 2.3). The part of the period left inside the block is given in the
next table.

============= ================ =========== ===============
Interface     External budget  Uncertainty Inside the block
============= ================ =========== ===============
Hub streams   380 ps           28 ps       535 ps
Transport     500 ps           28 ps       415 ps
Ring          5 ns             28 ps       4.97 ns
============= ================ =========== ===============

Inside the block a port path is the pin wire and the logic up to the setup of
its registers, or the registers' clock-to-output, the output gates and the pin
wire into 4 fF (hub, ring, scan) or 8 fF (transport). Inputs are driven by
``BUFx4_ASAP7_75t_R``. A path from a transport input to a transport output
cannot exist, because the budgets alone take 500 + 500 + 28 = 1028 ps against
the period of 943 ps. For that reason ``tun_in_ready`` depends only on reset
and restart state, and ``tun_out_ready`` reaches registers alone: the output
registers of ``tun_out`` (``tun_out_error`` and ``out_verdict`` included)
and its skid buffer, the descriptor queue pointers, the control queue's read
pointer and count, and the credit manager's record of the grants that have
left. In release 1.3.2 the metal-only stage
timed the port paths of ``tun_out_error`` (four registers through two gates
to the pin) and of ``tun_out_ready`` to the mark register against the
transport budget (section 12.3).

10.4 Macro paths
----------------

The macros have a single typical timing view (0.7 V, 25 C), so the figures in
the next table are estimates. They use 218 ps clock-to-output and 50 ps setup
for both macro types, about 100 ps clock-to-output and 40 ps setup for a
slow-corner scan flop, and 5% OCV on the data path.

========================================= =========== ========================
Path                                      Fixed part  Left for wire and logic
========================================= =========== ========================
Egress read word into the byte aligner    218 + 40 ps about 615 ps (estimate)
Ingress read word into the 4-byte shift   218 + 40 ps about 615 ps (estimate)
Header entry into tunnel header insertion 218 + 40 ps about 615 ps (estimate)
Staging register into macro inputs        100 + 50 ps about 725 ps (estimate)
========================================= =========== ========================

The egress read path is the tightest in logic, because the word must cross
the channel from both macros and pass the aligner's byte multiplexers in the
same cycle. The macro inputs are registered in the channel right before the
macros, and their paths are short.

10.5 Power
----------

Idle standard-cell power must stay within 15% of full load at the typical
corner, measured with the testbench's idle and workload runs on the routed
netlist. Idle means all tunnels linked, no traffic and the ring clock
running (section 5.2). The figures of the release 1.2 layout are given in
the next table by clock branch, in uW, against those of release 1.1. They
come from ``make power-breakdown``, which shares every instance's power
among the branches as run 17 describes.

====================== ============= ============= ================ ================
Branch                 Idle, 1.1     Idle, 1.2     Full load, 1.1   Full load, 1.2
====================== ============= ============= ================ ================
Above the root gates   60            65            60               65
Free-running           1,546         1,448         2,932            2,894
Ingress (common)       221           207           4,764            4,704
Egress (common)        582           560           7,971            7,925
Ingress adapters (4)   606           39            4,853            3,790
Egress adapters (4)    397           28            3,390            2,549
Ring                   110           102           111              103
Ports and other        6             5             201              215
Total                  3,528         2,455         24,283           22,245
====================== ============= ============= ================ ================

Leakage is 106 uW at idle in release 1.1 and 52 uW in release 1.2, after the
threshold swap of the layout. The macros are left out. Their power comes from
a typical-only view, so every figure here is an estimate. The idle power
check sums the timer's rounded groups and gives 3.527 against 24.230 mW in
release 1.1 and 2.456 against 22.290 mW (11.0%) in release 1.2 (run 20).

11 Protocol models
==================

The link protocol and the egress pipeline are model-checked in Murphi before
the RTL of the transmit queue, credit manager, egress and reorder tracker is
written (``make model``, outside CI). Both models check ownership, data, order
and deadlock, and each counterexample becomes a testbench case.

The message model joins two adapters by lossy links in both directions, with
tags, replay, freed counts and the restart exchange. It runs at the smallest
sizes at which requests collide, and leaves out the full sizes: tags count
modulo 4, a stream has 2 header credits and the adapter 1 data block, a payload
has one segment, one adapter offers 5 packets and the other none, each link
holds 2 messages, and a timer may expire in any state in which it runs. Its
results are given in the next table.

==== ================================ ======================================= ===============================
ID   Case                             Rule taken                              Testbench case
==== ================================ ======================================= ===============================
L1   Both adapters start in REQUEST   REQUEST with a restart request clears,  two blocks back to back through
     together. One answers, stays in  sends an answer and a plain grant, and  a 20-cycle delay, with
     REQUEST and repeats its request, goes to ANSWERED, which sends plain     ``RESTART_INTERVAL`` = 4 and
     which clears the other after it  grants and no tunneled packet.          both core resets released in
     has reached RUNNING and sent                                             the same cycle
     packets. The cleared adapter
     then takes freed counts ahead
     of the packets it has sent (25
     type-1 credits against a pool
     of 24).
L2   An adapter is reset while the    On entering REQUEST an adapter ignores  the same set-up with
     far answer to its earlier        the far adapter and sends nothing for   ``RESTART_INTERVAL`` = 64, the
     request is still on the link.    one ``RESTART_INTERVAL``, which must    next answer of one block
     It takes that stale answer, and  exceed the link round trip and the far  corrupted, and a 10 ns core
     the far adapter is not cleared.  reply latency.                          reset of that block while the
                                                                              other's answer is in the delay
                                                                              line
L3   A packet on the link when its    none, but the testbench must not        packet count checks of the
     sender restarts can still be     expect the packets sent to equal those  reset runs
     delivered, so                    delivered plus ``RESTART_DISCARDS``.
     ``RESTART_DISCARDS`` can count
     a delivered packet.
==== ================================ ======================================= ===============================

The rules for L1 and L2 are part of the restart exchange of Snowberry-U3TA
interface, section 4.4, and so is the note of L3. An alternative for L2 that
needs no timing assumption, a restart number in the grant flags echoed by the
answer and by every grant, was not taken because it changes the grant format.

The message model also had to decide the cases below. The first three are
rows of the restart table.

* a plain grant in RUNNING releases the held packets and updates the credits
  (Snowberry-U3TA interface, sections 4.1 and 4.2),
* a replay request is acted on in RUNNING only and is ignored in REQUEST and
  ANSWERED, where nothing is held, and the model reaches this case,
* the plain grant that moves ANSWERED to RUNNING has its freed counts taken,
  which are zero in every reachable state,
* a replay request for a tag that is no longer held occurs in normal
  operation, and ignoring it is correct,
* a grant with both flags set is never sent,
* up to three replies (answer, plain grant, answer) can be owed at once, so the
  credit manager must hold them or merge them into the last answer and one
  pending plain grant.

The pipeline model steps the egress pipeline of section 2.2 once per core
cycle, from the ``tun_in`` port register through the header check, the
tracker match, word assembly, the write FIFO and the data macros to the
rebuilder and the ``hub_out`` register, which the hub may stall in any
cycle. Entries live as section 3.6 gives, and the rebuilder takes a packet's
state from its launch record. The model runs with 2 streams, 4 tracker
entries, 2 header entries and 2 blocks per stream, segments of 0 to 2 beats
holding at most one word, 2 packets per stream and restart, and a write FIFO
of 2 words. It leaves out payloads of more than one segment, plain header
packets, the error flag, the byte aligner and CRC-32, and DPHs beyond their
credits. A clear together with two-beat segments and two packets per stream
took 270 to 291 s of the 300 s allowed, so the clear is run at two smaller
sizes. The runs are given in the next table.

======================================== =========== ======== ======
Run                                      States      Time (s) Result
======================================== =========== ======== ======
without clear                            10,443,866  88       pass
liveness, segments of 0 to 1 beats       2,735,274   158      pass
clear, segments of 0 to 1 beats          7,996,923   80       pass
clear, one packet per stream             266,748     1        pass
======================================== =========== ======== ======

Each part of the entry lifetime is switched off in one run, which must fail
on the check given in the next table.

==== ========================================= =============================================
ID   Part switched off                         Check that fails
==== ========================================= =============================================
E1   entry of the emitted packet held until    the rebuilder follows only its own packet's
     its final word is launched (T1)           entry
E2   free at acceptance when no word is left   no packet leaves ``hub_out`` holding its entry
     (T3)
E3   state taken from the launch record (T2)   a DPH leaves ``hub_out`` with its data
E4   one of the 4 entries                      no DPH within its credits is refused
E5   a read waits for the write of its word    no word is read before it is written
==== ========================================= =============================================

At the model's sizes the 4 live entries equal its header credits, so the
check that no DPH within its credits is refused would hold there for the old
lifetime too. It shows that all four kinds of live entry occur together. The
count at the block's sizes is derived in section 3.6.

12 Metal-only change
====================

12.1 Method
-----------

A metal-only change is made on the layout of a release and keeps the RTL
and the scripts of that release, so that the main flow still builds its
layout. The base for a further change is the layout of release 1.5. The
change is a patch in ``eco/`` that is applied to a copy of the sources, and
the copy is synthesized. The metal-only stage then starts from the base
layout, which it first compares with the recorded checksums of its final
DEF and GDS, and makes the change in metal and vias only, in the steps
below.

1. The gates to add are derived from the base netlist and the changed one.
   The stage finds every net on a path from the registers whose use changed
   (the operand of the change) to the registers they reach, and a minimum
   cut of those paths nearest the operand. Each cut is then moved to load
   pins of the cut nets, or to other inputs of their loads, where the setup
   slack at SS is largest. The value that each gated pin must take when the
   change applies is found by simulation of both netlists at their
   registers, which must agree in 4,096 random vectors. Every other choice of
   values, and every gate flipped alone, must disagree.
2. Each gate goes to the nearest free spare of its function (section 9.5)
   within 60 um of its anchor cell. A gate without such a spare stops the
   stage.
3. The spares' inputs leave their tie nets, their outputs drive the gated
   pins, and only the nets whose pins changed are routed again. No cell is
   added, removed, moved or resized, and the fill stays. The stage compares
   its DEF with the base DEF and fails on any other change.
4. The result is extracted and timed as the final stage does, and the
   netlist is simulated against the changed netlist once more.

These steps gate existing paths on a cut and add no register. A change that
adds registers takes the second method, described in section 12.3.

Each revision has a sign-off configuration of its own, with the limits of
the block and a frozen table that holds the base layers, the pins, their
order and the outline of its base layout. That of release 1.3.1
(``signoff/u3ta_eco.toml``) holds those of release 1.3.

Releases 1.3.1 and 1.3.2 were made in this way on the layout of release 1.3,
and sections 12.2 and 12.3 are their record. Releases 1.4 and 1.5 have both
changes in their RTL and are full-layer releases, with the outline, pins,
pin order and macro places of release 1.3. Releases 1.3.1 and 1.3.2 are built from commit
2a8c160 in a git worktree of their own. ``make release-1.3.2`` builds
release 1.3.2 there, on the layouts of releases 1.3 and 1.3.1, and checks the
three final layouts against ``eco/base.sha256``, ``eco/eco1.sha256`` and
``eco/eco2.sha256``.

12.2 Release 1.3.1
------------------

Release 1.3.1 gives a ``RETRY_LIMIT`` of zero the meaning that an adapter is
never restarted for its retries (Snowberry-U3TA interface, section 4.3), and
release 1.4 has the change in its RTL. In
``u3ta_credit_mgr`` the restart for retries takes the further term that the
core copy of the limit is not zero. The reference model of the testbench and the
protocol models of section 11 hold no retry limit (the link model's restart
is a fault that may come at any time), so they stay as they are. The operand
is the eight registers of ``u_csr_bridge.retry_limit``, whose cone reaches 466 register bits of the
credit manager and the clock control through 686 nets. The minimum cut is
four nets on paths with 29.8 to 30.7 ps of setup slack at SS, so each gate
was moved to load pins with over 320 ps. The zero test is made of three
NAND gates over the registers' inverted outputs and a NOR3 and an OR3, and
four AND2 and OR2 gates apply it. The spares used are given in the next
table.

=================== ======== ========= ========== =============== =========== =========
Spare               Function x (um)    y (um)     Gated pins      Setup SS    Hold FF
=================== ======== ========= ========== =============== =========== =========
spare_21_and2_1     AND2     142.24    53.32      2 of one cell   279.9 ps    128.4 ps
spare_21_or2_0      OR2      141.43    54.41      1               231.8 ps    135.2 ps
spare_21_and2_0     AND2     142.24    53.59      1               261.4 ps    120.0 ps
spare_07_or2_0      OR2      141.75    24.71      1               272.9 ps    129.9 ps
spare_07_nand3_0    NAND3    140.43    24.17      zero test       231.8 ps    137.2 ps
spare_21_nand3_0    NAND3    141.40    52.52      zero test       239.7 ps    135.5 ps
spare_07_nand2_1    NAND2    140.94    24.44      zero test       238.5 ps    134.0 ps
spare_07_nor3_0     NOR3     140.91    24.71      zero test       231.8 ps    134.0 ps
spare_21_or3_0      OR3      140.56    53.59      zero test       261.4 ps    134.5 ps
=================== ======== ========= ========== =============== =========== =========

Nine of the 1,656 free spares are used, each within 16.1 um of its anchor.
Nine nets are added and 16 are routed again: the eight outputs of the limit
registers, the four gated nets and four tie nets of the two groups. The
flow's worst slack stays at +23.6 ps of setup at SS and +10.1 ps of hold at
FF, and the cut drivers' own paths lose at most 1.8 ps.

12.3 Release 1.3.2
------------------

Release 1.3.2 raises ``tun_out_error`` on the last beat of a segment cut by
a clear of its adapter and on every credit grant and replay request (section
2.3), and release 1.4 has the change in its RTL. Its patch goes on the
patched sources of release 1.3.1, and the change is made in metal and vias
on the layout of release 1.3.1, which the stage first compares with the
recorded checksums of its final DEF and GDS (``eco/eco1.sha256``). The
change adds four registers, which no cut of existing paths can give, so the
stage takes their logic whole from the resynthesized netlist and builds it
from spare cells, in the steps below.

1. The cones of the new registers (``queue_cut[0]`` to ``queue_cut[2]`` and
   ``tun_out_mark`` of ``u_tx_queue``) and of the port ``tun_out_error`` are
   traced in the resynthesized netlist, through buffers and inverters, down
   to their leaves. A leaf is a new register, the port ``tun_out_ready`` or
   a register of release 1.3.1's routed netlist, which is matched by its
   instance name. A cone that reaches any other register stops the stage,
   and so do new registers behind other clock gates than ``queue_out`` and
   ``queue_count`` of the transmit queue.
2. Each logic cell of the cones becomes a function of its leaves and is
   mapped onto the spare types. A node of two terms of at most two literals
   takes one AO22, AOI or OAI cell, and any other node two levels of AND and
   OR gates of up to three inputs, whose polarities are chosen to need the
   fewest inverters. A node that reads a signal in both polarities, such as
   the select of the cleared adapter by the adapter field of a slot, is
   covered by the prime implicants of its function and of its complement.
   The mapped gates are simulated against the cones of the resynthesized
   netlist over random leaf values and must agree in all 4,096 vectors.
3. An existing signal is read through a tap cell, a spare buffer or inverter
   placed next to its net in the base or one of its buffered copies, so
   that the base net takes one short branch and the long wires hang on the
   spare. The copy nearest to the tap cell with the setup slack needed is
   taken, else the one with the most slack. Each polarity that the gates
   read has a tap cell of its own.
4. Each new register takes a spare flop, which stores the register's value,
   so that the equivalence check pairs the two, and gives the complement at
   QN. The flop is clocked from the nearest leaf net of the clock tree among
   those of ``queue_out`` and ``queue_count``. It has no reset, because the
   registers have none (section 2.3), so the reset AND2 of its group is not
   needed.
5. ``tun_out_ready`` reaches the enable of ``tun_out_mark``. A path from an
   input port has no clock-to-output to cover hold, so three spare buffers
   follow its tap. Without them the path missed hold at FF by 23 ps.
6. The port gate stands between the verdict register and the output buffer
   of ``tun_out_error``. An OR3 takes the complements of ``tun_out_mark``,
   ``tun_out_last`` and the valid register of ``tun_out``, a NAND2 joins it
   with the complement of the verdict register, and the input of the output
   buffer is moved to the NAND2. These two gates read the base nets without
   tap cells, so that the port path gains no stage besides them.
7. Each cell is placed where its connected pins are and takes the nearest
   free spare of its function within 60 um, the flops first, then the port
   gates, the tap cells by their taps and the rest. The spares of release
   1.3.1 are not free. A cell with no spare in reach stops the stage before
   a plan is written, which a case of the stage shows with a reach of 1 um.
8. The spares' pins leave their tie nets, and only the nets whose pins
   changed are routed again. The result is extracted and timed as the final
   stage does. The stage fails on a negative slack in the block and on a
   path through the spares below the flow's margins of 30 ps of setup at SS
   and 10 ps of hold at FF.
9. The DEF is compared with the final DEF of release 1.3 and must show no
   cell added, removed, moved or resized. The routed netlist is then
   simulated against the resynthesized netlist from random register, macro
   and input values, and the next value of every register and of every
   output port but the scan outputs must agree in 4,096 vectors. The case
   ``eco2_gate_swapped`` gives this check a layout whose port gate has the
   opposite polarity, which must fail.

The figures below are those of the metal-only stage in the work tree at
commit 55d28a8. Run 28 built the same DEF and GDS in a clean clone. The cones hold 67 cells
of the resynthesized netlist, 39 of them logic, over 30 leaves. These are
the four new registers, ``tun_out_ready`` and 25 registers of release 1.3.1
(the four clear pulses of the credit manager, the adapter field, segment bit
and raw bit of the three descriptor slots, the write and output pointers and
the count of the descriptor queue, and the verdict, last and valid registers
of ``tun_out``). The spares used are given by kind in the next table, with
the worst slack of the paths through their outputs.

=========================== ======================== ===== ========== ==========
Kind                        Cell                     Count Setup SS   Hold FF
=========================== ======================== ===== ========== ==========
New register                ``SDFHx1_ASAP7_75t_L``   4     115.8 ps   35.6 ps
Cone logic                  ``AO22x1_ASAP7_75t_L``   19    186.4 ps   113.0 ps
Cone logic                  ``NAND2x1_ASAP7_75t_L``  15    186.4 ps   50.8 ps
Cone logic                  ``AND2x2_ASAP7_75t_L``   6     91.9 ps    66.6 ps
Cone logic                  ``AND3x1_ASAP7_75t_L``   6     186.4 ps   50.8 ps
Cone logic                  ``NAND3x1_ASAP7_75t_L``  4     362.2 ps   105.3 ps
Cone logic                  ``OR2x2_ASAP7_75t_L``    4     485.8 ps   116.0 ps
Cone logic                  ``NOR2x1_ASAP7_75t_L``   1     362.2 ps   162.1 ps
Cone logic                  ``OAI22x1_ASAP7_75t_L``  1     91.9 ps    35.6 ps
Inverter of a gate or flop  ``INVx2_ASAP7_75t_L``    3     91.9 ps    70.9 ps
Port gate                   ``OR3x1_ASAP7_75t_L``    1     49.4 ps    58.0 ps
Port gate                   ``NAND2x1_ASAP7_75t_L``  1     49.4 ps    49.1 ps
Tap cell                    ``BUFx4_ASAP7_75t_L``    17    186.4 ps   59.6 ps
Tap cell                    ``INVx2_ASAP7_75t_L``    17    91.9 ps    66.6 ps
Hold delay of the port tap  ``BUFx4_ASAP7_75t_L``    3     91.9 ps    66.6 ps
All                                                  102   49.4 ps    35.6 ps
=========================== ======================== ===== ========== ==========

The 102 spares are taken from the 1,716 free spares of the functions that
the map uses (every kind but the XOR2), each within 35.9 um of the place
found for it. The worst setup through the spares is on the port path, and
the worst hold on the path from the mark register through the OAI22 back to
its own input. The port path of ``tun_out_error`` has +49.4 ps of setup at
SS and +49.1 ps of hold at FF, against its external budget of 500 ps
(section 10.3). At SS the worst setup slack of the block falls from the
release 1.3.1 figure of +23.6 ps to +7.9 ps, at
``u_tx_queue.tun_out_data[121]``, and its worst hold slack at FF stays at
the same +10.1 ps.

The stage adds 102 nets and lays new wires on 169. Against the DEF of release
1.3 no cell is added, removed, resized or moved, 111 nets are added (those of
both changes) and 95 are routed again. Twelve of these are nets that neither
change touches, which the router moved aside and the comparison allows. The
routed netlist matched the resynthesized one at 22,027 registers and 310
ports in 4,096 vectors.

The sign-off configuration of the revision (``signoff/u3ta_eco2.toml``) holds
the frozen table of section 12.1 against the layout of release 1.3. Its
reference for the equivalence check is not the resynthesized netlist, because
a fresh synthesis also restructures unchanged logic, which the checker then
cannot always prove against the layout. The reference takes release 1.3's
synthesis and replaces the registers of the changed units
(``u_credit_mgr`` and ``u_tx_queue``), and the points that read them and
differ in structure, with their cones from the resynthesis. The result must
equal the resynthesized netlist at every point, and was proved equal at all
45,528 points, with none different or left unproved.
