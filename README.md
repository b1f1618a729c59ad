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

- The slice is **signed off**: its whole sign-off run of commit 311d184
  ends SIGNOFF PASS (setup +3.5 ps at SS, hold +0.1 ps at FF, power
  121.7 mW and static drop 0.25% with the SRAM power counted, both
  estimates). Its layout is that of commit bd925b5.
- The request partition was laid out anew on the changed RTL. Its whole
  sign-off run of commit 311d184 ends SIGNOFF FAIL on routing, LVS and
  DRC, whose rows were added to the pending list after the run had started;
  a follow-up run of those checks and of slack and electrical, with the rows
  in place, ends SIGNOFF PARTIAL with all five open
  ([runs/signoff/agw_req.txt](runs/signoff/agw_req.txt)). Setup is now
  -12.5 ps at SS on two endpoints (it was -151.6 ps on 385), the flood
  outputs and hold pass, and 111 pins are over the slew limit at SS (162
  before). Its routing is worse than before: the flow's router leaves 163
  markers, 142 of them in the 20 um channel between the west edge and
  header macro 0, whose 512 data pins face that edge, and sign-off finds
  186 rule markers and 70 shorts there (51 shorted nets in LVS, 4 M4.S.2
  markers in DRC). All are listed, and the layout is not fit to hand off
  until that channel routes.
- The top of commit 311d184 is laid out on these partitions' views, with
  its supply pins at the leaf's bump sites (130 um pitch, 11 VDD and 11 VSS)
  and a new hold ECO on parasitics extracted as sign-off extracts them,
  which took its worst hold on those parasitics from -8.5 to +10.0 ps. Its
  whole sign-off run ends **SIGNOFF FAIL**
  ([runs/signoff/agw_top.txt](runs/signoff/agw_top.txt)) on three items:
  its DRC check finds two M4.S.2 markers that are the request partition's
  own, its drop is 13.97% on VDD and 13.59% on VSS against 1.7% with the
  supply fed only at the bump sites, and its levels check finds the request
  partition's whole run FAIL. The first two rows were added after the run
  had started, and no follow-up run of the top was made. Hold now passes in
  both modes (+1.5 ps), the flood outputs pass, and routing, LVS and every
  other check pass. Setup is -60.4 ps at SS (121 endpoints, the hub's
  operation queue into a station's crossbar, it was -118.4 ps), port skew
  43.6 ps against 41.65 ps (one station register), and the H-tree's latest
  tap 335.0 ps against 300 ps, all open. Power is 571.1 mW with the SRAM
  power counted (an estimate). At 130 um a pad meets one or two M9 straps,
  so each site's current runs along thin M9, and the request partition's
  upper half lies 75 um or more from the nearest row of sites: the grid or
  the bump array must change before the drop can close. The flow's own
  router still marks 579 shorts where the flood ports' pins cross the
  notch's edge; sign-off's routing check passes.
- Flat timing across all levels of commit 311d184 now reads parasitics
  extracted as sign-off extracts them. It gives setup -76.7 ps at SS (the
  request partition's flood stage to the top's flood outputs), hold -51.8 ps
  at FF at the request partition's trap ports from the top's inputs (-19.7
  ps at SS on `reply_tready`), a tap spread of 23.7 ps, a skew of 127.4 ps
  and an insertion of 786.3 ps at SS, all open. Skew and insertion pass at
  TT and FF.

Every known miss is listed in [signoff/pending](signoff/pending), with the
sign-off command's figure where it ran. Rows whose key has no colon belong
to the project's own checks, and a row excuses only the items its key names
(the keys are listed in the plan's Checks across the levels section). The
routed check also reads the figures at the start of its rows, such as
`markers=579 layer=M6` or `setup=-55.5ps`, and fails a miss beyond them.
The run records in [runs/](runs/README.rst) give the causes and the trials.

The figures below come from the layouts of commit 311d184: the whole
sign-off runs of all three levels, the flat timing check, the cell share
check and the H-tree's tap report. Timing is at SS in `func`. Power and
static drop rest on the specification's SRAM power figures and are
estimates.

![routed top](doc/images/agw_top_routed.png)

## Targets

| Target | Limit | Measured | Judged by |
|---|---|---|---|
| clock | 0.833 ns at SS | slice +3.5 ps, request partition -12.5 ps, top -60.4 ps (sign-off, commit 311d184); -76.7 ps flat | sign-off, and flat timing across the levels; slice closed, others open |
| request interval | 2 cycles | 2.000 with outputs owed after stalls of 1, 2 and 100 cycles of either stream and with learn records at full rate, 2.002 after 1,500 cycles of mixed traffic, each over 1,000 intervals | bench `rate` |
| update interval | 4 cycles | 4.00, and 3.99 beside requests at full rate | bench `workload` and `rate` |
| reply latency | 20 cycles | 19 (ARP, NA and configuration read) | bench `latency` |
| cells | slice 110,000, request partition 100,000, top 60,000 (ceilings) | 19,001, 47,517, 15,157 | sign-off size, synthesis for the top |
| die area (goal) | slice 60,500 um2, request partition 31,500 um2, top 694,500 um2 | 60,457, 30,443, 694,430 um2 | sign-off goals |
| scan chains | 400 flops | longest 277 slice, 331 request partition, 350 top | floorplan check, scan shift |
| starting utilization | 62% slice, 64% request partition | 62.0%, 63.8% | floorplan check |
| channels | 12 um | 11.97 um | floorplan check |
| routing layers | slice M5, request partition M6, top M7 | all route on their layers; the request partition leaves 163 router markers and 51 shorts (open), the top's flow router 579 at its flood pins; sign-off's routing check passes at the slice and the top | routed check and sign-off |
| static drop | 0.8% partition, 1.7% top | slice 0.25%, request partition 0.25%, top 13.97% VDD and 13.59% VSS (open), with the SRAM power counted (estimates), the top fed at its bump sites | sign-off ir |
| tap spread, insertion, skew | 15 ps, 650 ps, 120 ps | 23.7 ps, 786.3 ps, 127.4 ps at SS flat on sign-off's kind of parasitics (insertion and skew pass at TT and FF); latest H-tree tap 335.0 ps against 300 ps | flat timing check and the tree's tap report; all open at SS |
| hold at partition ports and stations | met at SS and FF | ports -51.8 ps at FF and -19.7 ps at SS (the request partition's trap and ready ports); stations pass | flat timing check; open |
| hold buffers | under 7% of cell area | 5.32% slice, 4.41% request partition, 2.59% top | cell share check |
| SLVT | at most 35% of cells | 28.5% slice, 8.0% request partition, 11.6% top | cell share check |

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
