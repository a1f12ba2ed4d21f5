.. ----------------------------------------------------------------------------
.. 38_release_bars.rst
.. Release bars, own checks, views, proofs and cases of release 1.6
.. ----------------------------------------------------------------------------

===================================
Run 38: release bars of release 1.6
===================================

The clone of run 37 moved to commit 02d366c, whose commits after 46c758c
give the clear case the sweep's timeout of 90 s and change no input of the
sign-off command. There the own checks, the views, the model check, the
macro place check, the proofs and the cases ran one make target at a time
with ``NUM_CORES=4``, and ``signoff run signoff/u3ta.toml --release -j 4
--out build/signoff/release`` beside them (4,892 s). The landing checks
ran in a second clean clone.

1 Release bars
==============

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 4787 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)
   PASS  record       55 of 55 items passed, 0 s
   SIGNOFF FAIL u3ta (not signed off): 28 passed; failed: mutants; not applicable: lock, antenna, rebuilt, levels, faults

The bars allow no open item, so the mutants row fails them, and every other
check passed, with the same survivors as run 37. The record check compared
55 figures with run 37's row. The pending row that the bars read was that
of commit 02d366c, which named release 1.5's RTL for the mutant proofs and
the entry high water; commit 8c0fc59 names release 1.6's, whose proofs and
high water give the same verdicts and figures.

2 Own checks, views and model check
===================================

.. code-block:: text

   PASS  scan_shift  8 chains of 1793 to 2913 flops (22180 in all) shift in exactly their length, 3180 bits compared
   PASS  reset_xcheck  all 10 control outputs known from 10.0 to 3010.0 ns
   PASS  slvt_share  1.9 % SLVT (1774 of 94546 cells), limit 35 %
   PASS  clock_skew  45.4 ps at slow over corners slow fast, limit 80 ps
   PASS  idle_power  idle 2.455 mW (2493.3 to 12492.9 ns) is 11.2 % of workload 21.840 mW, standard cells at typical, limit 15 %
   PASS  spare_distance  every type within 30.7 um of every logic cell, limit 32.0 um
   PASS  model_check  largest difference +1.08 ps (ring_out_valid clock to output, max, rise, at slow), limit 5 ps
   MACRO PLACES PASS: 8 macros of build/flow/6_final.def as in build/releases/1.3.2/build/flow/6_final.def

Every figure equals the work tree's on the same layout. ``make views``
wrote every view, and the LEF equals release 1.3.2's byte for byte, as
built by ``make eco2-views`` at commit 2a8c160 in the work tree. The skew at
FF is 25.2 ps. The power breakdown gives idle 2.460 mW and workload 21.833
mW at TT, with 3,602 hold buffers, and the free-running branch's clock
cells take 848.0 uW at idle against 737.2 uW in release 1.5 (run 34). The
picture was drawn from this layout.

3 Proofs and cases
==================

``make port-proof`` ended proven in 8 s and ``make port-proof-case``
refuted the three wrong reloads (33 s). ``make twin-restart`` passed its
three runs (30 s). In the restart run the picked header never left block A
and the answer left in cycle 1875, and B delivered only the packet sent
after the restart. The longest grant gap of adapters 1 to 3 in the pause
run was 513 cycles against a limit of 532. In the paused restart run the
answer left 7 cycles after B's request was taken (cycles 582 and 589),
adapter 2's paused segment started in cycle 1812, and B delivered each
packet once. ``make clear-sweep`` passed: the clear drop check judged 223
packets of the cleared adapter after 399 clears, all started in time, and
the far end took 3,090 segments, 260 of them marked (3,211 and 406 in
release 1.5, run 36). Each case failed its check as it must.

========================= ====================================================
Target                    Result
========================= ====================================================
``make own-cases``        every case ``CASE PASS`` (295 s)
``make model-check``      the scaled-arc case fails by 44.9 ps, ``CASE PASS``
``make bench-cases``      clear sweep without the mark fails on
                          ``far_segment`` (64), clear sweep with the picked
                          packets sent fails on ``clear_drop`` (131 of 372
                          judged), retry case fails, gate check fails on
                          survivors 3 and 17 and a held enable, both far
                          restart runs with the picked packets sent fail on
                          their order and delivery checks (1,070 s)
``make metal-case``       the map takes 7 of 1,550 free spares at 60 um and
                          stops at 1 um (nearest flop spare 7.1 um away)
``make macro-case``       fails on ``u_tx_queue.u_data_low.u_ram`` moved
========================= ====================================================

The clear sweep without the mark now fails on ``far_segment`` alone (148
times, with ``far_payload`` 26 times, in release 1.5), because the segments
that were picked and not started are no longer sent. ``make mutant-proofs``
ended proven on 19, 23 (both parts), 20, 11, 3 (six parts), 6 and 17 (eight
parts), and undecided on 0 after its limit of 1,800 s, so the target fails
(MUTANT PROOFS FAIL, 1 of 8), as in release 1.5.

4 Landing checks and other runs
===============================

``.ci/run`` passed in a clean clone of commit 8c0fc59 with an empty HOME in
968 s on an otherwise idle machine (load 4.1 to 5.0 at its end, from its own
jobs), within the aim of 1,200 s (896 s for release 1.5). The sign-off
bench took 386 s of it and its mutants 965 s, with the other checks beside
them three at a time. The commits between 02d366c and 8c0fc59 change
documents, records, the picture and the pending row's wording, so the
checks are those of the release.

Commit 04c11dd runs ``make clear-case`` and ``make drop-case`` from one
canned recipe with the same commands (``make -n``). Both ran again in the
work tree and failed as they must, and the recipe failed on a copy with
only a comment added.

``make bench-entries`` on the RTL of 46c758c in the work tree gave 1.000
beat and 0.250 packet per cycle at 32 and at 96 entries, with no credited
drop. ``make entry-high-water`` there gave entry 7 as the highest allocated,
with 8 live, both in the review run, and its case failed at a limit of 1 as
it must.

5 Not checked
=============

The case of the mutant proofs (``tests/cases/mutant_proof_caught``), which
no make target runs, was not run. The difference that survivor 0 can make
was reasoned, not simulated. The fix of finding Q1 of the design review was
shown only by a two-block run outside the tree, whose far side is scripted.
