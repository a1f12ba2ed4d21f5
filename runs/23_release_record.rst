.. ----------------------------------------------------------------------------
.. 23_release_record.rst
.. Clean-clone sign-off of release 1.3 with recording
.. ----------------------------------------------------------------------------

===============================
Run 23: sign-off of release 1.3
===============================

Commit dbc6369 was cloned into an empty folder and built from synthesis with
an empty HOME: ``make gds NUM_CORES=8`` (471 s), then ``signoff run
signoff/u3ta.toml --record -j 4`` (3,646 s). It holds the spare-cell stage
(run 22), the flow on sign-off's extraction with the threshold swap at 30 ps
(run 21), the review run that reaches the write FIFO clear at its tail, and
the RTL of release 1.2. The final DEF and GDS equal those of the work tree's
build of run 22, byte for byte (DEF 3492ed4c, GDS f75d8301 by SHA-256), and
``eco/base.sha256`` records them for the metal-only change. The commits after
it up to the release change only documents, records and the pending row.

1 Verdict
=========

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 3634 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)
           note: survivors were not tried for differences that no output uses: the design is too large
   N/A   record       31 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN u3ta (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed: lock, size, placement, structure, grid, design,
lvs, equiv, crossings, parasitics, electrical, slack, corners, coverage,
macros, bench, routing, power, ir, rtl, exceptions, constrained, clocks, sdc,
gatesim, drc and goals. ``runs/signoff.csv`` is the command's record of this
run.

2 Figures against release 1.2
=============================

The next table compares the figures with run 19, the recorded sign-off of
release 1.2.

================================ ============================== ==============================
Figure                           Run 19 (1.2)                   Run 23 (1.3)
================================ ============================== ==============================
Setup slack at SS                +10.1 ps, from                 +25.8 ps,
                                 ``tun_in_adapter[1]``          ``u_rebuilder.store_count[3]``
Hold slack at FF                 +9.7 ps                        +10.1 ps, a scan input
Synthesized cells                81,492                         81,492
Cell area                        15,448 um2                     15,708 um2
Wire length                      646,600 um                     642,700 um
Workload power at TT             61.6 mW                        61.9 mW
Mutants caught                   21 of 30                       22 of 30
Control mutants caught           18 of 20                       18 of 20
Testbench cycles                 24,093                         24,093
================================ ============================== ==============================

Setup rose by 15.7 ps. The flow now reads routed timing on sign-off's
extraction, so the threshold swap keeps its 30 ps where sign-off sees them,
and the worst path is no longer the ``tun_in`` transfer term. The cell area
holds the 234.4 um2 of the spare cells. The bench catches survivor 14 of
release 1.2's draw in the review run, and the draw is unchanged, because the
RTL text is.

3 Not run here
==============

The project's own checks, the views, ``make model-check``, ``make
mutant-proofs`` and the cases are not part of this command, and run 24 runs
them in the same clone.
