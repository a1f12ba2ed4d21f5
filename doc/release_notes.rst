.. ----------------------------------------------------------------------------
.. release_notes.rst
.. Releases of u3ta with their commits and runs
.. ----------------------------------------------------------------------------

============================
Snowberry-U3TA release notes
============================

Every release of the block ``u3ta`` is named by its commit, because a clone
of the branch carries no tags. Each release has two runs, named in its
section. The first is the whole sign-off with recording in a clean clone
with an empty HOME. The second repeats the sign-off with the project's own
checks, the views and the release bars, on the commits that the section
names. Each run has a record of its own in ``runs/``, listed in
Snowberry-U3TA runs. No release is signed off, because the release bars
allow no open item and the mutants row of the sign-off command has stayed
open in every release.

The releases are given in the next table, newest first.

======= ======= ================================================== ========
Release Commit  Content                                            Runs
======= ======= ================================================== ========
1.6     46c758c picked packets of a cleared adapter that have not   37, 38
                started on ``tun_out`` are dropped, so its grants
                wait for no picked packet, full layers with
                release 1.3's pins
1.5     0f5ed01 grants and replay requests ahead of picked          35, 36
                segments that have not started on ``tun_out``,
                full layers with release 1.3's pins
1.4     c154709 the changes of releases 1.3.1 and 1.3.2 in the      32, 33
                RTL, full layers with release 1.3's pins, spare
                groups after the clock tree
1.3.2   2a8c160 a segment cut by its adapter's clear, and every     28, 29
                grant, carries the error mark, made in metal and
                vias on the layout of release 1.3.1
1.3.1   22f04b1 a ``RETRY_LIMIT`` of zero turns the restart after  25, 26
                retries off, made in metal and vias on the layout
                of release 1.3
1.3     9567808 spare cells in the base layers, the flow's routed  23, 24
                timing on sign-off's extraction, the review run
                reaching the write FIFO clear at its tail
1.2     01d39c1 adapter clock gates opened by their own adapter's  19, 20
                work, threshold swap, idle at 11.0% of full load
1.1     4312c8c post-route ECO stage, exact first-beat checks,     15, 16
                proofs of two survivors
1.0     c7abd67 first release, with the tracker change of review   12, 13
                case S5
======= ======= ================================================== ========

An earlier release is built from its commit in a work tree of its own, for
example release 1.2::

    git worktree add ../u3ta-1.2 01d39c1
    cd ../u3ta-1.2 && make gds

The make targets named in a release's section are those of its commit.
Releases 1.3.1 and 1.3.2 are built from commit 2a8c160 with ``make
eco-gds`` and ``make eco2-gds``, which ``make release-1.3.2`` runs in a work
tree under ``build/releases/1.3.2`` and checks against the checksums in
``eco/``.

Release 1.6
===========

Release 1.6 is commit 46c758c. It changes the RTL of the transmit queue and
the credit manager so that the grants of a cleared adapter no longer wait
for its picked packets, and builds the layout again from synthesis with
release 1.3's outline, pins, pin order and macro places. In release 1.5 a
packet of the adapter that was picked before the clear still left after it,
and the adapter's grants waited until it had. Behind another adapter's
segment that waited for the hub this held an answer to a far restart
request for the length of the hub pause, and the far adapter cleared the
link again with each repeat of its request. A picked packet of the cleared
adapter that has not started on ``tun_out`` by the cycle of the clear is now
dropped from the queue, and the grant hold is gone, so every grant waits at
most for the packet that has started (Snowberry-U3TA interface, sections
3.5, 4.1 and 4.4). A segment that has started is still sent in full and
marked. The exact cycles of interface section 7.1 are unchanged. The change
was reviewed before the layout (Snowberry-U3TA design review, section 10,
findings Q1 to Q6), and the review's fixes are in the release.

The two-block bench (``make twin-restart``) gains the ``paused_restart``
run: the hub pauses for 1,500 cycles inside a payload of adapter 2 while a
header of adapter 1, sent again after its ``REWIND_TIMEOUT``, is picked
behind that payload's first segment, and the far block restarts adapter 1.
The answer leaves 7 cycles after the request is taken at ``tun_in``, before
adapter 2's segment starts, and the far block delivers every packet once.
The same run on the RTL of release 1.5 fails, with the answer 1,253 cycles
after the request. The testbench checks at ``tun_out`` that no picked packet
of a cleared adapter starts after the clear (``clear_drop``, in the clear
sweep and the review run), and ``make drop-case`` and ``make
twin-restart-case`` fail on a copy that still sends such packets.

The layout is built again from synthesis in a clean clone (run 37), equal
byte for byte to the work tree's layout of the same RTL. The next table
compares release 1.6 with release 1.5.

================================ ============== ==============
Figure                           Release 1.5    Release 1.6
================================ ============== ==============
Setup slack at SS                +8.5 ps        +27.3 ps
Hold slack at FF                 +10.2 ps       +10.6 ps
Clock skew at SS, FF             42.6, 26.1 ps  45.4, 25.2 ps
SLVT share                       1.7%           1.9%
IR drop VDD, VSS                 0.81, 0.74%    0.81, 0.74%
Idle against full load (TT)      2.361 mW,      2.455 mW,
                                 10.9%          11.2%
Workload power at TT             60.9 mW        61.0 mW
Ingress, egress bits per cycle   122.4, 117.7   122.4, 117.7
Synthesized cells                80,928         81,029
Placed cells                     95,030         94,546
Hold buffers                     3,716          3,602
Spare groups, share              62, 1.37%      62, 1.37%
Mutants caught                   22 of 30       22 of 30
Runs                             35, 36         37, 38
================================ ============== ==============

Setup at SS rises to +27.3 ps, on the path from ``tun_out_ready`` to the
read buffer's count in the transmit queue, so the low figure of release 1.5
was the placement of the ready paths. Idle rises by 0.094 mW. In the power
breakdown at TT the free-running branch's clock cells take 848.0 uW against
737.2 uW in release 1.5 (run 34), and the change adds one register, on the
gated ingress branch, so the rise comes with the placement of the clock
tree. The sign-off command gave SIGNOFF OPEN with only the mutants row open
(run 37), with the survivors of release 1.5, and the release bars SIGNOFF
FAIL on the mutants alone, with 28 checks passed and the record check 55 of
55 (run 38). Release 1.6 goes out not signed off.

Release 1.5
===========

Release 1.5 is commit 0f5ed01. It changes the RTL of the transmit queue and
the credit manager so that credit grants and replay requests no longer wait
behind picked segments, and builds the layout again from synthesis with
release 1.3's outline, pins, pin order and macro places. In release 1.4 a
grant or replay request entered the same three-slot queue as the picked
segments and left only in order, so it waited behind up to three segments,
and behind a segment that waited for a payload word or its CRC-32 verdict
for as long as the hub paused inside the payload. Grants and replay requests
now wait in a control queue of two slots and leave whenever no segment has
started on ``tun_out`` (Snowberry-U3TA interface, section 4.1). A grant of
an adapter that was cleared still waits for the adapter's packets picked
before the clear, so that a far adapter in REQUEST discards them before it
takes the answer (section 4.4). The clear outcomes of section 3.5 and the
exact cycles of section 7.1 are unchanged. The change was reviewed before
the layout (Snowberry-U3TA design review, section 9, findings P1 to P5).

The review run of the testbench now ends with the control wait checks: the
hub pauses for 800 cycles inside a payload of adapter 0, after two beats of
a 530-byte payload and after the one beat of a 10-byte payload whose
overlong packet waits for its verdict, while a header packet of adapter 1 is
lost on the link. Adapters 1 to 3 keep their grant interval (201 cycles at
a ``GRANT_INTERVAL`` of 200) and the replay request leaves 6 cycles after
the ahead packet. On the RTL of release 1.4 the same run fails, with the
replay request 711 and 727 cycles late and no grant for up to 946 cycles.
``make twin-restart`` links two blocks and checks the far restart against a
picked header and the grants during a hub pause, and ``make
twin-restart-case`` fails without the grant hold of a cleared adapter.
``make port-proof`` now feeds release 1.3.2's mark and verdict registers
with the beats that leave, so it holds the mark and verdict of every beat to
release 1.3.2's rules while the beats may leave in another order.

Release 1.5 is not equal to release 1.3.2 at ``tun_out``, by design, so
``make rtl-1.3.2`` has left the Makefile. Its configuration,
``signoff/u3ta_1.3.2_rtl.toml``, stays in the tree and runs from a checkout
of commit 650bd2d, as do the metal-only stages of releases 1.3.1 and 1.3.2
from commit 2a8c160.

The layout is built again from synthesis in a clean clone (run 35), equal
byte for byte to the work tree's layout of run 34. The next table compares
release 1.5 with release 1.4.

================================ ============== ==============
Figure                           Release 1.4    Release 1.5
================================ ============== ==============
Setup slack at SS                +29.2 ps       +8.5 ps
Hold slack at FF                 +10.1 ps       +10.2 ps
Clock skew at SS, FF             53.1, 28.3 ps  42.6, 26.1 ps
SLVT share                       1.7%           1.7%
IR drop VDD, VSS                 0.81, 0.74%    0.81, 0.74%
Idle against full load (TT)      2.516 mW,      2.361 mW,
                                 11.2%          10.9%
Workload power at TT             61.8 mW        60.9 mW
Ingress, egress bits per cycle   116.8, 113.3   122.4, 117.7
Synthesized cells                81,337         80,928
Placed cells                     95,920         95,030
Hold buffers                     3,937          3,716
Spare groups, share              62, 1.36%      62, 1.37%
Clock tree buffers               2,769          2,877
Mutants caught                   22 of 30       22 of 30
Runs                             32, 33         35, 36
================================ ============== ==============

Setup at SS falls to +8.5 ps, on paths from ``hub_out_ready`` and
``tun_out_ready``, whose port budgets bind them. The first layout of the
change gave +25.9 ps in the flow (run 34), so most of the fall is the
placement of the same paths. Idle falls by 0.155 mW with the new placement
of the clock tree (run 34). Throughput rises because picks no longer wait
for a cycle in which the credit manager offers no beat. Survivor 0, whose
proof closed up to release 1.4, is no longer shown equivalent for the same
reason (its proof ends undecided). The sign-off command gave SIGNOFF OPEN
with only the mutants row open (run 35), and the release bars SIGNOFF FAIL
on the mutants alone, with 28 checks passed (run 36). Release 1.5 goes out
not signed off.

Release 1.4
===========

Release 1.4 is commit c154709. It is a full-layer release that writes the
changes of releases 1.3.1 and 1.3.2 into the RTL and builds the layout again
from synthesis, with release 1.3's outline, pins, pin order and macro
places, so that the router top keeps its wiring. Its function at every port
is that of release 1.3.2: a ``RETRY_LIMIT`` of zero turns the restart after
retries off, and a segment cut by its adapter's clear, and every grant and
replay request, carries ``tun_out_error`` (Snowberry-U3TA interface, sections
3.5 and 4.3). The command's rtl check of release 1.3.2's routed netlist
against the new RTL passed, with 234 of 67,536 compare points,
``tun_out_error`` among them, on its random cycles (``make rtl-1.3.2``). The
RTL difference was reviewed against both patches and the interface before
the layout (Snowberry-U3TA design review, section 8, findings N1 to N7).

``tun_out_error`` leaves its own output register again, as the other
transport outputs do. It is loaded with each beat from the payload's verdict,
the slot's cut mark and the grant or replay request flag, and once a beat
has left with no beat behind it, it takes the verdict alone, which a second
register keeps. The port thus has release 1.3.2's value in every cycle, and
``tun_out_ready`` again reaches registers only. The testbench is release
1.3.2's, with the far-side checks, the clear sweep in the review run and the
retry limit case, and it now also checks ``tun_out_error`` outside
transfers. The gate check of quiet adapters and the whole clear sweep run in
the landing checks, and ``make bench-cases`` shows the sweep failing without
the mark, the retry case failing with the old restart, and the gate check
failing on survivors 3 and 17.

The layout changes in three ways. The spare groups are inserted after the
clock tree and the shift-mode hold repair into rows left free next to the
placed logic, so neither the timing-driven placement nor the tree sees them
(run 31). The pins are placed from release 1.3's final layout, and the
sign-off configuration's frozen check keeps ports, pins, pin order and
outline against it. The four registers that release 1.3.2 put on unscanned
spare flops are ordinary scan flops.

Releases 1.3, 1.3.1 and 1.3.2 are no longer built by the tree's own targets,
because their patches do not apply to the new RTL. ``make release-1.3.2``
builds them from commit 2a8c160 in a work tree under
``build/releases/1.3.2`` and checks their final DEF and GDS against
``eco/base.sha256``, ``eco/eco1.sha256`` and ``eco/eco2.sha256``. Run 30
did so from a clean checkout, and run 32 again for the frozen check.

The clean-clone sign-off with recording is run 32, and run 33 gives the
release bars, the rtl check against release 1.3.2, the own checks, the
views, the model check, the proofs and the cases in the same clone. The next
table compares release 1.4 with releases 1.3 and 1.3.2.

================================ ============== ============== ==============
Figure                           Release 1.3    Release 1.3.2  Release 1.4
================================ ============== ============== ==============
Setup slack at SS                +25.8 ps       +7.9 ps        +29.2 ps
Hold slack at FF                 +10.1 ps       +10.1 ps       +10.1 ps
Clock skew at SS, FF             44.7, 27.2 ps  44.1, 27.7 ps  53.1, 28.3 ps
SLVT share                       1.4%           1.4%           1.7%
IR drop VDD, VSS                 0.81, 0.74%    0.81, 0.74%    0.81, 0.74%
Idle against full load (TT)      2.666 mW,      2.667 mW,      2.516 mW,
                                 11.8%          11.8%          11.2%
Workload power at TT             61.9 mW        61.9 mW        61.8 mW
Synthesized cells                81,492         82,584 (a)     81,337
Placed cells                     95,733         95,733         95,920
Hold buffers                     3,665          3,665          3,937
Spare groups, share              69, 1.63%      69, 1.63%      62, 1.36%
Spares used                      none           111            none
Clock tree buffers               2,939          2,939          2,769
Mutants caught                   22 of 30       22 of 30       22 of 30
Runs                             23, 24         28, 29         32, 33
================================ ============== ============== ==============

(a) The equivalence reference of release 1.3.2, release 1.3's synthesis with
the changed units' cones from the resynthesis.

Setup at SS is 3.4 ps above release 1.3's and 21.3 ps above release
1.3.2's, whose spare taps loaded the transmit queue's output registers. Idle
is 0.06 mW above release 1.2's 2.456 mW: the breakdown at TT puts 51 uW of
it in the clock tree (the free-running branch 903.5 against 879.5 uW, the
ring tree 80.9 against 60.6 uW), 13 uW in the registers and logic of the new
RTL and 2 uW in spare leakage (run 31). Four builds of the new RTL gave
2,630 to 2,769 clock buffers and 2.44 to 2.52 mW at idle with no change of
the clock's sinks, so release 1.3's rise of 211 buffers came mostly with its
changed placement, not as a fixed cost of the groups. The skew at SS rose by
8.4 ps with the new tree, within its 80 ps limit. The sign-off command gave
SIGNOFF OPEN with only the mutants row open (run 32), and the release bars
SIGNOFF FAIL on the mutants alone, with 28 checks passed (run 33). Release
1.4 goes out not signed off.

Release 1.3.2
=============

Release 1.3.2 is commit 2a8c160. It fixes a data-integrity fault that every
release since 1.0 carries, on the layout of release 1.3.1, in metal and vias
only. When a clear of an adapter (a restart or a disable) met a segment of
that adapter on ``tun_out`` whose payload was still being written, the
segment was sent in full with words that were never written and no error
mark, and a last segment left without its CRC verdict, so a far adapter
still running could deliver wrong data with a good CRC-32. Now every segment
that is picked for ``tun_out`` when its adapter is cleared carries
``tun_out_error`` on its last beat, and so does every grant and replay
request, which also marks a far packet that swallowed them after a core
reset cut a segment short (Snowberry-U3TA interface, section 3.5). The rule
was written and reviewed before the RTL changed (Snowberry-U3TA design
review, section 7, findings M1 to M10).

The change is a second patch (``eco/clear_mark.patch``), which ``make
eco2-src`` applies after the first to a copy of the sources. It adds one mark
per descriptor slot and an output register to the transmit queue, and the
port gate. The reference model now requires the mark on grants and replay
requests. The bench gains a far-side check of every segment and payload that
a running far adapter would take, the ``clear_cut`` sweep (a restart and a
held disable over every start cycle of a three-segment payload, with and
without stalls) and a coarser sweep at the end of the review run. On release
1.3.1's RTL the sweep fails on 133 segments and 20 payloads (``make
eco2-clear-case``), and with the change it passes, with 377 of 3,175 taken
segments marked. The gate check of quiet adapters, a monitor bound into the
block outside the sign-off bench, catches survivors 3 and 17 (``make
eco2-gate-case``).

``make eco2-gds`` builds release 1.3 and checks it by checksum, builds
release 1.3.1 on it and checks it against the checksums of run 25's final
DEF and GDS (``eco/eco1.sha256``), and then runs the second metal-only stage
(Snowberry-U3TA specification, section 12.3). The stage uses 102 spares
(111 with release 1.3.1's nine), four of them flip-flops, changes no cell and
reroutes 95 nets. ``make eco2-keep`` builds the equivalence reference, release
1.3's synthesis with only the changed units' cones from the resynthesis,
with which the command decides every register.

The clean-clone sign-off with recording is run 28 (commit 55d28a8). It
passed 28 checks, frozen, equiv and rtl among them, and failed only on the
mutants, for which the commit had no pending row yet (22 of 30, the
survivors of release 1.3.1). Run 29 repeats ``make eco2-signoff
eco2-views``, the model check, the proofs, the cases and the release bars in
the same clone on commit 5acecc0. ``make eco2-signoff`` gave SIGNOFF OPEN
with only the mutants row open, and the release bars SIGNOFF FAIL on the
mutants alone, with 29 checks passed. The idle check and proof 0 failed
there on faults of the project's scripts, and passed on the release commit
2a8c160, which changes no input of the sign-off command.

The next table gives the figures that differ from release 1.3.1.

========================== ============== ==============
Figure                     Release 1.3.1  Release 1.3.2
========================== ============== ==============
Setup slack at SS          +26.6 ps       +7.9 ps
Hold slack at FF           +10.1 ps       +10.1 ps
Clock skew at SS, FF       44.7, 27.2 ps  44.1, 27.7 ps
Idle against full load     11.8%          11.8%
Coverage, branches         99.1%          99.2%
Spares used                9              111
Nets with new wires        25             206
Equivalence, undecided     65 registers   0
========================== ============== ==============

Release 1.3.1
=============

Release 1.3.1 is commit 22f04b1. It makes one functional change of the
interface on the layout of release 1.3, in metal and vias only: a
``RETRY_LIMIT`` of zero turns the restart after retries off, where it
restarted the adapter at its first retry before (Snowberry-U3TA interface,
sections 4.3 and 5.2). The cases in which accesses meet on the register were
worked through the proposed text in review before the RTL changed
(Snowberry-U3TA design review, section 6, findings L1 to L11).

The RTL of release 1.3 and its scripts stay as they are. The change is a
patch (``eco/retry_limit_zero.patch``) that ``make eco-src`` applies to a
copy of the sources, with a testbench case that holds a link without
progress for over 255 retries under a zero limit. The commit builds the base
layout of release 1.3 with ``make gds`` and the revision on it with ``make
eco-gds``, whose layout is in ``build/eco/flow``.

``make eco-gds`` builds the release 1.3 layout from its committed files and
checks by SHA-256 that its final DEF and GDS are those of release 1.3, byte
for byte. It then runs the stage ``eco-metal``, which derives the gates to
add from the base and the changed netlists, maps them onto the nearest free
spares and routes only the nets that changed (Snowberry-U3TA specification,
section 12). The change uses 9 of the 1,794 spares and reroutes 16 nets. No
cell is added, removed, moved or resized, and the frozen check of
``signoff/u3ta_eco.toml`` against the final DEF of release 1.3 passes.

The clean-clone sign-off with recording is run 25 (commit 5a214f7). Run 26
repeats ``make eco-signoff eco-views``, the model check, the proofs, the
cases and the release bars in the same clone, on the release commit. Run 25
gave SIGNOFF OPEN with two rows open. The mutants row is that of release
1.3. In the equiv row the equivalence engine leaves 65 registers of the CRC
logic undecided against the resynthesized RTL, the same 65 that it leaves
for the unchanged netlist of release 1.3, and ``make eco-equiv`` proves
them register by register. The release bars of run 26 failed on those two
rows, with every other check passing, the frozen check among them, and the
record equal on all 35 figures. Release 1.3.1 goes out not signed off.

The figures that differ from release 1.3 are given in the next table. The
other targets keep the figures of release 1.3, except the flow against
sign-off and the stalled ``hub_out`` case, which were not run on release
1.3.1.

================================ ======================= =======================
Figure                           Release 1.3 (run 23)    Release 1.3.1 (run 25)
================================ ======================= =======================
Setup slack at SS                +25.8 ps                +26.6 ps
Synthesized cells                81,492                  81,227, changed RTL
Branch coverage                  99.0%                   99.1%
Spare cells used                 none                    9 of 1,794
Nets with new wires              none                    25 (16 rerouted,
                                                         9 added)
Timing models against 1.3        n/a                     within 1.21 ps
                                                         (run 26)
================================ ======================= =======================

Release 1.3
===========

Release 1.3 is commit 9567808. It has the RTL of release 1.2 and adds spare
cells to the base layers, so that a late functional change can be made in
metal and vias alone. The stage ``spares`` of ``make gds`` places 69 fixed
groups of 26 LVT spares (flip-flops, inverters, buffers, two- and
three-input gates, AOI, OAI, AO22 and XOR2) with tied inputs and open
outputs before the logic is placed. They take 1.63% of the standard-cell
area and are denser where a trial placement puts more logic
(Snowberry-U3TA specification, section 9.5, and run 22). Every logic cell
lies within 30.3 um of a spare of each type, where the specification allows
32 um (``make spare-distance``). The outline, the pins and the macro
placement are those of release 1.1.

The flow now reads routed timing as the sign-off command does (run 21). The
post-route stages extract with sign-off's extractor, read the parasitics
before the constraints and time the inputs of a gate one at a time. Over the
worst hundred endpoints the flow's setup at SS was 24.7 ps below to 11.6 ps
above sign-off on the release 1.2 layout, and on the release 1.3 layout it
is 1.0 ps below to 0.1 ps above. Hold at FF agrees within 0.1 ps (``make
timing-gap``, run 24). The threshold swap keeps 30 ps of setup at SS, which
holds the flow's remaining error and room for a metal-only change.

The review run of the testbench now reaches the write FIFO clear at its tail
and catches survivor 14, and ``make mutant-proofs`` proves survivor 3
equivalent. The final DEF and GDS are recorded in ``eco/base.sha256`` for
the metal-only change.

The clean-clone sign-off with recording is run 23 (commit dbc6369), and run
24 repeats ``make signoff views``, ``make model-check``, ``make
mutant-proofs``, the cases and the release bars in the same clone, on the
release commit. Run 23 passed every check of the sign-off command but
mutants. The release bars of run 24 failed on the mutants row alone, with
every other check passing and the record equal on all 33 figures. Release
1.3 goes out not signed off.

Idle power rose by 0.21 mW from release 1.2, in the free-running, egress and
ring branches (run 24). The final stage now extracts with sign-off's
extractor and the clock tree was built again around the spare cells, and the
two causes were not separated.

The figures that differ from release 1.2 are given in the next table.

================================ ========================= =========================
Figure                           Release 1.2 (runs 19, 20) Release 1.3 (runs 23, 24)
================================ ========================= =========================
Idle against full load           11.0%, 2.456 against      11.8%, 2.666 against
                                 22.290 mW                 22.540 mW
Setup slack at SS                +10.1 ps, into an egress  +25.8 ps, into
                                 adapter enable            ``u_rebuilder.store_count[3]``
Hold slack at FF                 +9.7 ps                   +10.1 ps
Clock skew at SS, FF             52.6 ps, 32.1 ps          44.7 ps, 27.2 ps
SLVT share                       1.6% of 93,238            1.4% of 95,733
Workload power at TT             61.6 mW                   61.9 mW
Mutants caught                   21 of 30                  22 of 30
Placed cells                     93,238                    95,733 with the spares
Hold buffers                     3,695                     3,665
Timing model against the block   0.63 ps                   0.80 ps
Flow against sign-off, setup     24.7 ps below to          1.0 ps below to
                                 11.6 ps above             0.1 ps above
================================ ========================= =========================

Release 1.2
===========

Release 1.2 is commit 01d39c1. It lowers the standard-cell power at idle
and changes nothing that the ports show. Each adapter clock gate opens only
for its own adapter's work (Snowberry-U3TA specification, section 5.2),
which was reviewed before the RTL changed (Snowberry-U3TA design review,
section 5, findings G1 to G8) and made in commit a8a6674. A stage of ``make
gds`` after the post-route ECO moves logic cells to higher threshold
voltages where timing allows, and in this release it kept 20 ps of setup at
SS in the flow.

Run 17 breaks the power of release 1.1 down by clock branch, and run 18 gives
each lever with its result and the reason it was taken or left. Each adapter
reports its own work one cycle ahead, and registers behind the adapter gates
have explicit next values, which RTL assertions check. ``make
gate-lockstep`` runs the twelve runs against a copy of the design whose
eight adapter gates are held open and finds every output and both common
enables equal in every cycle.

The specification's idle limit is 15%. Release 1.2 set itself 12%, with idle
below release 1.1's 3.527 mW and full load not above its 24.230 mW, because
the 0.4 points of release 1.1 left no room for an error in the estimate.
Idle fell by 1.071 mW and full load by 1.940 mW.

The clean-clone sign-off with recording is run 19 (commit 2d14dce). Run 20
repeated ``make signoff views`` and ``make model-check`` in the same clone
on commit 1059ed9. The disk of the machine filled up during that run, so the
release bars, ``make mutant-proofs`` and the cases were repeated in the same
clone on commit 230c577. The commits after 2d14dce up to the release change
only documents, tests, proofs, their make targets and the pending row, and
those after 230c577 only documents and records. The release bars failed on
the mutants row alone, with every other check passing and the record equal
on all 33 figures. Release 1.2 goes out not signed off.

The mutants draw changed with the RTL text. Survivors 3 and 17 hold a work
term of an adapter gate at 1, and survivor 14 drops a write FIFO word when a
clear of the slot's earlier adapter meets a new beat. On the RTL of this
release ``make bench-entries`` (commit fe16d18) gave the same ``hub_out``
rate at 32 and 96 tracker entries after a stall with 128 credited packets
(1.00 beat and 0.25 packet per cycle) and no credited drop.

The figures that differ from release 1.1 are given in the next table.

================================ ========================= =========================
Figure                           Release 1.1 (runs 15, 16) Release 1.2 (runs 19, 20)
================================ ========================= =========================
Idle against full load           14.6%, 3.527 against      11.0%, 2.456 against
                                 24.230 mW                 22.290 mW
Setup slack at SS                +33.5 ps                  +10.1 ps, from
                                                           ``tun_in_adapter[1]`` into
                                                           an egress adapter enable
Hold slack at FF                 +8.7 ps                   +9.7 ps
Clock skew at SS, FF             52.1 ps, 27.5 ps          52.6 ps, 32.1 ps
SLVT share                       6.4% of 93,309            1.6% of 93,238
Workload power at TT             63.7 mW                   61.6 mW
Mutants caught, control          24 of 30, 16 of 20        21 of 30, 18 of 20
Branch coverage                  98.9%                     99.0%
Synthesized cells                81,073                    81,492
Hold buffers                     3,878                     3,695
Timing model against the block   0.67 ps                   0.63 ps
================================ ========================= =========================

Release 1.1
===========

Release 1.1 is commit 4312c8c. It has the RTL and the constraints of release
1.0 and adds a post-route ECO stage to the flow, which repairs hold at FF to
the flow's 10 ps margin after detailed routing (run 14). On the release 1.0
layout the stage added one buffer at ``tun_in_data[101]`` and rerouted one
net. The testbench now checks the exact first-beat cycle of every
uncontended packet in every run (Snowberry-U3TA interface, section 7.1), and
each run ends with six packets on a clean link for those checks. The release
also adds unit-level proofs of survivors 1 and 23 and a case that sees
review case T1 fail.

The clean-clone sign-off with recording is run 15 (commit 1e0fd76), and run
16 repeats ``make signoff views``, ``make model-check``, ``make
mutant-proofs`` and the release bars in the same clone, on the release
commit. The release bars failed on the mutants row alone, with every other
check passing and the record equal on all 33 figures. Release 1.1 goes out
not signed off.

The figures that differ from release 1.0 are given in the next table.

================================ ========================= =========================
Figure                           Release 1.0 (run 12)      Release 1.1 (runs 15, 16)
================================ ========================= =========================
Hold slack at FF                 +1.6 ps, input            +8.7 ps, input
                                 ``tun_in_data[101]``      ``tun_in_data[69]``
Idle against full load           14.5%                     14.6%
Workload power at TT             63.2 mW                   63.7 mW
IR drop, VDD and VSS             0.80%, 0.73%              0.81%, 0.74%
Mutants caught                   23 of 30                  24 of 30
Placed cells                     93,308                    93,309
Testbench cycles                 23,319                    24,093
================================ ========================= =========================

Release 1.0
===========

Release 1.0 is commit c7abd67. Its RTL, constraints, flow and testbench are
those of commit d5bbd3a, whose clean-clone sign-off is run 12, and c7abd67
adds that run's record (``runs/signoff.csv``). Commit 70da616 was first
named as the release. Its clean-clone sign-off (run 11) failed the
parasitics check on one net, because a scan inverter added by the flow and
its net had the same name, and commit 6887054 renamed the net and changed
nothing else in the layout.

The release holds the RTL of the frozen outline (RTL freeze at commit
472a54e) with two changes after the freeze. Commit 8caeec1 shares the CRC
byte step after a code review, with the same netlist. Commit 7ef9c64, with
its follow-up in b2d19bd, changes the tracker entry lifetime for review
case S5: tracker entries are freed once their payload is written, and each
receive header entry has a launch record, so an advertised credit always
has buffer space (Snowberry-U3TA specification, section 3.6, and
Snowberry-U3TA design review, section 3, cases T1 to T4).

Run 13 repeated ``make signoff views`` and ``make model-check`` in a clean
clone of the release commit, with the final DEF and netlist of run 12 byte
for byte and the record equal on all 33 figures. The release bars on the
same layout failed on the mutants row alone, with every other check passing.
Release 1.0 goes out not signed off.

The main figures of release 1.0 (runs 12 and 13) are given in the next
table.

================================ ==============================================
Figure                           Release 1.0
================================ ==============================================
Setup slack at SS                +33.5 ps
Hold slack at FF                 +1.6 ps, input ``tun_in_data[101]``
Clock skew at SS, FF             52.1 ps, 27.5 ps
SLVT share                       6.4% of 93,308
Idle against full load           14.5%, 3.527 against 24.270 mW
Mutants caught, control          23 of 30, 16 of 20
Coverage, lines and branches     99.5%, 98.9%
Cells                            81,073 synthesized, 93,308 placed
Timing model against the block   0.67 ps
================================ ==============================================
