.. ----------------------------------------------------------------------------
.. README.rst
.. Table of the layout runs of u3ta
.. ----------------------------------------------------------------------------

===================
Snowberry-U3TA runs
===================

Each run below started from a clean build of the commit named. Setup slack
is at the slow corner (SS, 0.63 V, 100 C) with 5% derates, 10% on the macros
and 28 ps of uncertainty; hold is at the fast corner with 8 ps. Before the
clock tree both are read with ideal clocks. Area is the standard-cell area as
placed, macros excluded. Overflow and DRC counts come from routing, and the
figures of a routed run from the flow's own extraction, which from run 22 on
is sign-off's extractor (run 21).

=== ======= ============ ======== ========= ======== ======== ===== ======= ===========================
Run Commit  Stage        WNS (ps) TNS (ps)  Hold     Overflow DRC   Cells   Cell area (um2)
=== ======= ============ ======== ========= ======== ======== ===== ======= ===========================
01  (a)     synthesis    -75 est. n/a       n/a      n/a      n/a   71,736  18,531 (synthesis estimate)
02  (a)     global place -104.6   n/a       n/a      n/a      n/a   77,676  n/a
03  (a)     detail place +12.6    0         -5.7     n/a      n/a   77,676  13,913
04  62f1d05 detail place +54.7    0         -5.9     n/a      n/a   79,038  13,376
05  (b)     route        +24.3    0         +9.6     0        0     88,173  14,365
06  (c)     route        +26.1    0         +9.6     0        0     n/a     n/a
07  5f7c82d route        +26.1    0         +9.6     0        0     88,131  14,360
08  78f7c34 route        +26.1    0         +9.6     0        0     88,131  14,360
09  (d)     route        +22.0    0         +9.9     0        0     85,124  14,139
10  (e)     route        +26.9    0         +2.3     0        0     93,316  15,577
11  70da616 route        +26.9    0         +2.3     0        0     93,316  15,577
12  d5bbd3a route        +26.9    0         +2.3     0        0     93,316  15,426
14  30dbef3 eco          +26.9    0         +10.4    0        0     93,317  15,426
15  1e0fd76 eco          +26.9    0         +10.4    0        0     93,317  15,426
18  (f)     vt swap      +20.0    0         +10.1    0        0     93,238  15,448
19  2d14dce vt swap      +20.0    0         +10.1    0        0     93,238  15,448
22  cf6d74b vt swap      +23.6    0         +10.1    0        0     95,733  15,676
23  dbc6369 vt swap      +23.6    0         +10.1    0        0     95,733  15,676
25  5a214f7 metal ECO    +23.6    0         +10.1    0        0     95,733  15,676
28  55d28a8 metal ECO    +7.9     0         +10.1    0        0     95,733  15,676
31  4eafc98 vt swap      +29.2    0         +10.1    0        0     95,920  15,747
32  c154709 vt swap      +29.2    0         +10.1    0        0     95,920  15,747
34  5c66e66 vt swap      +8.5     0         +10.2    0        0     95,030  15,668
35  0f5ed01 vt swap      +8.5     0         +10.2    0        0     95,030  15,668
37  46c758c vt swap      +28.9    0         +10.6    0        0     94,546  15,621
39  5b38bc9 vt swap      +28.9    0         +10.6    0        0     94,546  15,621
=== ======= ============ ======== ========= ======== ======== ===== ======= ===========================

(a) Work tree before commit 6a8c16d, with 64 tracker entries and a clock gate
for every enable. Run 02 is the global placement of run 03 before its setup
repair.

(b) The RTL of commit 9d6e2c9 built from synthesis with the clock tree and
routing stages committed in 7a08dda. The record also covers the first route of commit
bca230f, which led to those stages.

(c) Run 05 with the narrower M8 straps of the commit that adds record 06, built from
synthesis in a clean checkout. DRC counts the deck's markers in the rules that
stock blocks do not break.

(d) The synthesized netlist of commit 55fa572, laid out with the scan chains
put in clock leaf order in the clock tree stage. Sign-off was not run on it.

(e) The layout of release 1.0, with the tracker change of review case S5,
built by make gds in the work tree of the release. Its sign-off is run 11.

(f) The RTL of commit a8a6674 (adapter gates opened by their own adapter's
work) with the threshold swap stage and the ECO fix of commit ffa6e23, built
from synthesis in the work tree. Run 19 built the same DEF in a clean clone.

Run 07 is the layout of the frozen RTL (commit 472a54e). The sign-off command
gave +19.5 ps of setup and +9.1 ps of hold on it, and no DRC marker outside
the classes that stock blocks show.
``runs/signoff.csv`` is written by that command (``signoff run
signoff/u3ta.toml --record``) and holds the figures of run 35 (release 1.5),
against which every later whole run is compared (run 32's, run 23's, run
19's, run 15's, run 12's and run 07's before it), those of run 25 under the name
``u3ta_eco`` (release 1.3.1), and those of run 28 under the name
``u3ta_eco2`` (release 1.3.2). Runs 31 and 32, and runs 34 and 35, read
setup and hold from the sign-off command, each pair on one final DEF.

Run 08 is ``make signoff views`` in a clean clone of commit 78f7c34, with an
empty HOME, in 56 minutes. It rebuilt the layout from the RTL with the frozen
outline to the same final DEF as run 07, byte for byte, and the sign-off
command gave SIGNOFF OPEN: 28 checks passed, record among them, and only
mutants stayed open (23 of 30). The project's own checks passed with the
figures of run 07, and every hand-off view was written.

The records below give the cause and the fix of each run that decided
something.

* ``01_first_synthesis.rst``: reorder tracker size and clock gate sets.
* ``03_first_placement.rst``: setup repair before detailed placement.
* ``05_first_route.rst``: M5 keep-out at the macro pin edges, the scan_en
  tree and hold repair after global routing.
* ``05_signoff.rst``: the first whole sign-off run, shortened.
* ``06_grid_drc.rst``: M8 strap width against the M6 pad rule.
* ``07_signoff.rst``: the whole sign-off of the frozen RTL, with recording.
* ``09_hold_repair.rst``: hold buffers by endpoint, and scan chains in
  clock leaf order.
* ``10_tracker_lifetime.rst``: the tracker change of review case S5, its
  tests, layout and mutants.
* ``11_release_try.rst``: the first clean-clone sign-off of release 1.0,
  stopped on a parasitics failure of one scan net.
* ``12_release.rst``: the whole sign-off of release 1.0 in a clean clone,
  with recording.
* ``13_release_bars.rst``: ``make signoff views`` and the release bars on
  the release commit in a clean clone.
* ``14_post_route_eco.rst``: the post-route ECO stage, and what it changed
  on the release 1.0 layout.
* ``15_release_record.rst``: the whole sign-off of release 1.1 in a clean
  clone, with recording.
* ``16_release_bars.rst``: ``make signoff views``, the model check, the
  mutant proofs and the release bars of release 1.1 in the same clone.
* ``17_idle_breakdown.rst``: idle and full-load power of release 1.1 by
  clock branch, and the levers ranked by size.
* ``18_idle_recovery.rst``: the levers of idle power tried one by one after
  the clock tree, and the routed result of the two that were taken.
* ``19_release_record.rst``: the whole sign-off of release 1.2 in a clean
  clone, with recording.
* ``20_release_bars.rst``: ``make signoff views``, the model check, the
  mutant proofs, the cases and the release bars of release 1.2 in the same
  clone.
* ``21_timing_gap.rst``: the flow's routed timing against sign-off's, its
  causes, and the flow on sign-off's extraction.
* ``22_spare_cells.rst``: the spare-cell groups of release 1.3 in the base
  layout.
* ``23_release_record.rst``: the whole sign-off of release 1.3 in a clean
  clone, with recording.
* ``24_release_bars.rst``: ``make signoff views``, the model check, the
  mutant proofs, the cases and the release bars of release 1.3 in the same
  clone.
* ``25_change_record.rst``: the base rebuilt by checksum, the metal-only
  change of release 1.3.1 and its whole sign-off in a clean clone, with
  recording.
* ``26_change_bars.rst``: ``make eco-signoff eco-views``, the model check,
  the own proof of the undecided registers, the mutant proofs, the cases and
  the release bars of release 1.3.1 in the same clone.
* ``27_idle_causes.rst``: the causes of the idle rise from release 1.2 and
  of the breakdown's lower figure on release 1.3.
* ``28_clear_mark_record.rst``: release 1.3 and release 1.3.1 rebuilt by
  checksum, the metal-only change of release 1.3.2 and its whole sign-off in
  a clean clone, with recording.
* ``29_clear_mark_bars.rst``: ``make eco2-signoff eco2-views``, the model
  check, the mutant proofs, the cases and the release bars of release 1.3.2
  in the same clone.
* ``30_release_1.3.2_rebuild.rst``: releases 1.3, 1.3.1 and 1.3.2 built
  again from commit 2a8c160 in a work tree, equal to their checksums.
* ``31_spares_after_tree.rst``: the spare groups inserted after the clock
  tree, release 1.3's pins, and the clock tree and idle figures of four
  builds of the release 1.4 RTL.
* ``32_release_record.rst``: releases 1.3 to 1.3.2 rebuilt from their
  commit, and the whole sign-off of release 1.4 in a clean clone, with
  recording.
* ``33_release_bars.rst``: the release bars, the rtl check of release
  1.3.2 against the RTL, the own checks, the views, the model check, the
  proofs, the cases and the landing checks of release 1.4.
* ``34_control_queue.rst``: the control queue of grants and replay
  requests, the review fix of its first version, and its layout and
  sign-off in the work tree.
* ``35_release_record.rst``: the whole sign-off of release 1.5 in a clean
  clone, with recording.
* ``36_release_bars.rst``: the release bars, the own checks, the views, the
  model check, the proofs, the cases and the landing checks of release 1.5.
* ``37_release_record.rst``: the stale drop of release 1.6, its review
  fixes, and its whole sign-off in a clean clone, with recording.
* ``38_release_bars.rst``: the release bars, the own checks, the views, the
  model check, the proofs, the cases and the landing checks of release 1.6.
* ``39_discard_sweep_record.rst``: the whole sign-off in a clean clone, with
  recording, after the sweep of discarded payloads joined the testbench, on
  release 1.6's RTL and layout.
