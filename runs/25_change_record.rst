.. ----------------------------------------------------------------------------
.. 25_change_record.rst
.. Clean-clone sign-off of release 1.3.1 with recording
.. ----------------------------------------------------------------------------

=================================
Run 25: sign-off of release 1.3.1
=================================

Commit 5a214f7 was cloned into an empty folder with an empty HOME. ``make
eco-gds NUM_CORES=6`` (789 s) built the release 1.3 layout from synthesis,
found its final DEF and GDS equal to the checksums of ``eco/base.sha256``
(those of run 23), applied the patch of the change to a copy of the sources,
synthesized it and ran the metal-only stage. Then ``signoff run
signoff/u3ta_eco.toml --record -j 4`` ran in 4,056 s. The stage's DEF and
GDS equal those of the work tree's build, byte for byte.

1 The change
============

The stage derived four gates at load pins with 321 to 436 ps of setup slack
at SS, and a zero test of five gates, and placed them on nine spares of
groups 07 and 21 (specification, section 12.2). Its change list against
release 1.3 is given below.

.. code-block:: text

   Cells added                 0
   Cells resized               0
   Cells removed               0
   Cells moved                 0
   Nets added                  9
   Nets removed                0
   Nets rerouted               16
   Untouched nets rerouted     0
   ECO CHANGES PASS: no cell changed, only touched nets rerouted
   METAL PATCH PASS: build/eco/flow/6_final.v matches build/eco/synth/u3ta.synth.v at 466 registers in 4096 vectors

2 Verdict
=========

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 330 s
   PASS  rtl          7 of 7 items passed, 2133 s
           note: not a full proof: 129 of 67527 compare points rest on 20000 random cycles (u_ingress.skid[0][17], u_ingress.skid[1][17], u_ingress.skid[2][17] and 126 more)
   OPEN  equiv        5 of 6 items passed, 2338 s
           error registers: 65 of 22029 registers' next states are undecided: u_ingress.skid[0][17], u_ingress.skid[1][17], u_ingress.skid[2][17], u_ingress.u_crc32.part[27], u_rebuilder.crc_data[104] and 60 more
   OPEN  mutants      1 of 2 items passed, 4038 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)
   SIGNOFF OPEN u3ta_eco (not signed off): 27 passed; open: mutants, equiv; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found the base layers (every cell and its place, fill
included), the pins, their order and the outline unchanged against release
1.3's final DEF, and gives 0 cells added, removed, resized and moved and 25
nets with new wires (the 16 rerouted and the 9 added). Every other check
passed: lock, size, placement, structure, grid, design, lvs, crossings,
parasitics, electrical, slack, corners, power, rtl, coverage, bench, ir,
routing, macros, exceptions, constrained, clocks, sdc, gatesim, drc and
goals. The record check had no figures of this configuration to compare, and
``runs/signoff.csv`` now holds them.

The equivalence engine left the same 65 CRC registers undecided against the
resynthesized RTL as it does for release 1.3's unchanged netlist against the
same resynthesis. Every register that the change touches was proved. ``make
eco-equiv`` proves the 65 (run 26), and the pending row gives the reason. The
draw of the mutants is that of release 1.3 with the lines of the changed
compare moved, and the same 22 of 30 and 18 of 20 are caught.

3 Figures against release 1.3
=============================

The next table compares the figures with run 23.

================================ ================= =================
Figure                           Run 23 (1.3)      Run 25 (1.3.1)
================================ ================= =================
Setup slack at SS                +25.8 ps          +26.6 ps
Hold slack at FF                 +10.1 ps          +10.1 ps
Synthesized cells                81,492            81,227
Placed cells                     95,733            95,733
Cell area                        15,708 um2        15,708 um2
Wire length                      642,700 um        642,950 um
Workload power at TT             61.9 mW           61.9 mW
IR drop VDD, VSS                 0.81%, 0.74%      0.81%, 0.74%
Coverage, lines and branches     99.5%, 99.0%      99.5%, 99.1%
Mutants caught                   22 of 30          22 of 30
Control mutants caught           18 of 20          18 of 20
Testbench cycles                 24,093            24,093
================================ ================= =================

The synthesized cells are those of the changed RTL's own synthesis, which
the equivalence check compares with; the layout keeps release 1.3's cells.
The retry limit case gave 488 replay requests and 49 rewinds in its hold
under a zero limit (``bench_retry_zero_replays``,
``bench_retry_zero_rewinds``), with no restart.

4 Not run here
==============

The own checks on the revision's layout, its views, ``make eco-model-check``,
``make eco-equiv``, ``make eco-mutant-proofs``, the cases and the release
bars run in run 26, in the same clone.
