.. ----------------------------------------------------------------------------
.. 06_grid_drc.rst
.. Grid via stacks against the M6 width rule
.. ----------------------------------------------------------------------------

=======================================
Run 06: grid via stacks and the M6 rule
=======================================

The first whole sign-off run, on the routed layout of run 05, passed every
check of timing, layout and LVS, but the DRC deck found two rules that stock
blocks do not break:

.. code-block:: text

   rule/M6.W.2     644 of 'Max. vertical width of M6 : 640nm' at (30.73, 85.91) ...
   rule/V7.M7.EN.1  59 of 'Min. enclosure of V7 by M7 on at least two opposite sides'

The M6 markers lie at the M5 strap pitch of 2.16 um, each 54 nm by 1.54 um,
under the M8 straps. They are the M6 pads of the stacked vias from M5 to M8,
which take the 1.6 um width of the M8 strap. The M8 straps were narrowed to
0.6 um and their pitch halved to 5.4 um, which keeps them in the gaps between
the M6 pairs and keeps most of their metal. The V7 enclosure markers belong to
the same stacks and went with them.

=================== ============ ============
Figure              Run 05       Run 06
=================== ============ ============
M8 straps           1.6 / 10.8   0.6 / 5.4
M6.W.2 markers      644          0
V7.M7.EN.1 markers  59           0
IR drop             1.05%        0.99%
Setup at SS (flow)  +24.3 ps     +26.1 ps
Hold at FF (flow)   +9.6 ps      +9.6 ps
=================== ============ ============

Run 06 was checked with the sign-off command's drc, ir and power checks only.
The deck ran on 77 of the die's 384 windows, as it does on a die of this
size, so the other windows are unchecked. The whole sign-off has not been
run again on this layout.
