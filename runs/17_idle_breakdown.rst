.. ----------------------------------------------------------------------------
.. 17_idle_breakdown.rst
.. Idle and full-load power of release 1.1 by clock branch
.. ----------------------------------------------------------------------------

==================================================
Run 17: idle and full-load power by clock branch
==================================================

Release 1.1 meets the idle limit of the Snowberry-U3TA specification
(section 10) by 0.4 points: idle is 14.6% of full load. This run breaks both
figures down on the release layout, before any change, to rank the levers.

1 Method
========

The layout is the routed and filled database of release 1.1 (commit 4312c8c,
``build/flow/6_final.odb`` of the clean clone of run 16). The activity files
are those of the idle power check of run 16 (``make idle-power``): the idle
window of the ``idle`` run and the whole ``workload`` run, mapped to pins.
``make power-breakdown`` ran on them with the scripts of the commit that adds
this record. ``scripts/power_breakdown.tcl`` extracts the layout as the idle
power check does, reads one activity file and writes every instance's
internal, switching and leakage power with its pins.
``scripts/power_breakdown.py`` then follows the clock network from
``core_clk`` and ``ring_clk`` through buffers and clock gates. A register
belongs to the branch that clocks it, a clock buffer or a synthesized clock
gate to the branch it sits in, and a root gate to the branch it opens.
Combinational cells are shared evenly among the branches of the registers and
macros they feed. The script stops if its standard-cell sum differs from the
timer's summary by more than the summary's rounding, and if a root gate is
missing (case ``tests/cases/power_breakdown_gate_missing`` sees that fail).

2 Result at the typical corner
==============================

The next table gives standard-cell power in uW at the typical corner, the
corner of the specification's limit.

==================== ========== ========== ========== ========== ========== ========== ========== ========== ==========
Branch               Idle clock Idle regs. Idle logic Idle leak. Idle total Full clock Full regs. Full logic Full total
==================== ========== ========== ========== ========== ========== ========== ========== ========== ==========
Above the root gates 60         0          0          0.0        60         60         0          0          60
Free-running         979        526        40         14.3       1,546      1,157      1,031      744        2,932
Ingress (common)     149        55         17         17.1       221        1,538      1,791      1,434      4,764
Egress (common)      256        287        39         41.8       582        2,088      3,566      2,317      7,971
Ingress adapters (4) 239        353        14         15.5       606        1,792      2,955      106        4,853
Egress adapters (4)  193        192        13         14.3       397        1,465      1,680      244        3,390
Ring                 67         25         17         1.6        110        67         26         18         111
Ports and other      0          0          6          1.2        6          0          0          201        201
Total                1,943      1,439      147        106        3,528      8,169      11,050     5,064      24,283
==================== ========== ========== ========== ========== ========== ========== ========== ========== ==========

Leakage is included in the three kinds and also given alone. The totals are
the timer's (3.527 and 24.230 mW in the idle power check of run 16, which
sums the rounded groups). At the slow corner, for information, idle is
3.539 mW and full load 19.945 mW. Leakage there is 830 uW at idle, against
106 uW at the typical corner.

Within the free-running branch the clock network takes 979 uW. Its 107 leaf
buffers take 720 uW, because they drive about 380 registers that load in every
cycle and the clock pins of 171 synthesized gates. Those 380 registers take
most of the branch's 526 uW of register power. The largest groups are the
counter increment pulses (96 registers, 124 uW) and the credit manager's
grant ages (64, 97 uW), retry counts (32, 41 uW), and available credit and
hold-off counts (76, 99 uW).

Each of the eight adapter branches runs for about 12% of the idle cycles (its
clock network and registers take 12% of their full-load power). Their gates
open with the direction's enable, so every grant at ``tun_in`` and every
grant sent opens all eight for at least 32 cycles. Together they take
1,003 uW, 28% of idle.

Leakage is 106 uW. SLVT logic cells give 68.9 uW of it (5,901 cells), LVT
logic 12.5 uW and LVT clock cells 7.9 uW. The 3,878 hold buffers are RVT and
take 0.7 uW of leakage and 5.5 uW in all at idle.

3 Levers by size
================

The levers of the release plan are ranked below by the idle power that they
address.

== ========================================== ============ ========================================
#  Lever                                      Idle (uW)    Judgement from the breakdown
== ========================================== ============ ========================================
1  Free-running registers that load in every  up to 1,000  Register power 526 plus their share of
   cycle                                                   the leaf buffers. Worth taking.
2  Adapter gates opened for their own adapter 1,003        Most of it, because no adapter register
                                                           loads on a grant at idle. Worth taking.
3  Threshold voltage of logic cells by slack  about 80     SLVT and LVT logic leakage. Also lowers
                                                           full load. Worth taking.
4  Tree above the root gates                  60           Runs whenever any branch runs, and the
                                                           free branch runs in every cycle. Left.
5  Hold buffers                               5.5          Left. They do not matter for power.
== ========================================== ============ ========================================

The common ingress and egress branches (803 uW) keep their enables, because
Snowberry-U3TA interface, section 7.1 makes their write phase visible at the
ports. The ring domain (110 uW) runs at idle by the specification's definition
of idle.

4 After the clock tree
======================

Changes are judged after the clock tree, before routing. The same locked check
on the release's tree database (``make idle-power-tree``, which writes the
netlist of ``4_2_shift_hold.odb`` without physical cells and estimates wires
from placement) gives idle 3.565 mW and full load 24.440 mW, 14.6%. These are
the figures to compare a change against at that stage.
