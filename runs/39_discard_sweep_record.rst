.. ----------------------------------------------------------------------------
.. 39_discard_sweep_record.rst
.. Sign-off with the discard sweep in the testbench
.. ----------------------------------------------------------------------------

====================================================
Run 39: sign-off with the discard sweep of the bench
====================================================

A copy of the RTL whose ingress loads its discard state whenever the skid
buffer's head holds a header or a beat is taken, and not only when a header
packet is taken (``tests/cases/discard_state_without_pop``), passed all twelve
runs of the testbench of commit c1a8cb8. By reading of the RTL, the state
feeds only the ``IG_DISCARDS`` count. The copy loads it from the last beat of
a payload, so a payload with no DPH right after a DPH and its whole payload
goes uncounted, and from an old header left in an empty skid entry, so a
pause of ``hub_in`` inside or before a discarded payload can add or drop a
count. In no run whose counters are checked did a payload with no DPH follow
a whole payload, no run paused ``hub_in`` around a discarded payload, and
the end-of-run check accepted one count for each payload after a dropped
header.

Commits 23ddeb4 and e924c59 add the sweep of discarded payloads to the
``errors`` run and make the end-of-run check of ``IG_DISCARDS`` exact
(Snowberry-U3TA testbench runs, section 19). Commit 5b38bc9 adds ``make
discard-case``. The RTL and the layout are those of release 1.6.

1 Build
=======

The main repository was cloned into an empty folder at commit c1a8cb8 and
built with an empty HOME. ``make gds NUM_CORES=8`` built the layout from
synthesis in 390 s, and its final DEF equals release 1.6's (SHA-256
bb112424...). ``make release-1.3.2 NUM_CORES=6`` then built releases 1.3,
1.3.1 and 1.3.2 from commit 2a8c160 and found all six final DEFs and GDSs
equal to their checksums in ``eco/`` (1,259 s). The clone then moved to
commit 5b38bc9, whose commits after c1a8cb8 change the testbench, the model
file, the Makefile and the case, and no input of the layout. ``make gds``
rebuilt no stage (4 s), and ``signoff run signoff/u3ta.toml --record -j 4``
ran on it in 4,552 s.

2 Verdict
=========

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 303 s
   PASS  coverage     3 of 3 items passed, 1348 s
   PASS  slack        42 of 42 items passed, 1923 s
   PASS  bench        16 of 16 items passed, 3246 s
   OPEN  mutants      1 of 2 items passed, 4454 s
   N/A   record       55 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN u3ta (not signed off): 27 passed; open: mutants; not applicable: lock, antenna, rebuilt, levels, faults, record

Every other check passed, as in run 37. The ``errors`` run of the command's
bench printed the next lines and took 2.8 s of wall time.

.. code-block:: text

   FIGURE ig_discard_pause_cases 1730
   FIGURE ig_discard_pause_cycles 41533
   CHECK counter_ig_discards                passed 4
   CHECK ig_discard_pause_counts            passed 8
   CHECK ig_discard_pause_links             passed 16
   CHECK ig_discard_pause_placed            passed 3135

Coverage stays at 99.54% of lines (2,571 of 2,583) and 99.27% of branches
(954 of 961). The mutant check caught 22 of 30 and 18 of 20 in the control
set, with the survivors of run 37 (0, 3, 6, 11, 17, 19, 20 and 23, and 97 and
98). ``runs/signoff.csv`` is the command's record of this run. It adds the
sweep's two figures, and every other figure equals run 37's (setup +27.3 ps
at SS, hold +10.6 ps at FF, 81,029 synthesized cells, 61.0 mW, 122.42 and
117.71 bits per cycle).

3 Cases
=======

On the work tree at commit 5b38bc9, with documents changed only,
``make bench-cases NUM_CORES=4`` took 18 min 26 s beside the sign-off run,
and every case failed as it must: ``clear-case``, ``drop-case``,
``retry-case``, ``gate-case`` (``CASE PASS``), ``discard-case`` and
``twin-restart-case``. In ``discard-case`` the ``errors`` run failed
``ig_discard_pause_counts`` in all four groups and ``counter_ig_discards`` on
all four adapters, with every other check passed (Snowberry-U3TA testbench
runs, section 19). A build of all twelve runs on the patched copy, outside
the tree, failed the ``errors`` run alone.

Commit 49b6cd2 runs the clear, drop and discard cases from one canned
recipe. The three cases failed again as they must in the work tree, and the
discard case's target failed, as it must, on a patch that changes only a
comment.

4 Landing checks
================

``.ci/run`` passed in a second clean clone, of commit 5119761, with an empty
HOME on an otherwise idle machine in 997 s (release 1.6, commit 8c0fc59:
968 s). Its mutant check caught the same 22 of 30 and 18 of 20.
After the recipe change, ``.ci/run`` passed again in a clean clone of
commit 49b6cd2 in 1,002 s.

5 Not run here
==============

The project's own checks, the views, the model check, the proofs and the
release bars were not run again. Their inputs, the RTL, the layout and the
``idle`` and ``workload`` runs, are those of run 38, since the sweep changes
only the ``errors`` run and the end-of-run check of ``IG_DISCARDS``.
