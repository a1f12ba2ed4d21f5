.. ----------------------------------------------------------------------------
.. 20_release_bars.rst
.. Views, own checks, proofs, cases and release bars of release 1.2
.. ----------------------------------------------------------------------------

=============================================
Run 20: release bars and views of release 1.2
=============================================

The clone of run 19 was brought to commit 1059ed9, which adds the record of
run 19 and the new pending row, and ran ``make -k signoff views
NUM_CORES=8`` with an empty HOME (3,079 s), then ``make model-check``. The
release bars ran beside it. The machine's disk filled up at 06:50, while
those bars, ``make mutant-proofs`` and the cases after it were running, so
each of them failed for want of space and not on the design. Space was freed
by deleting old clean clones, the clone was brought to commit 230c577 (the
commits since 1059ed9 change only documents, tests, proof scripts and the
pending row), and the failed steps were repeated in it. The layout was not
rebuilt, and the final DEF is that of run 19.

1 Sign-off and own checks
=========================

``make signoff`` repeats the whole sign-off command and then the project's
own checks. Its lines are given below.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 2901 s
   PASS  record       33 of 33 items passed, 0 s
   SIGNOFF OPEN u3ta (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  scan_shift  8 chains of 1793 to 2889 flops (22013 in all) shift in exactly their length, 3155 bits compared
   PASS  reset_xcheck  all 10 control outputs known from 10.0 to 3010.0 ns
   PASS  slvt_share  1.6 % SLVT (1451 of 93238 cells), limit 35 %
   PASS  clock_skew  52.6 ps at slow over corners slow fast, limit 80 ps
   PASS  idle_power  idle 2.456 mW (2493.3 to 12492.9 ns) is 11.0 % of workload 22.290 mW, standard cells at typical, limit 15 %

The record check found all 33 figures equal to those of run 19. The views
were all written: GDS, netlist with and without supplies, SPEF at SS and
FF, LEF with the M9 pins, Liberty at SS and FF each in a session of its own,
and SDC of both modes at both corners. ``make model-check`` passed with a
largest difference of +0.63 ps (``hub_out_data[5]``, clock to output, max,
fall, at SS), and its case with a scaled arc failed as it must.

2 Against release 1.1
=====================

The next table compares the own checks and the views with run 16.

============================== ====================== ======================
Figure                         Run 16 (1.1)           Run 20 (1.2)
============================== ====================== ======================
Idle, standard cells at TT     3.527 mW               2.456 mW
Full load, standard cells      24.230 mW              22.290 mW
Idle share                     14.6%                  11.0%
Clock skew at SS, FF           52.1 ps, 27.5 ps       52.6 ps, 32.1 ps
SLVT share                     6.4% of 93,309         1.6% of 93,238
Scan chains                    2,886 to 2,887 flops   2,888 to 2,889 flops
Model check, largest diff      0.67 ps                0.63 ps
============================== ====================== ======================

Idle falls by 1.071 mW and full load by 1.940 mW, so the target of the
release (at most 12%, with idle and full load both lower than in release
1.1) is met.

3 Repeated steps
================

The steps that the full disk stopped were repeated on commit 230c577. Their
results are given in the next table.

=========================== ======== ===========================================
Step                        Seconds  Result
=========================== ======== ===========================================
``make mutant-proofs``      207      MUTANT PROOFS PASS, 0, 19, 23, 20 and 11
                                     proven
``make power-breakdown``    51       idle 2.455 mW, full load 22.245 mW at TT,
                                     the table of run 18
``make own-cases``          146      seven cases, each CASE PASS
``make gate-lockstep``      129      12 of 12 runs equal, shut-gate case caught
``make fifo-clear-case``    11       56 trials pass on the RTL, 49 of 56 fail
                                     on the mutant
``make entry-high-water``   700      highest entry 7, 8 live at most, both in
                                     ``review``; its case with a limit of 1 fails
``make entry-follow-case``  74       an RTL assertion stops the review run, and
                                     with assertions off the T1 checks fail
=========================== ======== ===========================================

4 Release bars
==============

``signoff run signoff/u3ta.toml --release -j 4`` ran on commit 230c577 in
2,918 s. Its last lines are given below.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 2905 s
   PASS  goals        29 of 29 items passed, 0 s
   PASS  record       33 of 33 items passed, 0 s
   SIGNOFF FAIL u3ta (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars allow no open item, so the mutants row fails them, as in
release 1.1. Every other check passed, and the record check was equal on
all 33 figures. Release 1.2 goes out from this layout, not signed off.

5 Not run
=========

``make bench-entries`` was not run in the clone. It ran in the work tree on
commit fe16d18, whose RTL is that of the release: the same ``hub_out`` rate
at 32 and 96 entries (1.00 beat and 0.25 packet per cycle) and no credited
drop. ``make model`` was not run, since no protocol rule changed.
