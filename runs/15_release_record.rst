.. ----------------------------------------------------------------------------
.. 15_release_record.rst
.. Clean-clone sign-off of release 1.1 with recording
.. ----------------------------------------------------------------------------

===============================
Run 15: sign-off of release 1.1
===============================

Commit 1e0fd76 was cloned into an empty folder and built from synthesis with
an empty HOME: ``make gds NUM_CORES=8`` (248 s), then ``signoff run
signoff/u3ta.toml --record -j 4`` (3,592 s). It holds the post-route ECO stage
(run 14) and the testbench's exact first-beat checks. The commits after it
up to the release change only documents and the pending row. The ECO stage
wrote the same database, DEF and change list as in the work tree, and the
final DEF is the work tree's, byte for byte.

1. Verdict
==========

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 3578 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
           note: survivors were not tried for differences that no output uses: the design is too large
   N/A   record       31 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN u3ta (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed: lock, size, structure, design, grid, crossings,
equiv, lvs, placement, electrical, parasitics, slack, corners, bench, macros,
power, routing, coverage, exceptions, constrained, clocks, sdc, rtl, ir,
gatesim, drc and goals. ``runs/signoff.csv`` is the command's record of this
run, and later whole runs are compared against it.

2. Figures against release 1.0
==============================

The next table compares the figures with run 12, the recorded sign-off of
release 1.0.

================================ ====================== ======================
Figure                           Run 12 (1.0)           Run 15 (1.1)
================================ ====================== ======================
Setup slack at SS                +33.5 ps               +33.5 ps
Hold slack at FF                 +1.6 ps                +8.7 ps
Worst hold endpoint at FF        ``tun_in_data[101]``   ``tun_in_data[69]``
Hold slack at TT                 +5.9 ps                +15.3 ps
Placed cells                     93,308                 93,309
Cell area                        15,426.4 um2           15,426.5 um2
Wire length                      646,058 um             646,059 um
Workload power at TT             63.2 mW                63.7 mW
IR drop VDD, VSS                 0.80%, 0.73%           0.81%, 0.74%
Mutants caught                   23 of 30               24 of 30
Control mutants caught           16 of 20               16 of 20
Coverage, lines and branches     99.5%, 98.9%           99.5%, 98.9%
Testbench cycles                 23,319                 24,093
================================ ====================== ======================

The layout differs from release 1.0 by the ECO's one hold buffer and its two
nets. The testbench runs about 800 cycles longer in every run, because each
run now ends with six packets on a clean link for the exact-cycle checks,
and the workload activity that the power check reads changed with it.

3. Not run here
===============

The project's own checks, the views, ``make model-check`` and ``make
mutant-proofs`` are not part of this command, and run 16 runs them in the
same clone.
