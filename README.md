# Snowberry-U3TA

Snowberry-U3TA is the USB3 Gen 2x2 tunnel adapter block of a USB4 dock router.
One flat block, `u3ta`, serves the router's four USB3 adapters. Toward the
tunnel it checks the CRCs of the hub's header packets and payloads, cuts the
payloads into segments of at most 256 bytes and holds every packet in
replay-safe queues until the far adapter returns credit. Toward the hub it
matches interleaved segments to their packets, rebuilds whole USB3 packets with
fresh CRCs and sends them on. Both sides are 128-bit valid/ready streams. A
register ring on its own 100 MHz clock carries configuration and counters. The
block is implemented in the ASAP7 kit at 943 ps (1.06 GHz) with eight SRAM
macros.

![Routed layout of u3ta](doc/images/layout.png)

The picture shows the routed block of release 1.3 (the final DEF of run
23, drawn by `make picture`): the transmit queue's macros against the north
edge, right of centre, the receive queue's against the south edge, left of
centre, the M6 (green) and M7 (violet) wiring over the cell rows, the M9
supply straps and, as red squares, the 69 groups of spare cells. Release 1.3
keeps the outline, the pins and the macro placement of release 1.1.

## Releases

A clone of the branch carries no tags, so each release is named by its
commit. The next table lists them with their sign-off runs (`runs/`).

| Release | Commit | Content | Runs |
|---|---|---|---|
| 1.0 | c7abd67 | first release, with the tracker change of review case S5 | 12, 13 |
| 1.1 | 4312c8c | post-route ECO stage, exact first-beat checks, proofs of two survivors | 15, 16 |
| 1.2 | 01d39c1 | adapter clock gates opened by their own adapter's work, threshold swap; idle at 11.0% of full load | 19, 20 |
| 1.3 | 9567808 | spare cells in the base layers, the flow's routed timing on sign-off's extraction, the review run reaching the write FIFO clear at its tail | 23, 24 |
| 1.3.1 | 22f04b1 | a `RETRY_LIMIT` of zero turns the restart after retries off, made in metal and vias on the layout of release 1.3 | 25, 26 |

An earlier release is built from its commit in a work tree of its own, for
example release 1.2:

    git worktree add ../u3ta-1.2 01d39c1
    cd ../u3ta-1.2 && make gds

Release 1.3.1 is a revision of release 1.3. Its commit builds the base
layout of release 1.3 with `make gds` and the revision on it with `make
eco-gds`, whose layout is in `build/eco/flow`.

## Release 1.3

Release 1.3 is commit 9567808. It has the RTL of release 1.2 and adds
spare cells to the base layers, so that a late functional change can be
made in metal and vias alone. The stage `spares` of `make gds` places 69
fixed groups of 26 LVT spares (flip-flops, inverters, buffers, two- and
three-input gates, AOI, OAI, AO22 and XOR2) with tied inputs and open
outputs before the logic is placed, 1.63% of the standard-cell area, denser
where a trial placement puts more logic (specification, section 9.5, and
run 22). Every logic cell lies within 30.3 um of a spare of each type, where
the specification allows 32 um (`make spare-distance`).

The flow now reads routed timing as the sign-off command does (run 21): the
post-route stages extract with sign-off's extractor, read the parasitics
before the constraints and time the inputs of a gate one at a time. Over the
worst hundred endpoints the flow's setup at SS was 24.7 ps below to 11.6 ps
above sign-off on the release 1.2 layout, and on the release 1.3 layout it
is 1.0 ps below to 0.1 ps above; hold at FF agrees within 0.1 ps (`make
timing-gap`, run 24). The threshold
swap keeps 30 ps of setup at SS, the flow's remaining error and room for a
metal-only change.

The review run of the testbench now reaches the write FIFO clear at its tail
and catches survivor 14, and `make mutant-proofs` proves survivor 3
equivalent. The clean-clone sign-off with recording is run 23 (commit
dbc6369), and run 24 repeats `make signoff views`, `make model-check`,
`make mutant-proofs`, the cases and the release bars in the same clone on
the release commit. The block is not signed off (see State).

## Release 1.3.1

Release 1.3.1 is commit 22f04b1. It makes one functional change of the
interface on the layout of release 1.3, in metal and vias only: a
`RETRY_LIMIT` of zero turns the restart after retries off (Snowberry-U3TA
interface, sections 4.3 and 5.2), where it restarted the adapter at its
first retry before. A reviewer worked the meetings on the register through
the proposed text before the RTL changed (design review, section 6, L1 to
L11). The RTL of release 1.3 and its scripts stay as they are, and the
change is a patch (`eco/retry_limit_zero.patch`) that `make eco-src`
applies to a copy of the sources, with a testbench case that holds a link
without progress for over 255 retries under a zero limit.

`make eco-gds` builds the release 1.3 layout from its committed files,
checks by SHA-256 that its final DEF and GDS are release 1.3's byte for
byte, and then runs the stage `eco-metal`: it derives the gates to add from
the base and the changed netlists, maps them onto the nearest free spares
and routes only the nets that changed (specification, section 12). The
change uses 9 of the 1,794 spares and reroutes 16 nets; no cell is added,
removed, moved or resized, and the frozen check of `signoff/u3ta_eco.toml`
against release 1.3's final DEF passes. The clean-clone sign-off with
recording is run 25 (commit 5a214f7), and run 26 repeats `make eco-signoff
eco-views`, the model check, the proofs, the cases and the release bars in
the same clone.

## Targets

The table gives each target of the specification with the figures of
releases 1.3 and 1.3.1 and the runs that gave them. Run 23 is the whole
sign-off command with recording in a clean clone of commit dbc6369 with an
empty HOME (`runs/23_release_record.rst`), and run 24 is `make signoff
views` with the project's own checks, `make model-check`, `make
mutant-proofs`, the cases and the release bars in the same clone, on the
release commit (`runs/24_release_bars.rst`). Runs 25 and 26 do the same for
release 1.3.1 with `signoff/u3ta_eco.toml`, in a clean clone of commit
5a214f7 and on the release commit. Both recorded runs gave SIGNOFF OPEN
(`runs/signoff.csv`), and both release bars SIGNOFF FAIL on the open rows. Release 1.2's figure follows in brackets where it
differs. Runs are listed in `runs/README.rst`.

| Target | Limit | Release 1.3 | Release 1.3.1 | Source |
|---|---|---|---|---|
| Idle power against full load, standard cells at TT | <= 15% (12% from release 1.2) | 11.8%, 2.666 mW against 22.540 mW (11.0%, 2.456 against 22.290 mW); estimate, typical macro view | 11.8%, 2.666 mW against 22.540 mW | own check, runs 24 and 26 |
| Setup at SS, 5% OCV, 28 ps uncertainty | slack >= 0 | +25.8 ps, into `u_rebuilder.store_count[3]` (+10.1 ps); +23.6 ps in the flow | +26.6 ps; +23.6 ps in the flow | runs 23 and 25 |
| Hold at FF, 8 ps uncertainty | slack >= 0 | +10.1 ps (+9.7 ps), equal in the flow | +10.1 ps | runs 23 and 25 |
| Hub, transport and ring port budgets | 380 ps, 500 ps, 5 ns | met (timing and constraint checks pass) | met | runs 23 and 25 |
| Core clock skew, all sinks and corners | <= 80 ps | 44.7 ps at SS, 27.2 ps at FF (52.6 and 32.1 ps) | 44.7 ps at SS, 27.2 ps at FF | own check, runs 24 and 26 |
| SLVT share of cells | <= 35% | 1.4% of 95,733 (1.6% of 93,238) | 1.4% of 95,733 | own check, runs 24 and 26 |
| Workload power at TT | none | 61.9 mW (61.6 mW); estimate, typical macro view | 61.9 mW | runs 23 and 25 |
| Static IR drop per rail | <= 3% | 0.81% VDD, 0.74% VSS (estimate) | 0.81%, 0.74% | runs 24 and 25 |
| Credited packets asked for again | 0 | 0 in every run | 0 in every run | runs 23 and 25 |
| Ingress and egress throughput | >= 75.5 bits per cycle | 116.8 and 113.3 | 116.8 and 113.3 | runs 23 and 25 |
| `hub_out` after a stall with 128 credited packets | same at 32 and 96 entries | 1.00 beat and 0.25 packet per cycle at both, no credited drop | not run | `make bench-entries`, fe16d18 (RTL of a8a6674) |
| Ingress latency | <= 10 cycles | 10; exact cycle of every uncontended packet checked | 10 | runs 23 and 25 |
| Egress latency | <= 12 cycles | 11; exact cycle of every uncontended packet checked | 11 | runs 23 and 25 |
| Credits per adapter | 24, 8, 32 | 24, 8, 32 | 24, 8, 32 | runs 23 and 25 |
| Queue capacity per direction | 128 entries, 8192 bytes | 128 and 8192 both ways | the same | runs 23 and 25 |
| RTL coverage | 90% lines and branches | 99.5% and 99.0% | 99.5% and 99.1% | runs 23 and 25 |
| Mutants caught | 85% of 30, 70% of 20 | 73% (22 of 30; 21), 90% (18 of 20) | 73% (22 of 30), 90% (18 of 20) | runs 23 and 25 |
| Spare cells | 1 to 2% of the cell area, a spare of each type within 32 um of every logic cell | 1.63% of the logic placed (2,070 cells in 69 groups), 30.3 um at worst | 9 of the 1,794 spares used | run 22, own check of run 24; run 25 |
| Base layers of 1.3.1 against 1.3 | unchanged | n/a | 0 cells added, removed, resized or moved; pins and outline unchanged; 25 nets with new wires | frozen check, run 25 |
| Flow against sign-off, worst 100 endpoints | none | setup at SS 1.0 ps below to 0.1 ps above sign-off (24.7 below to 11.6 above), hold at FF within 0.1 ps | n/a | run 21; `make timing-gap`, run 24 |
| Cells | about 81,000 synthesized (corrected from 50,000) | 81,492 synthesized, 95,733 placed with the spares (93,238) | 81,227 synthesized from the changed RTL, 95,733 placed | runs 23 and 25 |
| Outline, frozen at RTL freeze | die 36,056 to 36,057 um2, 1.6:1 | core 234.576 x 146.610 um, die 238.896 x 150.930 um (36,056.6 um2), unchanged | unchanged | runs 23 and 25 |
| Hold buffers | none | 3,665 (3,695) | 3,665 | run 22 |
| Timing model against the block | <= 5 ps | 0.80 ps (0.63 ps) | 0.80 ps; models within 1.21 ps of release 1.3's | model check, runs 24 and 26 |

The specification's idle limit is 15%. Release 1.2 set itself 12%, because
the 0.4 points of release 1.1 left no room for an error in the estimate, and
releases 1.3 and 1.3.1 keep it.
Idle rose by 0.21 mW from release 1.2, in the free-running, egress and ring
branches (run 24).

The size was first estimated at 50,000 instances. At 32 tracker entries, the
lowest accepted size, the frozen RTL gave 73,883 synthesized cells and 88,131
placed instances (run 07), and the S5 change adds 2,304 registers of launch
records. The specification, section 10.2, gives the cells and registers of
each unit (81,081 cells and 22,011 registers in the work tree's synthesis of
run 10); the adapter gate change adds about 400 cells.

## State

Closed: the interface, the specification and the review table, with the S5
change and its review cases T1 to T4, the adapter gate change with its
findings G1 to G8 and the retry limit change with its findings L1 to L11;
the protocol models (`make model` passes, and each switched-off fix fails on
its own check); the RTL of every unit at full size; the testbench, whose
twelve runs pass, print no credited drop and check the exact first-beat
cycle of every packet that meets no contention (Snowberry-U3TA interface,
section 7.1); the constraints of both modes; the layout from synthesis
through the spare cells, placement, scan stitching, clock trees with the
scan chains in leaf order, routing, the post-route ECO, the threshold swap
and the GDS merge; the metal-only change stage; the hand-off views (`make
views`, `make eco-views`), the check of the timing models against the block
(`make model-check`) and the integration notes. Run 23 passed every check of
the sign-off command but mutants.

RTL freeze is declared at commit 472a54e. Its synthesized area gives at 53%
and 1.6:1 a core of 234.576 um by 146.610 um inside a die of 238.896 um by
150.930 um, which the floorplan keeps. Later RTL changes need a named reason.
Commit 8caeec1 shares the CRC byte step after a code review (same netlist),
commit 7ef9c64 with its follow-up in b2d19bd changes the tracker entry
lifetime for review case S5, and commit a8a6674 opens each adapter clock
gate for its own adapter's work, for the idle power of release 1.2. Release
1.3 has the RTL of release 1.2, and release 1.3.1 changes it only through
its patch in `eco/`.

Idle power (runs 17 and 18): each adapter clock gate opens only for its own
adapter's work, reported one cycle ahead, and registers behind the adapter
gates have explicit next values, which RTL assertions check. `make
gate-lockstep` runs the twelve runs against a copy of the design whose eight
adapter gates are held open and finds every output and both common enables
equal in every cycle. The threshold swap keeps 30 ps of setup at SS and
10 ps of hold at FF.

Open, as rows of `signoff/pending`, so the block is not signed off:

- mutants (both releases): 22 of 30 caught by the testbench against 26
  (runs 23 and 25). The command skips its set-aside analysis at this size
  and replaces no survivor by its own proof, so the row starts with "tool:"
  for five survivors that it would replace at a smaller size. `make
  mutant-proofs` stands in and ends proven on each: 19 and 23 change only a
  RAM's pins while its read port is idle, 20 only a clock gate's test pin
  with `scan_en` held at 0 (set-aside classes), and 0 and 11 change no
  output of their units from reset. Without those five, 22 of 25 (88%) are
  caught. The review run now reaches the write FIFO clear at its tail and
  catches survivor 14. Survivor 3 holds a transmit stream's work term of an
  adapter gate at 1; `make mutant-proofs` proves it equivalent by showing on
  the unmodified units that no register behind that gate changes while its
  enable is low. Survivor 17 does the same to an egress gate and stands
  without a proof, because the same method stopped at the rebuilder; the
  lockstep run and the next-value assertions show no effect. Survivor 6 is
  redundant logic (it inverts bit 4 of the entry number 18 in one allocation
  compare, and the live entries are bounded at 17), an argument with runs,
  not a proof.
- equiv (release 1.3.1 only): against the resynthesized RTL the command's
  equivalence engine leaves 65 registers of the CRC logic of `u_ingress` and
  `u_rebuilder` undecided, the same 65 that it leaves for release 1.3's
  unchanged netlist against the same resynthesis (a trial run), so the row
  starts with "tool:". `make eco-equiv` proves those registers' next states
  and clocks equal register by register, and fails on a copy with one CRC
  gate swapped. The command's rtl check passes the routed netlist against
  the changed RTL, with 129 of 67,527 compare points resting on its random
  cycles.

The release bars of release 1.3 (run 24) failed on the mutants row alone,
with every other check passing and the record equal on all 33 figures. Those
of release 1.3.1 (run 26) failed on the mutants row and the undecided CRC
registers, with every other check, the frozen check among them, passing and
the record equal on all 35 figures. Both releases go out not signed off.

Known weaknesses. A fault of the RTL since release 1.0 was found while the
retry limit case was written, and is not fixed in these releases: when a
clear of an adapter (a restart or a disable) meets a segment of that adapter
on `tun_out` whose payload is still being written, the segment is sent in
full with words that were never written and no error mark, and a last
segment then leaves without its CRC verdict. The far adapter is still
running at that moment and can take the segment, so a payload can leave its
`hub_out` with wrong data and a good CRC-32. The transmit queue's descriptor
ring, read engine and output stage ignore the clear; marking such a segment
with `tun_out_error` would let the far end invert the CRC, and needs a
change of Snowberry-U3TA interface, section 3.5, a review and a new
release of the base layers. The testbench did not see it, because its link
model takes segments after a local clear as stale.

Idle power rose by 0.21 mW from release 1.2 in the free-running, egress and
ring branches, with the new extraction and the rebuilt clock tree not
separated, and the power breakdown reads 0.09 mW below the idle check on
this layout where the two agreed before. The setup figure of the flow on
port paths can still differ from sign-off's by up to 1 ps, because the
reference register of the port budgets is picked over all corners of a
session. The spare groups follow a trial placement that is not
timing-driven, and a spare flop used by a change is not scanned. The
metal-only stage checks each derived gate by simulation of 4,096 random
vectors before routing, and the command's rtl check leaves 129 compare
points to its random cycles. `make eco-equiv` compares the undecided
registers one cycle at a time with their outputs matched by name, which is
sound for these registers but would fail on registers that two syntheses
named apart. Unit placement does not follow the plan's regions, because the
placer takes regions as hard fences. The exact-cycle checks skip every
packet that meets contention, so the busy runs check few packets. Proof 23
shows that the mutant changes only read data while the read port is idle,
not that the queue ignores those data, and the proofs take the macros and
gated clocks as free inputs shared by both copies, which rests on an
argument. The lockstep run compares ports and the common enables, not the
registers inside. Every figure that passes through a macro rests on its
typical-only Liberty view and is an estimate.

## Use

The tools that the flow needs are listed with their versions in
`tools/README.rst`. The sign-off command `signoff` must be installed as well,
since only its verdict signs the design off. The landing checks are

    make ci

which runs the sign-off command's lock, design, bench, mutant and coverage
checks, the flow through detailed placement with the spare cells, the
placed-design check, the equivalence check of the placed netlist, the early
sign-off, the tracker entry follow case, the adapter gate lockstep run and
the write FIFO clear case, in about 22 minutes (1,320 s through `.ci/run` in
a clean clone of commit 39a1263 with an empty HOME, beside a sign-off run). `make gds` builds the routed layout of release 1.3 through the spare
cells, the post-route ECO, the threshold swap and the GDS, `make views` the
hand-off views in `build/views` (GDS, netlist, SPEF, LEF, Liberty at the
slow and the fast corner, SDC of both modes), `make signoff` adds the whole
sign-off command and the project's own checks (scan shift, four-state reset,
SLVT share, clock skew, idle power, spare distance), `make own-cases` sees
each own check, the ECO change list and the power breakdown fail on a
spoiled input, and `make model` runs the protocol models (it needs the
Debian package rumur). `make timing-gap` compares the flow's slack with the
sign-off command's over the worst hundred endpoints, `make power-breakdown`
gives idle and full-load power by clock branch from the idle check's
activity, `make idle-power-tree` runs the idle check on the database after
the clock tree, `make gate-lockstep` compares the design with a copy whose
adapter gates are held open, and `make fifo-clear-case` runs the receive
queue's write FIFO case. `make bench-entries` repeats the stalled `hub_out`
case at 32 and 96 tracker entries, `make model-check` compares the timing
models with the block, `make mutant-proofs` runs the unit-level proofs of
surviving mutants, and `make entry-high-water` gives the highest tracker
entry that the twelve runs allocate.

Release 1.3.1 is built on release 1.3's layout: `make eco-gds` builds that
layout, checks it against its checksums and makes the change in
`build/eco/flow`, `make eco-signoff` runs the whole sign-off command on
`signoff/u3ta_eco.toml` and the own checks on the revision, `make eco-views`
and `make eco-model-check` do for it what `make views` and `make
model-check` do for the base, `make eco-equiv` proves the registers that the
command's equivalence engine leaves undecided, `make eco-mutant-proofs` runs
the proofs on the patched RTL, `make eco-retry-case` runs the patched
testbench on the RTL of release 1.3, which must fail, and `make
eco-metal-case` sees the stage stop when no spare is in reach.

The documents are in `doc/`: the specification, the interface, the design
review, the integration notes and the macro list.
