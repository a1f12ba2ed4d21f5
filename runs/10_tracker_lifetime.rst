.. ----------------------------------------------------------------------------
.. 10_tracker_lifetime.rst
.. Tracker entry lifetime, its tests and its layout
.. ----------------------------------------------------------------------------

=====================================
Run 10: tracker entry lifetime (S5)
=====================================

Review case S5 was reopened because an advertised credit did not guarantee
buffer space. A tracker entry lived until its packet had left ``hub_out``, so
with ``hub_out`` stalled and many small payloads the 32 entries were held by
complete packets, and DPHs within their credits were refused and fetched
again. Throughput then depended on ``REORDER_ENTRIES``.

1. Change
=========

An entry is now freed once its payload is written in full, at acceptance for
a zero-length payload, unless the rebuilder has taken it to follow a packet
cut through to ``hub_out``, which it releases when it launches the final
word. Each of the 128 receive header entries has a launch record of 18 bits
in registers (DPH flag, length, head block, error flag), written with the
header and at the free, and read by the rebuilder in the launch cycle. The
header register file is written once per header packet, as before. The
design is given in Snowberry-U3TA specification, section 3.6, with the bound
of 17 live entries against 32. The RTL is in commits 7ef9c64 and b2d19bd, and
the pipeline model of the new lifetime in 2f09740.

2. Testbench figures
====================

Every run now prints ``FIGURE credited_drops N``, counted from the
testbench's own credit and channel records, and fails on any credited drop.
The review run holds the stalled ``hub_out`` case (all four adapters fill
24 type-1 and 8 type-2 header credits with 8-byte and 64-byte payloads, 128
credited packets, then ``hub_out`` is released) and the cases T1 to T4. The
next table gives the figures with the old and the new entry lifetime, both
with the new testbench.

============================================= ================= ==============
Figure                                        Old lifetime      New lifetime
============================================= ================= ==============
credited_drops, capacity run                  192 (fails)       0
credited_drops, review run                    320 (fails)       0
credited_drops, other ten runs                0                 0
stalled case, replay requests                 24                0
``hub_out`` after release, 32 entries         0.754 beat, 0.189 1.000 beat,
                                              packet per cycle  0.250 packet
``hub_out`` after release, 96 entries         1.000, 0.250,     1.000, 0.250
                                              64 credited drops
8-byte payloads completed behind another      0.500 packet per  0.500
adapter (T2)                                  cycle
============================================= ================= ==============

``make bench-entries`` builds the bench at 32 and 96 entries and runs the
stalled case alone. It failed with the old lifetime and passes with the new
one, with the same ``hub_out`` rate at both sizes. The sign-off bench cannot
run it, because its bench keeps the design's default.

The review cases are given in the next table, each run in the review run on
the new RTL.

==== ============================================== =========================================
Case Stimulus                                       Checked
==== ============================================== =========================================
T1   errored 1024-byte payload cut through, fourth  payload leaves with an inverted CRC-32,
     segment held, ``hub_out`` stalled, 36 short    no replay request, every adapter's 16
     DPHs of adapters 1 to 3 right behind it        packets delivered
T2   24 packets of 8 bytes completed behind an      48 beats at 0.5 packet per cycle, then 96
     open payload of adapter 0                      more beyond the data credits, no replay
T3   REORDER_ENTRIES + 16 zero-length payloads,     all delivered, no replay request
     then mixed traffic
T4   two last segments of adapter 0 among 24        the burst takes exactly its beat count at
     back-to-back header packets of adapters 1 to 3 ``tun_in``, so ``tun_in_ready`` never fell
==== ============================================== =========================================

T2, T3 and T4 were seen to fail on a copy of the testbench with a throttled
``hub_out``, a lost segment and a gappy channel. T1's checks were not seen to
fail. The RTL's immediate assertions for T1 to T4 were each seen to fail on a
hand-made mutant, in a Verilator build with assertions on. The sign-off bench
builds without ``--assert`` but runs them all the same, because Verilator
compiles and runs immediate assertions unless it is told not to. An earlier
version of this record said that it does not, which was wrong (see
``tests/cases/README.rst``, section 8).

The reset_core run replays protocol counterexample M2: the channel keeps an
answer on the link across a core reset of the block and releases it 40
cycles after ``hub_in_ready`` rises. It passes with the default
``RESTART_INTERVAL``, and fails with an interval of 16, shorter than the
round trip, which the specification names a configuration error.

3. Layout
=========

The layout was built from synthesis by ``make gds`` with the tracker change
and with the scan chains in clock leaf order (run 09). The next table gives
the flow's own figures before and after the change.

=============================== ============= ==============
Figure                          Run 09        Run 10
=============================== ============= ==============
Synthesized cells               73,883        81,081
Registers                       19,868        22,011
Placed cells, fill excluded     85,124        93,316
Standard-cell area (um2)        14,139        15,577
Utilization after layout        61%           65%
Hold buffers                    3,866         3,873
Setup at SS, routed (ps)        +22.0         +26.9
Hold at FF, routed (ps)         +9.9          +2.3
Router markers                  0             0
=============================== ============= ==============

The hold slack of the flow fell to 2.3 ps at FF. A check of slack and
electrical rules by the sign-off command on an earlier build of the same RTL
(before the one-cycle move of the launch record write) gave +1.8 ps of hold
at FF and passed. The sign-off of this layout is run 11.

4. Mutants
==========

The mutant draw moved with the changed tracker. The CI run gives 23 of 30
caught and 16 of 20 in the control draw. Each survivor's runs were repeated
with every top output printed in every cycle (``+port_trace``) and compared
with the runs without it, as the next table gives.

======== ===================================== ============================ =========================
Survivor Mutated condition                     Outputs in all twelve runs   Answer
======== ===================================== ============================ =========================
1        ``ctrl_confirm`` stuck at 0           no difference                none; read only while
                                                                            ``ctrl_valid`` holds off
                                                                            the tunnel
6        ``entry_committed`` cleared for the   not traced (drawn after the  none yet
         wrong entry at allocation             change)
10       ``hub_item_last`` on header items     no difference                proven equal (ingress and
                                                                            segmenter, 21 s)
18       RAM read condition while idle         no difference                proven equal (transmit
                                                                            queue, 179 s)
19       reset value of                        ``tun_out`` one cycle        none; within the latency
         ``ingress_active_last``               earlier after idle, in 10    bound, and the interface
                                               runs                         fixes no earlier cycle
20       clock gate SE with ``scan_en`` at 0   no difference                proven equal (clock gate
                                                                            with its latch model, 2 s)
23       register file hold bit                no difference                undecided after 797 s
======== ===================================== ============================ =========================

The proofs are run by ``make mutant-proofs``, which fails while 23 is
undecided. Each was seen to report a difference on a mutant that the bench
catches, but for the transmit queue that mutant was refuted only on the
paired registers, with no output trace found. Directed cases for survivors 1
(a ``hub_in`` packet offered in each cycle from the answer to the confirming
grant) and 14 of the earlier draw (a clear with a high beat in the write
FIFO) were added to the review run. They pass with and without the mutants
and catch neither.

5. Not checked
==============

Survivor 6 was not traced. Power, IR drop, skew and the own checks of this
layout come from run 11. The pipeline model checks the refusal rule at sizes
where the header credits alone would meet it.
