.. ----------------------------------------------------------------------------
.. 24_release_bars.rst
.. Views, own checks, proofs, cases and release bars of release 1.3
.. ----------------------------------------------------------------------------

=============================================
Run 24: release bars and views of release 1.3
=============================================

The clone of run 23 was brought to commit 9567808, which adds the record of
run 23, and ran ``make -k signoff views NUM_CORES=8`` with an empty HOME
(3,879 s). The release bars then ran beside ``make model-check``, ``make
mutant-proofs`` and the cases. The layout was not rebuilt, and the final DEF
is that of run 23.

1 Sign-off and own checks
=========================

``make signoff`` repeats the whole sign-off command and then the project's
own checks. Its lines are given below.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 3649 s
   PASS  record       33 of 33 items passed, 0 s
   SIGNOFF OPEN u3ta (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  scan_shift  8 chains of 1793 to 2889 flops (22013 in all) shift in exactly their length, 3155 bits compared
   PASS  reset_xcheck  all 10 control outputs known from 10.0 to 3010.0 ns
   PASS  slvt_share  1.4 % SLVT (1337 of 95733 cells), limit 35 %
   PASS  clock_skew  44.7 ps at slow over corners slow fast, limit 80 ps
   PASS  idle_power  idle 2.666 mW (2493.3 to 12492.9 ns) is 11.8 % of workload 22.540 mW, standard cells at typical, limit 15 %
   PASS  spare_distance  every type within 30.3 um of every logic cell, limit 32.0 um

The record check found all 33 figures equal to those of run 23. The views
were all written: GDS, netlist with and without supplies, SPEF at SS and
FF, LEF, Liberty at SS and FF each in a session of its own, and SDC of both
modes at both corners. ``make model-check`` passed with a largest difference
of +0.80 ps (``scan_out[2]``, clock to output, max, rise, at SS), and its
case with a scaled arc failed as it must.

2 Against release 1.2
=====================

The next table compares the own checks with run 20.

============================== ====================== ======================
Figure                         Run 20 (1.2)           Run 24 (1.3)
============================== ====================== ======================
Idle, standard cells at TT     2.456 mW               2.666 mW
Full load, standard cells      22.290 mW              22.540 mW
Idle share                     11.0%                  11.8%
Clock skew at SS, FF           52.6 ps, 32.1 ps       44.7 ps, 27.2 ps
SLVT share                     1.6% of 93,238         1.4% of 95,733
Model check, largest diff      0.63 ps                0.80 ps
============================== ====================== ======================

The idle share stays below the 12% that release 1.2 set itself, but idle
rose by 0.21 mW. ``make power-breakdown`` puts the rise at idle in the
free-running branch (1,615 uW, against 1,448 uW in the build of run 18), the
egress branch (578 against 560 uW) and the ring (116 against 102 uW). The
spare cells leak 2.2 uW and switch nothing. The final stage now extracts
with sign-off's extractor (run 21), and the clock tree was built again
around the spare cells, and the two causes were not separated.

3 Cases and proofs
==================

The steps that ran beside the release bars are given in the next table.

=========================== ======== ===========================================
Step                        Seconds  Result
=========================== ======== ===========================================
``make model-check``        18       PASS at 0.80 ps, scaled-arc case fails
``make mutant-proofs``      268      MUTANT PROOFS PASS, 0, 19, 23, 20, 11 and
                                     3 proven
``make power-breakdown``    26       stopped on the first spare flop, whose
                                     clock is tied off; with the script of
                                     commit dc15cdb, idle 2.575 mW and full
                                     load 22.552 mW at TT by branch
``make own-cases``          174      eight cases, each CASE PASS
``make timing-gap``         14       setup at SS 1.0 ps below to 0.1 ps above
                                     sign-off (median 0.1 below), hold at FF
                                     within 0.1 ps, over the worst hundred ends
``make timing-gap-case``    1        the missing end fails the check
``make gate-lockstep``      154      12 of 12 runs equal, shut-gate case caught
``make fifo-clear-case``    209      unit trials as before; the review run
                                     passes on the RTL with 10 clears at the
                                     tail and fails on the mutant
``make entry-high-water``   817      highest entry 7, 8 live at most, both in
                                     ``review``; its case with a limit of 1 fails
``make entry-follow-case``  108      an RTL assertion stops the review run, and
                                     with assertions off the T1 checks fail
=========================== ======== ===========================================

The power breakdown found a fault of its own script: it took every register
without a clock from a clock port for an error, and the spare flops have
their clock tied low. Commit dc15cdb gives the spare cells a branch of their
own, and the breakdown was repeated in the clone with that script alone
changed. Its idle total is 0.09 mW below the idle check's 2.666 mW, where
the two agreed within 0.001 mW in run 20, and that difference was not
traced.

4 Release bars
==============

``signoff run signoff/u3ta.toml --release -j 4`` ran on commit 9567808 in
3,436 s, after ``make signoff views``. Its last lines are given below.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 3422 s
   PASS  goals        29 of 29 items passed, 0 s
   PASS  record       33 of 33 items passed, 0 s
   SIGNOFF FAIL u3ta (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars allow no open item, so the mutants row fails them, as in
releases 1.1 and 1.2. Every other check passed, and the record check was
equal on all 33 figures. Release 1.3 goes out from this layout, not signed
off.

5 Not run
=========

``make bench-entries`` was not run in the clone. ``make model`` was not
run, since no protocol rule changed.
