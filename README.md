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
mutant checks; the seven mutants that survive change no port of their level,
as the verification document's mutation check section shows. Every level has
been taken through routing to a GDS, the top on the views of the routed
partitions with its scripted H-tree. The design is **not signed off**.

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
- The top (commit f7f68a9, on the partitions of commit 3f62255) holds its
  bus stations in fences in the band between the slices' north edges and
  the bar's upper edge, placed by distance along the ways from the hub to
  each slice's pins. At the flow's final stage its setup is -98.6 ps, set
  by the request partition's flood outputs, and its hold -4.8 ps at FF;
  579 router violations are left, all where the flood ports' M6 pins on the
  notch's vertical edge meet the router's blockage of the notch.
  Its whole sign-off run passed every function and logic check, the grid,
  placement, LVS and crossings, but was stopped after 83 minutes: at 4
  cores its DRC needs some 6.8 hours (1,393 windows at about 70 s each) and
  its routing check about 10 minutes a 57 um strip, so the top has no
  sign-off verdict. A run of its layout and timing checks alone gave -95.3 ps
  of setup at SS (the request partition's flood_tready input, then two
  paths of the hub at -68.6 and -58.1 ps) and -1.7 ps of hold at FF, met
  setup at FF and TT and shift at SS, and passed power, parasitics,
  electrical and corners; its IR, clock, constraint and routing checks had
  not finished when it was stopped after 130 minutes.
- Flat timing across all levels of these layouts gives a tap spread of
  10.6 ps and a skew of 102.0 ps at SS, which pass, 725.6 ps of insertion at
  SS (it passes at TT and FF), -210.4 ps of setup at SS, all inside the
  request partition but one path of the hub, and -4.8 ps of hold at FF at
  one scan input of a station.

Every known miss is listed in [signoff/pending](signoff/pending), with the
sign-off command's figure where it ran. The run records in
[runs/](runs/README.rst) give the causes and the trials.

The partitions' figures below come from their layouts of commit 3f62255 and
their whole sign-off runs; the top's from its layout of commit f7f68a9 on
those partitions (the flow's final stage on extracted wires, the flat timing
check and the cell share check), and the bench and coverage runs from
commit 3f62255. Timing is at SS in `func`.

![routed top](doc/images/agw_top_routed.png)

## Targets

| Target | Limit | Measured | Judged by |
|---|---|---|---|
| clock | 0.833 ns at SS | slice +3.5 ps, request partition -134.1 ps (sign-off); top -95.3 ps (sign-off's timing alone), -210.4 ps flat | sign-off, and flat timing across the levels; open |
| request interval | 2 cycles | 2.00 | bench `workload` |
| update interval | 4 cycles | 4.00 | bench `workload` |
| reply latency | 20 cycles | 19 (ARP, NA and configuration read) | bench `latency` |
| cells | slice 110,000, request partition 100,000, top 60,000 (ceilings) | 19,001, 47,157, 15,299 at synthesis | sign-off size, synthesis for the top |
| scan chains | 400 flops | longest 277 slice, 329 request partition, 352 top | floorplan check |
| starting utilization | 62% slice, 64% request partition | 62.0%, 64.0% | floorplan check |
| channels | 12 um | 11.97 um | floorplan check |
| routing layers | slice M5, request partition M6, top M7 | all route on their layers; 213, 23 and 579 router violations left | routed check and sign-off, open |
| static drop | 0.8% partition, 1.7% top | slice 0.26%, request partition 0.39%; top not judged | sign-off ir |
| tap spread, insertion, skew | 15 ps, 650 ps, 120 ps | 10.6 ps, 725.6 ps, 102.0 ps at SS (insertion passes at TT and FF); latest H-tree tap 327.5 ps against 300 ps | flat timing check and the tree's tap report; insertion and latest tap open |
| hold buffers | under 7% of cell area | 19.85% slice, 9.92% request partition, 9.23% top | cell share check, open |
| SLVT | at most 35% of cells | 31.5% slice, 6.5% request partition, 6.9% top | cell share check |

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
