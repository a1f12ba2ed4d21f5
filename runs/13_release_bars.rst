.. ----------------------------------------------------------------------------
.. 13_release_bars.rst
.. Clean-clone sign-off and release bars of release 1.0
.. ----------------------------------------------------------------------------

==================================================
Run 13: clean-clone sign-off and release bars
==================================================

In a clean clone of commit c7abd67 (release 1.0) with an empty HOME,
``make -k signoff views NUM_CORES=8`` rebuilt the layout from synthesis, ran
the whole sign-off command (``-j 4``) and the project's own checks, and
wrote the hand-off views, in 3,582 s. Then ``signoff run signoff/u3ta.toml
--release -j 4 --out build/signoff/release`` applied the release bars to the
same layout, in 3,080 s. ``make model-check`` ran last in the same clone.

The final DEF and netlist are byte for byte those of run 12 (clean clone of
d5bbd3a) and of run 10 in the work tree. The GDS files of runs 12 and 13
differ in their bytes and were not compared further.

1. Verdicts
===========

The whole run without the release bars gave the next lines.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 3203 s
   PASS  goals        29 of 29 items passed, 0 s
   PASS  record       33 of 33 items passed, 0 s
   SIGNOFF OPEN u3ta (not signed off): 28 passed; open: mutants; not applicable:
   frozen, antenna, rebuilt, levels, faults

The run with the release bars gave the next lines. The release bars allow
no open item, so the pending mutants row fails the release.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 3069 s
   PASS  record       33 of 33 items passed, 0 s
   SIGNOFF FAIL u3ta (not signed off): 28 passed; failed: mutants; not
   applicable: frozen, antenna, rebuilt, levels, faults

Both runs again skipped the set-aside analysis of the mutants check, with
the note "survivors were not tried for differences that no output uses: the
design is too large". The draw and the verdicts are those of run 12: 23 of
30 caught (survivors 1, 6, 10, 18, 19, 20, 23), and 16 of 20 in the control
draw. Every other check passed in both runs.

2. Record and README figures
============================

The record check compared 33 figures with ``runs/signoff.csv``, written by
run 12, and every one was equal, within its tolerance, in both runs. The
README's figures against this run are given in the next table.

========================= ======================= ==========================
Figure                    README (run 12)         Run 13
========================= ======================= ==========================
Setup slack at SS         +33.5 ps                +33.5 ps
Hold slack at FF          +1.6 ps                 +1.6 ps
Workload power at TT      63.2 mW                 63.2 mW
IR drop                   0.80% VDD               0.80% VDD
Synthesized cells         81,073                  81,073
Placed cells              93,308                  93,308
Coverage                  99.5% and 98.9%         99.5% and 98.9%
Mutants                   23 of 30, 16 of 20      23 of 30, 16 of 20
SLVT share                6.4%                    6.4% (6,008 of 93,308)
Clock skew                52.1 ps                 52.1 ps
Idle against workload     14.5%                   14.5% (3.527 of 24.270 mW)
Timing model              0.67 ps                 0.67 ps
========================= ======================= ==========================

The own checks passed: scan shift over the eight chains of 1,793 to 2,887
flops (21,999 in all), the four-state reset check, the SLVT share, the
clock skew and the idle power. ``make model-check`` passed with a largest
difference of 0.67 ps (``hub_out_data[100]`` clock to output at the slow
corner), and its case with a scaled arc failed as it must.

3. Views
========

``make views`` wrote the GDS (149 MB), the routed netlist with and without
supply pins, SPEF at the slow and the fast corner, the LEF abstract,
Liberty at SS and FF, and the SDC of both modes at both corners. The model
check above read the Liberty, the netlist and the SPEF. The GDS, LEF and SDC
views were written but not read by any check of this run beyond the GDS
macro-name check of ``make views``.

4. Not run
==========

``make mutant-proofs`` was not repeated in the clone. Proof 23 was tried
again in the work tree with a 2,400 s limit and stayed undecided (the
sequential sweep kept 8,337 of 11,114 registers, and a one-step induction
over the paired registers ended undecided as well), so that target still
fails. ``make entry-high-water`` was not part of the release commit
and ran only in the work tree.
