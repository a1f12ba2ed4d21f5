.. ----------------------------------------------------------------------------
.. 05_first_route.rst
.. Clock trees, first routing and GDS of the block
.. ----------------------------------------------------------------------------

===================
Run 05: first route
===================

The placed block of commit bca230f was taken through the clock trees, timing
repair, routing, fill and the GDS merge (``make gds``, databases 4_1 to
6_final). The eleven root gates were packed at the core centre before the
tree was built. The core tree has 2,318 LVT buffers and the ring tree 251. At
SS the core registers are reached 299 to 332 ps after the port, 32 ps apart,
and the ring registers 175 to 181 ps, 5 ps apart. The tree builder gave each
macro clock pin a leaf of its own gate's tree, and every pin arrives inside
the register spread, so the pins were left on their nets. RVT buffers had
given 374 to 405 ps of insertion and 95 ps between registers with derates,
against 87 ps with LVT.

Timing was met after the tree with +22.1 ps of setup at SS and +9.4 ps of hold
at FF, using 4,604 hold buffers in functional mode and 151 more in shift mode.
Most of them sit on the scan paths, where a chain joins flops on different
leaves. The enables of the root gates come from registers at the full tree
latency, so those paths lose 266 ps of the period. They are met, but they are
the first place to look if the clock moves.

Global routing left no edge over its real capacity. The first detailed route
stopped at 888 markers, all but one on M4 at the pin edges of the four
register files. Of the 210 pins of a register file, 131 lie within 48 nm of
one of the macro's own M4 supply strips, and every marker was at one of them.
The router reached those pins by a via from M5, and the M4 patch under the
via ran into the strip. Removing the grid's via stacks in front of the pins,
and cutting the M5 routing capacity there, changed nothing. An M5 keep-out of
0.3 um outside and 0.1 um inside each macro pin edge makes the router enter
every pin straight on M4, and the route then closed with no marker. The
keep-out is removed after routing.

The first sign-off of that layout passed slack and clocks but failed
electrical, with 0.8 ps of hold left at FF:

.. code-block:: text

   fail slew/func/SS: 10 pins over; worst rebuffer287/A 0.3234 ns (at most 0.32)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n

The slew was on the scan_en tree. Both modes hold scan_en by case analysis,
so the flow gave that net no slew and never repaired it. Setup repair before
the tree had moved an AND gate onto the core_rst_n port. Three changes went
into the final run. The shift stage leaves scan_en free and repairs slew and
load with 10% in hand. Each input port gets a single buffer again after the
tree, and its net is held. Hold is repaired after global routing back to the
10 ps margin, which took 1,505 buffers. In a trial, padding only the ends
under the margin took 168 buffers but left 5.4 ps after routing. The larger
repair was kept because a block's hold reads 4 to 6 ps worse in flat timing
at the top. Sign-off of the final layout passed all three checks, with its
worst hold of +7.8 ps at SS.

The table below gives the figures of the first routed layout, of the final
one, and of a clean ``make gds`` of commit 9d6e2c9, which came in during the
run. Flow figures come from the flow's own extraction after routing.

================================== =========== =========== ===========
Figure                             First route Final route 9d6e2c9
================================== =========== =========== ===========
Setup at SS after the tree (ps)    +21.9       +22.1       +22.4
Hold at FF after the tree (ps)     +9.4        +9.4        +9.6
Setup at SS at global route (ps)   +8.5        +18.2       +16.2
Hold at FF at global route (ps)    -2.9        +10.1       +10.0
Router markers                     888, then 0 0           0
Setup at SS routed, flow (ps)      +18.4       +26.3       +24.3
Hold at FF routed, flow (ps)       +2.0        +9.7        +9.6
Setup at SS, sign-off (ps)         +34.3       +36.8       +19.6
Hold at FF, sign-off (ps)          +0.8        +9.3        +8.7
Core clock skew, sign-off (ps)     44.9        45.4        46.5
Port register skew, sign-off (ps)  20.0        20.8        19.0
Electrical items failing           3           0           0
Cells, fill and taps excluded      86,464      88,012      88,173
Cell area (um2)                    14,117      14,274      14,365
================================== =========== =========== ===========

The worst setup path of 9d6e2c9 at sign-off runs from the tun_out_ready port,
with its 500 ps budget, through the full adder of the transmit queue's buffer
count.

The stages of the clean build took the times below on eight threads.

================ =========================================== ==========
Stage            Databases                                   Time
================ =========================================== ==========
synthesis        u3ta.synth.v                                12 s
placement        2_1_floorplan to 3_3_detail_place           30 s
cts              4_1_cts                                     31 s
shift_hold       4_2_shift_hold                              5 s
route            5_1_global_route, 5_2_route, 6_final        19 s
gds              6_final.gds                                 63 s
Sign-off         slack, electrical and clocks                17 min
================ =========================================== ==========

The routed netlists of bca230f and 9d6e2c9 were each proved equal to their
RTL with scan_en held low, by hand in 26 and 23 s, since ``make equiv`` still
reads the placed netlist. Only the slack, electrical and clocks checks of
sign-off were run. Routing, antenna, grid, drc, lvs, power and IR drop are
unchecked on these layouts. The kit has no layout of the memories, so their
cells are empty black boxes in the GDS.
