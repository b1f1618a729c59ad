# Otorohanga-AGW

Otorohanga-AGW is the anycast gateway ARP and ND proxy of an EVPN leaf. It
keeps a host-route table of 12,288 entries in four bank slices, answers a
trapped ARP request or IPv6 Neighbor Solicitation whose target is in the
table, floods one that misses to the traffic manager, and answers it later
from its pending-resolve queue once the route is learned. Routes arrive on a
learn port and in configuration packets. The block is built in ASAP7 at
1.2 GHz as a request partition, four bank slices placed from one abstract,
and the top.

## Status

The RTL of every level is written and passes all bench runs in Verilator
and in the four-state simulator, and sign-off's lock, design, bench and
mutant checks. Every level has been taken through routing to a GDS, the top
on the views of the routed partitions. The sign-off command has run whole on
the slice and the request partition, whose benches reach 100% of lines and
branches; the top's whole run had not finished its layout checks when these
figures were written. A scan shift bench of the project's own passes every
chain of every level. The design is **not signed off**: no layout closes.
The slice does not route on its M1 to M5 layers, the request partition is
left with 10,701 router violations and -164 ps of setup slack, and the top,
whose H-tree is not built yet, with 620 violations and -693 ps of setup and
-193 ps of hold slack. Every known miss is listed in
[signoff/pending](signoff/pending), and runs/first_full_pass.rst gives the
causes. The RTL is not frozen yet.

The figures below come from the layouts of commit 543e464 (first pass to
GDS, final stage timing on extracted wires), the bench runs of commit
f3d88d8, and the cell share check on those layouts, as the run table in
[runs/](runs/README.rst) gives them. Timing is at SS in `func`.

![routed top](doc/images/agw_top_routed.png)

## Targets

| Target | Limit | Measured | Judged by |
|---|---|---|---|
| clock | 0.833 ns at SS | WNS -80.6 ps slice, -164.4 ps request partition, -693.4 ps top | final stage, extracted wires; sign-off open |
| request interval | 2 cycles | 2.00 | bench `workload` |
| update interval | 4 cycles | 4.00 | bench `workload` |
| reply latency | 20 cycles | 19 (ARP, NA and configuration read) | bench `latency` |
| cells | slice 110,000, request partition 100,000, top 60,000 (ceilings) | 20,045, 47,133, 15,507 at synthesis | synthesis |
| scan chains | 400 flops | longest 302 slice, 378 request partition, 360 top | floorplan check |
| starting utilization | 62% slice, 64% request partition | 62.0%, 64.0% | floorplan check |
| channels | 12 um | 11.94 um | floorplan check |
| routing layers | slice M5, request partition M6, top M7 | slice does not route on M5; 10,701 and 620 router violations left in the request partition and the top | open |
| static drop | 0.8% partition, 1.7% top | not measured on a routed layout | open |
| tap spread, insertion, skew | 15 ps, 650 ps, 120 ps | not measured, H-tree not built | open |
| hold buffers | under 7% of cell area | 6.49% slice, 8.65% request partition, 31.6% top | cell share check, open |
| SLVT | at most 35% of cells | 31.9% slice, 9.2% request partition, 21.4% top | cell share check |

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
| `make route-slice`, `route-req`, `route-top` | a level's clock tree, routing, fill and GDS, the top on the routed partitions' views |
| `make handoff` | the hand-off views of every level in `build/handoff/`: GDS, netlist, SPEF, SDC, and the partitions' LEF and Liberty at SS, FF and TT |
| `make signoff` | every level from its sources to GDS, the sign-off command at every level (partitions first), and `own-checks` |
| `make own-checks` | the project's own checks of what sign-off does not measure: floorplan and scan plan, hold-buffer and SLVT shares, each with its fault self-test |
| `make model` | the two Murphi models of the ordering rules, outside CI (needs the Debian package rumur) |

## Documents

- [doc/interface.rst](doc/interface.rst): the specification of everything seen at the ports
- [doc/plan.rst](doc/plan.rst): partitions, pipeline, floorplan, clocking, power and budgets
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers each
- [doc/verification.rst](doc/verification.rst): the testbench and its runs
- [runs/](runs/): the table of runs and a record of each run that decided something
