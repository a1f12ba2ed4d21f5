.. ----------------------------------------------------------------------------
.. 21_timing_gap.rst
.. Flow timing brought onto sign-off's basis
.. ----------------------------------------------------------------------------

====================================
Run 21: flow timing against sign-off
====================================

On the release 1.2 layout the flow read the worst setup path (input
``tun_in_adapter[1]`` into ``u_clock_ctrl.egress_adapter_enable[2]``) at
+20.0 ps at SS, and sign-off at +10.1 ps. The threshold swap stops at 20 ps
of flow slack, so an error of that size decides many paths. The gap was
measured with ``make timing-gap`` on the worst hundred endpoints of each side
(flow slack minus sign-off slack), with the layout read as the threshold
swap reads it (SS, FF and TT in one session).

1. Cause
========

Three differences were found by timing the same endpoints on both sides and
swapping one input at a time.

1. Extraction. The flow extracted with the layout tool's own extractor, and
   sign-off with OpenROAD's extractor (same rules file, model 0, cut
   resistances as in ``flow/rc.tcl``). The two agree on resistance within
   2% but not on capacitance or coupling: the sign-off net capacitance was
   0.87 of the flow's at the median (0.61 to 1.01 between the 1st and 99th
   percentile). With sign-off's SPEF read into the flow, the hold gap at FF
   fell from -0.5 to +2.1 ps to within 0.1 ps, and internal setup paths to
   0.0 ps.
2. Constraints read before the parasitics. The port budgets count from the
   register nearest the mean clock arrival, which the helper picks while the
   SDC is read. The flow read the SDC before the SPEF, so the pick was made
   on unextracted latency (``u_credit_mgr.grant_age[35]``, late arrival
   309.5 ps at SS) where sign-off picked ``u_tx_queue.buffer[774]`` (319.0
   ps). That put the worst port path 9.5 ps high in the flow.
3. Inputs that share a net. The layout tool times the inputs of a gate that
   share one net as switching together. ``_124387_`` (AO332x1, A2 and A3 on
   one net) took 53.3 ps against sign-off's 48.8 ps on the same parasitics.

The sign-off copies of the SEQ Liberty files differ from the kit's only in
the ``when`` of the clock gates' GCLK fall arcs. With sign-off's SPEF the
flow matched sign-off on internal setup and on hold to 0.1 ps without these
copies, so they were not taken.

2. Fix
======

The routed stages (ECO, threshold swap, final) now extract with OpenROAD's
extractor from a DEF of the stage (``flow/rcx.tcl``), which gave a SPEF equal
to sign-off's line for line on the release 1.2 layout. They read the
parasitics before the constraints (``flow/extraction.tcl``, which also takes
the one copy of ``read_extraction``), and the layout tool's timer times the
inputs of a gate one at a time (``tools/hooks/timing.tcl``). The constraints
are unchanged.

What is left is the reference register on port paths. Sign-off picks it at
each corner alone, and the flow over all corners of its session. On port
paths that leaves the flow 2.7 to 3.0 ps above sign-off at SS.

3. Gap before and after
=======================

The table gives flow slack minus sign-off slack, in ps, over the union of the
worst hundred endpoints of each side.

======================  ======  ======  ======  ======  ======  =====
Reading                 min     p10     median  p90     max     ends
======================  ======  ======  ======  ======  ======  =====
Setup, SS, before       -24.7   -12.4   -2.1    4.6     11.6    183
Setup, SS, after        -0.1    0.0     2.7     2.9     3.0     112
Setup, SS, new layout   -0.3    -0.1    0.0     2.8     2.9     161
Hold, FF, before        -0.5    0.0     0.4     0.8     2.1     107
Hold, FF, after         -0.1    0.0     0.0     0.0     0.1     101
Hold, FF, new layout    -0.1    0.0     0.0     0.0     0.1     101
======================  ======  ======  ======  ======  ======  =====

"Before" and "after" are the release 1.2 layout and its sign-off run,
"new layout" is the rebuilt layout against its own sign-off run.

4. Margins and result
=====================

The layout was rebuilt with ``make gds NUM_CORES=4``. Every stage ran again,
because ``flow/settings.tcl`` is an input of all of them, and the routed DEF
came out the same as release 1.2 byte for byte. On sign-off's extraction the
ECO found 9 ends under the 10 ps hold margin at FF, where release 1.2 found
none, and took one round with 9 hold buffers.

A first trial set ``vt_setup_margin`` from 20 to 5 ps, the residual of
3.0 ps and 2 ps for a changed layout. ``hold_margin`` stays at 10 ps. The
hold gap of 0.1 ps does not call for more, and it also sets the ECO's hold
repair, which was not to be changed here.

The following table compares the layout of that trial with release 1.2.

=====================================  ============  ============
Figure                                 Release 1.2   Rebuilt
=====================================  ============  ============
Flow setup slack after the swap, SS    +20.0 ps      +5.0 ps
Sign-off setup slack, func SS          +10.1 ps      +2.6 ps
Sign-off hold slack, func FF           +9.7 ps       +10.0 ps
Standard-cell leakage, TT              42.00 uW      37.07 uW
SLVT cells                             1,451         972
Hold buffers after the ECO             3,695         3,704
ECO rounds                             0             1
=====================================  ============  ============

The worst sign-off path is ``hub_out_ready`` into
``u_rebuilder.hub_out_data[79]`` at +2.6 ps, which the flow read at +5.4 ps.

Release 1.3 keeps 30 ps instead: the flow's error of 3 ps and about 25 ps
for a spare gate and its wire on one load pin at SS, so that a metal-only
change can land on paths that the swap has slowed. A spare gate that drives
a whole net costs more, 36 ps on a cut net in the first trial of release
1.3.1's change, which therefore gates load pins with over 300 ps of slack
(specification, section 12.2). With the spare cells of run 22 the layout of
that margin gave +25.8 ps of setup at sign-off (run 23).

5. Not checked
==============

The hand-off views, the timing model check and the clock skew check still
read the SPEF after the constraints; their figures were not compared with
sign-off. The shift mode was timed by sign-off only. The full sign-off was
not run, only ``--only slack,electrical``. The reference register picked
over several corners was not made to follow sign-off's pick, so port paths
keep up to 3 ps of optimism in the flow.
