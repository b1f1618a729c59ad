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

- The slice is **signed off**: its whole sign-off run of commit caa8a63
  ends SIGNOFF PASS (setup +19.2 ps at SS, hold +7.4 ps at FF, no router
  violation, DRC and LVS clean). Its flow now repairs a second round at
  global route, on the routes of the first (see
  [runs/repair_rounds.rst](runs/repair_rounds.rst)); its lower band's macro
  clocks have buffers beside their pins, in pockets of rows at the channels'
  ends, the route ECO repairs timing on extracted wires once the route is
  clean, and the supply vias that stood 36 nm from an SRAM's pin ends are
  taken out after routing.
- The request partition's whole sign-off run of commit caa8a63 (the layout
  of commit d84eca2, built again) passes DRC, IR, power, structure and
  gate-level runs; 23 router violations (13 LVS shorts), -134.1 ps of setup
  at SS on its flood stage's output mux, -27.4 ps of hold in shift at one
  scan enable pin, clock slew at 8 flood registers and slew misses are left.
  An RTL change that took the flood stage's mux select off the far edge
  gained at global route, but its layout did not route, and it was reverted.
- The top's whole sign-off run of commit caa8a63 (on 8 cores, alone) ends
  SIGNOFF FAIL on two items of bookkeeping, and is not signed off. Its ir
  check failed because the pending row for the top's static drop was still
  listed: the drop now passes, 1.43% on VDD and 1.46% on VSS against 1.7%
  (from 2.10%), since the top's M7 straps stand at half the pitch over the
  request partition. The row is gone. A run of the ir check alone on the
  same layout had also been started before the row was taken out, so it
  fails the same pending item; its drop items pass at 1.15% and 1.27%, lower
  than the whole run's for a reason not found
  ([runs/signoff/agw_top.txt](runs/signoff/agw_top.txt)). A run of sign-off
  on this layout with the row gone is still to be made. Its levels check
  failed because the slice's run had started while a reverted RTL change was
  in the work tree; the slice's run was repeated. Lock, structure,
  equivalence, benches, coverage, mutants, gate-level runs, crossings,
  placement, grid, LVS, power, DRC, electrical, corners, the constraint
  audits, clocks and routing pass. Slack is open: setup at SS is -94.2 ps
  (the hub's operation queue to station 3's crossbar registers), the flood
  outputs -50.2 ps, the request partition's own minimum period 136.6 ps
  over, and hold at FF -3.4 ps at four slice result pins timed on the
  slice's view (flat timing holds that port by +8.1 ps). The flow's own
  router still marks 579 shorts where the flood ports' pins cross the
  notch's vertical edge into the obstruction it draws outside the die;
  sign-off does not count them.

- Flat timing across all levels of commit caa8a63 gives a tap spread of
  12.6 ps and a skew of 106.4 ps at SS, which pass, 713.0 ps of insertion
  at SS (it passes at TT and FF), -210.4 ps of setup at SS inside the request
  partition's header buffer, and hold that passes at SS and misses by under
  0.05 ps at FF, at the top's scan_out[14] port.

Every known miss is listed in [signoff/pending](signoff/pending), with the
sign-off command's figure where it ran. The run records in
[runs/](runs/README.rst) give the causes and the trials.

The figures below come from the layouts of commit caa8a63: the whole
sign-off runs of each level, the flat timing check, the cell share check and
the H-tree's tap report. Timing is at SS in `func`.

![routed top](doc/images/agw_top_routed.png)

## Targets

| Target | Limit | Measured | Judged by |
|---|---|---|---|
| clock | 0.833 ns at SS | slice +19.2 ps, request partition -134.1 ps, top -94.2 ps (sign-off); -210.4 ps flat | sign-off, and flat timing across the levels; slice closed, others open |
| request interval | 2 cycles | 2.00 | bench `workload` |
| update interval | 4 cycles | 4.00 | bench `workload` |
| reply latency | 20 cycles | 19 (ARP, NA and configuration read) | bench `latency` |
| cells | slice 110,000, request partition 100,000, top 60,000 (ceilings) | 19,001, 47,157, 15,299 at synthesis | sign-off size, synthesis for the top |
| scan chains | 400 flops | longest 277 slice, 329 request partition, 352 top | floorplan check |
| starting utilization | 62% slice, 64% request partition | 62.0%, 64.0% | floorplan check |
| channels | 12 um | 11.97 um | floorplan check |
| routing layers | slice M5, request partition M6, top M7 | all route on their layers; sign-off's routing check passes the slice and the top and finds 23 markers in the request partition; the flow's router marks 579 at the top's flood pins | routed check and sign-off; request partition open |
| static drop | 0.8% partition, 1.7% top | slice 0.22%, request partition 0.39%; top 1.43% VDD and 1.46% VSS | sign-off ir |
| tap spread, insertion, skew | 15 ps, 650 ps, 120 ps | 12.6 ps, 713.0 ps, 106.4 ps at SS (insertion passes at TT and FF); latest H-tree tap 329.4 ps against 300 ps | flat timing check and the tree's tap report; insertion and latest tap open |
| hold buffers | under 7% of cell area | 15.37% slice, 9.92% request partition, 10.49% top | cell share check, open |
| SLVT | at most 35% of cells | 24.9% slice, 6.5% request partition, 5.9% top | cell share check |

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
