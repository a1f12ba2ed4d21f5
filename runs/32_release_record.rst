.. ----------------------------------------------------------------------------
.. 32_release_record.rst
.. Clean-clone sign-off of release 1.4 with recording
.. ----------------------------------------------------------------------------

===============================
Run 32: sign-off of release 1.4
===============================

Commit c154709 was cloned into an empty folder and built with an empty HOME.
``make gds NUM_CORES=8`` (381 s) built the layout from synthesis, and ``make
release-1.3.2 NUM_CORES=6`` (1,118 s) beside it built releases 1.3, 1.3.1 and
1.3.2 from commit 2a8c160 in a work tree under ``build/releases/1.3.2``, and
found all six final DEFs and GDSs equal to ``eco/base.sha256``,
``eco/eco1.sha256`` and ``eco/eco2.sha256``. Then ``signoff run
signoff/u3ta.toml --record -j 4`` ran in 3,240 s. The final DEF equals the
work tree's last build of run 31, byte for byte (SHA-256 49db9ebc...).

1 Verdict
=========

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 233 s
   PASS  equiv        6 of 6 items passed, 188 s
   PASS  slack        42 of 42 items passed, 939 s
   OPEN  mutants      1 of 2 items passed, 3224 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)
           note: survivors were not tried for differences that no output uses: the design is too large
   N/A   record       36 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN u3ta (not signed off): 27 passed; open: mutants; not applicable: lock, antenna, rebuilt, levels, faults, record

Every other check passed: size, structure, design, crossings, grid, lvs,
parasitics, electrical, corners, placement, macros, coverage, routing,
bench, power, ir, rtl, gatesim, drc, constrained, exceptions, clocks, sdc and
goals. The frozen check found ports, pins, pin order and outline unchanged
against release 1.3's final DEF, with 10,454 cells added, 10,267 removed,
48,172 resized and 85,464 moved, as a full-layer build gives. The rtl check
rests 125 of 67,551 compare points on its random cycles, the CRC registers of
``u_ingress`` and ``u_rebuilder`` that earlier releases also left there. The
survivors are those of releases 1.3 to 1.3.2: 0, 3, 6, 11, 17, 19, 20 and
23, and 97 and 98 of the control set (18 of 20 caught). ``runs/signoff.csv``
is the command's record of this run.

2 Figures
=========

The next table compares the figures with run 23 (release 1.3) and run 28
(release 1.3.2).

================================ ============== ============== ==============
Figure                           Run 23 (1.3)   Run 28 (1.3.2) Run 32 (1.4)
================================ ============== ============== ==============
Setup slack at SS                +25.8 ps       +7.9 ps        +29.2 ps
Hold slack at FF                 +10.1 ps       +10.1 ps       +10.1 ps
Synthesized cells                81,492         82,584 (a)     81,337
Placed cells                     95,733         95,733         95,920
Cell area                        15,708 um2     15,708 um2     15,747 um2
Wire length                      642,700 um     n/a            649,300 um
Workload power at TT             61.9 mW        61.9 mW        61.8 mW
IR drop VDD, VSS                 0.81, 0.74%    0.81, 0.74%    0.81, 0.74%
Coverage, lines and branches     n/a, 99.0%     99.5, 99.2%    99.5, 99.1%
Mutants caught                   22 of 30       22 of 30       22 of 30
Control mutants caught           18 of 20       18 of 20       18 of 20
================================ ============== ============== ==============

(a) The equivalence reference of release 1.3.2, release 1.3's synthesis with
the changed units' cones from the resynthesis.

3 Not run here
==============

The project's own checks, the views, the model check, the proofs, the cases
and the release bars are not part of this command, and run 33 runs them in
the same clone.
