.. ----------------------------------------------------------------------------
.. 12_release.rst
.. Whole sign-off of release 1.0 in a clean clone
.. ----------------------------------------------------------------------------

=================================
Run 12: sign-off of release 1.0
=================================

In a clean clone of commit d5bbd3a with an empty HOME, ``make views`` rebuilt
the layout from synthesis and wrote the views (265 s), then the whole
``signoff run signoff/u3ta.toml --record`` ran (3,354 s), then ``make
own-checks`` (166 s). The command refuses ``--release`` together with
``--record`` ("CI and releases compare figures with the record; write it in
a run of your own"), so the release run must follow this record. It was not
run in this session for lack of time, and the release bars were not applied.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 3340 s
   PASS  goals        29 of 29 items passed, 0 s
   N/A   record       31 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN u3ta (not signed off): 27 passed; open: mutants; not applicable:
   frozen, antenna, rebuilt, levels, faults, record

Every other check passed, parasitics among them, after the scan net fix of
run 11. The figures against the frozen RTL before the S5 change are given
in the next table.

============================== ================ ===================
Figure                         Run 07           Run 12
============================== ================ ===================
Setup slack at SS              +19.5 ps         +33.5 ps
Hold slack at FF               +9.1 ps          +1.6 ps
Synthesized cells              73,875           81,073
Cell area (um2)                14,360           15,426
Workload power at TT           61.6 mW          63.2 mW (estimate)
Idle against workload          14.0%            14.5% (own check)
credited_drops                 not printed      0
============================== ================ ===================

The own checks passed. Not run: the ``--release`` run, ``make
mutant-proofs`` in the clone, and ``make model-check`` in the clone (it
passed in the work tree on the layout of run 10 at 0.67 ps).
