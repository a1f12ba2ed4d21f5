.. ----------------------------------------------------------------------------
.. 22_spare_cells.rst
.. Spare-cell groups in the base layout of release 1.3
.. ----------------------------------------------------------------------------

===================================
Run 22: spare cells in the base
===================================

Release 1.2 had no spare cells, so no functional change could be made in
metal and vias alone. The stage ``spares`` of ``make gds`` (``flow/spares.tcl``)
now places fixed groups of spare cells after the scan swap and before the
logic is placed (specification, section 9.5). The layout was built from
synthesis in the work tree of commit cf6d74b with the flow of run 21 and the
threshold swap at 30 ps, and the results were compared with release 1.2
(runs 19 and 20). The RTL is that of release 1.2.

1 Plan as built
===============

A trial placement of the logic gave the logic area of each of 40 tiles of
29.32 um, and the stage placed one group for each 250 um2 of it, at least
one a tile. The stage report (``build/flow/reports/spares.txt``) gives the
totals in the next table.

=============================== ==========================================
Item                            Value
=============================== ==========================================
Groups                          69 (11 tiles of one, 29 of two)
Cells                           2,070 (1,794 spares, 276 tie cells)
Area                            234.4 um2
Share                           1.63% of the 14,352.8 um2 of logic placed
Stage time                      3 s, the same DEF in two runs
Worst distance to a spare       28.6 um (INV) to 30.3 um (XOR2), limit 32 um
99th percentile                 25.0 to 25.9 um
=============================== ==========================================

2 Flow figures
==============

The next table compares the flow's own figures with release 1.2. Both
columns come from the flow's reports, release 1.2's on its own extraction
and the new layout's on sign-off's (run 21).

====================================== ============== ==============
Figure                                 Release 1.2    With spares
====================================== ============== ==============
Setup at SS after routing (ps)         +27.6          +17.0
Setup at SS after the swap (ps)        +20.0          +24.8
Hold at FF after the ECO (ps)          +10.1          +10.1
Global-route overflow, last pass       73 on 70 edges 83 on 80 edges
Router markers                         0              0
Hold buffers                           3,695          3,665
Cells, physical-only left out          93,238         95,733
Utilization                            65%            66%
Clock sinks                            20,240         20,240
Clock skew, own check, SS and FF (ps)  52.6 and 32.1  44.7 and 27.2
SLVT share                             1.6%           1.4%
Standard-cell leakage at TT (uW)       42.0           43.3
====================================== ============== ==============

No spare was taken by the clock tree, the scan chains, the ECO or the
threshold swap, which kept 1,794 spares as they were. The ECO added three
hold buffers in one round, because sign-off's extraction read one end under
the 10 ps margin.

3 Sign-off checks
=================

``signoff run signoff/u3ta.toml --only`` on this layout passed structure,
placement, crossings, equiv, electrical, slack, grid and routing, with no
message about the spare cells and no ``[[allow]]`` entry. Setup at SS is
+25.8 ps (``u_rebuilder.store_count[3]``) and hold at FF +10.1 ps. The whole
command ran in run 23.

4 Not checked
=============

The trial placement is not timing-driven, and at the placement density of
0.55 it spreads the logic evenly, so the group count follows the free row
area more than the real logic density. The spare flops are off the scan
chains, so a change that uses one is not scanned. The error of
``scan_order.tcl`` on a chain that reaches a spare flop and the check of the
ECO on a moved spare were not seen to fail on a bad input.
