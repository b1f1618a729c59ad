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

The RTL of every level is written and frozen (see the plan's RTL freeze
section for the outline: W 1,178.5 um, H 589.25 um, 434,019 um2). It passes
every bench run in Verilator and in the four-state simulator, and sign-off's
lock, design, bench, coverage (100% of lines and branches at every level) and
mutant checks. Every level has been taken through routing to a GDS, the top
on the views of the routed partitions with its scripted H-tree. The design
is **not signed off**.

- The slice routes on M1 to M5 since its low and high halves stand in the
  two halves of the slice and its channels hold no cells. Its whole sign-off
  run passes setup at every corner (+3.5 ps at SS), IR (0.26%), power, the
  clock tree and gate-level runs; 213 router violations at one channel mouth
  (71 LVS shorts, 20 DRC markers), 3.7 ps of hold at FF and one slew miss
  are left.
- The request partition's whole sign-off run passes DRC, IR (0.39%), power,
  structure and gate-level runs; 23 router violations (13 LVS shorts),
  -134.1 ps of setup at SS on its flood stage's output mux, and slew misses
  are left.
- The top of the same commit was left with 583 router violations, 579 of
  them where the flood ports' pins meet the notch's blockage at the die
  edge, and with its H-tree's four slice taps unrouted. The taps are mended
  in the flow since (commit 669808d), as a scratch route of the top showed,
  but this top has not been routed again in the build. Its setup is
  -188.9 ps and its hold -29.5 ps at the flow's final stage. Its whole
  sign-off run was stopped by the machine's memory limit, so no layout
  check of the top has a verdict.
- Flat timing across all levels gives -216.8 ps of setup and -29.5 ps of
  hold (FF), a tap spread of 25.6 ps, 841.9 ps of insertion and 227.0 ps
  of skew at SS. The stations' registers stand outside their fences, and
  kept inside them the top does not route, since one station stage cannot
  reach the hub in a cycle.

Every known miss is listed in [signoff/pending](signoff/pending), with the
sign-off command's figure where it ran. The run records in
[runs/](runs/README.rst) give the causes and the trials.

The figures below come from the layouts of commit 3f62255 (the partitions'
whole sign-off runs, the top's final stage on extracted wires, the flat
timing check and the cell share check on those layouts), and the bench and
coverage runs of the same commit. Timing is at SS in `func`.

![routed top](doc/images/agw_top_routed.png)

## Targets

| Target | Limit | Measured | Judged by |
|---|---|---|---|
| clock | 0.833 ns at SS | slice +3.5 ps, request partition -134.1 ps (sign-off); top -188.9 ps at the flow's final stage | sign-off for the partitions, extracted wires for the top; open |
| request interval | 2 cycles | 2.00 | bench `workload` |
| update interval | 4 cycles | 4.00 | bench `workload` |
| reply latency | 20 cycles | 19 (ARP, NA and configuration read) | bench `latency` |
| cells | slice 110,000, request partition 100,000, top 60,000 (ceilings) | 19,001, 47,157, 15,299 at synthesis | sign-off size, synthesis for the top |
| scan chains | 400 flops | longest 277 slice, 329 request partition, 352 top | floorplan check |
| starting utilization | 62% slice, 64% request partition | 62.0%, 64.0% | floorplan check |
| channels | 12 um | 11.97 um | floorplan check |
| routing layers | slice M5, request partition M6, top M7 | all route on their layers; 213, 23 and 583 router violations left | routed check and sign-off, open |
| static drop | 0.8% partition, 1.7% top | slice 0.26%, request partition 0.39%; top not judged | sign-off ir |
| tap spread, insertion, skew | 15 ps, 650 ps, 120 ps | 25.6 ps, 841.9 ps, 227.0 ps at SS (insertion passes at TT and FF) | flat timing check, open |
| hold buffers | under 7% of cell area | 19.85% slice, 9.92% request partition, 25.80% top | cell share check, open |
| SLVT | at most 35% of cells | 31.5% slice, 6.5% request partition, 10.5% top | cell share check |

## Building

The flow needs the design tools named in [tools/README.rst](tools/README.rst),
OpenROAD with the ASAP7 platform under `$FLOW_HOME`, Verilator, and the
`signoff` command, which is the project's sign-off. Build results go to
`build/`.

| Command | Does |
|---|---|
| `make ci` | the test command (run by `.ci/run`): sign-off's lock, design, testbench, coverage and mutant checks at every level, the four-state runs, the flow at every level through detailed routing and the route ECO, sign-off's early constraint check on each placed level, equivalence of the placed netlists with the RTL, the floorplan check, and the routed check, which fails on a router violation or a negative final slack that signoff/pending does not list |
| `make place-slice`, `place-req`, `place-top` | synthesis and the layout stages of one level, through detailed placement |
| `make four-state` | every bench run in the four-state simulator |
| `make route-slice`, `route-req`, `route-top` | a level's clock tree, routing, fill and GDS, the top on the routed partitions' views |
| `make handoff` | the hand-off views of every level in `build/handoff/`: GDS, netlist, SPEF, SDC, and the partitions' LEF and Liberty at SS, FF and TT |
| `make signoff` | every level from its sources to GDS, the sign-off command at every level (partitions first), and `own-checks` |
| `make own-checks` | the project's own checks of what sign-off does not measure: floorplan and scan plan, hold-buffer and SLVT shares, scan shift, flat timing with the clock's tap spread, insertion and skew, and router violations and final slack, each with its fault self-test |
| `make model` | the two Murphi models of the ordering rules, outside CI (needs the Debian package rumur) |

## Documents

- [doc/interface.rst](doc/interface.rst): the specification of everything seen at the ports
- [doc/plan.rst](doc/plan.rst): partitions, pipeline, floorplan, clocking, power and budgets
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers each
- [doc/verification.rst](doc/verification.rst): the testbench and its runs
- [runs/](runs/): the table of runs and a record of each run that decided something
