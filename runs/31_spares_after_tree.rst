.. ----------------------------------------------------------------------------
.. 31_spares_after_tree.rst
.. Spare groups after the clock tree, and release 1.3's pins
.. ----------------------------------------------------------------------------

=========================================================
Run 31: spare groups after the clock tree, and fixed pins
=========================================================

Release 1.4 builds the whole layout again from the RTL that holds the
changes of releases 1.3.1 and 1.3.2 (commit e7fb775). In release 1.3 the
spare groups were fixed in the rows before global placement, at sites taken
from a trial placement without timing, and the clock tree of release 1.3
came out with 211 more buffers than release 1.2's and 0.21 mW more at idle
(run 27). Run 27 gave about 150 uW of that to the logic as it was placed
around the groups, and the rest to the spare cells that stood in the rows
while the tree's buffers were placed. Its trial on release 1.3's placement
with the spares deleted before the tree still had 2,930 buffers against
2,939, so 9 of the 211 came from the spare cells at tree time, and the rest
with the placement.

The spare stage now runs after the clock tree and the shift-mode hold
repair (``flow/spares.tcl`` reads ``4_2_shift_hold.odb``). It takes the
group sites from the placed logic and puts the cells into rows that nothing
holds, so the timing-driven placement and the tree see no spare at all. Its
quota was raised from 250 to 350 um2 of logic per further group of a tile,
because the placed logic now counts the clock and hold buffers. The quota
was tried at 320, 350 and 380 um2 on one database, and each gave 62 groups
and 1.37% of the cell area. 250 gave 91 groups and 2.01%, above the plan.

The first builds moved 624 of the 643 pins, because the pin stage placed
them from edge regions by the netlist's wiring, and the frozen check failed
on pins and pin order. The floorplan now takes every signal pin from release
1.3's final DEF (``flow/pin_places.tcl``, written by
``scripts/pin_places.py``), and the frozen check passed on ports, pins, pin
order and outline.

1 Builds
========

Four layouts of the release 1.4 RTL were built with ``make gds
NUM_CORES=8`` in the work tree (388 to 424 s each). The idle check ran on
each final layout at the typical corner. The next table gives them.

============================== ======== ====== ======= ========= ========= ==========
Build                          Clock    Spare  Spare   Idle      Full load Idle share
                               buffers  groups share   (mW)      (mW)
============================== ======== ====== ======= ========= ========= ==========
Groups before placement        2,630    69     1.63%   2.445     22.110    11.1%
Groups after the tree, 250 um2 2,738    91     2.01%   2.442     22.290    11.0%
Groups after the tree, 350 um2 2,748    62     1.37%   2.502     22.270    11.2%
As above, release 1.3's pins   2,769    62     1.36%   2.516     22.430    11.2%
============================== ======== ====== ======= ========= ========= ==========

The first three placed the pins by the netlist, the last one from release
1.3. On this RTL the groups fixed before placement did not raise the tree,
and across the four builds the tree builder's count moved by 139 buffers and
the idle figure by 0.07 mW with no change of the clock's sinks. Run 27's 211
buffers therefore were mostly the builder's answer to a changed placement,
of which the groups were one cause, not a fixed cost of the groups.

2 Last build
============

The last build is the flow of commit 4eafc98. Its figures were read with
the sign-off command's timing, placement and frozen checks (``--only
timing,frozen,placement``), the own checks and the power breakdown.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 137 s
   PASS  slack        42 of 42 items passed, 413 s
   figures: cell_area_um2=15747 setup_slack_ns=0.029174 hold_slack_ns=0.010077
   PASS  idle_power  idle 2.516 mW (2493.3 to 12492.9 ns) is 11.2 % of workload 22.430 mW
   PASS  spare_distance  every type within 30.9 um of every logic cell, limit 32.0 um
   PASS  slvt_share  1.7 % SLVT (1627 of 95920 cells), limit 35 %

Setup at SS is +29.2 ps (release 1.3: +25.8 ps, release 1.3.2: +7.9 ps) and
hold at FF +10.1 ps. The idle figure is 0.06 mW above release 1.2's 2.456 mW
and 0.15 mW below release 1.3.2's 2.667 mW. The breakdown at the typical
corner puts the difference from release 1.2 (run 27) in the clock tree,
+51 uW (free-running branch 903.5 against 879.5 uW, ring 80.9 against
60.6 uW, root 68.2 against 65.3 uW), and in the registers and logic of the
new RTL, +13 uW, with 2.0 uW of spare leakage.

3 Not checked
=============

The builds ran in the work tree, and their figures come from the work tree's
commits named above. The release's own figures are those of runs 32 and 33.
No tree with fewer buffers on the free-running or ring clock was tried.
