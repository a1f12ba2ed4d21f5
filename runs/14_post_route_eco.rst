.. ----------------------------------------------------------------------------
.. 14_post_route_eco.rst
.. Post-route ECO stage on the release 1.0 layout
.. ----------------------------------------------------------------------------

============================
Run 14: post-route ECO stage
============================

The layout of release 1.0 was routed again by ``make gds`` in the work tree
of commit 30dbef3, which adds the ECO stage between detailed routing and
fill. Synthesis, placement, the clock trees and routing are those of release
1.0, so the routed database that the stage reads is the one that release 1.0
filled.

1. Cause
========

Hold repair ran last after global routing, with a margin of 10 ps at FF.
Detailed routing then took about 8 ps from one input path, and nothing
repaired the layout after it. The flow's extraction gave 2.3 ps of hold at
``u_egress.port_data[101]``, behind port ``tun_in_data[101]``, and the
sign-off command read 1.6 ps there (run 12). Every other endpoint stayed at
10.4 ps or more in the flow.

2. Stage
========

``flow/eco.tcl`` reads ``5_2_route.odb`` and the extraction that routing
wrote, for both corners. It counts the endpoints under the hold margin at FF,
the setup slack at SS and the slew, load and fanout violations at SS with
``scan_en`` free. If any of them misses, a round of repair follows: every
placed cell is held in place, hold is repaired at the missing endpoints only,
setup, slew and load only where they fail, and a resized cell keeps its
footprint. The new cells are legalized into free sites, the global routes of
the touched nets are updated, detailed routing wires them with the macro pin
keep-outs of the routing stage, and the block is extracted again. At most
three rounds are run. The stage stops the flow on a setup or hold violation,
a limit violation or a new router marker. ``scripts/eco_changes.py`` then
compares the DEF with the routed one and fails on a moved or removed cell,
or on rerouted wires of a net that the ECO did not touch. Fill and the final
views follow in ``flow/final.tcl``.

The stage runs at the flow's eight threads. Run twice into separate folders,
it wrote the same database, DEF and SPEF, byte for byte.

3. Result
=========

One round was needed. The next table is ``reports/eco.txt`` of the stage,
from the flow's own extraction.

====================================== ========== ==========
Figure                                 Before     After
====================================== ========== ==========
Worst setup slack, SS (ps)             26.9       26.9
Total negative setup slack, SS (ps)    0.0        0.0
Worst hold slack, FF (ps)              2.3        10.4
Total negative hold slack, FF (ps)     0.0        0.0
Ends under the hold margin, FF         1          0
Slew, load and fanout violations, SS   0          0
Hold buffers                           3,877      3,878
Cell area (um2)                        15,406.31  15,406.38
Router markers                         0          0
====================================== ========== ==========

The change list (``reports/eco_changes.txt``) is short:

.. code-block:: text

   Cells added                 1
     hold16774 BUFx2_ASAP7_75t_R at (131.166, 2.970) FS
   Cells resized               0
   Cells removed               0
   Cells moved                 0
   Nets added                  1
     net14282
   Nets rerouted               1
     net6456
   Untouched nets rerouted     0
   ECO CHANGES PASS: new cells only in free sites, only touched nets rerouted

The buffer sits between the port buffer ``input6456`` and the register, and
the path now has 20.6 ps of hold at FF in the flow. The worst endpoint at FF
is a scan input at 10.4 ps, as before the ECO. Incremental detailed routing
took 1.4 s.

``signoff run signoff/u3ta.toml --only slack,electrical,parasitics`` on the
new GDS passed all three checks. Setup stays at +33.5 ps at SS. Hold at FF
is +8.7 ps, now at ``tun_in_data[69]``, and +15.3 ps at TT. The sign-off
timer reads the input port paths about 2.8 ps lower than the flow, which
gives 11.45 ps at ``port_data[69]``. The stage repairs to the flow's margin,
so that gap stays in the figure.

4. Not checked
==============

Setup, slew and load repair did not run, because nothing failed at SS, so
those branches of the stage have not been exercised on this layout. The
second and third rounds were not needed either. The change list was seen to
fail on a spoiled DEF (``tests/cases/eco_cell_moved``, one cell moved by one
site and one untouched wire moved by one track), and it is run by ``make
own-cases``.
