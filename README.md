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

- The slice is **signed off**: its whole sign-off run of commit f377843
  ends SIGNOFF PASS (setup +3.5 ps at SS, hold +0.1 ps at FF, no router
  violation, DRC and LVS clean). Its layout is that of commit bd925b5:
  hold repair that pads no end meeting its margin and may use the kit's
  delay cells (hold buffers 5.32% of cell area, from 15.37%), and a
  threshold-voltage ECO on parasitics extracted as sign-off extracts them
  ([runs/hold_padding.rst](runs/hold_padding.rst)).
- The request partition's whole sign-off run of commit f377843 ends
  SIGNOFF OPEN: routing, LVS, clocks, DRC, IR, power and every other check
  pass, and hold now passes in both modes (+2.0 ps): the route ECO times
  the scan enable's paths as shift mode does and repairs them, which closed
  a 32.1 ps shift hold miss with four buffers
  ([runs/scan_enable_hold.rst](runs/scan_enable_hold.rst)). Open: setup
  -151.6 ps at SS on its flood stage's output mux, -63.3 ps at the flood
  outputs, and 162 pins over the slew limit, on nets that cross the PRQ's
  macros. Four trials of its repair at global route did not help and are
  recorded there.
- The top of commit f377843, laid out on these partitions' views, had its
  whole sign-off run: it ends **SIGNOFF FAIL** on two items
  ([runs/signoff/agw_top.txt](runs/signoff/agw_top.txt)). Its clocks check
  found port skew of 52.3 ps at SS against 41.65 ps (4 of 241 port
  registers, a hub crossbar register clocked late), which no pending row
  listed; the row is now in place. Its levels check found no slice run that
  had judged the slice's GDS, since that file had been written anew (same
  layout, new header date) after the slice's run; the slice was run again
  on it. With the slices left out of its power, that run read 70.8 mW and a
  static drop of 1.11% on VDD and 1.23% on VSS. A run of the clocks, levels,
  power and drop checks alone, with the new row and the slice's new run in
  place, ends SIGNOFF PARTIAL with clocks and levels open (both listed),
  power 413.7 mW and a static drop of 1.43% on VDD and 1.46% on VSS, which
  pass. No whole run of this top has yet ended OPEN.
  Slack is open: setup -118.4 ps at SS (the hub's operation queue into a
  station's crossbar), -104.3 ps at the flood outputs through the request
  partition's view, the request partition's own minimum period 88.0 ps
  over, and hold -35.2 ps at FF (124 ends) into the reset block's scan
  input, where sign-off's parasitics read 33 ps more skew between the learn
  queue and the reset cluster than the flow's own timing does. Routing,
  LVS, DRC, electrical and every other check pass. The H-tree's latest tap
  stands at 329.4 ps against 300 ps, and its legs now differ by 2.1 um
  against its own matching rule of 2.0 um. The flow's own router still marks 579 shorts
  where the flood ports' pins cross the notch's edge; sign-off's routing
  check passes.

- Flat timing across all levels of commit f377843 gives a tap spread of
  12.7 ps and a skew of 109.0 ps at SS, which pass, 703.7 ps of insertion at
  SS (it passes at TT and FF), -154.3 ps of setup at SS inside the request
  partition's egress, and hold that passes at SS (+6.1 ps) and at FF
  (+1.7 ps) at every partition port and station.

Every known miss is listed in [signoff/pending](signoff/pending), with the
sign-off command's figure where it ran. Rows whose key has no colon belong
to the project's own checks, and a row excuses only the items its key names
(the keys are listed in the plan's Checks across the levels section). The
routed check also reads the figures at the start of its rows, such as
`markers=579 layer=M6` or `setup=-154.3ps`, and fails a miss beyond them.
The run records in [runs/](runs/README.rst) give the causes and the trials.

The figures below come from the layouts of commit f377843: the whole
sign-off runs of all three levels, the flat timing check, the cell share
check and the H-tree's tap report. Timing is at SS in `func`.

![routed top](doc/images/agw_top_routed.png)

## Targets

| Target | Limit | Measured | Judged by |
|---|---|---|---|
| clock | 0.833 ns at SS | slice +3.5 ps, request partition -151.6 ps, top -118.4 ps (sign-off, commit f377843); -154.3 ps flat | sign-off, and flat timing across the levels; slice closed, others open |
| request interval | 2 cycles | 2.00 | bench `workload` |
| update interval | 4 cycles | 4.00 | bench `workload` |
| reply latency | 20 cycles | 19 (ARP, NA and configuration read) | bench `latency` |
| cells | slice 110,000, request partition 100,000, top 60,000 (ceilings) | 19,001, 47,157, 15,299 at synthesis | sign-off size, synthesis for the top |
| scan chains | 400 flops | longest 277 slice, 329 request partition, 352 top | floorplan check |
| starting utilization | 62% slice, 64% request partition | 62.0%, 64.0% | floorplan check |
| channels | 12 um | 11.97 um | floorplan check |
| routing layers | slice M5, request partition M6, top M7 | all route on their layers; sign-off's routing check passes at every level (commit f377843); the flow's router marks 579 at the top's flood pins | routed check and sign-off |
| static drop | 0.8% partition, 1.7% top | slice 0.25%, request partition 0.36%, top 1.43% VDD and 1.46% VSS (commit f377843; the top's from a run of the power and drop checks alone) | sign-off ir |
| tap spread, insertion, skew | 15 ps, 650 ps, 120 ps | 12.7 ps, 703.7 ps, 109.0 ps at SS (insertion passes at TT and FF); latest H-tree tap 329.4 ps against 300 ps | flat timing check and the tree's tap report; insertion and latest tap open |
| hold buffers | under 7% of cell area | 5.32% slice, 5.14% request partition, 2.50% top | cell share check |
| SLVT | at most 35% of cells | 28.5% slice, 3.5% request partition, 7.4% top | cell share check |

## Building

The flow needs the design tools named in [tools/README.rst](tools/README.rst),
OpenROAD with the ASAP7 platform under `$FLOW_HOME`, Verilator, and the
`signoff` command, which is the project's sign-off. Build results go to
`build/`.

| Command | Does |
|---|---|
| `make ci` | the test command (run by `.ci/run`): sign-off's lock, design, testbench, coverage and mutant checks at every level, the four-state runs, the flow at every level through detailed routing and the route ECO, sign-off's early constraint check on each placed level, equivalence of the placed netlists with the RTL, the floorplan check, and the routed check, which fails on router violations or a negative final slack beyond the figures of their rows in signoff/pending |
| `make place-slice`, `place-req`, `place-top` | synthesis and the layout stages of one level, through detailed placement |
| `make four-state` | every bench run in the four-state simulator |
| `make route-slice`, `route-req`, `route-top` | a level's clock tree, routing, fill and GDS, the top on the routed partitions' views |
| `make handoff` | the hand-off views of every level in `build/handoff/`: GDS, netlist, SPEF, SDC, LEF, and Liberty at SS, FF and TT (the top's timed through the partitions' views) |
| `make signoff-rc` | each level's final layout extracted as sign-off extracts it, in `build/<level>/signoff_rc/<corner>.spef` |
| `make signoff` | every level from its sources to GDS, the sign-off command at every level (partitions first), and `own-checks` |
| `make own-checks` | `signoff-rc`, then the project's own checks of what sign-off does not measure: floorplan and scan plan, hold-buffer and SLVT shares, scan shift, flat timing on sign-off's kind of parasitics with the clock's tap spread, insertion and skew, and router violations and final slack, each with its fault self-test |
| `make model` | the two Murphi models of the ordering rules, outside CI (needs the Debian package rumur) |

## Documents

- [doc/interface.rst](doc/interface.rst): the specification of everything seen at the ports
- [doc/plan.rst](doc/plan.rst): partitions, pipeline, floorplan, clocking, power and budgets
- [doc/design_review.rst](doc/design_review.rst): the review findings and what covers each
- [doc/verification.rst](doc/verification.rst): the testbench and its runs
- [runs/](runs/): the table of runs and a record of each run that decided something
