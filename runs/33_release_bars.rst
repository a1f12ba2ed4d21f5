.. ----------------------------------------------------------------------------
.. 33_release_bars.rst
.. Release bars, own checks, views, proofs and cases of release 1.4
.. ----------------------------------------------------------------------------

===================================
Run 33: release bars of release 1.4
===================================

In the clone of run 32 (commit c154709, empty HOME) three runs went side by
side with the recorded sign-off: ``signoff run signoff/u3ta.toml --release -j
4 --out build/signoff/release`` (3,285 s), and ``make rtl-1.3.2
NUM_CORES=4`` (768 s). The own checks, the views, the model check, the
macro place check, the proofs and the cases followed, each a make target of
its own. The landing checks ran in a second clean clone of the same commit.

1 Release bars
==============

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 3272 s
   PASS  record       38 of 38 items passed, 0 s
   SIGNOFF FAIL u3ta (not signed off): 28 passed; failed: mutants; not applicable: lock, antenna, rebuilt, levels, faults

The bars allow no open item, so the mutants row fails them, and every other
check passed. The record check compared 38 figures with run 32's row within
2%.

2 Release 1.3.2 against the RTL
===============================

``make rtl-1.3.2`` found releases 1.3, 1.3.1 and 1.3.2 equal to their
checksums in the work tree of run 32 and ran the command's rtl check of
release 1.3.2's routed netlist against the tree's RTL.

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 592 s
           note: not a full proof: 234 of 67536 compare points rest on 20000 random cycles (tun_out_error, u_clock_ctrl.egress_adapter_enable[2], u_clock_ctrl.egress_adapter_enable[3] and 231 more)

The 234 points are the port ``tun_out_error``, whose register is listed as
retimed because release 1.3.2 builds the port from four registers, the CRC
registers that every comparison of two syntheses leaves there, and the
registers that read them.

3 Own checks, views and model check
===================================

.. code-block:: text

   PASS  scan_shift  8 chains of 1793 to 2890 flops (22023 in all) shift in exactly their length, 3153 bits compared
   PASS  reset_xcheck  all 10 control outputs known from 10.0 to 3010.0 ns
   PASS  slvt_share  1.7 % SLVT (1627 of 95920 cells), limit 35 %
   PASS  clock_skew  53.1 ps at slow over corners slow fast, limit 80 ps
   PASS  idle_power  idle 2.516 mW (2493.3 to 12492.9 ns) is 11.2 % of workload 22.430 mW, standard cells at typical, limit 15 %
   PASS  spare_distance  every type within 30.9 um of every logic cell, limit 32.0 um
   PASS  model_check  largest difference +0.72 ps (ring_out_valid clock to output, max, rise, at slow), limit 5 ps
   MACRO PLACES PASS: 8 macros of build/flow/6_final.def as in build/releases/1.3.2/build/flow/6_final.def

``make views`` wrote every view, and the LEF equals release 1.3.2's byte for
byte. The skew at FF is 28.3 ps. The model check's table equals that of the
work tree's layout of run 31, and Snowberry-U3TA integration notes, section
14 compares it with release 1.3.2's. The power breakdown gives idle 2.516 mW
and workload 22.444 mW at TT, with 3,937 hold buffers, and the picture was
drawn from this layout.

4 Proofs and cases
==================

``make mutant-proofs`` passed in 194 s, every proof proven: 0, 19, 23 (both
parts), 20, 11, 3 (six parts) and 6, which assumes at most 17 live entries
at a DPH. Each case failed its check as it must.

========================= ====================================================
Target                    Result
========================= ====================================================
``make own-cases``        nine cases, each ``CASE PASS`` (229 s)
``make model-check``      the scaled-arc case fails by 26.7 ps, ``CASE PASS``
``make bench-cases``      clear sweep without the mark fails on
                          ``far_segment``, retry case fails, gate check fails
                          on survivors 3 and 17 and a held enable (443 s)
``make metal-case``       the map takes 7 of 1,550 free spares at 60 um and
                          stops at 1 um (nearest flop spare 1.3 um away)
``make macro-case``       fails on ``u_tx_queue.u_data_low.u_ram`` moved
========================= ====================================================

The first call of ``make own-cases`` stopped at the power breakdown case,
because the script ran it before ``make power-breakdown`` had written its
lists. Called again after the breakdown, every case passed.

5 Landing checks
================

``.ci/run`` passed in a clean clone of c154709 with an empty HOME in 989 s,
while the runs above loaded the machine (load 10.6 to 11.8). Commit a017e82
before it passed in 935 s beside the layout build of run 32. The first try,
on commit 35ee9e8, failed on the wrong-edge case of the placed-design check,
which moved only placed pins and not the fixed ones of release 1.3's list,
and commit a017e82 fixed the case. After the records, a clean clone of
commit 168c288, whose landing checks are those of c154709 (the commits
between change records, documents and the make help), passed in 955 s on an
otherwise idle machine (load 1.4 at its end), and one of commit 4ce83a8,
after the port proof and proof 17 were added, in 1,020 s (load 1.3).

6 Not checked
=============

``make bench-entries`` and ``make entry-high-water`` ran on the RTL of commit
e7fb775 in a work tree, not in this clone: the stalled ``hub_out`` case gave
1.000 beat and 0.250 packet per cycle and no credited drop at 32 and at 96
entries, and the highest tracker entry was 7 with 8 live. ``make port-proof`` and ``make port-proof-case`` came after this run and
ran in the work tree on commit ec1c7c0: the port proof ended proven in 5 s,
and the three wrong reloads were refuted. They change no input of the
sign-off command. Proof 17 (survivor 17, eight parts under two premises on
the rebuilder's inputs) came after it as well and ended proven in 58 s in
the work tree on commit 5a9313a's scripts. The case of the mutant proofs
(``tests/cases/mutant_proof_caught``), which no make target runs, was not
run in this clone. Run in the work tree afterwards, it failed on proofs 19
and 23, because the line of their mutant in the transmit queue moved from
884 to 901 with release 1.4's RTL. With the line given again (commit after
f28e2e1) every proof ended as ``differ`` and the case passed (322 s).
