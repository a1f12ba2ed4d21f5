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

The picture shows the routed block of run 07: the transmit queue's macros
against the north edge, right of centre, the receive queue's against the south
edge, left of centre, the M6 (green) and M7 (violet) wiring over the cell rows
and the M9 supply straps.

## Targets

The table gives each target of the specification with its figure and the run
that gave it. "Run 07" is the whole sign-off command (`signoff run
signoff/u3ta.toml --record`) on the routed layout of commit 5f7c82d, which
holds the frozen RTL of commit 472a54e; its figures are those of
`runs/signoff.csv`. "Own check" is the project's script from `make
own-checks` on the same layout. Runs are listed in `runs/README.rst`. The
block is not signed off (see State).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, 5% OCV, 28 ps uncertainty | slack >= 0 | +19.5 ps | sign-off, run 07 |
| Hold at FF, 8 ps uncertainty | slack >= 0 | +9.1 ps | sign-off, run 07 |
| Hub, transport and ring port budgets | 380 ps, 500 ps, 5 ns | met (sdc and slack pass) | sign-off, run 07 |
| Skew at port registers | 47.2 ps (sign-off's window) | 18.3 ps (SS) | sign-off, run 07 |
| Core clock skew, all sinks and corners | <= 80 ps | 47.9 ps | own check, run 07 |
| SLVT share of cells | <= 35% | 6.3% (5,584 of 88,131) | own check, run 07 |
| Idle power against full load | <= 15% | 14.0% (estimate, typical macro view) | own check, run 07 |
| Static IR drop per rail | <= 3% | 0.80% VDD, 0.99% VSS (estimate with the macro powers of the limits) | sign-off, run 07 |
| Workload power at TT | none | 61.6 mW (estimate) | sign-off, run 07 |
| Ingress and egress throughput | >= 75.5 bits per cycle | 116.8 and 113.3 | sign-off bench, run 07 |
| Ingress latency | <= 10 cycles | 10 | sign-off bench, run 07 |
| Egress latency | <= 12 cycles | 11 | sign-off bench, run 07 |
| Credits per adapter | 24, 8, 32 | 24, 8, 32 | sign-off bench, run 07 |
| Queue capacity per direction | 128 entries, 8192 bytes | 128 and 8192 both ways | sign-off bench, run 07 |
| RTL coverage | 90% lines and branches | 98.8% and 98.3% | sign-off, run 07 |
| Mutants caught | 85% of 30, 70% of 20 | 77% (23 of 30), 80% (16 of 20) | sign-off, run 07 |
| Cells | at most 100,000 (about 50,000 planned) | 73,875 synthesized, 88,131 placed | sign-off and layout, run 07 |
| Starting utilization | 53% | 53.0% | floorplan stage, run 07 |
| Outline, frozen at RTL freeze | 1.6:1, long east-west | core 234.576 x 146.610 um (1.600), die 238.896 x 150.930 um | sign-off goals, placement and goals checks on the layout of run 07 |
| DRC and LVS | no class of marker beyond a stock block's | 73,742 markers, all in the 13 classes that stock blocks show; LVS passes | sign-off, run 07 |

## State

Closed: the interface, the specification and the review table; the protocol
models (`make model` passes with the three rule changes they found); the RTL of
every unit at full size, now frozen; the testbench, whose twelve runs pass on
the RTL and on both netlists; the constraints of both modes; the layout from
synthesis through placement, scan stitching, clock trees, routing, the GDS
merge and the hand-off views (`make views`). In the whole sign-off run of the
frozen RTL (run 07) every check passed but mutants. `make signoff views` in a
clean clone of commit 78f7c34 (run 08, 56 minutes) rebuilt the same layout
and gave SIGNOFF OPEN with mutants the only open check, and the project's own
checks passed.

RTL freeze is declared at commit 472a54e. Its synthesized area, 11,501.7 um2
of standard cells and 6,741.5 um2 of macros, gives at 53% and 1.6:1 a core of
234.576 um by 146.610 um inside a die of 238.896 um by 150.930 um, which the
floorplan now keeps. Every later RTL change needs a reason from a report, a
review or a failing test, named in its commit. The one such change so far,
commit 8caeec1, shares the CRC byte step between the CRC units after a code
review; its synthesized netlist is byte-for-byte that of the frozen RTL, so
the figures of runs 07 and 08 stand for it.

Open, as a row of `signoff/pending`:

- mutants: 23 of 30 caught against 26. Five survivors change no output by
  reasoning and two only change RAM outputs in cycles without a read (see
  `runs/07_signoff.rst`), but the sign-off command's proofs and set-aside
  analysis do not finish on a design of this size, so they stay survivors.

Known weaknesses: the reorder tracker is at 32 entries, the lowest accepted
size, and the block is still about 75% above the planned 50,000 instances;
unit placement does not follow the plan's regions, because the placer takes
regions as hard fences; with many small payloads and a stalled `hub_out` some
DPHs are fetched twice (design review). Every figure that passes through a
macro rests on its typical-only Liberty view and is an estimate.

## Use

The tools that the flow needs are listed with their versions in
`tools/README.rst`. The sign-off command `signoff` must be installed as well,
since only its verdict signs the design off. The landing checks are

    make ci

which runs the sign-off command's lock, design, bench, mutant and coverage
checks, the
flow through detailed placement, the placed-design check, the equivalence
check of the placed netlist and the early sign-off, in about 10 minutes (a
clean clone at commit 78f7c34 with an empty HOME). `make gds` builds the routed layout and GDS,
`make views` the hand-off views in `build/views` (GDS, netlist, SPEF, LEF,
Liberty at the slow and the fast corner, SDC of both modes), `make signoff`
adds the whole sign-off command and the project's own checks (scan shift,
four-state reset, SLVT share, clock skew, idle power), and `make model` runs
the protocol models (it needs the Debian package rumur).

The documents are in `doc/`: the specification, the interface, the design
review, the integration notes and the macro list.
