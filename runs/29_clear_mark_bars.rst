.. ----------------------------------------------------------------------------
.. 29_clear_mark_bars.rst
.. Views, own checks, proofs, cases and release bars of release 1.3.2
.. ----------------------------------------------------------------------------

===============================================
Run 29: release bars and views of release 1.3.2
===============================================

The clone of run 28 was brought to commit 5acecc0, which adds the record of
run 28 and the pending row of the mutants, and ran ``make -k eco2-signoff
eco2-views NUM_CORES=8`` with an empty HOME (3,068 s), then ``make
eco-views``, ``make eco2-model-check``, ``make eco2-mutant-proofs`` and the
cases. The layouts were not rebuilt. The release bars ran beside them from
15 minutes after the start. Two steps failed for faults of the project's own
scripts, which commit 2a8c160 fixes: the idle check built the netlist with
the main tree's bench, whose reference model forbids the mark on grants,
and proof 0 joined the transmit queue by port names that lacked the new
mark output. The clone was brought to 2a8c160, and the own checks and the
proofs ran again there. Commit 2a8c160 changes no input of the sign-off
command, and it is the release commit.

1 Sign-off and own checks
=========================

``make eco2-signoff`` repeats the whole sign-off command on
``signoff/u3ta_eco2.toml`` and then the project's own checks on the
revision's layout. Its lines, with the own checks of the second pass, are
given below.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 181 s
   PASS  equiv        6 of 6 items passed, 571 s
   OPEN  mutants      1 of 2 items passed, 3001 s
   PASS  record       38 of 38 items passed, 0 s
   SIGNOFF OPEN u3ta_eco2 (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults
   PASS  scan_shift  8 chains of 1793 to 2889 flops (22013 in all) shift in exactly their length, 3155 bits compared
   PASS  reset_xcheck  all 10 control outputs known from 10.0 to 3010.0 ns
   PASS  slvt_share  1.4 % SLVT (1337 of 95733 cells), limit 35 %
   PASS  clock_skew  44.1 ps at slow over corners slow fast, limit 80 ps
   PASS  idle_power  idle 2.667 mW (2493.3 to 12492.9 ns) is 11.8 % of workload 22.540 mW, standard cells at typical, limit 15 %

The record check found all 38 figures equal to those of run 28. The first
pass of the idle check failed with ``BENCH FAIL tun_out_error_mark: error
mark on adapter 0 kind 2`` at 318.8 ns, the first grant, because it ran the
main tree's bench. The skew at FF is 27.7 ps. IR drop is 0.81% on VDD and
0.74% on VSS, and coverage 99.5% of lines and 99.2% of branches.

The views were written into ``build/eco2/views``, and those of release 1.3.1
into ``build/eco/views`` for comparison. The LEF equals release 1.3.1's byte
for byte. The timing models differ on the transport ports, by up to +42.0
ps on the clock-to-output arc of ``tun_out_valid`` at SS, where the spare
taps load the output registers (Snowberry-U3TA integration notes, section
13).

2 Proofs and cases
==================

The steps after the sign-off are given in the next table.

============================== ======== =========================================
Step                           Seconds  Result
============================== ======== =========================================
``make eco2-model-check``      8        PASS at 0.80 ps (``scan_out[2]``, clock
                                        to output, max, rise, at SS)
``make eco2-mutant-proofs``    170      FAIL on 5acecc0: proof 0 could not
                                        build its gold copy (no connection for
                                        ``tun_out_mark``)
``make eco2-mutant-proofs``    186      MUTANT PROOFS PASS on 2a8c160: 0, 19,
                                        23, 20, 11 and 3 proven on the copy
                                        with both patches
``make eco2-metal-case``       9        the map stops: no free flop spare
                                        within 1 um of ``eco2_queue_cut_0``,
                                        the nearest 10.5 um away
``make eco2-check-case``       15       the netlist check fails on the copy
                                        with the port gate swapped, 4,096 of
                                        4,096 vectors at ``tun_out_error``
``make eco2-clear-case``       129      the clear sweep fails on the RTL of
                                        release 1.3.1 on ``far_segment``
``make eco2-gate-case``        207      CASE PASS: the gate checks pass on the
                                        patched RTL and fail with survivors 3
                                        and 17 and an enable held high
``make eco2-clear-run``        132      BENCH PASS: 11,243 segment checks,
                                        1,236 payloads, 377 of 3,175 taken
                                        segments marked
============================== ======== =========================================

3 Release bars
==============

``signoff run signoff/u3ta_eco2.toml --release -j 4`` on 5acecc0 ran in
3,049 s and gave the verdict below. No pending row counts under the release
bars.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 3034 s
   SIGNOFF FAIL u3ta_eco2 (not signed off): 29 passed; failed: mutants; not applicable: antenna, rebuilt, levels, faults

Every check but mutants passed, frozen and equiv among them. Release 1.3.2 is
therefore not signed off. Not run in this clone: ``make bench-entries``,
``make entry-high-water`` and the own cases of the base layout, whose inputs
the change does not touch.
