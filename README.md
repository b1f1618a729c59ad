# Otorohanga-AGW

Otorohanga-AGW is the anycast gateway ARP and ND proxy of an EVPN leaf. It
keeps a host-route table of 12,288 entries in four bank slices, answers a
trapped ARP request or IPv6 Neighbor Solicitation whose target is in the
table, floods one that misses to the traffic manager, and answers it later
from its pending-resolve queue once the route is learned. Routes arrive on a
learn port and in configuration packets. The block is built in ASAP7 at
1.2 GHz as a request partition, four bank slices placed from one abstract,
and the top.

![placed top](doc/images/agw_top_placed.png)

## Status

The RTL of every level is written and passes all eleven runs of the
top-level testbench in Verilator and in the four-state simulator, and
sign-off's lock, design, bench and mutant checks. Every level is synthesized
and placed at full size (six ways, 96 slice SRAMs, 104 SRAMs in all) and
meets timing at placement. The design is **not signed off**: the slice does
not yet route on its M1 to M5 layers (see runs/slice_route_m5.rst), so the
request partition and the top have not been routed either, the top's H-tree
is not built, and no level has a GDS that passes. Every known miss is listed
in [signoff/pending](signoff/pending). The RTL is not frozen yet.

The figures below come from commit 02d25cf (synthesis and placement, CI
flow), the bench runs of commit f3d88d8, and the slice routing run of commit 08c8233, as the
run table in [runs/](runs/README.rst) gives them. Timing is at SS in `func`
with placement parasitics and an ideal clock unless stated.

## Targets

| Target | Limit | Measured | Judged by |
|---|---|---|---|
| clock | 0.833 ns at SS | placed WNS +56.1 ps slice, +31.2 ps request partition, +32.4 ps top | placement, not yet sign-off |
| request interval | 2 cycles | 2.00 | bench `workload` |
| update interval | 4 cycles | 4.00 | bench `workload` |
| reply latency | 20 cycles | 19 (ARP, NA and configuration read) | bench `latency` |
| cells | slice 110,000, request partition 100,000, top 60,000 (ceilings) | 20,045, 47,133, 15,507 at synthesis | synthesis |
| scan chains | 400 flops | longest 302 slice, 378 request partition, 360 top | floorplan check |
| starting utilization | 62% slice, 64% request partition | 62.0%, 64.0% | floorplan check |
| channels | 12 um | 11.94 um | floorplan check |
| routing layers | slice M5, request partition M6, top M7 | slice does not route on M5 | open |
| static drop | 0.8% partition, 1.7% top | not measured on a routed layout | open |
| tap spread, insertion, skew | 15 ps, 650 ps, 120 ps | not measured, H-tree not built | open |
| hold buffers | under 7% of cell area | 6.5% in the unrouted slice layout | open |
| SLVT | at most 35% of cells | 25.0% slice, 5.6% request partition, 19.2% top placed | open until routed |

## Building

The flow needs the design tools named in [tools/README.rst](tools/README.rst),
OpenROAD with the ASAP7 platform under `$FLOW_HOME`, Verilator, and the
`signoff` command, which is the project's sign-off. Build results go to
`build/`.

| Command | Does |
|---|---|
| `make ci` | the test command (run by `.ci/run`): sign-off's lock, design, testbench and mutant checks at every level, the four-state runs, the flow through detailed placement at every level, sign-off's early constraint check on each placed level, equivalence of the placed netlists with the RTL, and the floorplan check |
| `make place-slice`, `place-req`, `place-top` | synthesis and the layout stages of one level, through detailed placement |
| `make four-state` | every bench run in the four-state simulator |
| `make route-slice` | the slice's clock tree, routing, fill and GDS |
| `make model` | the two Murphi models of the ordering rules, outside CI (needs the Debian package rumur) |

## Documents

- [doc/interface.rst](doc/interface.rst): the specification of everything seen at the ports
- [doc/plan.rst](doc/plan.rst): partitions, pipeline, floorplan, clocking, power and budgets
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers each
- [doc/verification.rst](doc/verification.rst): the testbench and its runs
- [runs/](runs/): the table of runs and a record of each run that decided something
