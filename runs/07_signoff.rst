.. ----------------------------------------------------------------------------
.. 07_signoff.rst
.. Whole sign-off run of the frozen RTL, recorded
.. ----------------------------------------------------------------------------

===========================================
Run 07: whole sign-off of the frozen RTL
===========================================

The sign-off command ran every check, with ``--record`` and four cores, on the
routed layout of commit 5f7c82d: the RTL of commit 472a54e, which is the
frozen RTL, and the narrower M8 straps of run 06. It took 48 minutes. The
layout rebuilt after the outline was frozen (commit 0fa9ce5) gave the same
final DEF byte for byte, so the figures hold for it too. Its verdict lines
follow, shortened.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 34 s
   PASS  structure    7 of 7 items passed, 58 s
   PASS  design       14 of 14 items passed, 76 s
   PASS  equiv        6 of 6 items passed, 161 s
   PASS  placement    4 of 4 items passed, 167 s
   PASS  grid         7 of 7 items passed, 237 s
   PASS  lvs          7 of 7 items passed, 328 s
   PASS  crossings    6 of 6 items passed, 379 s
   PASS  coverage     3 of 3 items passed, 744 s
   PASS  bench        16 of 16 items passed, 993 s
   PASS  macros       11 of 11 items passed, 1284 s
   PASS  parasitics   3 of 3 items passed, 1328 s
   PASS  electrical   13 of 13 items passed, 1328 s
   PASS  slack        42 of 42 items passed, 1336 s
   PASS  power        4 of 4 items passed, 1337 s
   PASS  corners      11 of 11 items passed, 1338 s
   PASS  routing      6 of 6 items passed, 1517 s
   PASS  rtl          7 of 7 items passed, 1550 s
   PASS  ir           2 of 2 items passed, 1674 s
   PASS  exceptions   3 of 3 items passed, 2041 s
   PASS  clocks       16 of 16 items passed, 2042 s
   PASS  constrained  19 of 19 items passed, 2042 s
   PASS  sdc          21 of 21 items passed, 2042 s
   FAIL  gatesim      24 of 25 items passed, 2346 s
           fail pending/*: nothing fails under the pending row u3ta:gatesim: remove the row
   PASS  drc          3 of 3 items passed, 2680 s
   OPEN  mutants      1 of 2 items passed, 2891 s
   PASS  goals        18 of 18 items passed, 0 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row u3ta:record: remove the row
           note: 27 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL u3ta (not signed off): 26 passed; failed: gatesim, record; open: mutants

Every netlist run of gatesim passed, including the reset run from a random
start that failed in run 05. The deck left 73,742 markers, all in the 13
classes that stock blocks show (most of them V4.M5.AUX.2, V5.M6.AUX.2,
V2.M3.AUX.2 and V7.M8.AUX.2), and none in another class. The two failures
are pending rows that nothing fails under any more, and they were removed
with this record. The run wrote ``runs/signoff.csv``. Mutants stay open at
23 of 30.

The main figures are given in the next table, against run 05.

=============================== ============ ============
Figure                          Run 05       Run 07
=============================== ============ ============
Setup slack, SS                 +19.6 ps     +19.5 ps
Hold slack, FF                  +8.7 ps      +9.1 ps
Worst port register skew, SS    n/a          18.3 ps
Clock pin slew, TT              n/a          25.9 ps
Static IR drop, VDD and VSS     n/a          0.80% and 0.99%
Power, workload at TT           63.6 mW      61.6 mW
Lines and branches covered      98.8%, 98.3% 98.8%, 98.3%
DRC markers, non-stock classes  703          0
Synthesized cells               n/a          73,875
Cell area (sign-off)            n/a          14,209.7 um2
=============================== ============ ============

The rtl check passed with a note that 126 of 61,058 compare points rest on
20,000 random cycles rather than a proof (``u_ingress.skid`` bit 17 of each
entry and others). The equivalence check of the placed netlist against the RTL (``make equiv``)
was run on the same build and ended EQUIVALENT, with exit code 0, in 26 s. It
compares the placed netlist, not the routed one.

The project's own checks ran on the same layout: eight chains of 1,793 to
2,581 flops shift exactly their length, all ten control outputs are known
after reset, SLVT is 6.3% of 88,131 cells, the core clock skew is 47.9 ps over
both corners and idle power is 14.0% of the workload's (3.187 against
22.690 mW, standard cells at typical).

Surviving mutants
=================

The mutants check drew 30 mutants over all modules and caught 23, against the
bar of 26, and caught 16 of the 20 drawn in control logic, which passes.
Each of the seven survivors over all modules was read against the RTL, and
none of them was found to change an output. The command's proofs and its
set-aside analysis stopped undecided on a design of this size, so they count
as survivors. A run of the mutants check alone with ``patience = 5`` in a
scratch copy of the configuration gave the same 23 of 30 and the note
"survivors were not tried for differences that no output uses: the design is
too large", so the set-aside analysis is skipped for the design's size, not
cut short by time. As a stand-in proof, survivor 10 was written into a copy
of the RTL, synthesized, and compared with the original RTL by the
equivalence checker at the top ports. With free registers it ended without an
answer (no relation between the registers found), and from reset it ran out
of its 600 s budget, so no survivor is proved either way. The reasoning is given in the next table. It is reasoning
from the RTL, not a proof.

=== ================================================== ===============================================
No. Change                                             Why no output changes
=== ================================================== ===============================================
1   ``u_credit_mgr.ctrl_confirm`` stuck at 0           ``link_running`` rises while a confirming grant
                                                       waits in the control register, but the transmit
                                                       queue takes no stream beat while ``ctrl_valid``
                                                       is high, so no tunneled packet leaves earlier
10  ``u_ingress.hub_item_last`` stuck at 0 on header   the segmenter reads ``hub_item_last`` only on
    items                                              data items
14  tail-slot guard of the clear loop stuck at 1, in   ``beat_in`` excludes the beats of an adapter
    ``u_rx_queue.fifo_high_enable``                    being cleared, and a high beat always lands in
                                                       the slot of its own low beat, so the clear and
                                                       a high beat never meet in one slot
18  read condition of the transmit data macro model    the model's output also changes in cycles
    stuck at 1 (``ce_in && !we_in``)                   without a read, but the queue captures read data
                                                       only in the cycle right after the read edge
19  reset value of                                     the port window counter holds every enable high
    ``u_clock_ctrl.ingress_active_last`` inverted      for 31 cycles after reset, and the register is
                                                       reloaded in the first cycle
20  SE of one egress adapter clock gate stuck at 0     ``scan_en`` is low in every testbench run and in
                                                       functional mode, and SE matters only in shift
23  hold value of bit 20 of a transmit header register the output changes only in cycles without a
    file output stuck at 1                             read, and the header is taken only in the cycle
                                                       after its read
=== ================================================== ===============================================
