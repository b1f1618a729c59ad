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

The RTL of every level is written. After its freeze, two faults of the
request partition were mended. Once outputs were owed after a stall, requests
were taken one in 5.2 cycles (commit 0055b53, which reads the header once for
each request, for the head of the ring of tags). That change left a miss
whose key was installed while it waited to leave with no deferred reply.
Since commit e396446 every install flags the waiting requests whose lookup
missed with the install's key signature, and a flagged request looks its key
up again before it leaves, so each such miss gets exactly one deferred reply
(the interface specification's Pending-resolve queue and Order and outcomes
sections, the design review's T6 and U1 to U11,
[runs/waiting_misses.rst](runs/waiting_misses.rst)). The bench's runs
`waiting` and `waiting_random` failed before that change and pass after it,
and `rate` still holds the request interval at 2.000 cycles with outputs
owed after every stall. The RTL passes every bench run in Verilator and in
the four-state simulator, and the messages model checks the new rule (its
three-tag run took 8.7 minutes beside sign-off runs, past the team's five).
A key installed and then deleted, replaced or overwritten again while its
request waits gives that request no deferred reply, and each second lookup
holds the outputs for a round trip; the specification states both. Every
level has been taken through routing to a GDS, the top on the views of the
routed partitions with its scripted H-tree. The design is **not signed
off**: both partitions are, the top is not.

- The slice is **signed off**: its whole sign-off run of commit d02ac5d
  ends SIGNOFF PASS (setup +3.5 ps at SS, hold +0.1 ps at FF, power
  121.7 mW and static drop 0.25% with the SRAM power counted, both
  estimates). Its layout is that of commit bd925b5
  ([runs/signoff/agw_slice.txt](runs/signoff/agw_slice.txt)).
- The request partition is **signed off**: its whole sign-off run of commit
  d02ac5d, on its new layout, ends SIGNOFF PASS
  ([runs/signoff/agw_req.txt](runs/signoff/agw_req.txt)): setup +13.0 ps at
  SS, hold +1.5 ps at FF, no pin over the slew limits and the worst clock pin
  at 56.6 ps at TT against 60 ps, power 66.0 mW and static drop 0.31%
  (estimates). Its die grew to 282.6 by 111.2 um for the flags, within the
  area goal. The layout tool's own timing reads +21.3 ps and +8.0 ps.
- The top of commit f4fbbab is laid out on these partitions' views. Its
  whole sign-off run ends **SIGNOFF OPEN**
  ([runs/signoff/agw_top.txt](runs/signoff/agw_top.txt)): DRC, LVS,
  routing, electrical and the levels check pass (both partitions' runs pass
  on the same GDS), and three listed items are open. Setup is -37.2 ps at
  SS on 4 endpoints (the `learn_valid` input into the learn port's clock
  gate; -53.8 ps on 114 before). Hold now misses by 9.8 ps at TT and FF on
  37 of the `learn_data` inputs into the learn port's record registers,
  whose clock comes 53 ps after the reference register's at FF; it passed
  before (+5.6 ps). The flow's hold ECO, timing SS and FF together on its
  own extraction of sign-off's kind, read these ends at +10 ps or more, and
  the cause of that difference was not settled. Port skew is 42.8 ps
  against 41.65 ps at two of 240 port registers, and the static drop 12.91%
  on VDD and 13.64% on VSS against 1.7% with the supply fed only at the 22
  bump sites (power 571.5 mW with the SRAM power counted, an estimate). At
  130 um a pad meets one or two M9 straps, so each site's current runs along
  thin M9: the grid or the bump array must change before the drop can
  close. The H-tree's latest tap is 330.9 ps against 300 ps (335.1 before,
  329.4 at commit 29df805, not met). The flow's own router still marks 579
  shorts where the flood ports' pins cross the notch's edge; sign-off's
  routing check passes.
- Flat timing across all levels of commit f4fbbab reads parasitics
  extracted as sign-off extracts them. Setup is -39.1 ps at SS (the
  `learn_valid` input into the learn port's clock gate; -69.3 ps before),
  hold -9.8 ps at SS at the learn port's record registers, -4.2 ps at FF
  inside slices 2 and 3 (where the slice alone passes) and -0.8 ps at FF at
  the request partition's `trap_tdata` inputs, and the insertion 734.9 ps at
  SS, all open. The slices' scan outputs now meet hold (they missed by
  22.5 ps), and the tap spread (13.9 ps at SS) and skew (90.6 ps at SS) pass
  at every corner.

Every known miss is listed in [signoff/pending](signoff/pending), with the
sign-off command's figure where it ran. Rows whose key has no colon belong
to the project's own checks, and a row excuses only the items its key names
(the keys are listed in the plan's Checks across the levels section). The
routed check also reads the figures at the start of its rows, such as
`markers=579 layer=M6` or `setup=-64.0ps`, and fails a miss beyond them.
The run records in [runs/](runs/README.rst) give the causes and the trials.

The figures below come from the layouts of commit f4fbbab (the request
partition's RTL of commit e396446 and flow of commit d60689a, the slice's
layout of commit bd925b5): the whole sign-off runs of all three levels, the
flat timing check, the cell share check and the H-tree's tap report. Timing
is at SS in `func`. Power and static drop rest on the specification's SRAM
power figures and are estimates.

![routed top](doc/images/agw_top_routed.png)

## Targets

| Target | Limit | Measured | Judged by |
|---|---|---|---|
| clock | 0.833 ns at SS | slice +3.5 ps, request partition +13.0 ps, top -37.2 ps (sign-off, layouts of commit f4fbbab); -39.1 ps flat | sign-off, and flat timing across the levels; partitions closed, top open |
| request interval | 2 cycles | 2.000 with outputs owed after stalls of 1, 2 and 100 cycles of either stream and with learn records at full rate, 2.002 after 1,500 cycles of mixed traffic, each over 1,000 intervals; a request whose key is installed while it waits to leave holds the outputs for a lookup round trip | bench `rate` |
| update interval | 4 cycles | 4.00, and 3.99 beside requests at full rate | bench `workload` and `rate` |
| reply latency | 20 cycles | 19 (ARP, NA and configuration read) | bench `latency` |
| cells | slice 110,000, request partition 100,000, top 60,000 (ceilings) | 19,001, 52,079, 15,157 | sign-off size, synthesis for the top |
| die area (goal) | slice 60,500 um2, request partition 31,500 um2, top 694,500 um2 | 60,457, 31,434, 694,430 um2 | sign-off goals |
| scan chains | 400 flops | longest 277 slice, 337 request partition, 350 top | floorplan check, scan shift |
| starting utilization | 62% slice, 64% request partition | 62.0%, 63.9% | floorplan check |
| channels | 12 um | 11.97 um | floorplan check |
| routing layers | slice M5, request partition M6, top M7 | all route on their layers; the flow's router leaves no marker at the slice and the request partition, and 579 at the top's flood pins; sign-off's routing check passes at every level | routed check and sign-off |
| static drop | 0.8% partition, 1.7% top | slice 0.25%, request partition 0.31%, top 12.91% VDD and 13.64% VSS (open), with the SRAM power counted (estimates), the top fed at its bump sites | sign-off ir |
| tap spread, insertion, skew | 15 ps, 650 ps, 120 ps | 13.9 ps, 734.9 ps, 90.6 ps at SS flat on sign-off's kind of parasitics (tap spread and skew pass at every corner, insertion at TT and FF); latest H-tree tap 330.9 ps against 300 ps | flat timing check and the tree's tap report; insertion open |
| hold at partition ports and stations | met at SS and FF | at FF the request partition's `trap_tdata` inputs -0.8 ps; every other port and every station passes, and all at SS | flat timing check; open |
| hold buffers | under 7% of cell area | 5.32% slice, 5.45% request partition, 1.67% top | cell share check |
| SLVT | at most 35% of cells | 28.5% slice, 9.2% request partition, 11.4% top | cell share check |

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
