.. ----------------------------------------------------------------------------
.. 19_release_record.rst
.. Clean-clone sign-off of release 1.2 with recording
.. ----------------------------------------------------------------------------

===============================
Run 19: sign-off of release 1.2
===============================

Commit 2d14dce was cloned into an empty folder and built from synthesis with
an empty HOME: ``make gds NUM_CORES=8`` (277 s), then ``signoff run
signoff/u3ta.toml --record -j 4`` (3,215 s). It holds the adapter gate
change, the threshold swap stage and the ECO stage's fix for a block with
nothing to repair (run 18). The final DEF is the work tree's of run 18, byte
for byte. The commits after it up to the release change only documents,
tests, proofs and the pending row.

1 Verdict
=========

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 3204 s
           fail all: 70 % (at least 85), 21 of 30 caught (0 others proved equivalent)
           note: survivors were not tried for differences that no output uses: the design is too large
   N/A   record       31 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN u3ta (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed: lock, size, placement, structure, grid, design,
equiv, lvs, crossings, parasitics, electrical, slack, corners, macros, rtl,
routing, bench, power, coverage, ir, exceptions, clocks, constrained, sdc,
drc, gatesim and goals. ``runs/signoff.csv`` is the command's record of this
run, and later whole runs are compared against it.

2 Figures against release 1.1
=============================

The next table compares the figures with run 15, the recorded sign-off of
release 1.1.

================================ ========================== ================================
Figure                           Run 15 (1.1)               Run 19 (1.2)
================================ ========================== ================================
Setup slack at SS                +33.5 ps                   +10.1 ps, ``tun_in_adapter[1]``
                                                            to an egress adapter enable
Hold slack at FF                 +8.7 ps                    +9.7 ps
Synthesized cells                81,073                     81,492
Placed cells                     93,309                     93,238
Cell area                        15,426.5 um2               15,448 um2
Wire length                      646,059 um                 646,600 um
Workload power at TT             63.7 mW                    61.6 mW
IR drop VDD, VSS                 0.81%, 0.74%               0.81%, 0.74%
Mutants caught                   24 of 30                   21 of 30
Control mutants caught           16 of 20                   18 of 20
Coverage, lines and branches     99.5%, 98.9%               99.5%, 99.0%
Testbench cycles                 24,093                     24,093
================================ ========================== ================================

Setup fell by 23.4 ps. Its worst path is the ``tun_in`` transfer term of
the adapter gate change, from the ``tun_in_adapter`` pins into the egress
adapter enable registers (design review, G3), and the flow read it at
+20.0 ps. The threshold swap keeps 20 ps at SS in the flow, so many paths now
lie close to that figure. The testbench cycles are unchanged, because the
gates move nothing that the ports show.

The mutants draw changed with the RTL text. The six survivors of release 1.1
are survivors again, under the numbers 0, 6, 11, 19, 20 and 23. Three are
new: 3 and 17 are stuck-at-1 terms of the adapter gates' work, which only
open a gate in more cycles, and 14 is a write FIFO clear in unchanged code.
The pending row gives how each is answered.

3 Not run here
==============

The project's own checks, the views, ``make model-check``, ``make
mutant-proofs`` and the cases are not part of this command, and run 20 runs
them in the same clone.
