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

The RTL of every level is written. After its freeze, three faults of the
request partition were mended. Once outputs were owed after a stall, requests
were taken one in 5.2 cycles (commit 0055b53). That change left a miss whose
key was installed while it waited to leave with no deferred reply (commit
e396446 gave it one by a second lookup at the head). That second lookup held
the outputs for a round trip at every such miss, which took requests to one
in 18 cycles with outputs owed and installs of the waiting keys. Since
commit 3f7e422 an install that flags a waiting request takes an entry of a
64-entry install log, whose SRAM stands at the top below the request
partition, and a flagged request is answered from the log as it leaves (the
interface specification's Pending-resolve queue and Performance sections, the
design review's V1 to V9, [runs/install_log.rst](runs/install_log.rst)). The
bench's new run `rate_installs` read 18.000, 3.984 and 2.000 cycles a request
in its three cases before and reads 2.000 in all three now, with a deferred
reply for every installed waiting request. Two cases still hold the outputs,
and the specification states both: a request flagged by two installs waits
one cycle (design review V3), and a request whose log entry was taken again by
64 later flagging installs, or whose last install holds another key, looks
its key up again (V5). The RTL passes every bench run and `waiting_random`
and `random` seeds 1 to 30 in the four-state simulator, and the messages
model checks the new rule within the team's five minutes, with a learn queue
of one entry. The design is **not signed off**.

- The slice is **signed off**: its whole sign-off run of commit c2683cc ends
  SIGNOFF PASS (setup +3.5 ps at SS, hold +10.1 ps at FF, power 121.7 mW and
  static drop 0.25% with the SRAM power counted, both estimates)
  ([runs/signoff/agw_slice.txt](runs/signoff/agw_slice.txt)). Since this
  round it takes a hold ECO at 10 ps on sign-off's kind of parasitics and then
  its VT ECO, for the hold that flat timing read inside slices 2 and 3.
- The request partition is **not signed off**: its whole sign-off run of
  commit fa013c3, on its layout of commit c2683cc at the specification's 64%
  starting utilization, ends SIGNOFF OPEN on two listed items
  ([runs/signoff/agw_req.txt](runs/signoff/agw_req.txt)). Its die is 282.6 by
  114.8 um (32,426 um2) against the area goal of 31,500 um2, since at the
  66.5% that met the goal its layout did not close, and four scan enable pins
  of the deferred reply queue reach 0.386 ns of slew against 0.32 ns (a round
  of slew repair on the routed layout left 17 pins over and was taken back).
  Everything else passes: setup +23.2 ps at SS, hold +4.4 ps at FF, the worst
  clock pin at 47.2 ps at TT, power 68.1 mW and static drop 0.32% (estimates),
  and the mutation check with the bench's new cases for the install log. The
  layout tool's own timing reads +26.3 ps and +6.9 ps.
- The top of commit c2683cc is laid out on these partitions' views, with the
  install log's SRAM below the request partition. Its whole sign-off run did
  **not complete**: the machine's memory limit stopped it twice while the
  request partition's whole run ran beside it. Its slack, electrical, clock
  and drop checks were run on their own on the same layout
  ([runs/install_log.rst](runs/install_log.rst)). Hold now passes at every
  corner (it missed by 9.8 ps at TT and FF on the learn port's inputs), the
  clock checks pass, port skew included, and the electrical check passes.
  Setup misses by 62.4 ps at SS on 95 endpoints, the reset's path across the
  die to slice 3 the worst (-37.2 ps on 4 endpoints before), and the static
  drop reads 11.86% on VDD and 12.09% on VSS against 1.7% (12.91% and 13.64%
  before, with M8 now at half pitch over the request partition), fed at the
  22 bump sites (power about 579 mW with the SRAM power counted, an
  estimate). The
  flow's own router still marks 579 shorts where the flood ports' pins cross
  the notch's edge; sign-off's routing check passed on the top of commit
  f4fbbab and was not run on this layout.
- Flat timing across all levels of commit c2683cc reads parasitics
  extracted as sign-off extracts them, now read ahead of the constraints.
  The request partition's `trap_tdata` inputs now meet hold at FF (+26.0 ps,
  -0.8 ps before), and so does the inside of the slices, where it missed by
  4.2 ps. Open and listed: setup -86.6 ps at SS, hold -4.9 ps at FF at the
  scan outputs of slices 0 and 1 (which passed before), -0.8 ps at FF out of
  bus station 0's result station, the insertion at 755.6 ps at SS, and the
  tap spread at 18.2 ps at SS and 15.4 ps at TT against 15 ps (13.9 ps
  before). The H-tree's latest tap is 328.9 ps at SS in the tree's tap report,
  against the 329.4 ps asked for (330.9 ps before) and the limit of 300 ps.

Every known miss is listed in [signoff/pending](signoff/pending), with the
sign-off command's figure where it ran. Rows whose key has no colon belong
to the project's own checks, and a row excuses only the items its key names
(the keys are listed in the plan's Checks across the levels section). The
routed check also reads the figures at the start of its rows, such as
`markers=579 layer=M6` or `setup=-37.0ps`, and fails a miss beyond them.
The run records in [runs/](runs/README.rst) give the causes and the trials.

The figures below come from the layouts of commit c2683cc (the RTL of commit
6d467b3): the slice's whole
sign-off run of that commit, the request partition's of commit fa013c3 (its
bench list changed since), single sign-off checks of the top, the flat timing
check, the cell share check and the H-tree's tap report. Timing is at SS in
`func`. Power and static drop rest on the specification's SRAM power figures
and are estimates.

![routed top](doc/images/agw_top_routed.png)

## Targets

| Target | Limit | Measured | Judged by |
|---|---|---|---|
| clock | 0.833 ns at SS | slice +3.5 ps, request partition +23.2 ps, top -62.4 ps (sign-off, layouts of commit c2683cc); -86.6 ps flat | sign-off, and flat timing across the levels; partitions closed, top open |
| request interval | 2 cycles | 2.000 with outputs owed after stalls of 1, 2 and 100 cycles of either stream and with learn records at full rate, 2.002 after 1,500 cycles of mixed traffic, each over 1,000 intervals; 2.000 with every request's key, one in eight or no request's key installed while it waits behind a 100-cycle flood stall, over 500 intervals. A request flagged by two installs waits one cycle, and one that looks its key up again holds the outputs for a lookup round trip | bench `rate` and `rate_installs` |
| update interval | 4 cycles | 4.00, and 3.99 beside requests at full rate | bench `workload` and `rate` |
| reply latency | 20 cycles | 19 (ARP, NA and configuration read) | bench `latency` |
| cells | slice 110,000, request partition 100,000, top 60,000 (ceilings) | 19,001, 55,422, 15,166 | sign-off size, synthesis for the top |
| die area (goal) | slice 60,500 um2, request partition 31,500 um2, top 694,500 um2 | 60,457, 32,426 (over, listed), 694,430 um2 | sign-off goals |
| scan chains | 400 flops | longest 277 slice, 352 request partition, 350 top | floorplan check, scan shift |
| starting utilization | 62% slice, 64% request partition | 62.0%, 63.9% | floorplan check |
| channels | 12 um | 11.97 um | floorplan check |
| routing layers | slice M5, request partition M6, top M7 | all route on their layers; the flow's router leaves no marker at the slice and the request partition, and 579 at the top's flood pins; sign-off's routing check passes at every level | routed check and sign-off |
| static drop | 0.8% partition, 1.7% top | slice 0.25%, request partition 0.32%, top 11.86% VDD and 12.09% VSS (open), with the SRAM power counted (estimates), the top fed at its bump sites | sign-off ir |
| tap spread, insertion, skew | 15 ps, 650 ps, 120 ps | 18.2 ps, 755.6 ps, 115.1 ps at SS flat on sign-off's kind of parasitics (tap spread open at SS and TT, insertion at SS; skew passes at every corner); latest H-tree tap 328.9 ps against 300 ps | flat timing check and the tree's tap report; open |
| hold at partition ports and stations | met at SS and FF | at FF the scan outputs of slices 0 and 1 -4.4 and -4.9 ps, bus station 0's result station -0.8 ps; the request partition's `trap_tdata` inputs +26.0 ps, every other port and station passes, and all at SS | flat timing check; open |
| hold buffers | under 7% of cell area | 5.59% slice, 5.91% request partition, 2.53% top | cell share check |
| SLVT | at most 35% of cells | 28.4% slice, 9.9% request partition, 11.3% top | cell share check |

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
