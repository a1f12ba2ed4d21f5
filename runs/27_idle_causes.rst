.. ----------------------------------------------------------------------------
.. 27_idle_causes.rst
.. Causes of the idle power figures of release 1.3
.. ----------------------------------------------------------------------------

=================================================
Run 27: causes of the idle figures of release 1.3
=================================================

Run 24 left two figures of release 1.3 unexplained. The idle power check
rose by 0.21 mW from release 1.2 (2.456 to 2.666 mW, 11.0% to 11.8% of full
load), and the power breakdown was recorded at 2.575 mW, 0.09 mW below the
check. Both causes were found on the two release layouts.

Release 1.2 was built again from commit 01d39c1 in a work tree of its own
(``make gds NUM_CORES=4``, 4.5 min). The layout sessions ran 8 threads
whatever the value of ``NUM_CORES``, because ``flow/settings.tcl`` sets the
thread count. The idle check gave run 20's figures exactly on it. Release
1.3's layout is the one that ``eco/base.sha256`` checks. ``make idle-power``
and ``make power-breakdown`` ran on both with the scripts of the commit that
adds this record, at the typical corner unless stated.

1 Idle rise
===========

The whole rise is in the clock tree. The timer's idle summary keeps the
sequential group at 0.934 and 0.933 mW and the combinational group at 0.092
and 0.093 mW, and the clock group rises from 1.43 to 1.64 mW. The
breakdown gives the same split by kind of cell, as the next table shows.

==================== ============= ============= ============ ============ ========
Kind                 Cells (1.2)   Cells (1.3)   Idle 1.2     Idle 1.3     Change
                                                 (uW)         (uW)         (uW)
==================== ============= ============= ============ ============ ========
Clock buffers, gates 4,423         4,634         1,429.3      1,635.8      +206.4
Registers            22,025        22,025        933.7        932.9        -0.7
Logic and ties       63,095        63,339        87.5         86.5         -1.0
Hold buffers         3,695         3,665         4.1          4.7          +0.6
Spare cells          0             2,070         0.0          2.2          +2.2
Standard cells       93,238        95,733        2,454.6      2,662.1      +207.5
==================== ============= ============= ============ ============ ========

The clock tree of release 1.3 was built again on the logic placed around the
spare groups, and the tree builder put 2,939 buffers into it against 2,728.
Internal power of the clock cells rose by 156 uW and switching by 50 uW. The
next table gives the clock cells of each branch at idle.

===================== ============== ============== ============ ============ ========
Branch                Cells (1.2)    Cells (1.3)    Idle 1.2     Idle 1.3     Change
                                                    (uW)         (uW)         (uW)
===================== ============== ============== ============ ============ ========
Above the root gates  8              10             65.3         65.2         -0.1
Free-running          466            509            879.5        1,047.9      +168.4
Ingress (common)      998            976            140.9        146.7        +5.8
Egress (common)       1,208          1,370          256.9        276.5        +19.6
Adapters (8)          1,267          1,289          26.2         27.0         +0.8
Ring                  476            480            60.6         72.5         +11.9
===================== ============== ============== ============ ============ ========

The free-running branch takes four fifths of the rise. Its buffers above the
171 synthesized clock gates toggle in every idle cycle, and there are 149 of
them against 101. They take 977.6 uW against 809.1 uW (internal 435.3 against
309.0, switching 542.3 against 500.1). The gated part of the branch is
unchanged at 68 uW. The ungated buffers drive the same 395 registers and 171
gates in both layouts, whose mean distance from their centroid grew only from
48.4 to 50.1 um, so the tree builder's buffer count does not follow the spread
of the sinks closely. Its estimate of the core clock's wire grew from 45,569
to 47,236 um, and the routed free-running clock nets from 4,882 to 5,160 um.
In the egress branch the buffers above the synthesized gates went from 241 to
403, and the ring tree has one level more (five against four) and runs in
every ring cycle.

The other candidates are small. The 2,070 spare cells (1,794 spares and 276
tie cells, all LVT) leak 2.2 uW and switch nothing, and the spare flops' clock
pins sit on tie nets. Logic leakage fell by 1.7 uW with another threshold mix
after the swap (SLVT logic cells 1,257 against 1,143, LVT 7,044 against
8,726). Register power is equal within 0.7 uW, so the activity files match,
and both idle windows run from 2,493.3 to 12,492.9 ns. The idle check extracts
the layout itself with the same command in both releases, so the change of the
flow to sign-off's extractor (run 21) reaches the figure only through the ECO
and the swap, and the logic that they change moved by 1 uW.

2 Trials of the clock tree
==========================

The clock tree step (``flow/cts.tcl`` up to the tree, with the layout tool's
hooks, without repair) was run again on the detail-placed databases, and the
locked idle check ran on each tree with estimated wires. The trial on 1.3's
placement was also run with the 2,070 spare cells deleted before the tree.
The trees of releases 1.2 and 1.3 came out as in the flows, at 4 and at 8
threads. The next table gives the results.

====================================== ======== ============= ========= ============
Tree input                             Buffers  Core clock    Idle      Free clock
                                                wire (um)     (mW)      (uW)
====================================== ======== ============= ========= ============
Release 1.2 placement                  2,728    45,569        2.554     897
Release 1.3 placement                  2,939    47,236        2.767     1,070
Release 1.3 placement, spares deleted  2,930    46,927        2.704     992
====================================== ======== ============= ========= ============

Of the 213 uW between the first two trees, about 150 uW come with the logic
as it is placed around the spare groups, and the rest with the spare cells
standing in the rows while the buffers are placed. The ring branch gains its
12 uW in both. The split is rough, because the builder answers small changes
of its input with changes of tens of uW.

3 Breakdown below the check
===========================

The breakdown does not read below the check. ``make power-breakdown`` prints
four ``TOTAL`` lines without their corner: typical idle and workload, then
slow idle and workload. On release 1.3 these are 2.662, 22.552, 2.575 and
18.297 mW. Run 24's "idle 2.575 mW and full load 22.552 mW at TT" paired the
slow idle line with the typical workload line. At the typical corner the
breakdown is 4 uW below the check, because the check adds the timer's groups
as printed to three digits (release 1.2 gave 2.455 against 2.456 mW). At the
slow corner idle rose from 2.396 to 2.575 mW.

``scripts/power_breakdown.py`` now reads the corner from the header of each
instance list, stops on runs of different corners, and names the corner in
its title and in every ``TOTAL`` line. The case
``tests/cases/power_breakdown_corner_mixed`` gives it the idle list at the
slow corner with the workload list at the typical corner. The script of
commit 08efac7 took them and printed run 24's pair, so the case failed on it.
The changed script fails as it must, and ``make own-cases`` runs the case
after the gate case (nine cases, each ``CASE PASS``, 148 s).

4 Report lines
==============

The idle checks of releases 1.2 and 1.3, the clock group of each idle
summary in the same order, and the totals of the changed breakdown on release
1.3 are given below.

.. code-block:: text

   PASS  idle_power  idle 2.456 mW (2493.3 to 12492.9 ns) is 11.0 % of workload 22.290 mW, standard cells at typical, limit 15 %
   PASS  idle_power  idle 2.666 mW (2493.3 to 12492.9 ns) is 11.8 % of workload 22.540 mW, standard cells at typical, limit 15 %
   Clock                  5.97e-04   8.23e-04   8.57e-06   1.43e-03  22.8%
   Clock                  7.53e-04   8.73e-04   9.04e-06   1.64e-03  25.2%
   TOTAL idle standard cells 2.662 mW at typical
   TOTAL workload standard cells 22.552 mW at typical
   TOTAL idle standard cells 2.575 mW at slow
   TOTAL workload standard cells 18.297 mW at slow
   BREAKDOWN FAIL runs of different corners: idle slow, workload typical

5 Not checked
=============

No tree with fewer buffers on the free-running clock was tried, so the
0.21 mW is explained but not recovered. The trials stop after the tree, on
estimated wires and before the threshold swap, so their split between the
placement and the spare cells is an estimate, and the cut-down copy of the
clock tree stage that ran them is not kept. The workload rise of 0.31 mW
(clock cells +416 uW, logic -80 uW, registers -38 uW) was not traced further,
and the slow corner was compared by totals only. Release 1.3.1 keeps 1.3's
clock tree and was not broken down again.
