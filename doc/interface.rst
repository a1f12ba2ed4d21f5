.. ----------------------------------------------------------------------------
.. interface.rst
.. Ports, formats, protocol and registers of u3ta
.. ----------------------------------------------------------------------------

==============================
Snowberry-U3TA interface
==============================

The block ``u3ta`` joins the dock's internal USB3 hub to the USB4 router's
transport. It serves four adapters (adapter 0 upstream-facing, adapters 1 to 3
downstream-facing) over two 128-bit streams on each side. This document gives
everything that can be seen at the ports and the registers, to the level that a
testbench or a reference model needs.

1 Ports
=======

All stream ports are synchronous to ``core_clk``. The ring ports are
synchronous to ``ring_clk``. The table lists every port of the top module.

======================== ===== ===== =============================================
Port                     Dir   Width Function
======================== ===== ===== =============================================
``core_clk``             in    1     core clock, 943 ps
``core_rst_n``           in    1     core reset, active low, asynchronous assert
``ring_clk``             in    1     register ring clock, 10 ns
``ring_rst_n``           in    1     ring reset, active low, asynchronous assert
``hub_in_valid``         in    1     hub to block beat valid
``hub_in_ready``         out   1     block can take a beat
``hub_in_data``          in    128   beat data, byte k on bits 8k+7 to 8k
``hub_in_adapter``       in    2     adapter of the packet
``hub_in_last``          in    1     last beat of the packet
``hub_in_bytes``         in    4     valid bytes of the last beat, 0 means 16
``hub_in_header``        in    1     beat is a header packet
``hub_in_periodic``      in    1     packet is type-2 (periodic) traffic
``hub_out_*``            out   ...   same fields as ``hub_in_*``, block to hub
``hub_out_ready``        in    1     hub can take a beat
``tun_out_valid``        out   1     block to transport beat valid
``tun_out_ready``        in    1     transport can take a beat
``tun_out_data``         out   128   beat data
``tun_out_adapter``      out   2     adapter of the tunneled packet
``tun_out_last``         out   1     last beat of the tunneled packet
``tun_out_bytes``        out   4     valid bytes of the last beat, 0 means 16
``tun_out_error``        out   1     error mark (section 3.5)
``tun_in_*``             in    ...   same fields as ``tun_out_*``, transport to block
``tun_in_ready``         out   1     block can take a beat
``ring_in_valid``        in    1     ring word valid
``ring_in_data``         in    32    ring word
``ring_out_valid``       out   1     ring word valid
``ring_out_data``        out   32    ring word
``scan_en``              in    1     scan shift enable
``scan_in``              in    8     scan chain inputs
``scan_out``             out   8     scan chain outputs
======================== ===== ===== =============================================

A transfer takes place in a cycle where valid and ready are both high. The
fields of a beat are meaningful only in such a cycle. On ``bytes``, ``last``,
``header`` and ``periodic`` of non-last beats the sender drives the value of
the packet, and the receiver ignores ``bytes``. Every output is driven from
a register, and no output has a path from an input, so ``hub_in_ready`` and
``tun_in_ready`` do not depend on the valid or data inputs of the same cycle.
The handshake outputs pass one gate with their reset, so they also fall with
their reset pin (section 6.3). ``tun_out_error`` is driven from a register
of its own, like the other ``tun_out`` fields.

2 Hub-side packets
==================

2.1 Format
----------

A hub-side packet is a contiguous run of beats of one adapter, ended by
``last``. Two kinds of packet exist.

* A header packet is one beat with ``header`` high. Bytes 0 to 11 hold the
  USB3 header (three little-endian 32-bit words), bytes 12 and 13 the CRC-16
  (low byte first) and bytes 14 and 15 the link control word.
* A data payload has ``header`` low. It carries n payload bytes followed by
  the 4-byte CRC-32 (low byte first), in ceil((n + 4) / 16) beats.

``periodic`` is the type of the packet: low for type-1 (asynchronous), high
for type-2 (periodic). A payload takes the type and adapter of its data packet
header and its own ``periodic`` is ignored.

A header packet is a data packet header (DPH) when the Type field of its first
word (bits 4 to 0 of byte 0) is 8. The data length n of a DPH is bits 31 to 16
of its second word (bytes 6 and 7, little-endian). Any other header packet has
no payload. The payload of a DPH is the next packet on ``hub_in``.

2.2 Checks
----------

The two CRCs are those of USB3. With the parameters of the usual CRC
catalogue they are given below, with the check value over the ASCII string
``123456789``.

======== ===== ============ ======== ===== ====== ========== ==========
CRC      Width Polynomial   Init     RefIn RefOut XorOut     Check
======== ===== ============ ======== ===== ====== ========== ==========
CRC-16   16    0x100B       0xFFFF   true  true   0xFFFF     0x0A3D
CRC-32   32    0x04C11DB7   all ones true  true   all ones   0xCBF43926
HEC      8     0x07         0x00     false false  0x00       0xF4
======== ===== ============ ======== ===== ====== ========== ==========

CRC-16 covers bytes 0 to 11 of a header packet. CRC-32 covers the n payload
bytes. The link control word is not checked and is not tunneled.

The ingress applies these rules, in this order.

1. A header packet with a failed CRC-16, or a DPH with a data length above
   1024, is dropped and counted (``IG_HEADER_ERRORS``). It takes no tag,
   entry or credit. A payload that follows it is discarded, up to the next
   header packet, and is not counted.
2. A payload whose CRC-32 fails is forwarded and marked as errored.
3. A payload shorter than the data length is padded with zero bytes to the
   data length, and a longer one is cut to it. Both are marked as errored.
   The last four bytes of the payload packet are taken as its CRC-32 in every
   case. A payload packet of fewer than four bytes counts as zero payload
   bytes.
4. If the packet that follows a DPH is a header packet, the DPH's payload is
   taken as empty under rule 3 (padded and marked), and the header packet is
   then processed as usual.
5. A data payload that follows no DPH is discarded and counted
   (``IG_DISCARDS``).
6. A packet of an adapter that is not running (section 4.4) when its header
   leaves the ingress skid buffer is discarded and counted (``IG_DISCARDS``).

A payload marked as errored leaves the far rebuilder with an inverted CRC-32,
so the hub on the other side sees the error.

2.3 Output at hub_out
---------------------

``hub_out`` carries the same format. A header packet leaves with its CRC-16
regenerated over bytes 0 to 11 and the link control word driven as zero. A
payload leaves with n bytes (the data length of its DPH) and a regenerated
CRC-32, inverted when the packet is marked as errored. A DPH is followed at
once by its payload, with no other packet in between. ``hub_out_header``,
``hub_out_periodic`` and ``hub_out_adapter`` give the kind, type and adapter.
``hub_out_bytes`` is 0 on every beat but the last.

Packets of one adapter and type leave ``hub_out`` in the order in which they
entered the far adapter's ``hub_in``. The order between different adapters or
types is free.

3 Tunneled packets
==================

3.1 Tunnel header
-----------------

Every tunneled packet starts on a beat boundary. Bytes 0 to 3 of its first
beat hold the tunnel header, a 32-bit little-endian word with the fields
below.

======= ====== ==================================================
Field   Bits   Meaning
======= ====== ==================================================
kind    1:0    0 header packet, 1 data segment, 2 credit grant,
               3 replay request
type    2      0 type-1, 1 type-2
tag     10:3   packet number, counted per adapter and type
unit    13:11  0 for the header packet, 1 to 4 for data segments
last    14     last segment of the payload
length  23:15  payload bytes in this tunneled packet
HEC     31:24  CRC-8 over the adapter and bits 23 to 0
======= ====== ==================================================

The HEC is the CRC-8 of section 2.2 over four bytes, in this order: the
adapter number (0 to 3) as a byte, then header bytes 0, 1 and 2. The adapter
is carried in ``tun_*_adapter`` and not in the beat.

3.2 Header packet and data segments
-----------------------------------

A tunneled header packet is one beat: kind 0, unit 0, last 1, length 12, and
the 12 header bytes in bytes 4 to 15. Its CRC-16 and link control word are not
carried.

The payload of a DPH with data length n is carried in
s = max(1, ceil(n / 256)) data segments with units 1 to s and the tag of the
DPH. Every segment but the last holds 256 bytes, and the last holds the rest
(0 for n = 0). The last segment has ``last`` set. A segment of length L takes
ceil((4 + L) / 16) beats, with its payload from byte 4 of the first beat, and
``tun_*_bytes`` on its last beat is (4 + L) mod 16. The CRC-32 is not carried.

Tags count from 0 after each restart, per adapter and type, and wrap at 256.
A header packet and the segments of its payload share one tag, and the next
header packet of that adapter and type takes the next tag.

3.3 Credit grant
----------------

A credit grant is one beat of kind 2 with type, tag, unit, last and length at
zero. Its body follows in bytes 4 to 9, and bytes 10 to 15 are zero.

===== ==================================================================
Byte  Content
===== ==================================================================
4     type-1 header entries freed since the restart, modulo 256
5     type-2 header entries freed since the restart, modulo 256
6, 7  data blocks freed since the restart, modulo 65536, low byte first
8     flags: bit 0 restart request, bit 1 restart answer, others zero
9     CRC-8 of section 2.2 over the adapter byte and bytes 4 to 8
===== ==================================================================

The counts are cumulative, so a lost grant is repaired by the next one. A
grant with a failed body CRC is dropped and counted like a failed HEC.
``tun_out_bytes`` is 0 on a grant and on a replay request. The block ignores
``tun_in_bytes`` and takes the bytes of a last beat from the length field.

3.4 Replay request
------------------

A replay request is one beat of kind 3. Its type, tag and unit name the
position that the sender expects, and last and length are zero. Bytes 4 to 15
are zero.

3.5 Error mark
--------------

``tun_out_error`` is high in three cases:

* on the last beat of the last segment of a payload that is marked as errored
  (section 2.2),
* on the last beat of a data segment that was cut by a clear of its adapter,
  as given below,
* on every credit grant and replay request, for the core reset case given at
  the end of this section.

It is low on header packets and on every other beat of a data segment. The
second and third cases are new in release 1.3.2, and release 1.4 has them in
its RTL.

The receiver marks a packet as errored when ``tun_in_error`` is high on the
last beat of any of its segments, and ends its payload at ``hub_out`` with an
inverted CRC-32. The last beat of a segment is the beat that completes the
beat count of its length (section 3.2). The receiver ignores ``tun_in_error``
on header packets, grants and replay requests, and so do the receivers of
every earlier release, so the mark on grants and replay requests changes
neither their handling nor a counter. The transport must carry the mark to
the far ``tun_in_error`` with its beat, for every kind of packet.

Outside a transfer the port carries no beat, but its value is still defined.
While ``tun_out`` is stalled it holds the value of the beat on the port. Once
a beat has been taken and no other follows, the port shows the payload
verdict of that beat alone (the first case above), without the mark of a cut
segment, grant or replay request, and keeps it until the next beat is loaded.
From the second ``core_clk`` edge of a core reset it is low until the first
beat, and before that edge it can still show its register while
``tun_out_valid`` is already low. The mark is loaded with each beat into one
output register, and the verdict alone once the beat has left.

A clear of an adapter (a restart or a disable, section 4.4) lasts one cycle,
the cycle after its cause is taken, and a new link state holds from that
cycle. Of the packets of that adapter that have been picked for ``tun_out``
(at most three), a segment of which a beat was loaded on ``tun_out`` in the
cycle of the clear or before is still sent in full, but words of its payload
that were not yet written, and the verdict of the payload's last segment,
can be missing. Such a segment, whether it is the first, a middle or the last
segment of its payload, carries ``tun_out_error`` on its own last beat when
that beat is loaded after the cycle of the clear. This holds whether or not a
word or the verdict was missing, so a good payload can also leave marked. A
segment whose last beat was loaded in the cycle of the clear or before had
been written in full and had its verdict, and leaves as it is. The other
picked segments and header packets of the adapter, of which no beat was
loaded by the cycle of the clear, are dropped and never leave ``tun_out``.
In release 1.5 and earlier they were sent, the segments marked, and in
release 1.3.1 and earlier a cut segment left without the mark, so a far
adapter still running delivered its payload with wrong data and a good
CRC-32.

A beat loaded on ``tun_out`` in cycle c is first valid there in cycle c + 1.
A restart request of the far adapter that is taken at ``tun_in`` in cycle T
clears the adapter in cycle T + 3. A segment of that adapter whose last beat
is first valid at ``tun_out`` in cycle T + 5 or later, before the link runs
again, therefore carries the mark, and one whose last beat is first valid in
cycle T + 4 or earlier does not. A picked packet of the adapter whose first
beat would be first valid in cycle T + 5 or later is dropped. The cycle of a
clear by a disable or by ``RETRY_LIMIT`` cannot be seen at the ports. The
outcome of each meeting is given in the next table.

====================================== ============================================
Meeting                                Picked packet of the cleared adapter
====================================== ============================================
clear while the segment or header      dropped, it never leaves ``tun_out``
packet waits to be sent, with no beat
loaded
clear while a beat before its last is  marked on its last beat
on ``tun_out``
clear in the cycle in which its last   not marked, its verdict is taken as usual
beat is loaded on ``tun_out``
clear while its last beat is on        not marked
``tun_out``, taken or stalled
clear while ``tun_out`` is stalled on  marked on its last beat, which is loaded
a beat before its last                 after the stall
clear of another adapter while the     not marked, it waits for its own words and
segment is on ``tun_out``              verdict as usual
clears of two adapters in one cycle    each adapter's segments as for its own
                                       clear alone
clear while the payload's last segment marked, also when the payload was good,
waits for its CRC-32 verdict, up to    because the last beat cannot be loaded
and including the cycle in which the   before the cycle after the verdict, or
verdict is taken                       dropped when no beat of it was loaded
disable and restart for                one clear, the adapter goes to DOWN, with
``RETRY_LIMIT`` in one cycle           the outcome of a single clear
disable in the cycle after a restart   two clears, the first marks or drops,
for ``RETRY_LIMIT``                    the second finds no further packet of
                                       the adapter
core reset while a segment is on       the segment is cut short, without
``tun_out``                            ``last`` and without the mark, and the
                                       grants that follow carry the mark
====================================== ============================================

A segment of 12 bytes or fewer, a zero-length one included, is a single beat,
so it is either dropped or sent with its verdict alone.

A far adapter in ANSWERED or RUNNING checks a marked segment like any other
(section 4.3), so it takes the segment only at its expected position and
drops it otherwise. When it takes the segment, the payload leaves its
``hub_out`` with an inverted CRC-32. A far adapter in REQUEST or DOWN
discards the segment, which is the case when the clear was caused by the far
adapter's own restart request. No counter of the far adapter shows the mark,
and its ``EG_PACKETS`` counts the DPH as usual. The sending adapter counts
the packet in ``RESTART_DISCARDS``, as it counts every packet held at a
clear, and not in ``IG_PAYLOAD_ERRORS``. When the segments after a cut one
were never sent, the payload stays open at the far ``hub_out`` until the far
adapter is cleared, and it is then ended with an inverted CRC-32 (section
4.4). The same holds when a later segment was dropped at the clear. While
the payload stays open, the far ``hub_out`` carries no packet of any
adapter. A disable sends no restart request, so the far adapter is then
cleared by the next enable of this adapter or by its own restart after
``RETRY_LIMIT`` retries, which takes about ``RETRY_LIMIT`` times
``REPLAY_TIMEOUT`` cycles and never comes under a limit of zero. The mark
protects the segments that a block of release 1.3.2 or later
sends, whatever the release of the far block. A block of release 1.3.1 or
earlier sends cut segments without it.

A core reset lowers ``tun_out_valid`` at once (section 6.3), so a segment on
``tun_out`` is cut short, and the far receiver gets neither its last beat nor
the mark. A far receiver that has accepted the segment takes as many beats as
its length gives, so it takes the next beats on the link as the rest of the
segment. Until the far block has taken a grant of this block after the
reset, this block sends credit grants alone, and from release 1.3.2 each of
them carries the mark. The beat that completes the segment is therefore
marked, and the payload leaves the far ``hub_out`` with an inverted CRC-32.
The grants taken in this way are lost, and the restart request is repeated
after ``RESTART_INTERVAL``. A block of release 1.3.1 or earlier sends these
grants without the mark, and when the cut segment was the last of its
payload, the far adapter delivers the payload with the grant beats in place
of its data and a good CRC-32.

4 Flow control, replay and restart
==================================

4.1 Credits
-----------

Credits are kept per adapter and per type for each direction. The figures are
fixed.

=================== ======= =============== ==============
Pool (per adapter)  Credits Unit            Four adapters
=================== ======= =============== ==============
Type-1 header       24      header entry    96 entries
Type-2 header       8       header entry    32 entries
Data                32      64-byte block   8 KB
=================== ======= =============== ==============

A header packet needs one header credit of its type. A DPH also needs
ceil(n / 64) data credits for its payload (none for n = 0). A packet is sent
only when all its credits are available. Credits are consumed at the first
transmission and never at a resend. The receiver frees a header entry, with
the data blocks of its payload, when the packet has left ``hub_out`` or has
been discarded. It reports the freed counts in credit grants. The available
credits of a pool are its size less the packets sent and not yet freed.

A grant is sent for an adapter when its freed counts have changed, at most
once every 16 cycles for that adapter, and otherwise repeated
``GRANT_INTERVAL`` + 1 cycles after the last grant of the adapter left
``tun_out``, and at least 6 cycles after it.

Credit grants and replay requests leave on ``tun_out`` with priority over
tunneled packets, between two tunneled packets. Each waits at most for the
rest of the packet that has started on ``tun_out``, which can itself wait
for its payload's words or verdict, and never for a picked segment that has
not started. This holds after a clear as well, because the cleared adapter's
picked packets that have not started are dropped (section 3.5).

4.2 Release
-----------

The receiver frees header entries in order per adapter and type, so a freed
count names the packets that were delivered. The transmitter holds every
packet until a grant shows it freed, and then releases its header entry and
data blocks. The packets that a grant releases are those whose tags lie
between the previous freed count and the new one.

4.3 Expected position and replay
--------------------------------

The receiver expects one position (tag, unit) per adapter and type: (0, 0)
after a restart, then each unit of the packet in turn, then unit 0 of the next
tag. It acts on a tunneled packet as follows.

* The expected position is accepted and the position advances.
* A position behind it is a duplicate and is dropped silently (counted in
  ``EG_DUPLICATES``). Behind means a tag between 1 and 127 below the expected
  one, modulo 256, or the expected tag with a lower unit.
* A position ahead of it is dropped (``EG_DROPS``). The first one after
  progress is answered by one replay request for the expected position, which
  the replay timer repeats.
* A failed HEC drops the packet (``EG_HEC_ERRORS``). The replay timer of a
  started stream runs on from its last progress.
* A header packet or segment beyond the receiver's free header entries or data
  blocks for that adapter, and a DPH that finds no free reorder tracker entry,
  is dropped (``EG_DROPS``). The expected position stays, so the packet is
  fetched again by replay. When a tracker entry frees, a replay request is
  sent at once for each stream that lost a DPH for want of one.

A tunneled packet that the receiver does not take ends at its beat with
``tun_in_last`` high. An accepted segment takes the beats its length gives.

A stream is started when its expected unit is not 0. While a stream is
started, and after a drop that sent a replay request, a timer runs. It sends
another replay request for the expected position after ``REPLAY_TIMEOUT``
cycles without progress, and repeats until the position arrives.

On a replay request the transmitter rewinds that stream to unit 0 of the
requested tag, provided the packet is still held, and otherwise ignores the
request. A grant taken after the request that releases the packet moves the
stream on to its oldest held packet, which is sent again from unit 0. A segment already on ``tun_out`` is finished first. Resent units
that the receiver has already taken are dropped there as duplicates. The
transmitter also rewinds a stream to its oldest held packet when packets are
outstanding and the freed counts have not moved for ``REWIND_TIMEOUT``
cycles.

Each adapter counts its retries since its last progress. A retry is a replay
request that the adapter sends or a rewind of its transmitter. The
transmitter rewinds at most one stream of an adapter in a cycle, and a
second rewind waits for the next cycle, so at most two retries fall in one
cycle and both count. Progress is a position accepted by the adapter's
receiver or a packet released by its transmitter, and it sets the count to
the retries of that cycle alone. The count stops at 255 and returns to zero
whenever the adapter is cleared (section 4.4). When a retry brings the count
to ``RETRY_LIMIT`` or above while the adapter is in ANSWERED or RUNNING, the
block restarts that adapter (section 4.4). The rewind that reaches the limit
sends nothing again.

From release 1.3.1 on, a ``RETRY_LIMIT`` of zero turns this restart off.
Replay requests and rewinds then go on until progress is made, and the
retries change neither the link state nor ``RESTARTS``. A far restart
request, a disable or a reset still clears the adapter as before. A link
that does not recover under zero keeps its payload open at ``hub_out``, or
its packet at the head of the hub stream, and so holds those for all four
adapters until the adapter is disabled or the core is reset. Such a link
shows as rising ``RX_REPLAY_REQUESTS`` or ``TX_REWINDS`` with
``EG_PACKETS`` flat, while ``STATUS`` still reads RUNNING. In release 1.3
and earlier a zero restarts the adapter at its first retry.

``REPLAY_TIMEOUT`` must exceed the round trip of the link plus the time that
the far transmitter takes to resend the longest packet from its unit 0, and
``REWIND_TIMEOUT`` must exceed the round trip plus the far receiver's
``GRANT_INTERVAL`` and the longest pause of the far hub inside a payload,
because a grant waits for a segment that has started on ``tun_out``.
Shorter values can repeat a retry before the lost unit has been sent again,
and under zero such a link may never recover. The reset values meet both
bounds for the router.

The count goes on under every value, zero included, and the core's copy of
``RETRY_LIMIT`` is compared with the count already reached. A disable of
the adapter comes first in a cycle, then a restart request or answer that is
taken, then the restart for retries, and the count is zero after every
clear. The outcomes where a change of the value meets the count are given
in the next table.

==================================== ===========================================
Event                                Outcome
==================================== ===========================================
zero written while retries are       no restart for retries from the first retry
counted                              compared with zero, and the count goes on
                                     and stops at 255
non-zero value written below the     restart at the next retry compared with the
count already reached                new value
retry in the cycle in which the      compared with the value held before that
core loads a new value               load
ring reset                           the core loads 16 (section 6.2), so an
                                     adapter whose count has reached 16 restarts
                                     at its next retry compared with 16
core reset                           every count returns to zero, and no adapter
                                     leaves DOWN before the core has loaded the
                                     ring register's value, zero included
                                     (section 6.1)
==================================== ===========================================

Seen from the ring, the core changes over to a written value once, in one
cycle between the entry of the data word at ``ring_in`` and 12 ``ring_clk``
cycles after the frame leaves ``ring_out`` (section 5.2).

4.4 Restart exchange
--------------------

After the core reset, and after an adapter is enabled in ``CONTROL``, each
enabled adapter restarts its link with the far adapter. The exchange resets
tags, expected positions and freed counts at both ends. Each adapter is in one
of four link states.

======== ===== ============================================================
State    Code  Behaviour
======== ===== ============================================================
DOWN     0     disabled or waiting for the configuration, all traffic of the
               adapter is discarded but what a clear lets leave (below)
REQUEST  1     silent for one ``RESTART_INTERVAL``, then sends a grant with
               the request flag, and another ``RESTART_INTERVAL`` + 1 cycles
               (at least 6) after the last one left ``tun_out``, sends no
               tunneled packet
ANSWERED 2     has answered a request, sends a plain grant
               ``GRANT_INTERVAL`` + 1 cycles (at least 6) after the last one
               left ``tun_out``, sends no tunneled packet
RUNNING  3     normal operation
======== ===== ============================================================

Entering REQUEST, and taking any request or answer that resets the link,
clears the adapter's state in both directions. Its grants and replay
requests already queued for ``tun_out`` are still sent, the grants with the
counts from before the clear, and so is a segment that had started on
``tun_out``, in full and marked as section 3.5 gives. Its other packets
picked for ``tun_out`` are dropped. No packet picked before the clear can
therefore follow the adapter's next grant (a restart request, an answer, a
confirmation or a plain grant), and that grant waits only for the packet
that has started on ``tun_out``. The beats already launched toward
``hub_out``, at most eight with the beat on the port, still leave, and a payload among them whose
end was not launched is ended after them with ``last`` and an inverted
CRC-32. Its other held and buffered packets are discarded and counted
(``RESTART_DISCARDS``), and so is a packet whose payload is ended in this
way. Tags and expected positions return to (0, 0), the freed counts and the
consumed credits return to zero, and its remaining ``hub_in`` packet is
discarded up to the next header packet.

For its first ``RESTART_INTERVAL`` cycles in REQUEST an adapter ignores every
beat of that adapter at ``tun_in`` and sends nothing. An answer or grant that
the far adapter sent before this end was reset is therefore never taken for
an answer to the new request. ``RESTART_INTERVAL`` must exceed the round trip
of the link, including the far adapter's reply, and its reset value of 256
cycles does so for the router. The transitions are given below.

========== ========================== ==============================================
State      Received                   Action and next state
========== ========================== ==============================================
REQUEST    restart request            clear, send an answer, go to ANSWERED
REQUEST    restart answer             clear, send a plain grant, go to RUNNING
REQUEST    plain grant                ignored
ANSWERED   restart request            clear, send an answer, stay in ANSWERED
ANSWERED   restart answer             ignored
ANSWERED   plain grant                take its counts, go to RUNNING
RUNNING    restart request            clear, send an answer, go to ANSWERED
RUNNING    restart answer             ignored
RUNNING    plain grant                release and update credits (section 4.2)
DOWN       any grant                  ignored
any        replay request             taken in RUNNING only
any        tunneled packet            taken in ANSWERED and RUNNING only
========== ========================== ==============================================

A plain grant is one with neither flag, and no grant has both. Because the
requester sends its plain grant before any tunneled packet, and grants repeat
after ``GRANT_INTERVAL``, a lost confirmation is repaired. An adapter that is
disabled goes to DOWN, which clears it in the same way. A restart caused by
``RETRY_LIMIT`` (section 4.3), and the enabling of an adapter, go to REQUEST.

A packet that was on the link when its sender restarted can still be
delivered by the far adapter before that adapter is cleared. A packet counted
in ``RESTART_DISCARDS`` may therefore also have left the far ``hub_out``, with
the CRC-32 of its verdict when every segment of it had been sent by the clear,
and with an inverted one when a segment of it was cut (section 3.5).

5 Register ring
===============

5.1 Frames
----------

The ring carries frames of two consecutive valid words. Every word that enters
``ring_in`` leaves ``ring_out`` exactly two ``ring_clk`` cycles later, changed
only where the frame is addressed to this block. The first word is the
command, the second the data.

========= ====================================================
Bits      Command word
========= ====================================================
31:28     station, 5 for this block
27        1 write, 0 read
26        response, set by the station that served the frame
25:16     zero
15:0      byte address of the register (bits 1:0 ignored)
========= ====================================================

A frame whose station is 5 and whose response bit is low is served. A write
stores the data word and passes it on. A read replaces the data word with the
register's value. Both set the response bit. Other frames pass unchanged. A
valid word that follows an invalid cycle, or the data word of a frame, starts
a frame. A lone valid word is passed on and ignored. While ``ring_rst_n`` is low, ``ring_out_valid`` is
low and ``ring_in`` is ignored.

5.2 Register map
----------------

Configuration registers live in the ring domain. The core loads all of them
at once in a continuous transfer, so a write takes effect in the core within
12 ``ring_clk`` cycles after its frame leaves ``ring_out``. A value is
certain to reach the core only when it stays in its register for those 12
cycles, so a disable that is to clear an adapter is held until ``STATUS``
reads DOWN. Counters live in
the core domain and are read from ring-domain copies, each refreshed at least
every 256 ``ring_clk`` cycles. Undefined addresses read as zero and ignore
writes.

======== ====================== ==== ============ ================================
Address  Name                   Mode Reset        Content
======== ====================== ==== ============ ================================
0x000    ``ID``                 RO   0x55335441   block identifier
0x004    ``CONTROL``            RW   0x0000000F   bits 3:0 adapter enable
0x008    ``REPLAY_TIMEOUT``     RW   1024         bits 15:0, cycles
0x00C    ``REWIND_TIMEOUT``     RW   4096         bits 15:0, cycles
0x010    ``GRANT_INTERVAL``     RW   512          bits 15:0, cycles
0x014    ``RESTART_INTERVAL``   RW   256          bits 15:0, cycles
0x018    ``RETRY_LIMIT``        RW   16           bits 7:0, retries before a
                                                  restart, 0 for none (4.3)
0x01C    ``STATUS``             RO   0            bits 2a+1:2a link state of
                                                  adapter a, bit 8 configuration
                                                  loaded
0x100    counters               RO   0            see 5.3
======== ====================== ==== ============ ================================

Values of zero in the four timer registers are treated as one, and
``RETRY_LIMIT`` is used as written. Writes to read-only registers are
ignored. Bits outside the fields read as zero. A new ``GRANT_INTERVAL`` or
``RESTART_INTERVAL`` applies at once, to the interval that runs.

5.3 Counters
------------

Each adapter has twelve 32-bit counters at address 0x100 + 0x40 a + 4 i. They
count from zero after the core reset and wrap. A counter is not cleared by a
restart.

== ====================== ===================================================
i  Name                   Counts
== ====================== ===================================================
0  ``IG_PACKETS``         header packets taken from ``hub_in`` and kept (not
                          dropped under rule 1 or discarded under rule 6)
1  ``IG_HEADER_ERRORS``   header packets dropped at ``hub_in`` (2.2, rule 1)
2  ``IG_PAYLOAD_ERRORS``  payloads marked as errored at ``hub_in``
3  ``IG_DISCARDS``        packets discarded at ``hub_in`` (2.2, rules 5, 6)
4  ``TX_REWINDS``         rewinds of the transmitter
5  ``EG_PACKETS``         header packets sent on ``hub_out``
6  ``EG_HEC_ERRORS``      tunneled packets dropped for a failed HEC or body CRC
7  ``EG_DROPS``           tunneled packets dropped as ahead or for want of room
8  ``EG_DUPLICATES``      tunneled packets dropped as duplicates
9  ``RX_REPLAY_REQUESTS`` replay requests sent
10 ``RESTARTS``           restart exchanges that reached RUNNING
11 ``RESTART_DISCARDS``   packets discarded by a restart or a disable
== ====================== ===================================================

Increments that meet in one cycle are all counted.

6 Resets
========

6.1 Core reset
--------------

While ``core_rst_n`` is low, every core register is reset. ``hub_in_ready``,
``tun_in_ready``, ``hub_out_valid`` and ``tun_out_valid`` are low. The ring
keeps running, and its configuration registers keep their values. Counter
reads return the last copies until the core runs again.

After ``core_rst_n`` rises, the core loads the configuration from the ring
domain, and only then raises ``hub_in_ready`` and ``tun_in_ready``. The first
``hub_in`` beats are discarded up to the next beat with ``header`` high, and
the first ``tun_in`` beats up to and including the first beat with ``last``
high. Every enabled adapter then enters REQUEST.

6.2 Ring reset
--------------

While ``ring_rst_n`` is low, the ring station, the configuration registers and
the counter copies are reset, and ``ring_out_valid`` is low. The core keeps
its loaded configuration and traffic goes on. After ``ring_rst_n`` rises the
core loads the reset values of the configuration, so a ring reset returns the
configuration of both domains to its reset values.

6.3 Both and minimum length
---------------------------

The register bridge between the domains is reset when either reset is low, so
a transfer in flight is abandoned and restarted. Each reset must be held low
for at least 10 ns, one ``ring_clk`` period. Both are asserted asynchronously
and released after two cycles of their own clock. A reset ends on the second
rising edge of its clock after its pin rises, and a ring frame may start in the
next cycle. The handshake outputs (``hub_in_ready``, ``tun_in_ready``,
``hub_out_valid``, ``tun_out_valid`` and ``ring_out_valid``) fall as soon as
their reset pin falls, without waiting for a clock edge. A reset of any length or
phase above the minimum leaves the block in the state given above.

7 Latency and throughput
========================

The bounds below hold in order and without contention, with credits available
and the far side ready. Each is counted in ``core_clk`` cycles.

======== ============================================ ============================================ =====
Path     From                                         To                                           Bound
======== ============================================ ============================================ =====
Ingress  first beat of a packet accepted at hub_in    first beat of its tunneled form valid at     10
                                                      tun_out
Egress   first beat of a segment accepted at tun_in   first beat holding its payload valid at      12
                                                      hub_out
======== ============================================ ============================================ =====

Each direction takes one beat per cycle in a sustained stream of 1024-byte
payloads, and shorter packets leave idle cycles. On ingress, header packets
alone take four cycles for every three, and a DPH with a payload of 12 bytes
or less takes four cycles with its payload. On egress, a DPH and its payload
take one cycle more than their beats at ``hub_out`` when these are odd in
number. A DPH leaves ``hub_out`` only once the first segment of its payload
has arrived.

7.1 Exact first-beat cycles
---------------------------

A packet that meets no contention leaves in a fixed cycle, counted as for the
bounds: cycle 0 is the cycle whose closing edge takes the first beat at the
input port, and the count ends in the first cycle in which the output beat is
valid. The data queue of each direction writes in every second cycle of its
clock branch, so the first segment of a payload also depends on whether cycle 6
is a write cycle of its direction. The cycles are given in the next table. For
a payload, cycle 0 is the cycle of its first payload beat.

======== =========================== ============ ================= =========
Path     Packet                      Data length  Cycle 6 is a      Otherwise
                                     (bytes)      write cycle
======== =========================== ============ ================= =========
Ingress  header packet, DPH included any          9                 9
Ingress  first segment of a payload  0            10                10
Ingress  first segment of a payload  1 to 12      10                9
Ingress  first segment of a payload  13 to 16     9                 9
Ingress  first segment of a payload  17 to 1024   9                 10
Egress   header packet, not a DPH    any          9                 9
Egress   first segment of a payload  0            9                 9
Egress   first segment of a payload  1 to 16      10                9
Egress   first segment of a payload  17 to 1024   10                11
======== =========================== ============ ================= =========

An egress DPH leaves in cycle 8 of its first segment. The clock gates add no
cycle in any situation, as the next table shows, because the port registers
and skid buffers run on the free-running branch and the first edge that a
closed gate holds back is not on the path. They only decide where the write
cycles stand.

=========================== ====================================== ============== ===========================
Situation                   State of the branches in cycle 0       Cycles added   Write cycles
=========================== ====================================== ============== ===========================
Gates open                  clocked                                none           alternate every cycle
After idle                  stopped, opened by the packet          none           as the branch stopped
After a core reset          clocked for 32 cycles after release    none           from the reset
After ``ring_rst_n`` alone  unchanged, the core is not reset       none           run on
=========================== ====================================== ============== ===========================

A core reset is ``core_rst_n`` low, alone or with ``ring_rst_n``. Let cycle r
be the first cycle in which ``core_rst_n`` is sampled high after it. Cycle
r + 2 is the first clocked cycle of both branches. It is an ingress write
cycle and not an egress write cycle. After a clocked cycle the next one is of
the other kind, and after a stopped cycle it is of the same kind. From the ports, a branch is clocked in cycle c when a valid beat was at
``hub_in`` or ``tun_in`` in one of the cycles c - 32 to c - 1, or c is at most
r + 33. The ingress branch is also clocked while a packet taken at ``hub_in``
has not left ``hub_out``, and when ``tun_out`` is valid in one of the cycles
c - 2 to c + 2. The egress branch is also clocked while a packet taken at
``tun_in`` has not left ``hub_out``, when ``hub_out`` is valid in one of the
cycles c - 3 to c - 1, and when a credit grant becomes valid at ``tun_out`` in
cycle c + 1 or c + 2. A branch is stopped when none of these holds, every
packet has left ``hub_out``, every grant owed for them has been sent and taken
back at ``tun_in``, and no link has changed state in the last 48 cycles. In
other states, such as a lost or held packet, a stall or a replay, the write
cycles cannot be told from the ports until the next payload shows them.

A packet meets no contention when all of the following hold, with E its exit
cycle:

1. The link of its adapter is running and has not been restarted, cleared or
   enabled in the 48 cycles before cycle 0, and no core reset falls between
   cycle -2 and E.
2. On ingress, the far credits for the packet are available, counting only the
   grants taken at ``tun_in`` at least 10 cycles before cycle 0, no grant or
   replay request of its adapter is taken at ``tun_in`` from cycle -8 to E,
   and no other adapter is cleared from cycle -12 to E.
3. On ingress, ``hub_in`` takes no beat of another packet in cycles -12 to -1,
   nor between the last beat of the packet and E. A payload's DPH, taken in
   cycle -1, belongs to the payload. Every packet taken at ``hub_in`` before it
   has started its last unit at ``tun_out``, or was discarded or dropped at a
   clear, before cycle 0 (before the DPH for a payload).
4. On ingress, ``tun_out`` carries no beat of another packet from cycle -2 to
   E - 1, except the header beat of a payload's own DPH, and
   ``tun_out_ready`` is high whenever ``tun_out`` is valid in that window.
5. On egress, ``tun_in`` takes no beat of another packet in cycles -12 to -1,
   nor between the last beat of the packet and E. A segment's own DPH, taken
   before it, belongs to the segment. Every packet taken at ``tun_in`` before
   it (before the DPH for a segment) has left ``hub_out``.
6. On egress, ``hub_out`` carries no beat of another packet from cycle -4 to
   E - 1, except the beat of the segment's own DPH, and ``hub_out_ready`` is
   high whenever ``hub_out`` is valid in that window.
7. For a payload, the DPH comes directly before it at ``hub_in``, its CRC-32 and
   length are right, and its first four beats at ``hub_in`` and the first five
   beats of its first segment at ``tun_in`` (all, if fewer) come in
   consecutive cycles.

8 Scan
======

In shift mode ``scan_en`` is high and both clocks run at 100 MHz. Eight chains
run from ``scan_in[k]`` to ``scan_out[k]``, each within one clock domain. In
functional mode ``scan_en`` must be low, and ``scan_out`` is then undefined.
