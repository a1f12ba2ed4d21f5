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

The picture shows the routed block of release 1.0 (run 10, whose DEF runs
12 and 13 rebuilt byte for byte): the transmit
queue's macros against the north edge, right of centre, the receive queue's
against the south edge, left of centre, the M6 (green) and M7 (violet)
wiring over the cell rows and the M9 supply straps.

## Release 1.0

Release 1.0 is commit c7abd67, tagged `v1.0`. Its RTL, constraints, flow
and testbench are those of commit d5bbd3a, whose clean-clone sign-off is run
12; c7abd67 adds that run's record (`runs/signoff.csv`), against which every
later whole run is compared, and brings the documents up to run 12. Later
commits add runs, checks and documents around the release and change no
RTL, constraint, flow script or file of the sign-off testbench. An earlier
commit, 70da616, was first named as the release; its clean-clone sign-off
(run 11) failed its parasitics check on one net, because a scan
inverter added by the flow and its net had the same name, and commit 6887054
renamed the net and changed nothing else in the layout. The release holds
the RTL of the frozen outline with one change after the freeze, made for
review case S5: tracker entries are freed once their payload is written, and
each receive header entry has a launch record, so an advertised credit
always has buffer space (Snowberry-U3TA specification, section 3.6). The
block is not signed off (see State).

## Targets

The table gives each target of the specification with its figure and the run
that gave it. Run 12 is the whole sign-off command with recording, followed
by the project's own checks, in a clean clone of commit d5bbd3a with an empty
HOME; it gave SIGNOFF OPEN with mutants the only open check
(`runs/12_release.rst`, `runs/signoff.csv`). Run 13, the same in a clean
clone of the release commit, reproduced every figure of the record. Run 10
is the same layout built in the work tree, with the flow's own timing and
counts. "CI run" is `make
bench-ci` on the same RTL and testbench. Runs are listed in
`runs/README.rst`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, 5% OCV, 28 ps uncertainty | slack >= 0 | +33.5 ps (+26.9 ps in the flow) | run 12, d5bbd3a; run 10 |
| Hold at FF, 8 ps uncertainty | slack >= 0 | +1.6 ps, at input `tun_in_data[101]` against its port budget; +9.3 ps worst inside the block (a register file address pin) | run 12, d5bbd3a |
| Hub, transport and ring port budgets | 380 ps, 500 ps, 5 ns | met (timing and constraint checks pass) | run 12, d5bbd3a |
| Core clock skew, all sinks and corners | <= 80 ps | 52.1 ps at SS, 27.5 ps at FF | own check, run 12 |
| SLVT share of cells | <= 35% | 6.4% of 93,308 | own check, run 12 |
| Idle power against full load | <= 15% | 14.5%, 3.52 mW against 24.3 mW in standard cells (estimate, typical macro view) | own check, run 12 |
| Workload power at TT | none | 63.2 mW (estimate, typical macro view) | run 12, d5bbd3a |
| Static IR drop per rail | <= 3% | 0.80% VDD, 0.73% VSS (estimate) | run 12, d5bbd3a |
| Credited packets asked for again | 0 | 0 in every run; 192 and 320 with the old lifetime | run 12; CI run |
| Ingress and egress throughput | >= 75.5 bits per cycle | 116.8 and 113.3 | run 12, d5bbd3a |
| `hub_out` after a stall with 128 credited packets | same at 32 and 96 entries | 1.00 beat and 0.25 packet per cycle at both | `make bench-entries`, d5bbd3a |
| Ingress latency | <= 10 cycles | 10 | run 12, d5bbd3a |
| Egress latency | <= 12 cycles | 11 | run 12, d5bbd3a |
| Credits per adapter | 24, 8, 32 | 24, 8, 32 | run 12, d5bbd3a |
| Queue capacity per direction | 128 entries, 8192 bytes | 128 and 8192 both ways | run 12, d5bbd3a |
| RTL coverage | 90% lines and branches | 99.5% and 98.9% | run 12, d5bbd3a |
| Mutants caught | 85% of 30, 70% of 20 | 77% (23 of 30), 80% (16 of 20) | run 12, d5bbd3a |
| Cells | about 81,000 synthesized (corrected from 50,000) | 81,073 synthesized, 93,308 placed | run 12, d5bbd3a |
| Outline, frozen at RTL freeze | die 36,056 to 36,057 um2, 1.6:1 | core 234.576 x 146.610 um, die 238.896 x 150.930 um (36,056.6 um2) | run 12, d5bbd3a |
| Hold buffers | none | 3,873 (6,308 before the leaf order of the scan chains) | run 10; run 09 |
| Timing model against the block | <= 5 ps | 0.67 ps | `make model-check`, run 10 layout |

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
unit at full size; the testbench, whose twelve runs pass and print no
credited drop; the constraints of both modes; the layout from synthesis
through placement, scan stitching, clock trees with the scan chains in leaf
order, routing and the GDS merge; the hand-off views (`make views`), the
check of the timing models against the block (`make model-check`) and the
integration notes with run 12's figures. Run 12 passed every check of the
sign-off command but mutants, and the project's own checks.

RTL freeze is declared at commit 472a54e. Its synthesized area gives at 53%
and 1.6:1 a core of 234.576 um by 146.610 um inside a die of 238.896 um by
150.930 um, which the floorplan keeps. Later RTL changes need a named reason.
Commit 8caeec1 shares the CRC byte step after a code review (same netlist),
and commit 7ef9c64 with its follow-up in b2d19bd changes the tracker entry
lifetime for review case S5. With it the cells fill 65% of the frozen core
after layout.

Open, as the one row of `signoff/pending`, so the block is not signed off:

- mutants: 23 of 30 caught against 26. The command skips its set-aside
  analysis on a design of this size, and its note says so; the row starts
  with "tool:" for that part. `make mutant-proofs` stands in: survivors 18
  and 20 (set-aside classes) and 10 are proved equal to the original RTL at
  unit level, and 23 is undecided (again after 2,400 s in run 13), so the
  target fails. Without the three set-aside survivors, 23 of 27 (85.2%) are
  caught. No survivor is answered by a test. Survivors 1 and 19 were traced
  in every run: 1 changes no output. 19 inverts the registered busy flag of
  the ingress, so the ingress root gate also runs in idle cycles; the traced
  runs show `tun_out` and `hub_in_ready` moved by a cycle in some runs,
  within the latency bound, which no check of the interface can reject, and
  the extra clock power reaches no output. Survivor 6 inverts bit 4 of the
  entry number 18 in one allocation compare; the tracker allocates the
  lowest free entry, and the specification, section 3.6, bounds the live
  entries at 17, so entry 18 is reached by no legal traffic. Its twelve runs
  traced in every cycle show no output difference, and `make
  entry-high-water` (work tree, commit e8d36b9) shows entry 7 as the highest
  that the runs allocate (8 live at most). That is an argument with runs,
  not a proof.

Run 13 repeated `make signoff views` in a clean clone of the release commit
c7abd67 with an empty HOME: SIGNOFF OPEN with mutants alone open, the record
check equal on all 33 figures, the own checks and `make model-check`
passing, and every view written. The run with the release bars
(`signoff run signoff/u3ta.toml --release`) on the same layout gave SIGNOFF
FAIL, because the bars allow no open item and the mutants row is open; every
other check passed (`runs/13_release_bars.rst`). Release 1.0 goes out from
that layout, not signed off.

Known weaknesses: unit placement does not follow the plan's regions, because
the placer takes regions as hard fences; the hold slack at FF is 1.6 ps at
one input port against its budget, because the flow's hold repair after
global routing left every endpoint at 10.2 ps or more, detailed routing took
about 8 ps from this one (2.3 ps in the flow's final report), and no repair
follows detailed routing; the macro pins take most of the remaining hold
buffers (run 09). Every figure that passes through a macro rests on its
typical-only Liberty view and is an estimate.

## Use

The tools that the flow needs are listed with their versions in
`tools/README.rst`. The sign-off command `signoff` must be installed as well,
since only its verdict signs the design off. The landing checks are

    make ci

which runs the sign-off command's lock, design, bench, mutant and coverage
checks, the flow through detailed placement, the placed-design check, the equivalence
check of the placed netlist and the early sign-off, in about 15 minutes
(913 s through `.ci/run` in a clean clone of commit a80b1e2 with an empty
HOME). `make gds` builds the routed layout and GDS,
`make views` the hand-off views in `build/views` (GDS, netlist, SPEF, LEF,
Liberty at the slow and the fast corner, SDC of both modes), `make signoff`
adds the whole sign-off command and the project's own checks (scan shift,
four-state reset, SLVT share, clock skew, idle power), and `make model` runs
the protocol models (it needs the Debian package rumur). `make
bench-entries` repeats the stalled `hub_out` case at 32 and 96 tracker
entries, `make model-check` compares the timing models with the block, `make
mutant-proofs` runs the unit-level proofs of surviving mutants, and `make
entry-high-water` gives the highest tracker entry that the twelve runs
allocate.

The documents are in `doc/`: the specification, the interface, the design
review, the integration notes and the macro list.
