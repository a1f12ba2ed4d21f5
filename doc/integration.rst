.. ----------------------------------------------------------------------------
.. integration.rst
.. Notes for placing u3ta in the router top
.. ----------------------------------------------------------------------------

=================================
Snowberry-U3TA integration notes
=================================

The block ``u3ta`` is delivered to the router top as one hard macro in ASAP7,
closed flat at a ``core_clk`` period of 943 ps. Its outline is a rectangle of
aspect 1.6:1, long east-west, with eight SRAM macros inside. Ports and
behaviour are given in Snowberry-U3TA interface, and the implementation in
Snowberry-U3TA specification.

The outline, pin positions, clock insertion delay, scan chain lengths and
power figures come from the final layout and are entered here when it is
signed off.

1 Hand-off views
================

The views delivered to the top are given in the next table.

========= ================================================== =====================
View      Content                                            Corners and modes
========= ================================================== =====================
GDS       layout of the block with the macros merged         none
Netlist   final Verilog netlist, top module ``u3ta``, with   none
          scan chains stitched
SPEF      parasitics extracted from the final layout         slow, fast
LEF       abstract with outline, pins, blockages and the     none
          M9 supply pins
Liberty   timing model of the block                          slow, fast
SDC       block constraints                                  ``func``, ``shift``
========= ================================================== =====================

The LEF is the reference for pin positions and layers.

2 Macros
========

The memory release withdraws the 256x256 macro of the architecture. The
macros of the block are listed against the architecture's in the next table.

=============== ========================= =============================
Queue           Architecture              Delivered
=============== ========================= =============================
Transmit data   1 x ``fakeram7_256x256``  2 x ``fakeram_256x128``
Receive data    1 x ``fakeram7_256x256``  2 x ``fakeram_256x128``
Transmit header 128 x 128 bits            2 x ``fakeregfile_128x64``
Receive header  128 x 128 bits            2 x ``fakeregfile_128x64``
=============== ========================= =============================

Capacity, credits and latency are those of the architecture.

3 Pins and power
================

The hub streams are on the west edge (``hub_in`` north, ``hub_out`` south),
the transport streams on the east edge (``tun_out`` north, ``tun_in`` south),
and the ring, clock, reset and scan pins at the centre of the south edge. The
north edge has no pins. Inside the outline the block uses M1 to M7 for signals
and M8 and M9 for its grid, so the top does not route over it.

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps, and the top
connects its grid to them on M9. The block keeps its static IR drop within 3%
of the supply, measured from these pins. The top's drop to the pins adds to
it, so the top must budget its share separately.

4 Clocks, resets and port timing
================================

The top must provide the clocks and resets given in the next table.

============== ================================= =================================
Pin            Functional mode                   Shift mode
============== ================================= =================================
``core_clk``   943 ps                            10 ns
``ring_clk``   10 ns, asynchronous to core_clk   10 ns
``core_rst_n`` active low, at least 10 ns        held high
``ring_rst_n`` active low, at least 10 ns        held high
============== ================================= =================================

The clock root is inside the block at the centre of the core, so the top's
clock net ends at the ``core_clk`` pin and the insertion delay is part of the
Liberty model. The resets may be asserted and released at any time and in any
order, because they are synchronized inside. Each may be asserted alone, with
the behaviour of Snowberry-U3TA interface, section 6.

The port budgets count from the mean clock arrival at the block's port
registers. The top must meet the external part given in the next table, with
28 ps setup and 8 ps hold uncertainty.

============================= ============= =============================
Ports                         External part Source or load
============================= ============= =============================
``hub_in_*``, ``hub_out_*``   380 ps        adjacent hub neighbour
``tun_in_*``, ``tun_out_*``   500 ps        router crossbar, far side
``ring_in_*``, ``ring_out_*`` 5 ns          previous and next station
============================= ============= =============================

Inputs are characterized with a ``BUFx4_ASAP7_75t_R`` driver. Outputs are
characterized with 4 fF at the hub, ring and scan pins and 8 fF at the
transport pins.

5 Register ring
===============

The block is station 5 on the register ring, and no other station may use that
number. ``ring_in`` comes from the previous station and ``ring_out`` goes to
the next. Each word passes with two ``ring_clk`` cycles of latency, so the
ring's round trip grows by two cycles.

6 Scan
======

The block has eight chains from ``scan_in[k]`` to ``scan_out[k]``. Chains 0
to 6 are in the ``core_clk`` domain and chain 7 in the ``ring_clk`` domain.
The tester shifts with ``scan_en`` high and both clocks at 100 MHz, and holds
both reset pins high, because the reset synchronizers are not on the chains.
In functional mode ``scan_en`` must be low, and ``scan_out`` is then
undefined.

7 Top-level connections
=======================

The router top must provide the following:

* ``core_clk`` and ``ring_clk`` at the periods above, and the two resets,
* the hub streams from the adjacent hub on the west side and the transport
  streams from the router crossbar on the east side, within the port budgets,
* a place on the register ring with station number 5,
* the eight scan chains and ``scan_en``, held low in functional mode,
* ``VDD`` and ``VSS`` on the block's M9 pins, within the top's share of the
  IR drop.
