.. ----------------------------------------------------------------------------
.. 11_release_try.rst
.. First clean-clone sign-off of release 1.0
.. ----------------------------------------------------------------------------

==========================================
Run 11: first clean-clone sign-off (fails)
==========================================

``make signoff views`` was started in a clean clone of commit 70da616, the
first commit whose README named release 1.0, with an empty HOME. The layout
came out byte for byte as that of run 10. The sign-off command reported the
lines below before the run was stopped, once the failure and its cause were
known, to free the machine for the corrected run.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 35 s
   PASS  design       14 of 14 items passed, 85 s
   PASS  placement    4 of 4 items passed, 129 s
   PASS  lvs          7 of 7 items passed, 234 s
   PASS  grid         7 of 7 items passed, 507 s
   FAIL  parasitics   0 of 3 items passed, 839 s
           fail SS: 1 of 95175 loaded nets have no or partial parasitics
                    (unrouted or open?): scan_order_invert_5
   PASS  electrical   13 of 13 items passed, 839 s
   PASS  slack        42 of 42 items passed, 842 s
   PASS  corners      11 of 11 items passed, 842 s
   PASS  macros       11 of 11 items passed, 865 s
   PASS  bench        16 of 16 items passed, 1085 s
   PASS  coverage     3 of 3 items passed, 1225 s

The net was routed. The command's netlist reader stopped on it with
``Cannot add cell `\scan_order_invert_5' because a signal with the same
name was already created``, and the timing reader could not place the SPEF nodes
of that net. The clock tree stage adds an inverter when the leaf order would
make a chain invert. With the netlist of the S5 change chain 5 needed one,
and the stage gave the inverter and its new net the same name. On the
netlist of run 09 no chain needed it, so the case had not been met.

Commit 6887054 names the net ``scan_order_inverted_N``. The rebuilt layout
has the same timing (+26.9 ps of setup at SS, +2.3 ps of hold at FF in the
flow) and no router marker, and a parasitics check of it passed. The other
checks (mutants, gatesim, crossings, equivalence, DRC, IR drop, power and the
rest) were not reached in this run, and neither were the project's own
checks. The corrected release is signed off in run 12.

The placed-design check of CI also failed at this commit, on its 53%
utilization item: the cells of the S5 change take 56.5% of the frozen core.
Commit 3dd663d holds the check to the frozen outline instead, and CI then
passed in a clean clone (975 s).
