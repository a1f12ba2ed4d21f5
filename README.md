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

The picture is the routed block of release 1.3.2 (the final DEF of runs 28
and 29, drawn by `make eco2-picture`), with the transmit queue's macros against
the north edge, right of centre, and the receive queue's against the south
edge, left of centre. It shows the M6 (green) and M7 (violet) wiring over the
cell rows, the M9 supply straps and the 69 spare cell groups as red squares.
Release 1.3 keeps the outline, the pins and the macro placement of release
1.1, and releases 1.3.1 and 1.3.2 change only metal and vias on its layout.

## Targets

The next table gives each target of the specification with the figure of
release 1.3.2 (commit 2a8c160) and the run and commit that gave it. Run 28 is
the whole sign-off command with recording in a clean clone of commit 55d28a8
with an empty HOME, which passed every check but mutants. Run 29 is
`make eco2-signoff eco2-views` with the own checks, the model check, the
proofs, the cases and the release bars in the same clone on commit 5acecc0,
with the own checks and the proofs repeated on the release commit, which
changes no input of the sign-off command. Figures taken from the release 1.3 layout name its runs 22 to 24. Every release with
its commit, runs and earlier figures is in Snowberry-U3TA release notes, and
every run in Snowberry-U3TA runs.

| Target | Limit | Release 1.3.2 | Run (commit) |
|---|---|---|---|
| Idle against full load | <= 15% (12% from release 1.2) | 11.8% (2.667 mW against 22.540 mW), standard cells at TT, estimate with the typical macro view | own check, 29 (2a8c160) |
| Setup at SS | slack >= 0, 5% OCV, 28 ps uncertainty | +7.9 ps, equal in the flow (release 1.3.1: +26.6 ps) | 28 (55d28a8) |
| Hold at FF | slack >= 0, 8 ps uncertainty | +10.1 ps, equal in the flow | 28 (55d28a8) |
| Port budgets | hub 380 ps, transport 500 ps, ring 5 ns | met (timing and constraint checks pass), `tun_out_error` through the spares +49.4 ps in the flow | 28 (55d28a8) |
| Core clock skew | <= 80 ps over all sinks and corners | 44.1 ps at SS, 27.7 ps at FF | own check, 29 (2a8c160) |
| SLVT share of cells | <= 35% | 1.4% of 95,733 | own check, 29 (2a8c160) |
| Workload power at TT | none | 61.9 mW, estimate with the typical macro view | 28 (55d28a8) |
| Static IR drop per rail | <= 3% | 0.81% VDD, 0.74% VSS (estimate) | 29 (5acecc0) |
| Credited packets asked again | 0 | 0 in every run | 28 (55d28a8) |
| Ingress, egress throughput | >= 75.5 bits per cycle | 116.8 and 113.3 | 28 (55d28a8) |
| `hub_out` after a stall | same at 32 and 96 entries, 128 credited packets | not run on releases 1.3.1 and 1.3.2. On the RTL of release 1.3, 1.00 beat and 0.25 packet per cycle at both, no credited drop | `make bench-entries`, fe16d18 (RTL of a8a6674) |
| Ingress latency | <= 10 cycles | 10, exact cycle of every uncontended packet checked | 28 (55d28a8) |
| Egress latency | <= 12 cycles | 11, exact cycle of every uncontended packet checked | 28 (55d28a8) |
| Credits per adapter | 24, 8, 32 | 24, 8, 32 | 28 (55d28a8) |
| Queue capacity per direction | 128 entries, 8192 bytes | 128 and 8192 both ways | 28 (55d28a8) |
| RTL coverage | 90% lines and branches | 99.5% and 99.2% | 29 (5acecc0) |
| Mutants caught | 85% of 30, 70% of 20 | 73% (22 of 30), 90% (18 of 20) by the sign-off bench, 24 of 30 with the gate check outside it | 28 (55d28a8), `make eco2-gate-case` |
| Spare cells | 1 to 2% of the cell area, each type within 32 um of a logic cell | 1.63% of the logic placed (2,070 cells in 69 groups), 30.3 um at worst, 111 of the 1,794 spares used (9 by release 1.3.1, 102 by release 1.3.2) | 22 (cf6d74b), own check 24 (9567808), 28 (55d28a8) |
| Base layers against release 1.3 | unchanged | 0 cells added, removed, resized or moved, pins and outline unchanged, 206 nets with new wires (25 for release 1.3.1) | frozen check, 28 (55d28a8) |
| Flow against sign-off | none | on the layout of release 1.3 over the worst 100 endpoints, setup at SS 1.0 ps below to 0.1 ps above, hold at FF within 0.1 ps | `make timing-gap`, 24 (9567808) |
| Cells | about 81,000 synthesized (corrected from 50,000) | 82,584 in the equivalence reference of the changed RTL, 95,733 placed | 28 (55d28a8) |
| Outline, frozen at RTL freeze | die 36,056 to 36,057 um2, 1.6:1 | core 234.576 x 146.610 um, die 238.896 x 150.930 um (36,056.6 um2), unchanged | 28 (55d28a8) |
| Hold buffers | none | 3,665 | 22 (cf6d74b) |
| Timing model against the block | <= 5 ps | 0.80 ps; against release 1.3.1's models up to +42 ps on `tun_out` clock-to-output arcs at SS | model check, 29 (5acecc0) |

The specification's idle limit is 15%. Release 1.2 set itself 12%, because the
0.4 points of margin in release 1.1 left no room for an error in the estimate,
and releases 1.3 and 1.3.1 keep it. The size was first estimated at 50,000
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
  change (L1 to L11) and the clear mark change (M1 to M10)
* the protocol models (`make model` passes, and each switched-off fix fails on
  its own check)
* the RTL of every unit at full size, whose outputs `make gate-lockstep` finds
  unchanged with the eight adapter gates held open
* the testbench, whose twelve runs pass, print no credited drop and check the
  exact first-beat cycle of every packet that meets no contention
  (Snowberry-U3TA interface, section 7.1), and from release 1.3.2 take every
  segment and payload that a running far adapter would take
* the fault of releases 1.0 to 1.3.1 in which a clear met a segment whose
  payload was still being written: release 1.3.2 marks the segment
  (Snowberry-U3TA interface, section 3.5), and its clear sweep fails on
  release 1.3.1's RTL and passes on the change
* the constraints of both modes
* the layout from synthesis through the spare cells, placement, scan
  stitching, clock trees with the scan chains in leaf order, routing, the
  post-route ECO, the threshold swap and the GDS merge, and both metal-only
  change stages
* the hand-off views (`make views`, `make eco-views`, `make eco2-views`), the timing model check
  (`make model-check`) and the integration notes

Run 23 passed every check of the sign-off command except mutants, run 25
every check except mutants and equiv, and run 28 every check except
mutants. The threshold swap keeps 30 ps of setup
at SS and 10 ps of hold at FF. RTL freeze is declared at commit 472a54e. Its
synthesized area at 53% and 1.6:1 gives a core of 234.576 um by 146.610 um
inside a die of 238.896 um by 150.930 um, which the floorplan keeps. A later
RTL change needs a named reason, and Snowberry-U3TA release notes name each
with its commit. Release 1.3 has the RTL of release 1.2, and releases 1.3.1
and 1.3.2 change it only through their patches in [`eco/`](eco/).

Open, as rows of [`signoff/pending`](signoff/pending), so the block is not
signed off:

* mutants (every release): the sign-off bench catches 22 of 30 against 26
  required (runs 23, 25 and 28). At this size the command skips its set-aside
  analysis and replaces no survivor by its own proof, so the row starts with
  "tool:" for five survivors that it would replace at a smaller size, and
  `make mutant-proofs` ends proven on each of them: 19 and 23 change only a
  RAM's pins while its read port is idle, 20 only a clock gate's test pin with
  `scan_en` held at 0 (set-aside classes), and 0 and 11 change no output of
  their units from reset. Without those five, 22 of 25 (88%) are caught.
  Survivors 3 and 17 hold a work term of an adapter gate at 1. From release
  1.3.2 the gate check of quiet adapters catches both (`make eco2-gate-case`),
  but it looks inside the block, which the command's bench may not do, so
  the command cannot count it; with it 24 of 30 are caught. Survivor 6 inverts
  bit 4 of the entry number 18 in one allocation compare, redundant because
  the live entries are bounded at 17 (an argument with runs, not a proof).
* equiv (release 1.3.1 only): against the fresh resynthesis the command's
  equivalence engine leaves 65 CRC check and CRC value registers of
  `u_ingress` and `u_rebuilder` undecided (the header-good bits
  `u_ingress.skid[*][17]` among them), the same 65 that it leaves for release 1.3's unchanged netlist
  against the same resynthesis (a trial run), so the row starts with "tool:".
  `make eco-equiv` proves their next states and clocks equal register by
  register, and fails on a copy with one CRC gate swapped. The command's rtl
  check passes the routed netlist against the changed RTL, with 129 of 67,527
  compare points resting on its random cycles. Release 1.3.2's configuration
  takes the reference of `make eco2-keep` (release 1.3's synthesis with only
  the changed units' cones from the resynthesis), and the command decides
  every register.

## Known weaknesses

* Releases 1.0 to 1.3.1 send a segment cut by its adapter's clear unmarked,
  and a far adapter can deliver its payload with wrong data and a good
  CRC-32. Release 1.3.2 marks it, but a far block of an earlier release
  still sends such segments unmarked.
* Release 1.3.2 leaves the block with +7.9 ps of setup at SS (release 1.3.1:
  +26.6 ps), because the transmit queue's `queue_out` registers also drive
  the spare taps. The router moved 12 nets that the change does not touch,
  near the transmit queue's spare groups, and the stage's change check allows
  that for this release only.
* Idle power rose by 0.21 mW from release 1.2 because the clock tree, built
  again around the spare groups, has 211 more buffers, 48 of them on the
  free-running clock that runs in every idle cycle (run 27). Nothing recovers
  it yet. The breakdown agrees with the idle check within 4 uW at TT; the
  2.575 mW of run 24 was its SS total.
* The flow's setup figure on port paths can still differ from sign-off's by up
  to 1 ps, because the reference register of the port budgets is picked over
  all corners of a session.
* The spare groups follow a trial placement that is not timing-driven, and a
  spare flop used by a change (four in release 1.3.2) is not scanned.
* The metal-only stages check the derived gates only by simulating 4,096
  random vectors before routing, and the rtl check rests 129 compare points
  (130 in release 1.3.2) on random cycles (see State). `make eco-equiv` compares the undecided registers
  one cycle at a time with their outputs matched by name, which is sound for
  these registers but would fail on registers that two syntheses named apart.
* Unit placement does not follow the plan's regions, because the placer takes
  regions as hard fences.
* The exact-cycle checks skip every packet that meets contention, so the busy
  runs check few packets.
* Proof 23 shows that the mutant changes only read data while the read port is
  idle, not that the queue ignores those data. The proofs take the macros and
  gated clocks as free inputs shared by both copies, which rests on an
  argument. The lockstep run compares ports and the common enables, not the
  registers inside.
* Every figure that passes through a macro rests on its typical-only Liberty
  view and is an estimate.

## Use

The tools of the flow, their versions and the step each runs are listed in
[`tools/README.rst`](tools/README.rst). The sign-off command `signoff` must be
installed as well, since only its verdict signs the design off, and
`make model` needs the Debian package rumur. The landing checks are

    make ci

which runs the sign-off command's lock, design, bench, mutant and coverage
checks, the flow through detailed placement with the spare cells, the
placed-design check, the equivalence check of the placed netlist, the early
sign-off, the tracker entry follow case, the adapter gate lockstep run and the
write FIFO clear case, two at a time on four threads each, in about 13
minutes (756 s through [`.ci/run`](.ci/run) in a clean clone of commit
a53cb7e with an empty HOME, on an otherwise idle machine; 1,320 s before the
checks ran side by side).

The commit of release 1.3.2 builds the base layout of release 1.3, the
revision of release 1.3.1 on it and release 1.3.2 on that (`make eco2-gds`), and Snowberry-U3TA release notes give how to build an earlier
release. The other make targets are given in the next table.

| Target | Result |
|---|---|
| `make gds` | routed layout of release 1.3 through the spare cells, the post-route ECO, the threshold swap and the GDS |
| `make views` | hand-off views in `build/views` (GDS, netlist, SPEF, LEF, Liberty at the slow and fast corners, SDC of both modes) |
| `make signoff` | whole sign-off command and the own checks (scan shift, four-state reset, SLVT share, clock skew, idle power, spare distance) |
| `make own-cases` | each own check, the ECO change list and the power breakdown seen to fail on a spoiled input |
| `make model` | protocol models |
| `make timing-gap` | flow's slack against the sign-off command's over the worst hundred endpoints |
| `make power-breakdown` | idle and full-load power by clock branch from the idle check's activity |
| `make idle-power-tree` | idle check on the database after the clock tree |
| `make gate-lockstep` | design against a copy whose adapter gates are held open |
| `make fifo-clear-case` | receive queue's write FIFO case |
| `make bench-entries` | stalled `hub_out` case at 32 and 96 tracker entries |
| `make model-check` | timing models against the block |
| `make mutant-proofs` | unit-level proofs of surviving mutants |
| `make entry-high-water` | highest tracker entry that the twelve runs allocate |
| `make eco-gds` | layout of release 1.3, checked against its checksums, with the change of release 1.3.1 on it in `build/eco/flow` |
| `make eco-signoff` | whole sign-off command on [`signoff/u3ta_eco.toml`](signoff/u3ta_eco.toml) and the own checks on the revision |
| `make eco-views` | hand-off views of the revision |
| `make eco-model-check` | timing models of the revision against it |
| `make eco-equiv` | proof of the registers that the command's equivalence engine leaves undecided |
| `make eco-mutant-proofs` | mutant proofs on the patched RTL |
| `make eco-retry-case` | patched testbench on the RTL of release 1.3, which must fail |
| `make eco-metal-case` | metal-only stage, which must stop when no spare is in reach |
| `make eco2-gds` | releases 1.3 and 1.3.1, each checked against its checksums, with the change of release 1.3.2 on them in `build/eco2/flow` |
| `make eco2-keep` | equivalence reference of release 1.3.2 that keeps release 1.3's synthesis outside the changed units |
| `make eco2-signoff` | whole sign-off command on [`signoff/u3ta_eco2.toml`](signoff/u3ta_eco2.toml) and the own checks on the revision |
| `make eco2-views`, `make eco2-model-check`, `make eco2-mutant-proofs` | views, model check and mutant proofs of release 1.3.2 |
| `make eco2-clear-run`, `make eco2-clear-case` | clear sweep on the change, and on the RTL of release 1.3.1, where it must fail |
| `make eco2-gate-case` | gate check of quiet adapters, passing on the change and failing with survivors 3 and 17 |
| `make eco2-metal-case`, `make eco2-check-case` | second metal-only stage with no spare in reach, and its netlist check on a swapped gate, which must fail |

The documents in [`doc/`](doc/) are the specification, the interface, the
design review, the integration notes, the macro list and the release notes.
