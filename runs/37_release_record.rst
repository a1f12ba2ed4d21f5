.. ----------------------------------------------------------------------------
.. 37_release_record.rst
.. Clean-clone sign-off of release 1.6 with recording
.. ----------------------------------------------------------------------------

===============================
Run 37: sign-off of release 1.6
===============================

The grants of a cleared adapter waited in release 1.5 for its packets
picked before the clear. Behind another adapter's segment that waited for
the hub, this held an answer to a far restart request for the length of
the pause: 1,253 cycles in the two-block bench's ``paused_restart`` run on
the RTL of commit d626423, with 20 far requests taken meanwhile. Commit
6729f72 drops those packets instead, unless a beat of one was loaded on
``tun_out`` by the cycle of the clear, and removes the grant hold. The
answer of the same run now leaves 7 cycles after the request. The review of
the change (Snowberry-U3TA design review, section 10) led to commits aaeef03
(the head's stale bit from the case select, after two unit proofs found an
unknown select) and acdcfb4 (a stale segment waits for no payload), and to
the ``clear_drop`` check of the testbench (commit 3f4a431).

1 Build
=======

The main repository was cloned into an empty folder at commit acdcfb4 and
built with an empty HOME. ``make gds NUM_CORES=8`` built the layout from
synthesis in 12 min 9 s, and ``make release-1.3.2 NUM_CORES=6`` beside it
built releases 1.3, 1.3.1 and 1.3.2 from commit 2a8c160 and found all six
final DEFs and GDSs equal to their checksums in ``eco/`` (1,959 s for
both). The clone then moved to commit 46c758c, whose commits after acdcfb4
change the testbench, the Makefile, the cases and documents, and no input of
the layout. ``signoff run signoff/u3ta.toml --record -j 4`` ran on it in
4,625 s. The final DEF equals the work tree's build of the same RTL, byte
for byte (SHA-256 bb112424...).

Two earlier clones were stopped. One at commit 6729f72, after its layout
and 6 min of sign-off, because the unit proofs of mutants 19 and 23 found
the drop's select of ``queue_stale`` by ``queue_out`` unknown for the unused
pointer value 3 (fixed in aaeef03). The other at aaeef03, during its layout,
for the review's finding Q1.

2 Verdict
=========

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 338 s
   PASS  slack        42 of 42 items passed, 1610 s
   PASS  bench        16 of 16 items passed, 2549 s
   PASS  coverage     3 of 3 items passed, 2603 s
   OPEN  mutants      1 of 2 items passed, 4605 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)
           note: survivors were not tried for differences that no output uses: the design is too large
   N/A   record       53 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN u3ta (not signed off): 27 passed; open: mutants; not applicable: lock, antenna, rebuilt, levels, faults, record

Every other check passed: size, placement, structure, design, equiv, grid,
lvs, crossings, parasitics, electrical, corners, macros, routing,
exceptions, constrained, clocks, sdc, power, ir, gatesim, drc and goals.
The frozen check found ports, pins, pin order and outline unchanged against
release 1.3's final DEF. The worst setup path at SS runs from
``tun_out_ready`` to ``u_tx_queue.buffer_count[3]`` (+27.3 ps). Coverage is
99.54% of lines (2,571 of 2,583) and 99.27% of branches (954 of 961). The
survivors are those of releases 1.3 to 1.5: 0, 3, 6, 11, 17, 19, 20 and 23,
and 97 and 98 of the control set (18 of 20 caught). ``runs/signoff.csv`` is
the command's record of this run. It adds the two figures of the clear drop
check of the review run (39 packets judged, 39 started in time).

3 Figures
=========

The next table compares the figures with run 35 (release 1.5).

================================ ============== ==============
Figure                           Run 35 (1.5)   Run 37 (1.6)
================================ ============== ==============
Setup slack at SS                +8.5 ps        +27.3 ps
Hold slack at FF                 +10.2 ps       +10.6 ps
Synthesized cells                80,928         81,029
Placed cells                     95,030         94,546
Cell area                        15,668 um2     15,621 um2
Wire length                      638,600 um     645,000 um
Workload power at TT             60.9 mW        61.0 mW
IR drop VDD, VSS                 0.81, 0.74%    0.81, 0.74%
Ingress, egress bits per cycle   122.42, 117.71 122.42, 117.71
Coverage, lines and branches     99.5, 99.3%    99.5, 99.3%
Mutants caught                   22 of 30       22 of 30
Control mutants caught           18 of 20       18 of 20
================================ ============== ==============

The flow gives +28.9 ps of setup at SS and +10.6 ps of hold at FF after
the threshold swap, 1.6 ps above sign-off's setup on the same port path.
Global routing, with every routing layer's capacity reduced by 25%, ended
with no gcell edge short of tracks, which the overflow column of
Snowberry-U3TA runs counts, and 33 tracks over the reduced capacity on 33
edges of M6 (release 1.3's build in the same clone: 83 tracks on 80 edges).
Detailed routing ended with no violation.

4 Not run here
==============

The project's own checks, the views, the model check, the proofs, the cases
and the release bars are not part of this command, and run 38 runs them in
the same clone.
