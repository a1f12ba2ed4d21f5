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

The outline is frozen at 238.896 um by 150.930 um (core 234.576 um by
146.610 um inside a 2.16 um margin). The block is not yet signed off, and the
figures below that come from the layout are those of the routed layout of
commit 5f7c82d.

1 Hand-off views
================

``make views`` builds the views delivered to the top in ``build/views``, as
the next table gives.

================== ============================================ =====================
File               Content                                      Corners and modes
================== ============================================ =====================
``u3ta.gds``       layout of the block with the macros merged   none
``u3ta.v``         final Verilog netlist, top module ``u3ta``,  none
                   with scan chains stitched
``u3ta.spef``      parasitics extracted from the final layout   one extraction, valid
                                                                at both corners
``u3ta.lef``       abstract with outline, pins, blockages over  none
                   every used layer and the M9 supply pins
``u3ta_slow.lib``  timing model of the block                    SS, 0.63 V, 100 C
``u3ta_fast.lib``  timing model of the block                    FF, 0.77 V, 0 C
``u3ta_func.sdc``  block constraints with resolved port delays  ``func``
``u3ta_shift.sdc`` block constraints with resolved port delays  ``shift``
================== ============================================ =====================

The LEF is the reference for pin positions and layers. Each timing model is
written in a layout session that holds its corner alone, because with both
corners loaded the fast model took the slow corner's clock-to-output. The
models leave out the input drive of the block constraints, so the top's own
drivers count at the block's inputs. The kit's extraction rules hold one
process corner, so one SPEF serves both. The macro list, with positions and
orientations, is Snowberry-U3TA macro list.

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
it, so the top must budget its share separately. In run 07 the drop was
0.80% on VDD and 0.99% on VSS, and the workload run drew 61.6 mW at the
typical corner. Both are estimates, because the macros' power is taken from
the figures of the specification.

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
Liberty model. In run 07 the mean clock arrival at the port registers was
296 ps at SS and 174 ps at FF for ``core_clk``, and 173 ps and 99 ps for
``ring_clk``. Because the internal tree is that deep, the models ask for
hold at the inputs relative to the ``core_clk`` pin, up to 188 ps at SS and
126 ps at FF (``hub_in_data[122]``), with setup times near zero. The top's
clock tree must treat the pin as a sink with the models' clock tree path, so
that the pin gets its edge that much ahead of the top's own registers and
these are clocked together with the block's internal ones. The resets may be asserted and released at any time and in any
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

The block was closed with a ``BUFx4_ASAP7_75t_R`` driver at its inputs, 4 fF
at the hub, ring and scan pins and 8 fF at the transport pins. The timing
models carry no input driver.

5 Register ring
===============

The block is station 5 on the register ring, and no other station may use that
number. ``ring_in`` comes from the previous station and ``ring_out`` goes to
the next. Each word passes with two ``ring_clk`` cycles of latency, so the
ring's round trip grows by two cycles.

6 Scan
======

The block has eight chains from ``scan_in[k]`` to ``scan_out[k]``. Chains 0
to 6 are in the ``core_clk`` domain and chain 7 in the ``ring_clk`` domain,
with 1,793 to 2,581 flops each and 19,856 in all in the layout of commit
5f7c82d.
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
