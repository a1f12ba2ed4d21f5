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

The picture shows the routed block of release 1.1 (run 15): the transmit
queue's macros against the north edge, right of centre, the receive queue's
against the south edge, left of centre, the M6 (green) and M7 (violet)
wiring over the cell rows and the M9 supply straps. It is the same picture
as release 1.0's, since the post-route ECO added one buffer.

## Release 1.1

Release 1.1 is commit 4312c8c, tagged `v1.1`. Against release 1.0 (commit
c7abd67, tag `v1.0`) it adds a post-route ECO stage to the flow, which
repairs hold at FF to the flow's 10 ps margin after detailed routing (run
14), exact first-beat cycle checks for every uncontended packet in every
testbench run (Snowberry-U3TA interface, section 7.1), unit-level proofs of
survivors 1 and 23, and a case that sees review case T1 fail. The RTL and
the constraints are those of release 1.0. Its clean-clone sign-off with
recording is run 15 (commit 1e0fd76; the commits after it up to the release
change only documents and the pending row), and run 16 repeats `make
signoff views`, `make model-check`, `make mutant-proofs` and the release
bars in the same clone on the release commit. The block is not signed off
(see State).

Release 1.0 held the RTL of the frozen outline with one change after the
freeze, made for review case S5: tracker entries are freed once their
payload is written, and each receive header entry has a launch record, so an
advertised credit always has buffer space (Snowberry-U3TA specification,
section 3.6).

## Targets

The table gives each target of the specification with its figure and the run
that gave it. Run 15 is the whole sign-off command with recording in a clean
clone of commit 1e0fd76 with an empty HOME; it gave SIGNOFF OPEN with mutants
the only open check (`runs/15_release_record.rst`, `runs/signoff.csv`). Run
16 is `make signoff views` with the project's own checks, `make
model-check`, `make mutant-proofs` and the release bars in the same clone, on
the release commit 4312c8c (`runs/16_release_bars.rst`). "CI run" is `make
ci` in a clean clone of commit 2794855. Runs are listed in
`runs/README.rst`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, 5% OCV, 28 ps uncertainty | slack >= 0 | +33.5 ps (+26.9 ps in the flow) | run 15, 1e0fd76 |
| Hold at FF, 8 ps uncertainty | slack >= 0 | +8.7 ps, at input `tun_in_data[69]` against its port budget (+1.6 ps in release 1.0); the flow's worst after its ECO is +10.4 ps | run 15, 1e0fd76 |
| Hub, transport and ring port budgets | 380 ps, 500 ps, 5 ns | met (timing and constraint checks pass) | run 15, 1e0fd76 |
| Core clock skew, all sinks and corners | <= 80 ps | 52.1 ps at SS, 27.5 ps at FF | own check, run 16 |
| SLVT share of cells | <= 35% | 6.4% of 93,309 | own check, run 16 |
| Idle power against full load | <= 15% | 14.6%, 3.53 mW against 24.2 mW in standard cells (estimate, typical macro view) | own check, run 16 |
| Workload power at TT | none | 63.7 mW (estimate, typical macro view) | run 15, 1e0fd76 |
| Static IR drop per rail | <= 3% | 0.81% VDD, 0.74% VSS (estimate) | run 15, 1e0fd76 |
| Credited packets asked for again | 0 | 0 in every run; 192 and 320 with the old lifetime | run 15; run 10 |
| Ingress and egress throughput | >= 75.5 bits per cycle | 116.8 and 113.3 | run 15, 1e0fd76 |
| `hub_out` after a stall with 128 credited packets | same at 32 and 96 entries | 1.00 beat and 0.25 packet per cycle at both | `make bench-entries`, d5bbd3a |
| Ingress latency | <= 10 cycles | 10; exact cycle of every uncontended packet checked | run 15, 1e0fd76 |
| Egress latency | <= 12 cycles | 11; exact cycle of every uncontended packet checked | run 15, 1e0fd76 |
| Credits per adapter | 24, 8, 32 | 24, 8, 32 | run 15, 1e0fd76 |
| Queue capacity per direction | 128 entries, 8192 bytes | 128 and 8192 both ways | run 15, 1e0fd76 |
| RTL coverage | 90% lines and branches | 99.5% and 98.9% | run 15, 1e0fd76 |
| Mutants caught | 85% of 30, 70% of 20 | 80% (24 of 30), 80% (16 of 20) | run 15, 1e0fd76 |
| Cells | about 81,000 synthesized (corrected from 50,000) | 81,073 synthesized, 93,309 placed | run 15, 1e0fd76 |
| Outline, frozen at RTL freeze | die 36,056 to 36,057 um2, 1.6:1 | core 234.576 x 146.610 um, die 238.896 x 150.930 um (36,056.6 um2) | run 15, 1e0fd76 |
| Hold buffers | none | 3,878, one of them from the post-route ECO (6,308 before the leaf order of the scan chains) | run 14; run 09 |
| Timing model against the block | <= 5 ps | 0.67 ps | `make model-check`, run 16 |

The size was first estimated at 50,000 instances. At 32 tracker entries, the
lowest accepted size, the frozen RTL gave 73,883 synthesized cells and 88,131
placed instances (run 07), and the S5 change adds 2,304 registers of launch
records. The specification, section 10.2, gives the cells and registers of
each unit (81,081 cells and 22,011 registers in the work tree's synthesis of
run 10).

## State

Closed: the interface, the specification and the review table, with the S5
change and its review cases T1 to T4; the protocol models (`make model`
passes, and each switched-off fix fails on its own check); the RTL of every
unit at full size; the testbench, whose twelve runs pass, print no credited
drop and check the exact first-beat cycle of every packet that meets no
contention (Snowberry-U3TA interface, section 7.1); the constraints of both
modes; the layout from synthesis through placement, scan stitching, clock
trees with the scan chains in leaf order, routing, the post-route ECO and
the GDS merge; the hand-off views (`make views`), the check of the timing
models against the block (`make model-check`) and the integration notes.
Run 15 passed every check of the sign-off command but mutants.

RTL freeze is declared at commit 472a54e. Its synthesized area gives at 53%
and 1.6:1 a core of 234.576 um by 146.610 um inside a die of 238.896 um by
150.930 um, which the floorplan keeps. Later RTL changes need a named reason.
Commit 8caeec1 shares the CRC byte step after a code review (same netlist),
and commit 7ef9c64 with its follow-up in b2d19bd changes the tracker entry
lifetime for review case S5. With it the cells fill 65% of the frozen core
after layout. Release 1.1 changes no RTL.

The post-route ECO stage (`flow/eco.tcl`, run 14) reads the routed database
and its extraction at both corners, repairs hold at FF to the 10 ps margin
of the repair after global routing, and any setup, slew, load or fanout miss
at SS, with every placed cell held and footprints kept. It routes only the
nets that it touched, extracts again and writes a before-and-after table
and a change list, which fails the flow on a moved cell or a rerouted net
that it did not touch. On the release layout it added one buffer at
`tun_in_data[101]` and rerouted one net, with no router marker, and it
repeats byte for byte.

Open, as the one row of `signoff/pending`, so the block is not signed off:

- mutants: 24 of 30 caught by the testbench against 26 (run 15). The
  exact-cycle checks catch survivor 19 (the command's mutant inverts the
  next value of the ingress busy flag, which shifts the ingress write phase
  after idle) in eight of the twelve runs. The command skips its set-aside
  analysis at this size and replaces no survivor by its own proof, so the
  row starts with "tool:" for five survivors that it would replace at a
  smaller size. `make mutant-proofs` stands in and ends proven on each:
  18 and 23 change only a RAM's pins while its read port is idle, 20 only a
  clock gate's test pin with `scan_en` held at 0 (set-aside classes), and 1
  and 10 change no output of their units from reset. Without those five,
  24 of 25 (96%) are caught. The one left is survivor 6, redundant logic: it
  inverts bit 4 of the entry number 18 in one allocation compare, and the
  tracker allocates the lowest free entry while the specification, section
  3.6, bounds the live entries at 17, so entry 18 is reached by no legal
  traffic. `make entry-high-water` shows entry 7 as the highest that the
  twelve runs allocate (8 live at most). That is an argument with runs, not
  a proof.

Run 16 repeated `make signoff views` in the clone of run 15 on the release
commit 4312c8c: SIGNOFF OPEN with mutants alone open, the record check equal
on all 33 figures, the own checks passing (skew 52.1 ps, SLVT 6.4%, idle
14.6%), every view written, `make model-check` passing at 0.67 ps and `make
mutant-proofs` proving 1, 10, 18, 20 and 23 in 208 s. The run with the
release bars gave SIGNOFF FAIL, because the bars allow no open item and the
mutants row is open; every other check passed (`runs/16_release_bars.rst`).
Release 1.1 goes out from that layout, not signed off. What the row still
holds is the five survivors above, which the command would replace at a
smaller size, and survivor 6, redundant logic.

The RTL's immediate assertions and the testbench's `credited_drops_zero`
already run in the sign-off bench: Verilator compiles and runs immediate
assertions unless told not to, and mutant 90 of run 13 was caught when
`credited_drops_zero` fired. No second build with assertions on was added,
because it would repeat the command's bench check. `make ci` runs `make
entry-follow-case`, in which the tracker frees a written entry while the
rebuilder follows it: an RTL assertion stops the review run, and with
assertions off the checks `T1_error_mark` and `T1_hub_out_continues` fail,
which review case T1's checks had not been seen to do.

Known weaknesses: unit placement does not follow the plan's regions, because
the placer takes regions as hard fences. The sign-off timer reads the input
port hold paths about 2.8 ps lower than the flow, so the ECO's 10 ps margin
in the flow is 8.7 ps at sign-off. The ECO's setup, slew and load branches
and its second and third rounds have not been exercised, since nothing
needed them. The exact-cycle checks skip every packet that meets
contention, so the busy runs check few packets, and the first payload after
a core reset or a fault sets the write phase instead of being checked. Proof
23 shows that the mutant changes only read data while the read port is
idle, not that the queue ignores those data, and the proofs take the macros
and gated clocks as free inputs shared by both copies, which rests on an
argument. The macro pins take most of the hold buffers (run 09). Every
figure that passes through a macro rests on its typical-only Liberty view
and is an estimate.

## Use

The tools that the flow needs are listed with their versions in
`tools/README.rst`. The sign-off command `signoff` must be installed as well,
since only its verdict signs the design off. The landing checks are

    make ci

which runs the sign-off command's lock, design, bench, mutant and coverage
checks, the flow through detailed placement, the placed-design check, the equivalence
check of the placed netlist, the early sign-off and the tracker entry
follow case, in about 18 minutes
(1,102 s through `.ci/run` in a clean clone of commit 2794855 with an empty
HOME, beside a sign-off run). `make gds` builds the routed layout through the post-route ECO and the GDS,
`make views` the hand-off views in `build/views` (GDS, netlist, SPEF, LEF,
Liberty at the slow and the fast corner, SDC of both modes), `make signoff`
adds the whole sign-off command and the project's own checks (scan shift,
four-state reset, SLVT share, clock skew, idle power), `make own-cases`
sees each own check and the ECO change list fail on a spoiled input, and `make model` runs
the protocol models (it needs the Debian package rumur). `make
bench-entries` repeats the stalled `hub_out` case at 32 and 96 tracker
entries, `make model-check` compares the timing models with the block, `make
mutant-proofs` runs the unit-level proofs of surviving mutants, and `make
entry-high-water` gives the highest tracker entry that the twelve runs
allocate.

The documents are in `doc/`: the specification, the interface, the design
review, the integration notes and the macro list.
