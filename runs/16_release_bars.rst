.. ----------------------------------------------------------------------------
.. 16_release_bars.rst
.. Views, own checks, proofs and release bars of release 1.1
.. ----------------------------------------------------------------------------

===================================
Run 16: release bars of release 1.1
===================================

The clone of run 15 was brought to the release commit 4312c8c, which adds
only run 15's record and documents, so every stage of ``make`` stayed built
from run 15's synthesis and layout. With an empty HOME, ``make -k signoff
views NUM_CORES=8`` (3,478 s) was followed by ``make model-check`` and
``make mutant-proofs``, and ``signoff run signoff/u3ta.toml --release -j 4``
started 20 minutes after ``make signoff`` and ran beside it, to fit the
session. Both sign-off runs read the same committed inputs and layout.

1. make signoff views
=====================

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 3271 s
   PASS  record       33 of 33 items passed, 0 s
   SIGNOFF OPEN u3ta (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  scan_shift  8 chains of 1793 to 2887 flops (21999 in all) shift in exactly their length, 3153 bits compared
   PASS  reset_xcheck  all 10 control outputs known from 10.0 to 3010.0 ns
   PASS  slvt_share  6.4 % SLVT (6008 of 93309 cells), limit 35 %
   PASS  clock_skew  52.1 ps at slow over corners slow fast, limit 80 ps
   PASS  idle_power  idle 3.527 mW (2493.3 to 12492.9 ns) is 14.6 % of workload 24.230 mW, standard cells at typical, limit 15 %

The record check matched every figure of run 15. Clock skew is 27.5 ps at
FF. The views were written: GDS with both macro cells, netlist with and
without supply pins, SPEF of both corners, LEF, Liberty at SS and FF, each in
a session of its own, and SDC of both modes and corners.

2. Model check and mutant proofs
================================

.. code-block:: text

   PASS  model_check  largest difference +0.67 ps (hub_out_data[100] clock to output, max, fall, at slow), limit 5 ps
   FAIL  model_check  1 differences over 5 ps or missing, first: ring_out_valid clock to output, min, rise, at slow: block 286.1 ps, model 314.6 ps
   CASE PASS

The second line is the failing case with a scaled arc, as required. Against
release 1.0, only the hold that ``tun_in`` needs changed (240.4 ps at SS and
147.1 ps at FF, from 255.0 and 155.8), because of the ECO's buffer.

.. code-block:: text

   proof           verdict    prove    bmc      outputs registers  seconds
   1               proven     PASS     PASS          32       259       46
   18              proven     PASS     PASS          28       198      207
   23              proven     -        -             30       327       70
   23:regfile      proven     PASS     PASS           2       129       29
   23:tx_queue     proven     PASS     NONE          28       198       41
   20              proven     PASS     PASS           1         0        2
   10              proven     PASS     NONE          27       123       21
   MUTANT PROOFS PASS

3. Release bars
===============

``signoff run signoff/u3ta.toml --release -j 4`` took 3,230 s.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 3218 s
   PASS  record       33 of 33 items passed, 0 s
   SIGNOFF FAIL u3ta (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars allow no open item, so the mutants row fails them as in
release 1.0 (run 13). Every other check passed, and the record check
matched all 33 figures of run 15. The row still holds the five survivors
that the command would replace at a smaller size (18, 23 and 20 in the
set-aside classes, 1 and 10 equivalent, each proved by ``make
mutant-proofs`` above) and survivor 6, redundant logic that the bound of 17
live tracker entries keeps unreachable. Release 1.1 goes out from this
layout, not signed off.

4. Not run
==========

``make own-cases`` and ``make entry-high-water`` were not run in this clone.
The caught-mutant case of the proofs ran in the work tree only.
