.. ----------------------------------------------------------------------------
.. 28_clear_mark_record.rst
.. Clean-clone sign-off of release 1.3.2 with recording
.. ----------------------------------------------------------------------------

=================================
Run 28: sign-off of release 1.3.2
=================================

Commit 55d28a8 was cloned into an empty folder with an empty HOME. ``make
eco2-gds NUM_CORES=8`` (1,155 s) built the release 1.3 layout from synthesis
and found its final DEF and GDS equal to ``eco/base.sha256``, built release
1.3.1 on it and found its final DEF and GDS equal to ``eco/eco1.sha256``
(those of run 25), then applied the clear mark patch to a copy of the
sources, synthesized it, ran the second metal-only stage and built the
equivalence reference. Then ``signoff run signoff/u3ta_eco2.toml --record -j
4`` ran in 3,042 s. The stage's DEF and GDS equal those of the work tree's
build byte for byte (SHA-256 6b95bfe7... and adcbed5a...).

1 The change
============

The stage took the cones of the four new registers and of ``tun_out_error``
from the resynthesis, mapped them onto 102 spares of groups 08, 09, 20 to 25,
34 to 40, 52 and 53 (Snowberry-U3TA specification, section 12.3) and routed the
changed nets. Its change list against release 1.3 is given below.

.. code-block:: text

   Cells added                 0
   Cells resized               0
   Cells removed               0
   Cells moved                 0
   Nets added                  111
   Nets removed                0
   Nets rerouted               95
   Untouched nets rerouted     12
   ECO CHANGES PASS: no cell changed, 12 untouched nets moved aside by the router
   output7358/A moved from net7358 to eco2_n57
   102 spares of 1716 free, 1 load pins moved

The 12 untouched nets are neighbours that the router moved aside near the
transmit queue's spare groups. The stage's own timing of every path through
a used spare is given in the next table (flow extraction, as in the other
stages).

============================== ===== ================ ===============
Spares                         Count Setup at SS (ps) Hold at FF (ps)
============================== ===== ================ ===============
flip-flops of new registers    4     +115.8           +35.6
cone logic                     57    +49.4            +35.6
inverters of new signals       3     +91.9            +70.9
tap cells                      34    +91.9            +59.6
buffers after the ready tap    3     +91.9            +66.6
port gate of ``tun_out_error`` 1     +49.4            +49.1
============================== ===== ================ ===============

Each figure is the worst slack of a path through a spare of that kind.
The port path of ``tun_out_error`` is timed against its 500 ps output budget
and passes with 49.4 ps to spare. It starts at ``tun_out_valid`` and passes
a hold buffer of the base, a spare OR3 and the spare NAND2 in front of the
output buffer.

2 Verdict
=========

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 208 s
   PASS  slack        42 of 42 items passed, 781 s
   PASS  equiv        6 of 6 items passed, 1484 s
   PASS  rtl          7 of 7 items passed, 1701 s
           note: not a full proof: 130 of 67539 compare points rest on 20000 random cycles (u_ingress.skid[0][17], u_ingress.skid[1][17], u_ingress.skid[2][17] and 127 more)
   FAIL  mutants      1 of 2 items passed, 3029 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)
           note: survivors were not tried for differences that no output uses: the design is too large
   SIGNOFF FAIL u3ta_eco2 (not signed off): 28 passed; failed: mutants; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found the base layers, the pins, their order and the
outline of release 1.3's final DEF unchanged, with 0 cells added, removed,
resized or moved and 206 nets with new wires (95 rerouted and 111 added).
The equivalence check decided every register against the structure-keeping
reference of ``make eco2-keep``, so release 1.3.2 needs no equivalence row.
Every other check passed: lock, placement, size, structure, design, grid,
lvs, crossings, parasitics, electrical, slack, corners, macros, power,
coverage, ir, bench, exceptions, constrained, clocks, sdc, routing, gatesim,
drc and goals. The record check had no figures of this configuration, and
``runs/signoff.csv`` now holds them under ``u3ta_eco2``.

The mutants row failed because the commit had no pending row for this
configuration yet. The survivors are those of release 1.3.1 (0, 3, 6, 11,
17, 19, 20, 23 and control 97, 98), and none lies in the changed code. The
gate check of quiet adapters catches 3 and 17 outside the command's bench
(run 29), and the pending row ``u3ta_eco2:mutants:all`` added after this run
gives the figures.

3 Figures against release 1.3.1
===============================

The next table compares the figures with run 25.

================================ ================= =================
Figure                           Run 25 (1.3.1)    Run 28 (1.3.2)
================================ ================= =================
Setup slack at SS                +26.6 ps          +7.9 ps
Hold slack at FF                 +10.1 ps          +10.1 ps
Synthesized cells                81,227            82,584
Timed endpoints                  93,474            93,482
Wire length                      642,953 um        645,560 um
Power at TT                      61.92 mW          61.93 mW
Spares used (both changes)       9                 111
================================ ================= =================

The synthesized cells are those of the reference of ``make eco2-keep``
(release 1.3's synthesis with the changed units' cones from the
resynthesis), which the configuration names. The setup slack fell by 18.7
ps, on ``tun_out_data`` paths from ``u_tx_queue.queue_out``, whose
registers now also drive the spare taps. The stage requires only a positive
slack for the block and 30 ps through the spares, and it holds both. Not
run here: the views, the project's own checks and the cases, which run 29
covers.
