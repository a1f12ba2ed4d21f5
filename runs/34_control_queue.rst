.. ----------------------------------------------------------------------------
.. 34_control_queue.rst
.. Control queue change, its review fix and work-tree layout
.. ----------------------------------------------------------------------------

=====================================
Run 34: layout of the control queue
=====================================

Release 1.4 took credit grants and replay requests into the transmit queue's
three-slot descriptor queue, behind the segments picked before them. A
segment at the head that waited for a payload word or its CRC-32 verdict
held every grant and replay request for as long as the hub paused: with a
pause of 800 cycles after two payload beats, adapters 1 to 3 sent no grant
for 816 to 946 cycles and a replay request left 711 to 727 cycles late (the
control wait checks of the review run on the RTL of commit 2256d0a).

1 First version and review
==========================

Commit 4f6ac66 gave grants and replay requests a control queue of two slots,
sent whenever no segment has started on ``tun_out``. The sign-off bench
passed 16 of 16, and ``make gds NUM_CORES=8`` built its layout in 8 min 19 s
(flow: setup +25.9 ps at SS, hold +10.5 ps at FF). The review of that
version (Snowberry-U3TA design review, section 9) found that an answer to a
far restart request now overtook a header packet of the cleared adapter
that was picked behind a stalled port, so that the far block delivered the
stale header and dropped the first packet of the new link (P1). It also
found the ``tun_out_ready`` select of the 128 data bits 56 ps short in the
synthesized netlist (P3). The sign-off run on that layout was stopped after
its lvs check.

Commit e197f04 holds a cleared adapter's grants until its picked packets
have left and selects the ``tun_out`` data from a register condition. The
two-block bench then gave the header in cycle 1878 and the answer in 1882,
and the sign-off bench passed 16 of 16 again.

2 Layout and sign-off
=====================

``make gds NUM_CORES=8`` rebuilt the layout from synthesis in the work tree
on commit 5c66e66 (RTL of e197f04) in 8 min 3 s, and ``signoff run
signoff/u3ta.toml -j 4`` ran on it in 68 min 28 s. Its bench had not yet the
control wait checks.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 270 s
   PASS  slack        42 of 42 items passed, 1046 s
   OPEN  mutants      1 of 2 items passed, 4087 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)
   FAIL  record       34 of 38 items passed, 0 s
           fail setup_slack_ns: 0.008548, recorded as 0.029174 (within 0.0189)
   SIGNOFF FAIL u3ta (not signed off): 28 passed; failed: record; open: mutants; not applicable: antenna, rebuilt, levels, faults

Every other check passed. The record check compared the figures with run
32's row of ``runs/signoff.csv`` and failed on four that the change moves:
setup slack, the throughput of both directions (122.42 and 117.71 bits per
cycle against 116.77 and 113.26, because picks no longer wait for a cycle
without a control beat) and the rewinds of the retry case (52 against 49).
Run 35 records the new figures. The survivors are those of release 1.4: 0,
3, 6, 11, 17, 19, 20 and 23, with 97 and 98 of the control set.

The worst setup endpoints at SS in the flow are ``hub_out_last`` (+8.5 ps),
``tun_out_error`` (+12.7 ps), ``out_verdict`` (+15.4 ps) and
``buffer_count[3]`` (+18.8 ps), all behind a ready input with its 380 or
500 ps budget. The first version's layout had +25.9 ps, so about 17 ps of
the change is placement of the same paths, which the threshold swap, bound
to the port budgets there, does not recover.

3 Own checks and views
======================

.. code-block:: text

   PASS  scan_shift  8 chains of 1793 to 2914 flops (22189 in all) shift in exactly their length, 3179 bits compared
   PASS  reset_xcheck  all 10 control outputs known from 10.0 to 3010.0 ns
   PASS  slvt_share  1.7 % SLVT (1579 of 95030 cells), limit 35 %
   PASS  clock_skew  42.6 ps at slow over corners slow fast, limit 80 ps
   PASS  idle_power  idle 2.361 mW (2493.3 to 12492.9 ns) is 10.9 % of workload 21.720 mW, standard cells at typical, limit 15 %
   PASS  spare_distance  every type within 30.8 um of every logic cell, limit 32.0 um
   PASS  model_check  largest difference +0.68 ps (scan_out[7] clock to output, max, fall, at slow), limit 5 ps
   MACRO PLACES PASS: 8 macros of build/flow/6_final.def as in build/releases/1.3.2/build/flow/6_final.def

The next table compares the layout with release 1.4 (runs 32 and 33).

================================ ============== ==============
Figure                           Release 1.4    Run 34
================================ ============== ==============
Synthesized cells                81,337         80,928
Placed cells                     95,920         95,030
Cell area                        15,747 um2     15,668 um2
Setup slack at SS                +29.2 ps       +8.5 ps
Hold slack at FF                 +10.1 ps       +10.2 ps
Clock skew at SS, FF             53.1, 28.3 ps  42.6, 26.1 ps
Clock tree buffers               2,769          2,877
Hold buffers                     3,937          3,716
Idle against full load (TT)      2.516 mW,      2.361 mW,
                                 11.2%          10.9%
Workload power at TT             61.8 mW        60.9 mW
================================ ============== ==============

The idle figure falls by 0.155 mW. In the breakdown at TT (``make
power-breakdown``) the free-running branch's clock cells take 737.2 uW
against 903.5 uW in release 1.4 (run 31), and the cells above the root
gates 86.2 against 68.2 uW, with a tree of 2,877 buffers for the same kind
of sinks. The fall thus comes with the new placement of the tree, as run 31
saw between four builds of one netlist, and not with the change itself,
whose two control slots lie on the gated ingress branch.

4 Not run here
==============

The proofs, the cases and the landing checks were not run in the work tree
on this layout. Runs 35 and 36 run them in a clean clone of release 1.5.
