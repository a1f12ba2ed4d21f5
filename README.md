# Snowberry-U3TA

Snowberry-U3TA is the USB3 Gen 2x2 tunnel adapter block of a USB4 dock router.
One flat block, `u3ta`, serves the router's four USB3 adapters. Toward the
tunnel it checks the CRCs of the hub's header packets and payloads, cuts the
payloads into segments of at most 256 bytes and holds every packet in
replay-safe queues until the far adapter returns credit. Toward the hub it
matches interleaved segments to their packets, rebuilds whole USB3 packets
with fresh CRCs and sends them on. Both sides are 128-bit valid/ready streams.
A register ring on its own 100 MHz clock carries configuration and counters.
The block is implemented in the ASAP7 kit at 943 ps (1.06 GHz) with eight SRAM
macros.

![Routed layout of u3ta](doc/images/layout.png)

The picture is the routed block of release 1.6 (the final DEF of run 37,
drawn by `make picture`), with the transmit queue's macros against the north
edge, right of centre, and the receive queue's against the south edge, left
of centre. It shows the M6 (green) and M7 (violet) wiring over the cell rows,
the M9 supply straps and the 62 spare cell groups as red squares. Release
1.6 keeps the outline, the pins, their order and the macro places of release
1.3, which kept those of release 1.1.

## Targets

The next table gives each target of the specification with the figure of
release 1.6 (commit 46c758c) and the run that gave it. Run 37 is the whole
sign-off command with recording in a clean clone of the release commit with
an empty HOME. Run 38 is the release bars, the own checks, the views, the
model check, the proofs and the cases in the same clone, on commit 02d366c,
which changes no input of the sign-off command. Run 39 is the whole
sign-off command with recording in a clean clone of commit 5b38bc9, which
adds the discard sweep to the testbench on the same RTL and layout. It gave
the same verdict and every figure of run 37, the coverage and mutant counts
included. Every release with its commit, runs and earlier figures is in
Snowberry-U3TA release notes, and every run in Snowberry-U3TA runs.

| Target | Limit | Release 1.6 | Run |
|---|---|---|---|
| Idle against full load | <= 15% (12% from release 1.2) | 11.2% (2.455 mW against 21.840 mW), standard cells at TT, estimate with the typical macro view; release 1.5: 10.9% | own check, 38 |
| Setup at SS | slack >= 0, 5% OCV, 28 ps uncertainty | +27.3 ps (release 1.5: +8.5 ps) | 37 |
| Hold at FF | slack >= 0, 8 ps uncertainty | +10.6 ps | 37 |
| Port budgets | hub 380 ps, transport 500 ps, ring 5 ns | met (timing and constraint checks pass) | 37 |
| Core clock skew | <= 80 ps over all sinks and corners | 45.4 ps at SS, 25.2 ps at FF (release 1.5: 42.6 and 26.1 ps) | own check, 38 |
| SLVT share of cells | <= 35% | 1.9% of 94,546 | own check, 38 |
| Workload power at TT | none | 61.0 mW, estimate with the typical macro view | 37 |
| Static IR drop per rail | <= 3% | 0.81% VDD, 0.74% VSS (estimate) | 37 |
| Credited packets asked again | 0 | 0 in every run | 37 |
| Ingress, egress throughput | >= 75.5 bits per cycle | 122.4 and 117.7 | 37 |
| Grants and replay requests while a segment waits | leave between packets, never behind a segment that has not started | grant gaps of 201 cycles at a `GRANT_INTERVAL` of 200, replay request after 6 cycles, through an 800-cycle hub pause inside a payload | review run, 37 |
| Grants of a cleared adapter while another adapter's segment waits | never behind a picked packet that has not started | answer 7 cycles after the far restart request is taken, before the paused segment of adapter 2 starts, every packet delivered once (release 1.5: 1,253 cycles) | `make twin-restart`, 38 |
| Picked packets of a cleared adapter | dropped unless a beat was loaded by the clear | 223 packets of the cleared adapter left after the 399 clears of the sweep, each started by its clear, and 39 in the review run | `make clear-sweep` 38, review run 37 |
| Far restart against a picked packet | the far side takes only the new link's packets | picked header dropped, answer in cycle 1875, only the new packet delivered | `make twin-restart`, 38 |
| `hub_out` after a stall | same at 32 and 96 entries, 128 credited packets | 1.000 beat and 0.250 packet per cycle at both, no credited drop | `make bench-entries` on the RTL of 46c758c in the work tree |
| Ingress latency | <= 10 cycles | 10, exact cycle of every uncontended packet checked | 37 |
| Egress latency | <= 12 cycles | 11, exact cycle of every uncontended packet checked | 37 |
| Credits per adapter | 24, 8, 32 | 24, 8, 32 | 37 |
| Queue capacity per direction | 128 entries, 8192 bytes | 128 and 8192 both ways | 37 |
| RTL coverage | 90% lines and branches | 99.5% and 99.3% | 37 |
| Mutants caught | 85% of 30, 70% of 20 | 73% (22 of 30), 90% (18 of 20) by the sign-off bench, 24 of 30 with the gate check outside it | 37, `make gate-case` 38 |
| Spare cells | 1 to 2% of the cell area, each type within 32 um of a logic cell, off scan | 1.37% of the placed logic (1,860 cells in 62 groups), 30.7 um at worst, none used | 37, own check 38 |
| Pins, order, outline against release 1.3 | unchanged | 0 changes to ports, pins, pin order and outline; the 8 macros at release 1.3's places | frozen check 37, `make macro-check` 38 |
| Cells | about 81,000 synthesized (corrected from 50,000) | 81,029 synthesized, 94,546 placed | 37 |
| Outline, frozen at RTL freeze | die 36,056 to 36,057 um2, 1.6:1 | core 234.576 x 146.610 um, die 238.896 x 150.930 um (36,056.6 um2), unchanged | 37 |
| Hold buffers | none | 3,602 | 38 |
| Timing model against the block | <= 5 ps | 1.08 ps; against release 1.5's models see the integration notes, section 16 | model check, 38 |
| Landing checks | <= 1,200 s in a clean clone | 1,002 s, three checks at a time, on an otherwise idle machine (commit 49b6cd2, with the discard sweep; commit 8c0fc59 of release 1.6: 968 s) | `.ci/run`, 39 |

The specification's idle limit is 15%. Release 1.2 set itself 12%, because the
0.4 points of margin in release 1.1 left no room for an error in the estimate,
and later releases keep it. The size was first estimated at 50,000
instances. At 32 tracker entries, the lowest accepted size, the frozen RTL gave
73,883 synthesized cells and 88,131 placed instances (run 07), and the S5
change adds 2,304 registers of launch records. Snowberry-U3TA specification,
section 10.2, gives the cells and registers of each unit (81,081 cells and
22,011 registers in the work tree's synthesis of run 10), and the adapter gate
change adds about 400 cells.

## State

Closed:

* the interface, the specification and the review table, with the S5 change
  (cases T1 to T4), the adapter gate change (G1 to G8), the retry limit
  change (L1 to L11), the clear mark change (M1 to M10), release 1.4's RTL
  (N1 to N7), the control queue of release 1.5 (P1 to P5) and the stale drop
  of release 1.6 (Q1 to Q6)
* the protocol models (`make model` passes, and each switched-off fix fails on
  its own check)
* the RTL of every unit at full size, with the retry limit change of release
  1.3.1 and the clear mark of release 1.3.2 written into it, and the control
  queue of release 1.5, which sends grants and replay requests ahead of
  picked segments that have not started on `tun_out` (Snowberry-U3TA
  interface, section 4.1), and the stale drop of release 1.6, which drops a
  cleared adapter's picked packets that have not started on `tun_out`, so
  that its grants wait for none of them (sections 3.5 and 4.4)
* the testbench, whose twelve runs pass, print no credited drop, check the
  exact first-beat cycle of every packet that meets no contention
  (Snowberry-U3TA interface, section 7.1), take every segment and payload
  that a running far adapter would take, check `tun_out_error` outside
  transfers, and check the grants and the replay request while the hub
  pauses inside a payload (the review run fails on release 1.4's RTL), and
  check that no picked packet of a cleared adapter starts after the clear
  (`make drop-case` fails on a copy that sends them), and count the
  discarded payloads of every order of packets around `hub_in` pauses
  exactly (`make discard-case` fails on a copy whose ingress loads its
  discard state at every beat it takes); the gate check of quiet
  adapters, the whole clear sweep and the two-block bench of a far restart,
  whose paused restart run fails on release 1.5's RTL, run in the landing
  checks
* the fault of releases 1.0 to 1.3.1 in which a clear met a segment whose
  payload was still being written: the segment is marked (Snowberry-U3TA
  interface, section 3.5), and the clear sweep fails without the mark
  (`make clear-case`)
* the constraints of both modes
* the layout from synthesis through placement, scan stitching, clock trees
  with the scan chains in leaf order, the spare cells, routing, the
  post-route ECO, the threshold swap and the GDS merge, with release 1.3's
  pins; the metal-only stage for a change on this layout
* the hand-off views (`make views`), the timing model check (`make
  model-check`) and the integration notes
* releases 1.3, 1.3.1 and 1.3.2 built again from commit 2a8c160 in a work
  tree, equal to their checksums (runs 30, 32 and 35)

Runs 37 and 39 passed every check of the sign-off command except mutants,
and the release bars of run 38 failed on the mutants alone. The threshold swap keeps
30 ps of setup at SS and 10 ps of hold at FF in the flow. RTL freeze is
declared at commit 472a54e. Its synthesized area at 53% and 1.6:1 gives a
core of 234.576 um by 146.610 um inside a die of 238.896 um by 150.930 um,
which the floorplan keeps. A later RTL change needs a named reason, and
Snowberry-U3TA release notes name each with its commit; release 1.6's RTL is
that of release 1.2 with the changes of releases 1.3.1 and 1.3.2, the
control queue of release 1.5 and the stale drop.

Open, as the row of [`signoff/pending`](signoff/pending), so the block is not
signed off:

* mutants: the sign-off bench catches 22 of 30 against 26 required (runs 37
  and 39), the same survivors as in releases 1.3 to 1.5. At this size the command
  skips its set-aside analysis and replaces no survivor by its own proof, so
  the row starts with "tool:" for four survivors that it would replace at a
  smaller size, and `make mutant-proofs` ends proven on each of them: 19 and
  23 change only a RAM's pins while its read port is idle, 20 only a clock
  gate's test pin with `scan_en` held at 0 (set-aside classes), and 11
  changes no output of its unit from reset. Without those four, 22 of 26
  (84.6%) are caught. Survivor 0 holds the credit manager's `ctrl_confirm`
  at 0. Its proof closed up to release 1.4 and now ends undecided after
  1,800 s, so `make mutant-proofs` fails (run 38), because picks no longer
  wait while the credit manager offers a beat: by reasoning,
  the first packet after a restart can then leave a few cycles earlier,
  still after the confirming grant, in cycles that the interface leaves
  free, and no run shows it. Survivors 3 and 17 hold a work term of an
  adapter gate at 1. The gate check of quiet adapters catches both (`make
  gate-case`), but it looks inside the block, which the command's bench may
  not do, so the command cannot count it; with it 24 of 30 are caught. Proof
  3 shows 3 equivalent, and proof 17 shows 17 equivalent under two premises
  on the rebuilder's inputs that no part proves. Survivor 6 loads the fields
  of tracker entry 18 at the allocation of entry 2; proof 6 shows it changes
  no output under the specification's bound of 17 live entries, which the
  proof assumes and which rests on an argument.

## Known weaknesses

* Releases 1.0 to 1.3.1 send a segment cut by its adapter's clear unmarked,
  and a far adapter can deliver its payload with wrong data and a good
  CRC-32. A far block of such a release still sends them.
* The testbench cannot check `tun_out_error` after a marked last beat has
  left, because the port does not tell the payload verdict from the cut mark
  (design review, finding N1).
* Idle power and skew follow the placement of the clock tree more than the
  RTL: release 1.6 gives 2.455 mW and 45.4 ps against release 1.5's 2.361 mW
  and 42.6 ps for a change that adds one register on a gated branch (run
  38), release 1.5 gave 2.361 mW against release 1.4's 2.516 mW (run 34),
  and builds of one netlist differed by up to 0.07 mW (run 31).
* A grant or replay request still waits for a segment that has started on
  `tun_out` and then waits for payload words while the hub pauses (design
  review, finding P4; Snowberry-U3TA interface, sections 4.1 and 4.3).
* A local disable that meets a payload whose started segment is not its last
  drops the later picked segments, so a far adapter that is still running
  keeps the payload open, and its `hub_out` carries nothing until it
  restarts after `RETRY_LIMIT` retries (never under zero) or the adapter is
  enabled again (design review, finding Q4; interface, section 3.5).
* The clear drop check takes the clear in the landing cycle of the disable,
  which is the clear or the cycle after it, so a packet that starts one
  cycle late after an early clear goes unseen. The fix of finding Q1 (a
  stale segment waits for no new payload of its entry) is shown only by a
  two-block run kept outside the tree, whose far side is scripted.
* The flow's setup figure on port paths can still differ from sign-off's by up
  to 1.6 ps (+28.9 against +27.3 ps in run 37), because the reference
  register of the port budgets is picked over all corners of a session.
* `make port-proof` holds the mark and verdict of each beat at
  `tun_out_error` to release 1.3.2's rules on the transmit queue alone, from
  the first reset edge, and takes the top level's wiring of `tun_out` as
  unchanged by reading.
* The metal-only stage checks the derived gates only by simulating 4,096
  random vectors before routing, and a flop spare that a change uses is not
  scanned.
* Unit placement does not follow the plan's regions, because the placer takes
  regions as hard fences.
* The exact-cycle checks skip every packet that meets contention, so the busy
  runs check few packets.
* The end-of-run check of `IG_PACKETS` still accepts a count that includes
  header packets dropped for their CRC-16, which Snowberry-U3TA interface,
  section 5.3, excludes. Only the discard sweep of the `errors` run holds
  `IG_PACKETS` exact. The sweep compares each counter's total over a group
  of cases, sends type-1 packets only with `hub_out` always ready, and has
  no discard under rule 6 (Snowberry-U3TA testbench runs, section 19).
* Proof 23 shows that the mutant changes only read data while the read port is
  idle, not that the queue ignores those data. The proofs take the macros and
  gated clocks as free inputs shared by both copies, which rests on an
  argument, proof 6 assumes the bound of live tracker entries, and proof 17
  assumes that the rebuilder's links and progress head blocks keep to one
  adapter. The
  lockstep run compares ports and the common enables, not the registers
  inside.
* Every figure that passes through a macro rests on its typical-only Liberty
  view and is an estimate.

## Use

The tools of the flow, their versions and the step each runs are listed in
[`tools/README.rst`](tools/README.rst). The sign-off command `signoff` must be
installed as well, since only its verdict signs the design off, and
`make model` needs the Debian package rumur. The landing checks are

    make ci

which runs the sign-off command's lock, design, bench, mutant and coverage
checks, the flow through detailed placement, the placed-design check, the
equivalence check of the placed netlist, the early sign-off, the tracker
entry follow case, the adapter gate lockstep run, the write FIFO clear case,
the gate check of quiet adapters, the clear sweep and the two-block bench,
three at a time on four threads each, in 1,002 s through [`.ci/run`](.ci/run)
in a clean clone of commit 49b6cd2 with an empty HOME on an otherwise idle
machine (run 39).

Earlier releases are built from their commit in a work tree (Snowberry-U3TA
release notes). `make release-1.3.2` builds releases 1.3, 1.3.1 and 1.3.2
from commit 2a8c160 under `build/releases/1.3.2` and checks them against
their checksums in [`eco/`](eco/), and `make signoff` builds release 1.3's
layout there for the frozen pins. The rtl check of release 1.3.2's routed
netlist against release 1.4's RTL (`make rtl-1.3.2`, with
`signoff/u3ta_1.3.2_rtl.toml`) runs from a checkout of commit 650bd2d, since
releases 1.5 and 1.6 differ from release 1.3.2 at `tun_out` by design. The
other make targets are given in the next table.

| Target | Result |
|---|---|
| `make gds` | routed layout: synthesis, floorplan with release 1.3's pins, placement, scan stitching, clock trees, spare cells, routing, post-route ECO, threshold swap and GDS |
| `make views` | hand-off views in `build/views` (GDS, netlist, SPEF, LEF, Liberty at the slow and fast corners, SDC of both modes) |
| `make signoff` | whole sign-off command and the own checks (scan shift, four-state reset, SLVT share, clock skew, idle power, spare distance) |
| `make port-proof`, `make port-proof-case` | proof of the mark and verdict of each beat at `tun_out_error` against release 1.3.2's registers on the transmit queue, and three wrong reloads that it must refute |
| `make own-cases` | each own check, the ECO change list and the power breakdown seen to fail on a spoiled input |
| `make model` | protocol models |
| `make model-check` | timing models against the block, and the case that must fail |
| `make mutant-proofs` | unit-level proofs of surviving mutants |
| `make gate-check`, `make clear-sweep` | idle run with the gate check of quiet adapters, and the whole clear sweep |
| `make twin-restart` | two blocks linked back to back: a far restart against a picked header, the grants during a hub pause, and a far restart while a resent header waits behind a paused segment of another adapter |
| `make bench-cases` | the clear sweep without the cut mark and with the picked packets of a cleared adapter sent, the retry case, the gate check on survivors 3 and 17, the discard sweep on a copy whose ingress loads its discard state at every beat, and both far restart runs with the picked packets sent, each of which must fail |
| `make macro-check`, `make macro-case` | macro places against release 1.3, and on a copy with one macro moved, which must fail |
| `make metal-eco`, `make metal-case` | a metal-only change on the final layout's spare cells, and the case with no spare in reach, which must stop |
| `make pin-places` | the floorplan's pin list, written again from release 1.3's final layout |
| `make timing-gap` | flow's slack against the sign-off command's over the worst hundred endpoints |
| `make power-breakdown` | idle and full-load power by clock branch from the idle check's activity |
| `make idle-power-tree` | idle check on the database after the clock tree |
| `make gate-lockstep` | design against a copy whose adapter gates are held open |
| `make fifo-clear-case` | receive queue's write FIFO case |
| `make bench-entries` | stalled `hub_out` case at 32 and 96 tracker entries |
| `make entry-high-water` | highest tracker entry that the twelve runs allocate |

The documents in [`doc/`](doc/) are the specification, the interface, the
design review, the integration notes, the macro list and the release notes.
