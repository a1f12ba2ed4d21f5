.. ----------------------------------------------------------------------------
.. macros.rst
.. Macro list of u3ta against the architecture
.. ----------------------------------------------------------------------------

===========================
Snowberry-U3TA macro list
===========================

The block ``u3ta`` holds eight SRAM macros of the new memory release. The
architecture planned one 256x256 single-port macro per direction for data,
which the release withdraws, so each data queue is built from two 256x128
macros that share one address, and each header queue from two 128x64
two-port register files. Queue capacity, credits per adapter and the latency
bounds are those of the architecture.

1 Shapes
========

The next table lists each queue's macros against the architecture's.

=============== ============================= ============================= ========
Queue           Architecture                  Delivered                     Capacity
=============== ============================= ============================= ========
Transmit data   1 x ``fakeram7_256x256``      2 x ``fakeram_256x128``       8 KB
Receive data    1 x ``fakeram7_256x256``      2 x ``fakeram_256x128``       8 KB
Transmit header 128 x 128 bits                2 x ``fakeregfile_128x64``    128
Receive header  128 x 128 bits                2 x ``fakeregfile_128x64``    128
=============== ============================= ============================= ========

2 Instances
===========

The instances are placed as the next table gives, with the lower-left corner
in um from the die origin. MY is mirrored about the vertical axis, so that
the pins on the macro's left edge face east. The positions are those of the
frozen outline (238.896 by 150.930 um).

====================================== ====================== ======= ==================== ====
Instance                               Macro                  Size    Lower left (um)      Orientation
====================================== ====================== ======= ==================== ====
``u_tx_queue.u_data_low.u_ram``        ``fakeram_256x128``    16.72   (167.897, 64.800)    R0
                                                              x 84.0
``u_tx_queue.u_data_high.u_ram``       ``fakeram_256x128``    16.72   (131.177, 64.800)    MY
                                                              x 84.0
``u_tx_queue.u_header_low.u_regfile``  ``fakeregfile_128x64`` 8.36    (188.617, 77.616)    MY
                                                              x 33.6
``u_tx_queue.u_header_high.u_regfile`` ``fakeregfile_128x64`` 8.36    (188.617, 115.200)   MY
                                                              x 33.6
``u_rx_queue.u_data_low.u_ram``        ``fakeram_256x128``    16.72   (90.999, 2.160)      R0
                                                              x 84.0
``u_rx_queue.u_data_high.u_ram``       ``fakeram_256x128``    16.72   (54.279, 2.160)      MY
                                                              x 84.0
``u_rx_queue.u_header_low.u_regfile``  ``fakeregfile_128x64`` 8.36    (41.919, 39.792)     R0
                                                              x 33.6
``u_rx_queue.u_header_high.u_regfile`` ``fakeregfile_128x64`` 8.36    (41.919, 2.160)      R0
                                                              x 33.6
====================================== ====================== ======= ==================== ====

3 Views and power
=================

Each macro has one Liberty view, labelled typical (0.7 V, 25 C), which the
block reads at both corners, so every timing figure through a macro is an
estimate. The kit's behavioural models are incomplete, and the project's own
models in ``macros/`` stand for the macros in simulation. The IR drop
analysis takes 3.0 mW for each ``fakeram_256x128`` and 1.2 mW for each
``fakeregfile_128x64`` at full rate, 16.8 mW for the eight. Every macro pin is
on its left edge on M4, and the supply pins are M4 strips reached by the
block's M5 straps.
