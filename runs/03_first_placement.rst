.. ----------------------------------------------------------------------------
.. 03_first_placement.rst
.. First placement of the whole block
.. ----------------------------------------------------------------------------

=======================
Run 03: first placement
=======================

The first placement ran with scan flops, clock gates, 5% derates and 28 ps of
uncertainty, and ideal clocks. After timing-driven global placement the worst
setup slack at SS was -104.6 ps. The worst path was a ripple of seven full
adders in the release count of the transmit queue, about 530 ps of logic:

.. code-block:: text

   u_tx_queue.release_entry[1] -> u_tx_queue.queue_release_blocks[4]  -57.3 ps
   (repair held to sizing)

Setup repair with restructuring was added before detailed placement. It
rebuilds a few cones of logic but keeps every register name, so the
equivalence check still pairs the registers. The placed netlist was later
proved equal to the RTL (make equiv).

============ =============== ===============
Figure       Global place    Detailed place
============ =============== ===============
WNS (ps)     -104.6          +12.6
TNS (ps)     n/a             0
Hold (ps)    n/a             -5.7 (no tree)
============ =============== ===============

Unit placement does not follow the plan's regions. The placer takes every
region as a hard fence, where soft guides were meant, so
the guides were dropped and the units are placed by their pins and macros.
The reorder tracker lands in the north-west, the segmenter in the north-east
and the register bridge south-east of the centre. This is open against the
floorplan of the specification.
