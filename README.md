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

![Placed layout of u3ta](doc/images/layout.png)

The picture shows the placed block (run 04): the transmit queue's macros against
the north edge, the receive queue's against the south edge, standard-cell rows
around them.

## Targets

The table gives each target of the specification with its figure and the run
that gave it. "Sign-off" is the first whole run of the sign-off command on the
routed layout of run 05 (RTL of commit 9d6e2c9, layout stages of 7a08dda);
"bench" is the testbench under that command at commit 315185d and later. Runs
are listed in `runs/README.rst`. The block is not signed off (see State).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, 5% OCV, 28 ps uncertainty | slack >= 0 | +19.6 ps | sign-off, run 05 |
| Hold at FF, 8 ps uncertainty | slack >= 0 | +8.7 ps | sign-off, run 05 |
| Hub, transport and ring port budgets | 380 ps, 500 ps, 5 ns | met (sdc and slack pass) | sign-off, run 05 |
| Core clock skew | <= 80 ps | 46.5 ps | sign-off, run 05 |
| SLVT share of cells | <= 35% | 6.3% | own check, run 05 |
| Idle power against full load | <= 15% | 14.4% (estimate, typical macro view) | own check on the routed netlist of commit bca230f |
| Static IR drop per rail | <= 3% | 0.99% (6.9 mV, estimate with the macro powers of the limits) | sign-off ir check, run 06 |
| Ingress and egress throughput | >= 75.5 bits per cycle | 116.8 and 113.3 | bench |
| Ingress latency | <= 10 cycles | 10 | bench |
| Egress latency | <= 12 cycles | 11 | bench |
| Credits per adapter | 24, 8, 32 | 24, 8, 32 | bench |
| Queue capacity per direction | 128 entries, 8192 bytes | 128 and 8192 both ways | bench |
| RTL coverage | 90% lines and branches | 98.8% and 98.3% | sign-off, run 05 |
| Mutants caught | 85% of 30, 70% of 20 | 77% (23 of 30), 80% | bench at commit 7f6df0d |
| Instances | about 50,000 | 73,875 synthesized, 88,165 placed | sign-off, run 05 |
| Starting utilization | 53% | 53.0% | run 05 |

## State

Closed: the interface, the specification and the review table; the protocol
models (`make model` passes with the three rule changes they found); the RTL of
every unit at full size; the testbench, whose twelve runs pass; the
constraints of both modes; the layout from synthesis through placement, scan
stitching, clock trees, routing and the GDS merge. In the first whole sign-off
run on the routed layout (run 05) every check passed but gatesim, drc, mutants
and record. The DRC markers, all in the power grid's via stacks, were removed
by narrower M8 straps (run 06, checked by the drc, ir and power checks alone);
the whole sign-off has not run on that layout yet.

Open, each a row of `signoff/pending`:

- mutants: 23 of 30 caught against 26. Five survivors change no output by
  reasoning and two only change RAM outputs that nothing reads, but the sign-off
  command's own analysis does not finish on a design of this size.
- gatesim: one gate-level run from a random start judged an output before
  the reset; the testbench was corrected afterwards and gatesim has not run
  since.
- record: `runs/signoff.csv` has not been written yet, since no whole run
  has been made with recording.

RTL freeze has not been declared. The reorder tracker is at 32 entries, the
lowest accepted size, and the block is still about 75% above the planned
50,000 instances.

## Use

The tools that the flow needs are listed with their versions in
`tools/README.rst`. The sign-off command `signoff` must be installed as well,
since only its verdict signs the design off. The landing checks are

    make ci

which runs the sign-off command's lock, design, bench, mutant and coverage
checks, the
flow through detailed placement, the placed-design check, the equivalence
check of the placed netlist and the early sign-off, in about 9 minutes (a
clean clone at commit 472a54e). `make gds` builds the routed layout and GDS, `make signoff` adds the
whole sign-off command and the project's own checks (scan shift, four-state
reset, SLVT share, clock skew, idle power), and `make model` runs the protocol
models (it needs the Debian package rumur).

The documents are in `doc/`: the specification, the interface, the design
review and the integration notes.
