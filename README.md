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

The picture shows the routed block of release 1.2 (the final DEF of runs
19 and 20, drawn by `make picture`): the transmit queue's macros against the
north edge, right of centre, the receive queue's against the south edge,
left of centre, the M6 (green) and M7 (violet) wiring over the cell rows and
the M9 supply straps. Release 1.2 keeps the outline, the pins and the macro
placement of release 1.1.

## Release 1.2

Release 1.2 is commit 01d39c1, tagged `v1.2`. Against release 1.1
(commit 4312c8c, tag `v1.1`, still buildable from its tag) it lowers the
standard-cell power at idle and changes nothing that the ports show. Each
adapter clock gate now opens only for its own adapter's work (Snowberry-U3TA
specification, section 5.2, reviewed as the design review's section 5 before
the RTL changed), and a stage of `make gds` after the post-route ECO moves
logic cells to higher threshold voltages where timing allows. Run 17 breaks
the power of release 1.1 down by clock branch, and run 18 gives each lever
with its result and the reason it was taken or left. The clean-clone
sign-off with recording is run 19 (commit 2d14dce; the commits after it up
to the release change only documents, tests, proofs, their make targets and
the pending row), and run 20 repeats `make signoff views`, `make
model-check`, `make mutant-proofs`, the cases and the release bars in the
same clone, on commits 1059ed9 and 230c577, whose later commits change only
documents and records. The block is not signed off (see State).

Release 1.1 added the post-route ECO stage, the exact first-beat checks of
the testbench and the proofs of two survivors to the RTL of release 1.0,
which holds the change of review case S5: tracker entries are freed once
their payload is written, and each receive header entry has a launch record,
so an advertised credit always has buffer space (specification, section
3.6).

## Targets

The table gives each target of the specification with its figure and the run
that gave it. Run 19 is the whole sign-off command with recording in a clean
clone of commit 2d14dce with an empty HOME; it gave SIGNOFF OPEN with mutants
the only open check (`runs/19_release_record.rst`, `runs/signoff.csv`). Run
20 is `make signoff views` with the project's own checks, `make
model-check`, `make mutant-proofs`, the cases and the release bars in the
same clone, on the release commit (`runs/20_release_bars.rst`). Release
1.1's figure follows in brackets where the figure changed. "CI run" is `make
ci` in a clean clone of commit 230c577. Runs are listed in
`runs/README.rst`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Idle power against full load, standard cells at TT | <= 15% (12% for this release) | 11.0%, 2.456 mW against 22.290 mW (release 1.1: 14.6%, 3.527 against 24.230 mW); estimate, typical macro view | own check, run 20 |
| Setup at SS, 5% OCV, 28 ps uncertainty | slack >= 0 | +10.1 ps, from `tun_in_adapter[1]` into an egress adapter enable (+33.5 ps); +20.0 ps in the flow | run 19, 2d14dce |
| Hold at FF, 8 ps uncertainty | slack >= 0 | +9.7 ps (+8.7 ps); the flow's worst after its ECO is +10.1 ps | run 19, 2d14dce |
| Hub, transport and ring port budgets | 380 ps, 500 ps, 5 ns | met (timing and constraint checks pass) | run 19, 2d14dce |
| Core clock skew, all sinks and corners | <= 80 ps | 52.6 ps at SS, 32.1 ps at FF (52.1 and 27.5 ps) | own check, run 20 |
| SLVT share of cells | <= 35% | 1.6% of 93,238 (6.4%) | own check, run 20 |
| Workload power at TT | none | 61.6 mW (63.7 mW); estimate, typical macro view | run 19, 2d14dce |
| Static IR drop per rail | <= 3% | 0.81% VDD, 0.74% VSS (estimate) | run 19, 2d14dce |
| Credited packets asked for again | 0 | 0 in every run; 192 and 320 with the old lifetime | run 19; run 10 |
| Ingress and egress throughput | >= 75.5 bits per cycle | 116.8 and 113.3 | run 19, 2d14dce |
| `hub_out` after a stall with 128 credited packets | same at 32 and 96 entries | 1.00 beat and 0.25 packet per cycle at both, no credited drop | `make bench-entries`, fe16d18 (RTL of a8a6674) |
| Ingress latency | <= 10 cycles | 10; exact cycle of every uncontended packet checked | run 19, 2d14dce |
| Egress latency | <= 12 cycles | 11; exact cycle of every uncontended packet checked | run 19, 2d14dce |
| Credits per adapter | 24, 8, 32 | 24, 8, 32 | run 19, 2d14dce |
| Queue capacity per direction | 128 entries, 8192 bytes | 128 and 8192 both ways | run 19, 2d14dce |
| RTL coverage | 90% lines and branches | 99.5% and 99.0% | run 19, 2d14dce |
| Mutants caught | 85% of 30, 70% of 20 | 70% (21 of 30; 24 of 30 in release 1.1's draw), 90% (18 of 20; 16 of 20) | run 19, 2d14dce |
| Cells | about 81,000 synthesized (corrected from 50,000) | 81,492 synthesized, 93,238 placed | run 19, 2d14dce |
| Outline, frozen at RTL freeze | die 36,056 to 36,057 um2, 1.6:1 | core 234.576 x 146.610 um, die 238.896 x 150.930 um (36,056.6 um2), unchanged | run 19, 2d14dce |
| Hold buffers | none | 3,695 (3,878), none from the post-route ECO | run 18 |
| Timing model against the block | <= 5 ps | 0.63 ps (0.67 ps) | `make model-check`, run 20 |

The specification's idle limit is 15%. Release 1.2 set itself 12%, with idle
below release 1.1's 3.527 mW and full load not above its 24.230 mW, because
the 0.4 points of release 1.1 left no room for an error in the estimate.

The size was first estimated at 50,000 instances. At 32 tracker entries, the
lowest accepted size, the frozen RTL gave 73,883 synthesized cells and 88,131
placed instances (run 07), and the S5 change adds 2,304 registers of launch
records. The specification, section 10.2, gives the cells and registers of
each unit (81,081 cells and 22,011 registers in the work tree's synthesis of
run 10); the adapter gate change adds about 400 cells.

## State

Closed: the interface, the specification and the review table, with the S5
change and its review cases T1 to T4 and the adapter gate change with its
findings G1 to G8; the protocol models (`make model` passes, and each
switched-off fix fails on its own check); the RTL of every unit at full
size; the testbench, whose twelve runs pass, print no credited drop and
check the exact first-beat cycle of every packet that meets no contention
(Snowberry-U3TA interface, section 7.1); the constraints of both modes; the
layout from synthesis through placement, scan stitching, clock trees with
the scan chains in leaf order, routing, the post-route ECO, the threshold
swap and the GDS merge; the hand-off views (`make views`), the check of the
timing models against the block (`make model-check`) and the integration
notes. Run 19 passed every check of the sign-off command but mutants.

RTL freeze is declared at commit 472a54e. Its synthesized area gives at 53%
and 1.6:1 a core of 234.576 um by 146.610 um inside a die of 238.896 um by
150.930 um, which the floorplan keeps. Later RTL changes need a named reason.
Commit 8caeec1 shares the CRC byte step after a code review (same netlist),
commit 7ef9c64 with its follow-up in b2d19bd changes the tracker entry
lifetime for review case S5, and commit a8a6674 opens each adapter clock
gate for its own adapter's work, for the idle power of release 1.2.

Idle power (runs 17 and 18): in release 1.1 the eight adapter gates opened
with their direction's enable, so every grant at idle clocked all of them
for at least 32 cycles (1,003 uW of 3,528 uW). Each adapter now reports its
own work one cycle ahead, and its gates open for two cycles per far grant at
idle. Registers behind the adapter gates have explicit next values, and RTL
assertions stop a run when one would change under a shut gate. `make
gate-lockstep` runs the twelve runs against a copy of the design whose eight
adapter gates are held open and finds every output and both common enables
equal in every cycle. The threshold swap keeps 20 ps of setup at SS and
10 ps of hold at FF. Standard-cell leakage at idle is 52 uW, against
106 uW in release 1.1 (`make power-breakdown`). A trial that
gave the credit manager's and the counters' free-running registers load
enables saved 517 uW more after the tree, but needed a second core reset
synchronizer and had ten enable terms that no run reaches, and was left out
(run 18).

Open, as the one row of `signoff/pending`, so the block is not signed off:

- mutants: 21 of 30 caught by the testbench against 26 (run 19); the draw
  changed with the RTL text, and release 1.1's draw gave 24. The command
  skips its set-aside analysis at this size and replaces no survivor by its
  own proof, so the row starts with "tool:" for five survivors that it would
  replace at a smaller size. `make mutant-proofs` stands in and ends proven
  on each: 19 and 23 change only a RAM's pins while its read port is idle,
  20 only a clock gate's test pin with `scan_en` held at 0 (set-aside
  classes), and 0 and 11 change no output of their units from reset. Without
  those five, 21 of 25 (84%) are caught. Of the four left, 3 and 17 are
  power-saving enables: each holds a work term of an adapter gate at 1, so
  the gate opens in more cycles. The lockstep run and the next-value
  assertions show no effect, but their group proofs ended undecided after
  1,205 s and 681 s, so they stand without a proof. Survivor 14 drops a
  write FIFO word when a clear of the slot's earlier adapter meets a new
  beat; no run of the locked testbench reaches that sequence, and `make
  fifo-clear-case` catches it in 49 of 56 trials. Survivor 6 is redundant
  logic: it inverts bit 4 of the entry number 18 in one allocation compare,
  and the tracker allocates the lowest free entry while the specification,
  section 3.6, bounds the live entries at 17. `make entry-high-water` shows
  entry 7 as the highest that the twelve runs allocate. That is an argument
  with runs, not a proof.

Run 20 repeated `make signoff views` in the clone of run 19 on commit
1059ed9: SIGNOFF OPEN with mutants alone open, the record check equal on all
33 figures, the own checks passing (skew 52.6 ps, SLVT 1.6%, idle 11.0%),
every view written and `make model-check` passing at 0.63 ps. The disk of
the machine filled up during that run, so the release bars, `make
mutant-proofs` and the cases after it failed for want of space, and they
were repeated in the same clone on commit 230c577: `make mutant-proofs`
proved 0, 19, 23, 20 and 11 in 207 s, `make own-cases`, `make
gate-lockstep`, `make fifo-clear-case`, `make entry-high-water` and `make
entry-follow-case` passed, and the release bars gave SIGNOFF FAIL on the
mutants row alone, with every other check passing
(`runs/20_release_bars.rst`). Release 1.2 goes out from that layout, not
signed off. The commits after 230c577 up to the release change only
documents and records.

Known weaknesses: setup at SS is +10.1 ps at sign-off on the `tun_in`
transfer term of the adapter gates, which the flow read about 10 ps higher,
and the threshold swap leaves many paths near the flow's 20 ps. Unit
placement does not follow the plan's regions, because the placer takes
regions as hard fences. The ECO's setup, slew and load branches and its
repair rounds were not exercised in release 1.2, since the routed block
needed none. The exact-cycle checks skip every packet that meets
contention, so the busy runs check few packets, and the first payload after
a core reset or a fault sets the write phase instead of being checked. Proof
23 shows that the mutant changes only read data while the read port is
idle, not that the queue ignores those data, and the proofs take the macros
and gated clocks as free inputs shared by both copies, which rests on an
argument. The lockstep run compares ports and the common enables, not the
registers inside. Every figure that passes through a macro rests on its
typical-only Liberty view and is an estimate.

## Use

The tools that the flow needs are listed with their versions in
`tools/README.rst`. The sign-off command `signoff` must be installed as well,
since only its verdict signs the design off. The landing checks are

    make ci

which runs the sign-off command's lock, design, bench, mutant and coverage
checks, the flow through detailed placement, the placed-design check, the
equivalence check of the placed netlist, the early sign-off, the tracker
entry follow case, the adapter gate lockstep run and the write FIFO clear
case, in about 18 minutes (1,075 s through `.ci/run` in a clean clone of
commit 230c577 with an empty HOME, beside a sign-off run). `make gds` builds the routed
layout through the post-route ECO, the threshold swap and the GDS, `make
views` the hand-off views in `build/views` (GDS, netlist, SPEF, LEF, Liberty
at the slow and the fast corner, SDC of both modes), `make signoff` adds the
whole sign-off command and the project's own checks (scan shift, four-state
reset, SLVT share, clock skew, idle power), `make own-cases` sees each own
check, the ECO change list and the power breakdown fail on a spoiled input,
and `make model` runs the protocol models (it needs the Debian package
rumur). `make power-breakdown` gives idle and full-load power by clock
branch from the idle check's activity, `make idle-power-tree` runs the idle
check on the database after the clock tree, `make gate-lockstep` compares
the design with a copy whose adapter gates are held open, and `make
fifo-clear-case` runs the receive queue's write FIFO case. `make
bench-entries` repeats the stalled `hub_out` case at 32 and 96 tracker
entries, `make model-check` compares the timing models with the block, `make
mutant-proofs` runs the unit-level proofs of surviving mutants, and `make
entry-high-water` gives the highest tracker entry that the twelve runs
allocate.

The documents are in `doc/`: the specification, the interface, the design
review, the integration notes and the macro list.
