.. ----------------------------------------------------------------------------
.. 36_release_bars.rst
.. Release bars, own checks, views, proofs and cases of release 1.5
.. ----------------------------------------------------------------------------

===================================
Run 36: release bars of release 1.5
===================================

In the clone of run 35 (commit 0f5ed01, empty HOME) the own checks, the
views, the model check, the macro place check, the proofs and the cases ran
one make target at a time with ``NUM_CORES=4`` beside the recorded
sign-off, and ``signoff run signoff/u3ta.toml --release -j 4 --out
build/signoff/release`` followed it (4,121 s). The landing checks ran in a
second clean clone.

1 Release bars
==============

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 4101 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)
   PASS  record       53 of 53 items passed, 0 s
   SIGNOFF FAIL u3ta (not signed off): 28 passed; failed: mutants; not applicable: lock, antenna, rebuilt, levels, faults

The bars allow no open item, so the mutants row fails them, and every other
check passed, with the same survivors as run 35. The record check compared
53 figures with run 35's row within 2%.

2 Own checks, views and model check
===================================

.. code-block:: text

   PASS  scan_shift  8 chains of 1793 to 2914 flops (22189 in all) shift in exactly their length, 3179 bits compared
   PASS  reset_xcheck  all 10 control outputs known from 10.0 to 3010.0 ns
   PASS  slvt_share  1.7 % SLVT (1579 of 95030 cells), limit 35 %
   PASS  clock_skew  42.6 ps at slow over corners slow fast, limit 80 ps
   PASS  idle_power  idle 2.361 mW (2493.3 to 12492.9 ns) is 10.9 % of workload 21.720 mW, standard cells at typical, limit 15 %
   PASS  spare_distance  every type within 30.8 um of every logic cell, limit 32.0 um
   PASS  model_check  largest difference +0.68 ps (scan_out[7] clock to output, max, fall, at slow), limit 5 ps
   MACRO PLACES PASS: 8 macros of build/flow/6_final.def as in build/releases/1.3.2/build/flow/6_final.def

Every figure equals run 34's in the work tree. ``make views`` wrote every
view, and the LEF equals release 1.3.2's byte for byte, as built by ``make
eco2-views`` at commit 2a8c160 in the work tree of run 35's releases. The
skew at FF is 26.1 ps. The power breakdown gives idle 2.365 mW and workload
21.729 mW at TT, with 3,716 hold buffers, and the picture was drawn from
this layout.

3 Proofs and cases
==================

``make port-proof`` ended proven in 8 s and ``make port-proof-case``
refuted the three wrong reloads (29 s). ``make twin-restart`` passed both
runs (25 s): the picked header left block A in cycle 1878 and the answer in
cycle 1882, B delivered only the packet sent after the restart, and the
longest grant gap of adapters 1 to 3 during the hub pause was 513 cycles
against a limit of 532. Each case failed its check as it must.

========================= ====================================================
Target                    Result
========================= ====================================================
``make own-cases``        every case ``CASE PASS`` (270 s)
``make model-check``      the scaled-arc case fails by 26.7 ps, ``CASE PASS``
``make bench-cases``      clear sweep without the mark fails on
                          ``far_segment`` (148) and ``far_payload`` (26),
                          retry case fails, gate check fails on survivors 3
                          and 17 and a held enable, far restart without the
                          grant hold fails on ``twin_answer_order`` and
                          ``twin_delivery`` (736 s)
``make metal-case``       the map takes 7 of 1,550 free spares at 60 um and
                          stops at 1 um (nearest flop spare 17.0 um away)
``make macro-case``       fails on ``u_tx_queue.u_data_low.u_ram`` moved
========================= ====================================================

``make mutant-proofs`` failed in this clone on two proofs, both faults of
the proof scripts against the new RTL: proof 0's link unit lacked the
``cleared_in_queue`` net, and a queue fact of proof 3 named the removed raw
bit of the descriptor. Commit c7b1fcd mends both. In the work tree on that
commit (RTL of 0f5ed01) ``make mutant-proofs`` ended proven on 19, 23 (both
parts), 20, 11, 3 (six parts), 6 and 17 (eight parts), and undecided on 0
after its limit of 1,800 s, so the target fails (MUTANT PROOFS FAIL, 1 of
8). Survivor 0 holds ``ctrl_confirm`` at 0. With picks no longer held while
the credit manager offers a beat, the first packet after a restart can be
picked while the confirming grant waits for a full control queue, so the
mutant is no longer equivalent in the exact cycle of that packet, which
Snowberry-U3TA interface, section 7.1 leaves free after a restart. This is
reasoning; no run shows the difference.

4 Landing checks and other runs
===============================

``.ci/run`` passed in a clean clone of commit 026c4b4 with an empty HOME in
1,384 s on an otherwise idle machine, over the aim of 1,200 s: the bench
with its mutants took 942 s, since the control wait checks lengthen every
mutant run of the review run, and the layout checks after placement ran one
at a time beside it. Commit 65ef22a runs three checks at a time, and a clean
clone of it passed in 896 s (load 4.7 at its end, from its own jobs). The
commits between 0f5ed01 and 65ef22a change documents, records, the mutant
proof scripts and that parallelism, so the checks are those of the
release.

``make bench-entries`` on the RTL of 0f5ed01 in the work tree gave 1.000
beat and 0.250 packet per cycle at 32 and at 96 entries, with no credited
drop. ``make entry-high-water`` there gave entry 7 as the highest allocated,
with 8 live, both in the review run, and its case failed at a limit of 1 as
it must. A monitor bound to the transmit queue outside the tree counted 307
control beats in the workload run, the longest 17 cycles in the control
queue (the rest of one 17-beat segment) and 216 of them after one cycle.

5 Not checked
=============

The case of the mutant proofs (``tests/cases/mutant_proof_caught``), which
no make target runs, was not run. The difference that survivor 0 can make
was reasoned, not simulated.
