.. ----------------------------------------------------------------------------
.. 26_change_bars.rst
.. Views, own checks, proofs, cases and release bars of release 1.3.1
.. ----------------------------------------------------------------------------

===============================================
Run 26: release bars and views of release 1.3.1
===============================================

The clone of run 25 was brought to commit 22f04b1, which adds the record of
run 25, and ran ``make -k eco-signoff eco-views NUM_CORES=8`` with an empty
HOME (3,723 s), then ``make eco-equiv``, ``make eco-model-check``, ``make
eco-mutant-proofs`` and the cases. The layouts were not rebuilt. The release
bars ran beside them: a first start at 12:46 was stopped by the run's own
memory guard at 13:01, while three sign-off runs of releases 1.3 and 1.3.1
shared the machine, and it was started again at 13:10.

1 Sign-off and own checks
=========================

``make eco-signoff`` repeats the whole sign-off command on
``signoff/u3ta_eco.toml`` and then the project's own checks on the
revision's layout. Its lines are given below.

.. code-block:: text

   OPEN  equiv        5 of 6 items passed, 1478 s
   OPEN  mutants      1 of 2 items passed, 3537 s
   PASS  goals        21 of 21 items passed, 0 s
   PASS  record       35 of 35 items passed, 0 s
   SIGNOFF OPEN u3ta_eco (not signed off): 28 passed; open: mutants, equiv; not applicable: antenna, rebuilt, levels, faults
   PASS  scan_shift  8 chains of 1793 to 2889 flops (22013 in all) shift in exactly their length, 3155 bits compared
   PASS  reset_xcheck  all 10 control outputs known from 10.0 to 3010.0 ns
   PASS  slvt_share  1.4 % SLVT (1337 of 95733 cells), limit 35 %
   PASS  clock_skew  44.7 ps at slow over corners slow fast, limit 80 ps
   PASS  idle_power  idle 2.666 mW (2493.3 to 12492.9 ns) is 11.8 % of workload 22.540 mW, standard cells at typical, limit 15 %

The record check found all 35 figures equal to those of run 25, and the
frozen check passed again. The four-state reset check ran on the patched
RTL. The views were all written into ``build/eco/views``. The LEF equals
release 1.3's byte for byte, and the timing models differ from release 1.3's
by at most 1.21 ps at SS and 0.58 ps at FF, on the arcs of three transport
inputs (integration notes, section 12).

2 Proofs and cases
==================

The steps after the sign-off are given in the next table.

============================ ======== ===========================================
Step                         Seconds  Result
============================ ======== ===========================================
``make eco-equiv``           135      PASS, the 65 registers that the command
                                      left undecided proved, 130 points
``make eco-model-check``     10       PASS at 0.80 ps (``scan_out[2]``, clock to
                                      output, max, rise, at SS)
``make eco-mutant-proofs``   208      MUTANT PROOFS PASS, 0, 19, 23, 20, 11 and
                                      3 proven on the patched RTL
``make eco-retry-case``      118      the patched bench fails on the RTL of
                                      release 1.3: held, status, no restart,
                                      restarts, resumes and one way-out check
``make eco-metal-case``      10       the stage stops with no free AND2 within
                                      1 um (the nearest at 12.9 um)
============================ ======== ===========================================

3 Release bars
==============

``signoff run signoff/u3ta_eco.toml --release -j 4`` ran on commit 22f04b1
in 3,405 s from its second start. Its lines for the open items and its
verdict are given below.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 318 s
   ERROR equiv        5 of 6 items passed, 1647 s
           error registers: 65 of 22029 registers' next states are undecided: u_ingress.skid[0][17], u_ingress.skid[1][17], u_ingress.skid[2][17], u_ingress.u_crc32.part[27], u_rebuilder.crc_data[104] and 60 more
   FAIL  mutants      1 of 2 items passed, 3388 s
   PASS  record       35 of 35 items passed, 0 s
   SIGNOFF FAIL u3ta_eco (not signed off): 28 passed; failed: mutants, equiv; not applicable: antenna, rebuilt, levels, faults

The release bars allow no open item, so the mutants row and the row of the
undecided registers fail them. Every other check passed, the frozen check
among them, and the record check was equal on all 35 figures. Release 1.3.1
goes out from this layout, not signed off.

4 Not run
=========

The cases of release 1.3 that do not touch the change (gate lockstep, write
FIFO clear, tracker high water and follow case, own cases, timing gap) ran
in run 24 on the same base and were not repeated on the revision. ``make
bench-entries`` and ``make model`` were not run.
