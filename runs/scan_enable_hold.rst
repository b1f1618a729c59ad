The scan enable's hold, and the request partition's repair at global route
==========================================================================

Commit f377843, on the layout scripts of commit bd925b5. The build folder
was empty at the start, so every level was built again from commit e57684d
(whose layout scripts are those of bd925b5) before any change: every flow
figure came out as in the first build of that commit (slice +26.2 / +5.7 ps,
request partition -154.3 / +3.0 ps, top -166.9 / +2.5 ps in the flow's final
report), and the whole sign-off runs of the slice and the request partition
gave the figures of their earlier runs to the last digit. Trials ran in
scratch build folders on copies of that build; the one that was taken was
built again from the committed scripts, with the same figures.

The scan enable's hold
----------------------

The request partition's whole sign-off run of commit bd925b5 missed hold in
``shift`` by 32.1 ps at SS (21.9 at TT, 18.0 at FF) at one end: ``scan_en``
through its port buffer ``scan_en_port10839`` (BUFx2) to the SE pin of
``u_result.early_tag[1]``, whose clock arrives 52 ps after the one that the
port's input delay counts from. The flow's SDC holds ``scan_en`` at 0, so no
hold repair of the flow had timed that path; only ``shift`` does.

The route ECO now times hold once more with the enable free. The input
delays of ``scan_en`` (20 ps at least, from the mean register arrival) and
the hold uncertainty are the same in both modes' SDCs, so the figure is the
one that ``shift`` reads. On the request partition's routed layout this read
-34.0 ps against sign-off's -32.1 ps.

.. list-table::
   :header-rows: 1

   * - Repair of the scan enable's hold on the routed layout
     - Cells new or changed
     - Hold with the enable free (ps)
     - Router violations after
     - Taken
   * - slew repair and hold repair, the enable free for both
     - 324 (172 buffers and 141 resizes for 169 slews, 7 hold buffers)
     - +3.5
     - 653, most over the PRQ's macro 0, after two rounds of rerouting
     - no
   * - hold repair alone
     - 8 (4 hold buffers)
     - +5.6
     - 0
     - yes

The slice (+5.7 ps with the enable free) and the top (+1.1 ps) need no
repair there, and are unchanged by the step: the slice's final DEF, netlist
and slow-corner view are byte for byte those of commit bd925b5. The top was laid out
again on the request partition's new views; its flow figures are setup
-132.3 ps and hold +1.1 ps (from -166.9 ps and +2.5 ps).

The request partition's setup repair at global route
-----------------------------------------------------

At global route the request partition's setup repair takes its worst slack
from -156.6 ps to -16.2 ps on the routes' estimate and is then taken back as
a whole by the layout tool, since it cost hold slack: the hold repairs that
it runs after its moves start at -27.0 ps on a header SRAM's write-data pin
(``u_header.g_macro[1]`` ``wd_in[98]``) and end at -16.3 ps, against
-15.5 ps on the routes before the repair, so 0.7 ps of hold undid 140 ps of
setup. The layout keeps only the hold
repair that follows: -303.1 ps of setup on the repaired routes' estimate,
and -154.3 ps at the flow's final report once routed and extracted.

.. list-table::
   :header-rows: 1

   * - Trial (request partition, from the tree stage)
     - At global route, repaired (setup / hold, ps)
     - Final (setup / hold, ps)
     - Router violations
     - Taken
   * - as built
     - -303.1 / +6.3
     - -154.3 / +3.0
     - 0
     - start
   * - setup repair without buffer removal
     - -303.1 / +6.3 (the setup repair taken back again, for hold)
     - not run
     -
     - no
   * - hold repair before the setup repair
     - -211.9 / -6.9 (the repair kept, -10.0 ps before the routes were redone)
     - -258.0 / +2.6
     - 2,927
     - no
   * - as built, then a round of slew repair on the new routes
     - -204.9 / -47.4 (slew pins from 267 to 144)
     - not run
     -
     - no
   * - as above, with hold repair in that round
     - -256.1 / -49.2 (131 slew pins)
     - route ECO read -333.4 / -13.3 on extracted wires with 145 router
       violations; stopped
     -
     - no

With hold repaired first, the setup repair is kept, but once its nets are
routed again the flood stage's registers drive the flood outputs over long
detours: the worst path, ``u_flood_stage.tdata[53]`` to ``flood_tdata[53]``,
has 53.9 fF on the register's QN and 364 ps of slew. The register stands at
x = 196 um, and its port at x = 282.5 um beside PRQ macro 2, whose east
edge leaves a strip of 4 um to the die's edge, so the output buffer stands
30 um away at y = 53 um. Every incremental reroute in this partition moves
wires over the PRQ's macros (most of the router's violations lie over
macro 0), and
each trial that changes many nets there loses more than its repair gains.
The request partition's setup and slews stay with its floorplan: the flood
ports along the PRQ's east edge, and the logic's one free band south of the
header macros.

Sign-off of commit f377843
--------------------------

All three runs were made from the project's checkout, with the lock check
comparing the targets (PASS).

- Slice, whole run (of the same layout, rebuilt): SIGNOFF PASS, setup
  +3.5 ps at SS, hold +0.1 ps at FF. It was run twice: the top's levels
  check judges the GDS file that a slice run judged, and the first run's
  file had since been replaced by a copy from a scratch build, equal but
  for its header date (see below).
- Request partition, whole run: SIGNOFF OPEN. Hold now passes in both modes
  (+2.0 ps). Open: setup -151.6 ps at SS (385 ends), the flood outputs at
  -63.3 ps (21 ends, from 25), and 162 pins over the slew limit.
- Top, whole run: SIGNOFF FAIL on two items. The clocks check found port
  skew of 52.3 ps at SS (44.8 ps at TT) against 41.65 ps: 4 of 241 port
  registers, the worst ``u_hub.u_dispatch.g_crossbar[2].crossbar_data[14]``
  at 741.1 ps against a mean of 688.8 ps; no pending row listed it, and one
  does now. The levels check found no slice run that had judged the slice's
  GDS as it stood, so the power and drop checks counted the slices by their
  Liberty alone (70.8 mW; drop 1.11% on VDD and 1.23% on VSS). Slack is
  open: setup -118.4 ps at SS (292 ends; the hub's operation queue's
  ``update_valid`` into station 3's crossbar), -104.3 ps at the flood
  outputs through the request partition's view (75 ends), the request
  partition's own minimum period 88.0 ps over, and hold -35.2 ps at FF
  (124 ends) and -13.9 ps at TT (5 ends), the learn queue's
  ``head_record[40]`` into ``u_reset.station_reset[0]``'s scan input.
  There sign-off reads 114.0 ps of skew between the two clusters at FF and
  the flow's final timing 80.6 ps. Below its entry buffer the reset
  cluster's tree reads 32.5 ps slower in sign-off's parasitics than in the
  flow's, against 4.4 ps on the learn queue's side; most of it is the step
  through the first tree buffer (92 ps against 68 ps), behind the net from
  the cluster's last delay buffer to its three tree buffers (58.4 fF in
  sign-off's parasitics, 51.7 fF in the flow's). The flow's hold repair
  therefore saw +1.7 ps on that path.
  Routing, LVS, DRC, electrical and every other check pass. A run of the
  clocks, levels, power and drop checks alone, in a folder of its own,
  once the new pending row and the slice's second run were in place, ends
  SIGNOFF PARTIAL: clocks and levels open (listed), power 413.7 mW and a
  static drop of 1.43% on VDD and 1.46% on VSS, which pass.
- Flat timing of these layouts: setup -154.3 ps at SS (TNS -28,630.8 ps);
  hold +6.1 ps at SS and +1.7 ps at FF; tap spread 12.7 ps and skew
  109.0 ps at SS pass; insertion 703.7 ps at SS against 650 ps.
- The tree's tap report: latest tap 329.4 ps at SS against 300 ps, spread
  7.2 ps; its matching rule reads tap legs 2.1 um apart against its own
  2.0 um.
