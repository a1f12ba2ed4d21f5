.. ----------------------------------------------------------------------------
.. 09_hold_repair.rst
.. Scan chains put in clock leaf order
.. ----------------------------------------------------------------------------

=============================
Run 09: hold repair and scan
=============================

The layout of commit 55fa572 was built again from its synthesized netlist,
with the scan chains put in clock leaf order once the trees stand. The
placed DEF came out the same as before, byte for byte, so the figures below
differ by the new order alone.

1. Cause
========

The current layout takes 6,308 hold buffers in its three repairs, and 8 more
that placement put on macro pins. Each buffer of a repair was found as a new
cell of that stage's database and followed through buffers and inverters to
the pins it feeds. The table below counts them by those pins. A buffer on a
scan input feeds the SI pin of a scan flop, whose path starts at the QN of
the flop before it. Mixed buffers feed pins of two classes.

=================== ============ ============ ============ ===== ===== =======
Repair              Scan input   Data pin     Macro pin    Port  Mixed Total
=================== ============ ============ ============ ===== ===== =======
After the tree      2,643        527          1,401        0     1     4,572
Shift mode          77           14           65           0     0     156
After global route  1,205        208          161          0     6     1,580
All three           3,925        749          1,627        0     7     6,308
=================== ============ ============ ============ ===== ===== =======

Scan inputs take 62% of the buffers. Of those 3,925 buffers, 3,912 sit on
links between flops on different leaves of the clock tree, 6 on links within
one leaf and 7 behind a scan_in port. The chains are stitched by location
before the tree exists, and 13,483 of their 19,848 links crossed a leaf. A QN
to SI link has little more than one cell delay, while the core registers are
reached up to 93 ps apart at SS, so a link whose capture leaf is late fails
hold.

2. Fix
======

The clock tree stage now reorders each chain right after the tree is built
and before any repair (``flow/scan_order.tcl``). Leaves exist only from that
point, so the stitch after placement keeps its location order and the tree
stage refines it.

Each chain is traced from its scan_in port through the netlist. It keeps its
flops, domain, length, ports and end cells, and only the order changes. A
synchronizer first stage stays directly ahead of its own second stage. The
flops are grouped by the net at their clock pin, and within a leaf the
nearest flop comes next. When a leaf is used up, the chain moves on at the
nearest flop of the leaves left. Every link is then joined from QN to SI.
Buffers and inverters that placement repair had put on the old links, and
that drive nothing once the SI pins are moved, are removed (174 here). The
cells that carry only the chain to scan_out follow the new last flop. Should
the direct links make a chain invert, an inverter is added ahead of them.
That case did not arise here, and it was tried on a chain with one extra
inverter on a link, which came out with an even count. A chain that does not
reach its scan_out port stops the stage with an error.

The chain listing and ``scan_order.tsv`` are written again in the new order,
and ``reports/scan_order.txt`` gives the leaf changes and the flop to flop
wire of each chain, as in the lines below.

.. code-block:: text

   chain    flops  leaf changes    (stitched)      wire (um)     (stitched)
   0         2580           276          1541           4645           7028
   7         1793           224          1540           4597           4736
   174 cells of the old links removed

Leaf changes fell from 13,483 to 2,560 links, and the flop to flop wire of
the chains from 55,575 um to 40,988 um.

3. Results
==========

The table below compares the current layout with the reordered one. Timing
is the flow's own, at SS for setup and FF for hold, and the routed figures
come from its extraction. Cell area is the standard-cell area as placed,
macros excluded, as in the table of runs. Power is the standard-cell power of
the idle check at the typical corner.

================================== ============ ============
Figure                             Current      Leaf order
================================== ============ ============
Hold buffers after the tree        4,572        2,629
Hold buffers in shift mode         156          63
Hold buffers after global route    1,580        1,174
Hold buffers, all three repairs    6,308        3,866
Cells, fill and taps excluded      88,131       85,124
Cell area (um2)                    14,360       14,139
Setup after the tree (ps)          +22.7        +20.0
Hold after the tree (ps)           +9.4         +9.9
Setup at global route (ps)         +19.8        -0.9
Hold at global route (ps)          +10.0        +10.0
Setup routed (ps)                  +26.1        +22.0
Hold routed (ps)                   +9.6         +9.9
Routed wire (um)                   630,267      615,901
Router markers                     0            0
Workload power (mW)                22.690       22.640
Idle power (mW)                    3.187        3.180
================================== ============ ============

The clock trees are the same in both, since the order changes after they are
built. The remaining buffers of the new layout fall into the classes below.

=================== ============ ============ ============ ===== ===== =======
Repair              Scan input   Data pin     Macro pin    Port  Mixed Total
=================== ============ ============ ============ ===== ===== =======
After the tree      583          536          1,510        0     0     2,629
Shift mode          13           14           36           0     0     63
After global route  467          447          256          0     4     1,174
All three           1,063        997          1,802        0     4     3,866
=================== ============ ============ ============ ===== ===== =======

Scan inputs took 2,862 fewer buffers. Data and macro pins took 423 more,
which was not traced further. Macro pins are now the largest class. The
memory model asks 50 ps of hold at every input, and at SS the macro clock
pins are reached up to 30 ps after the earliest core registers. Most of those
buffers sit on the write data pins of the four data macros, half of them at
the transmit pair. An earlier leaf for the macro clock pins would be the fix
at that cause. It was not tried.

4. Checks
=========

The scan shift check passed on the routed netlist with the new listing
(8 chains of 1,793 to 2,581 flops, 2,848 bits compared). The placed layout
check passed on the placed database and, with ``CHECK_PLACED`` set, on the
final one, whose chains are the reordered ones. The routed netlist was proved
equal to the RTL of commit 55fa572 with scan_en held low. The idle power
check passed at 14.0% of the workload, against 15%.

5. Not checked
==============

Sign-off was not run on this layout. Setup at global route fell to -0.9 ps
at one endpoint (u_clock_ctrl.ingress_enable) and was back to +22.0 ps after
detailed routing, which is still 4.1 ps below the current layout. The
routed layout check and the equivalence and power runs were made by hand,
since ``make check-placed`` reads the placed database and ``make equiv`` the
placed netlist. The two spoiled-input cases of ``make check-placed`` were not
run. The power and equivalence runs used the testbench and RTL of commit
55fa572, as the work tree already holds the next RTL. Leaf changes are chosen
by distance alone, and a choice that also weighs the clock arrival of the
next leaf is untried.
