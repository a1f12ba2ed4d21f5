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

The table gives each target of the specification with the figure measured so
far and the run that gave it. Runs are listed in `runs/README.rst`. No figure
comes from a routed layout yet, so none is signed off.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, 5% OCV, 28 ps uncertainty | slack >= 0 | +54.7 ps after placement, ideal clocks | run 04, commit 62f1d05 |
| Hold at FF, 8 ps uncertainty | slack >= 0 | -5.9 ps after placement, before the tree | run 04 |
| Hub port budgets | 380 ps | constrained, `signoff --early` passes | run 04 |
| Transport port budgets | 500 ps | constrained, `signoff --early` passes | run 04 |
| Ring port budgets | 5 ns | constrained, `signoff --early` passes | run 04 |
| Core clock skew | <= 80 ps | not measured, no clock tree yet | open |
| SLVT share of cells | <= 35% | 5.6% after placement | run 04 |
| Idle power against full load | <= 15% | not measured | open |
| Static IR drop per rail | <= 3% | not measured | open |
| Ingress and egress throughput | >= 75.5 bits per cycle | testbench does not pass yet | open |
| Ingress latency | <= 10 cycles | testbench does not pass yet | open |
| Egress latency | <= 12 cycles | testbench does not pass yet | open |
| Credits per adapter | 24, 8, 32 | testbench does not pass yet | open |
| Queue capacity per direction | 128 entries, 8192 bytes | testbench does not pass yet | open |
| Instances | about 50,000 | 73,516 synthesized, 79,038 placed | run 04 |
| Starting utilization | 53% | 53.1% | run 04 |

## State

Closed: the interface and the specification, the protocol models (`make
model` passes, with the three rule changes they found), the RTL of every unit
at full size, the constraints of both modes, and the layout through detailed
placement with scan stitched into eight chains. The placed netlist is proved
equal to the RTL, and the early sign-off of the placed layout passes.

Open: the testbench does not pass yet on the RTL, so throughput, latency,
credits, capacity, coverage and mutants are unmeasured; the clock tree,
routing, GDS and the whole sign-off have not been run. Each open item stands
in `signoff/pending`.

## Use

The tools that the flow needs are listed with their versions in
`tools/README.rst`. The sign-off command `signoff` must be installed as well,
since only its verdict signs the design off. The landing checks are

    make ci

which runs the sign-off command's lock, design and bench checks, the flow
through detailed placement, the placed-design check, the equivalence check of
the placed netlist and the early sign-off. `make model` runs the protocol
models (it needs the Debian package rumur).

The documents are in `doc/`: the specification, the interface, the design
review and the integration notes.
