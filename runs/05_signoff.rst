.. ----------------------------------------------------------------------------
.. 05_signoff.rst
.. Whole sign-off run on the routed layout of run 05
.. ----------------------------------------------------------------------------

================================
Run 05: first whole sign-off run
================================

The sign-off command ran every check on the routed layout of run 05 (RTL of
commit 9d6e2c9, layout stages of 7a08dda) with four cores, in 44 minutes.
Its verdict lines follow, shortened.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 35 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 62 s
   PASS  design       14 of 14 items passed, 91 s
   PASS  grid         7 of 7 items passed, 138 s
   PASS  lvs          7 of 7 items passed, 344 s
   PASS  equiv        6 of 6 items passed, 347 s
   PASS  crossings    6 of 6 items passed, 349 s
   PASS  placement    4 of 4 items passed, 536 s
   PASS  bench        16 of 16 items passed, 914 s
   PASS  macros       11 of 11 items passed, 922 s
   PASS  electrical   13 of 13 items passed, 1049 s
   PASS  parasitics   3 of 3 items passed, 1050 s
   PASS  slack        42 of 42 items passed, 1052 s
   PASS  corners      11 of 11 items passed, 1052 s
   PASS  coverage     3 of 3 items passed, 1321 s
   PASS  routing      6 of 6 items passed, 1551 s
   PASS  rtl          7 of 7 items passed, 1589 s
   PASS  power        4 of 4 items passed, 1794 s
   PASS  clocks       16 of 16 items passed, 2007 s
   PASS  constrained  19 of 19 items passed, 2007 s
   PASS  exceptions   3 of 3 items passed, 2007 s
   PASS  sdc          21 of 21 items passed, 2008 s
   PASS  ir           2 of 2 items passed, 2048 s
   FAIL  gatesim      23 of 24 items passed, 2186 s
   FAIL  drc          3 of 5 items passed, 2349 s
   OPEN  mutants      1 of 2 items passed, 2631 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        18 of 18 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL u3ta (not signed off): 25 passed; failed: gatesim, drc, record; open: mutants; not applicable: fr

The failing items were:

.. code-block:: text

   fail synth/test=reset_both,seed=7,verilator+rand+reset+2,verilator+seed+7: fails from seed1: BENCH FAIL hub_out_unexpected: adapter 0 type 2 h
   fail rule/M6.W.2: 644 of 'Max. vertical width of M6 : 640nm' at (30.73, 85.91) in u3ta, (32.89, 85.91) in u3ta, (35.05, 85.91) in u3ta and 641
   fail rule/V7.M7.EN.1: 59 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (157.98, 38.09) in u3ta, (153.66, 38.09) in 
   fail all: 63.333 % (at least 85), 19 of 30 caught (0 others proved equivalent); see build/signoff/full/mutants/mutants.csv [open: 19 of 30 mut

The gatesim run failed on an output judged before the resets fell, which the
testbench now avoids. The DRC markers were cleared in run 06. Mutants and
record are open in the pending list.
