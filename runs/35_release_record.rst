.. ----------------------------------------------------------------------------
.. 35_release_record.rst
.. Clean-clone sign-off of release 1.5 with recording
.. ----------------------------------------------------------------------------

===============================
Run 35: sign-off of release 1.5
===============================

Commit 0f5ed01 was cloned into an empty folder and built with an empty HOME.
``make gds NUM_CORES=8`` built the layout from synthesis, and ``make
release-1.3.2 NUM_CORES=6`` beside it built releases 1.3, 1.3.1 and 1.3.2
from commit 2a8c160 in a work tree under ``build/releases/1.3.2`` and found
all six final DEFs and GDSs equal to ``eco/base.sha256``,
``eco/eco1.sha256`` and ``eco/eco2.sha256`` (1,706 s for both). Then
``signoff run signoff/u3ta.toml --record -j 4`` ran in 4,248 s. The final
DEF equals the work tree's build of run 34, byte for byte (SHA-256
133bd5f1...).

1 Verdict
=========

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 326 s
   PASS  slack        42 of 42 items passed, 1715 s
   PASS  coverage     3 of 3 items passed, 1895 s
   PASS  bench        16 of 16 items passed, 1949 s
   OPEN  mutants      1 of 2 items passed, 4229 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)
           note: survivors were not tried for differences that no output uses: the design is too large
   N/A   record       51 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN u3ta (not signed off): 27 passed; open: mutants; not applicable: lock, antenna, rebuilt, levels, faults, record

Every other check passed: size, structure, design, placement, equiv, grid,
lvs, crossings, parasitics, electrical, corners, macros, rtl, exceptions,
clocks, constrained, sdc, power, routing, ir, gatesim, drc and goals. The
frozen check found ports, pins, pin order and outline unchanged against
release 1.3's final DEF. Coverage is 99.53% of lines (2,565 of 2,577) and
99.27% of branches (951 of 958). The survivors are those of releases 1.3 to
1.4: 0, 3, 6, 11, 17, 19, 20 and 23, and 97 and 98 of the control set (18
of 20 caught). ``runs/signoff.csv`` is the command's record of this run,
with the fifteen figures of the control wait checks that the review run now
prints.

2 Figures
=========

The next table compares the figures with run 32 (release 1.4).

================================ ============== ==============
Figure                           Run 32 (1.4)   Run 35 (1.5)
================================ ============== ==============
Setup slack at SS                +29.2 ps       +8.5 ps
Hold slack at FF                 +10.1 ps       +10.2 ps
Synthesized cells                81,337         80,928
Cell area                        15,747 um2     15,668 um2
Wire length                      649,300 um     638,600 um
Workload power at TT             61.8 mW        60.9 mW
IR drop VDD, VSS                 0.81, 0.74%    0.81, 0.74%
Ingress, egress bits per cycle   116.77, 113.26 122.42, 117.71
Coverage, lines and branches     99.5, 99.1%    99.5, 99.3%
Mutants caught                   22 of 30       22 of 30
Control mutants caught           18 of 20       18 of 20
================================ ============== ==============

The control wait checks of the review run gave grant gaps of 201 cycles for
every adapter at a ``GRANT_INTERVAL`` of 200 and the replay request 6
cycles after the ahead packet, in the idle part and in both paused parts.

3 Not run here
==============

The project's own checks, the views, the model check, the proofs, the cases
and the release bars are not part of this command, and run 36 runs them in
the same clone.
