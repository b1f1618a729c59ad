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

The RTL of every level is written. After its freeze, a fault of the request
partition was mended (commit 0055b53): once outputs were owed after a stall
of either output stream, requests were taken one in 5.2 cycles for as long
as the stream lasted. The header is now read once for each request, for the
head of the ring of tags, and the pending-resolve queue takes a miss from
that read when its flood leaves, so a miss whose key is installed while it
waits behind owed outputs gets no deferred reply (the interface
specification's Order and outcomes section, the design review's T1 to T6,
[runs/egress_rate.rst](runs/egress_rate.rst)). The bench's new run `rate`
holds the request interval at 2.000 cycles with outputs owed after every
stall. The RTL passes every bench run in Verilator and in the four-state
simulator, and sign-off's lock, design, bench, coverage and mutant checks
at every level. Every level has been taken through routing to a GDS, the
top on the views of the routed partitions with its scripted H-tree. The
design is **not signed off**.

- The slice is **signed off**: its whole sign-off run of commit 5538232
  ends SIGNOFF PASS (setup +3.5 ps at SS, hold +0.1 ps at FF, power
  121.7 mW and static drop 0.25% with the SRAM power counted, both
  estimates). Its layout is that of commit bd925b5
  ([runs/signoff/agw_slice.txt](runs/signoff/agw_slice.txt)).
- The request partition was laid out again with its header macros facing
  east and its flood pins on M6 alone (commit fde69a5,
  [runs/req_pin_edges.rst](runs/req_pin_edges.rst)). It routes clean: the
  router leaves no marker (it left 163), and sign-off's routing, LVS and DRC
  checks pass (they found 70 shorts). Its whole sign-off run of commit
  5538232 ends **SIGNOFF OPEN**
  ([runs/signoff/agw_req.txt](runs/signoff/agw_req.txt)) on three listed
  items: setup -0.3 ps at SS on one endpoint (`reply_tready` into the reply
  stage's clock gate) and hold -0.5 ps at FF on one, 43 pins over the slew
  limit at SS (the worst 382.6 ps against 320 ps; 111 before), and a clock
  slew of 82.2 ps at TT against 60 ps at six of the flood stage's registers.
  The flood outputs pass, power is 64.2 mW and the static drop 0.30%
  (estimates). An earlier whole run of the same layout ended FAIL on that
  clock slew, which had no pending row yet. The layout tool's own timing
  reads +14.9 ps and +2.2 ps.
- The top of commit 5538232 is laid out on these partitions' views, which
  are now timed on parasitics extracted as sign-off extracts them (commit
  5538232). Its whole sign-off run ends **SIGNOFF OPEN**
  ([runs/signoff/agw_top.txt](runs/signoff/agw_top.txt)): DRC, LVS,
  routing, electrical and hold pass, the levels check is open because the
  request partition's run is, and three listed items are open. Setup is -53.8 ps at SS on 114 endpoints (the
  `learn_valid` input into the learn port's clock gate; -60.4 ps before),
  port skew 43.3 ps against 41.65 ps at two of 241 port registers, and the
  static drop 13.73% on VDD and 13.36% on VSS against 1.7% with the supply
  fed only at the 22 bump sites. Power is 569.9 mW with the SRAM power
  counted (an estimate). At 130 um a pad meets one or two M9 straps, so
  each site's current runs along thin M9, and the request partition lies
  above the last row of sites: the grid or the bump array must change
  before the drop can close. The H-tree's latest tap is 335.1 ps against
  300 ps. The flow's own router still marks 579 shorts where the flood
  ports' pins cross the notch's edge; sign-off's routing check passes.
- Flat timing across all levels of commit 5538232 reads parasitics
  extracted as sign-off extracts them. Skew now passes at every corner
  (87.5 ps at SS, it was 127.4 ps) and the request partition's trap and
  ready ports meet hold (they missed by 51.8 ps at FF). Setup is -69.3 ps
  at SS (the `learn_valid` input into the learn port's clock gate), hold
  -22.5 ps at FF at the slices' scan outputs and -3.7 ps at FF out of two
  bus stations, the tap spread 17.0 ps at SS (15.2 ps at FF, 15.8 ps at TT)
  and the insertion 756.4 ps at SS, all open. The partitions' views hold
  their own clock trees at nominal delay, which flat timing derates by 5%
  (the plan's Hand-off section).

Every known miss is listed in [signoff/pending](signoff/pending), with the
sign-off command's figure where it ran. Rows whose key has no colon belong
to the project's own checks, and a row excuses only the items its key names
(the keys are listed in the plan's Checks across the levels section). The
routed check also reads the figures at the start of its rows, such as
`markers=579 layer=M6` or `setup=-52.1ps`, and fails a miss beyond them.
The run records in [runs/](runs/README.rst) give the causes and the trials.

The figures below come from the layouts of commit 5538232 (the request
partition's floorplan and pins of commit fde69a5, the views of commit
5538232, the slice's layout of commit bd925b5): the whole sign-off runs of
all three levels, the flat timing check, the cell share check and the
H-tree's tap report. Timing is at SS in `func`. Power and static drop rest
on the specification's SRAM power figures and are estimates. Those layouts'
GDS files were streamed with a timestamp; commit e45e79a streams
without one, so that a layout streamed again keeps its bytes.

![routed top](doc/images/agw_top_routed.png)

## Targets

| Target | Limit | Measured | Judged by |
|---|---|---|---|
| clock | 0.833 ns at SS | slice +3.5 ps, request partition -0.3 ps, top -53.8 ps (sign-off, layouts of commit 5538232); -69.3 ps flat | sign-off, and flat timing across the levels; slice closed, others open |
| request interval | 2 cycles | 2.000 with outputs owed after stalls of 1, 2 and 100 cycles of either stream and with learn records at full rate, 2.002 after 1,500 cycles of mixed traffic, each over 1,000 intervals | bench `rate` |
| update interval | 4 cycles | 4.00, and 3.99 beside requests at full rate | bench `workload` and `rate` |
| reply latency | 20 cycles | 19 (ARP, NA and configuration read) | bench `latency` |
| cells | slice 110,000, request partition 100,000, top 60,000 (ceilings) | 19,001, 47,517, 15,157 | sign-off size, synthesis for the top |
| die area (goal) | slice 60,500 um2, request partition 31,500 um2, top 694,500 um2 | 60,457, 30,443, 694,430 um2 | sign-off goals |
| scan chains | 400 flops | longest 277 slice, 331 request partition, 350 top | floorplan check, scan shift |
| starting utilization | 62% slice, 64% request partition | 62.0%, 63.8% | floorplan check |
| channels | 12 um | 11.97 um | floorplan check |
| routing layers | slice M5, request partition M6, top M7 | all route on their layers; the flow's router leaves no marker at the slice and the request partition, and 579 at the top's flood pins; sign-off's routing check passes at every level | routed check and sign-off |
| static drop | 0.8% partition, 1.7% top | slice 0.25%, request partition 0.30%, top 13.73% VDD and 13.36% VSS (open), with the SRAM power counted (estimates), the top fed at its bump sites | sign-off ir |
| tap spread, insertion, skew | 15 ps, 650 ps, 120 ps | 17.0 ps, 756.4 ps, 87.5 ps at SS flat on sign-off's kind of parasitics (skew passes at every corner, insertion at TT and FF, the tap spread at none); latest H-tree tap 335.1 ps against 300 ps | flat timing check and the tree's tap report; tap spread and insertion open |
| hold at partition ports and stations | met at SS and FF | at FF the slices' scan outputs -22.5 ps and two stations -3.7 and -0.3 ps; every other port and station passes, and all at SS | flat timing check; open |
| hold buffers | under 7% of cell area | 5.32% slice, 4.33% request partition, 3.75% top | cell share check |
| SLVT | at most 35% of cells | 28.5% slice, 7.7% request partition, 10.5% top | cell share check |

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
