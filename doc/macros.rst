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

1 Queues
========

The next table lists each queue's macros against the architecture's and
what they hold.

=============== ======================== ========================== ==========================================
Queue           Architecture             This release               Holds
=============== ======================== ========================== ==========================================
Transmit data   1 x ``fakeram7_256x256`` 2 x ``fakeram_256x128``    payload words, 256 x 256 bits (8 KB),
                                                                    low beat in one macro, high in the other
Receive data    1 x ``fakeram7_256x256`` 2 x ``fakeram_256x128``    as transmit data
Transmit header 128 x 128 bits           2 x ``fakeregfile_128x64`` 128 header entries, bits 63:0 in one
                                                                    macro and 127:64 in the other, with the
                                                                    head block, length and error flag of a DPH
Receive header  128 x 128 bits           2 x ``fakeregfile_128x64`` 128 header entries of 128 bits
=============== ======================== ========================== ==========================================

2 Macro types
=============

The two macro types are given in the next table. The power is the figure
that the IR drop analysis adds for each instance, 16.8 mW for the eight.

====================== ========================= ============ ================== ===============
Macro                  Type                      Size (um)    Power at full rate Views
====================== ========================= ============ ================== ===============
``fakeram_256x128``    single port, 256 x 128    16.72 x 84.0 3.0 mW             typical Liberty
``fakeregfile_128x64`` two port (1R1W), 128 x 64 8.36 x 33.6  1.2 mW             typical Liberty
====================== ========================= ============ ================== ===============

Each macro has one Liberty view, labelled typical (0.7 V, 25 C), which the
block reads at both corners with twice the cell derate, so every timing or
power figure through a macro is an estimate. The kit's behavioural models
are incomplete, and the project's own models in ``macros/`` stand for the
macros in simulation. Every signal pin is on the macro's left edge on M4, and
the supply pins are M4 strips reached by the block's M5 straps.

3 Instances
===========

The instances are placed as the next table gives, with the lower-left corner
of the placed outline in um from the die origin of the frozen outline
(238.896 by 150.930 um), as ``make views`` reports it for the layout of run
07 and again for release 1.2 (run 20), which keeps every macro in place. MY is mirrored about the vertical axis, so that the pins face east.

====================================== ====================== ================== ===========
Instance                               Macro                  Lower left (um)    Orientation
====================================== ====================== ================== ===========
``u_tx_queue.u_data_low.u_ram``        ``fakeram_256x128``    (167.897, 64.800)  R0
``u_tx_queue.u_data_high.u_ram``       ``fakeram_256x128``    (131.177, 64.800)  MY
``u_tx_queue.u_header_low.u_regfile``  ``fakeregfile_128x64`` (188.617, 77.616)  MY
``u_tx_queue.u_header_high.u_regfile`` ``fakeregfile_128x64`` (188.617, 115.200) MY
``u_rx_queue.u_data_low.u_ram``        ``fakeram_256x128``    (90.999, 2.160)    R0
``u_rx_queue.u_data_high.u_ram``       ``fakeram_256x128``    (54.279, 2.160)    MY
``u_rx_queue.u_header_low.u_regfile``  ``fakeregfile_128x64`` (41.919, 39.792)   R0
``u_rx_queue.u_header_high.u_regfile`` ``fakeregfile_128x64`` (41.919, 2.160)    R0
====================================== ====================== ================== ===========

The two data macros of each queue face each other across a 20 um channel,
and the register files stand beside their pair with the pins toward the unit
that reads them.
