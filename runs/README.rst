Runs
====

One row for each run that reached a stage worth recording. Timing is at SS
in ``func`` with placement parasitics and an ideal clock unless the stage
says otherwise; hold is at SS. Overflow and DRC counts are blank until a run
reaches global and detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - first placement, four ways
     - 8f249c9
     - agw_slice
     - detailed placement
     - +17.0
     - 0
     - +18.1
     -
     -
     - 3,138
   * - first placement, four ways, 400-flop chain limit lifted
     - 8f249c9
     - agw_req
     - detailed placement (trial)
     - -8.0
     - -18.3
     -
     -
     -
     -
   * - first placement, four ways, 400-flop chain limit lifted
     - 8f249c9
     - agw_top
     - detailed placement (trial)
     - -183.4
     - -1,702
     -
     -
     -
     -
   * - six ways, full adders barred
     - fc24b30
     - agw_slice
     - detailed placement
     - +56.1
     - 0
     - +23.5
     -
     -
     -
   * - six ways, full adders barred
     - fc24b30
     - agw_req
     - detailed placement
     - -2.5
     - -5.6
     - +21.2
     -
     -
     -
   * - six ways, full adders barred
     - fc24b30
     - agw_top
     - detailed placement
     - +25.3
     - 0
     - +23.6
     -
     -
     -
   * - CI flow, finished request partition
     - 0fab276
     - agw_slice
     - detailed placement
     - +56.1
     - 0
     - +23.5
     -
     -
     - 4,178
   * - CI flow, finished request partition
     - 0fab276
     - agw_req
     - detailed placement
     - +7.5
     - 0
     - +22.2
     -
     -
     - 10,526
   * - CI flow, finished request partition
     - 0fab276
     - agw_top
     - detailed placement
     - +10.5
     - 0
     - +24.1
     -
     -
     - 4,481
   * - CI flow, request partition timing changes
     - 02d25cf
     - agw_req
     - detailed placement
     - +31.2
     - 0
     - +21.5
     -
     -
     - 10,529
   * - CI flow, request partition timing changes
     - 02d25cf
     - agw_top
     - detailed placement
     - +32.4
     - 0
     - +23.9
     -
     -
     - 4,447
   * - first route, M1 to M5
     - 08c8233
     - agw_slice
     - detailed route (stopped)
     - -170.8 (global route)
     -
     - -12.9 (global route)
     - 49.9% of the die
     - 302,333
     -

   * - first pass to GDS, extracted wires
     - 543e464
     - agw_slice
     - final (router stopped after its first pass)
     - -80.6
     - -11,607
     - -23.2
     - 491,722 tracks
     - 302,333
     - 4,967
   * - first pass to GDS, macro row, extracted wires
     - 543e464
     - agw_req
     - final
     - -164.4
     - -3,397
     - +2.8
     - 124,881 tracks
     - 10,701
     - 12,047
   * - first pass to GDS on the routed views, extracted wires
     - 543e464
     - agw_top
     - final
     - -693.4
     - -342,052
     - -193.0
     - 262,766 tracks
     - 620
     - 7,085
   * - halves floorplan, route ECO, extracted wires
     - 3f62255
     - agw_slice
     - final
     - +8.5
     - 0
     - +8.1
     - 416 tracks
     - 213
     - 5,595
   * - header buffer in a row, extracted wires
     - 3f62255
     - agw_req
     - final
     - -215.5
     - -3,452
     - +5.4
     -
     - 22
     -
   * - on the views of commit 3f62255, extracted wires
     - 3f62255
     - agw_top
     - final
     - -188.9
     - -42,068
     - -29.5
     -
     - 583
     - 5,874
   * - on the views of commit 3f62255, H-tree reaching the slice pins, extracted wires, hold at SS and FF together
     - 62b90ee
     - agw_top
     - final
     - -112.1
     - -17,962
     - -32.9
     - 4 tracks
     - 579
     - 5,674
   * - stations fenced in the band above the slices, extracted wires, hold at SS and FF together
     - f7f68a9
     - agw_top
     - final
     - -98.6
     - -5,588
     - -4.8
     - 9 tracks
     - 579
     - 4,932
   * - lower band's macro clocks in row pockets, routed-timing ECO, extracted wires, hold at SS and FF together
     - d84eca2
     - agw_slice
     - final
     - +18.2
     - 0
     - +7.8
     - 1,297 tracks
     - 0
     - 4,993
   * - the same flow, committed floorplan
     - d84eca2
     - agw_req
     - final
     - -215.5
     - -3,452
     - +5.4
     - 573 tracks
     - 22
     - 12,126
   * - the same flow, on those partitions
     - d84eca2
     - agw_top
     - final
     - -139.1
     - -23,776
     - +4.2
     - 5 tracks
     - 579
     - 4,985
   * - PRQ after the header buffer, 14.3 um east strip (scratch)
     - e2cd2c0
     - agw_req
     - global route, repaired (trial)
     - -514.9
     - -68,950
     - -0.5
     -
     -
     -
   * - as above, header read registers fenced below their macros (scratch)
     - e2cd2c0
     - agw_req
     - global route, repaired (trial)
     - -741.3
     - -251,471
     - -64.3
     -
     -
     -
   * - SRAM edge vias out at the pdn stage, route ECO window 100 ps (working tree on commit 68c2866, not taken)
     - 68c2866
     - agw_slice
     - final
     - -1.2
     - -1
     - +7.4
     -
     - 0
     -
   * - SRAM edge vias out after routing
     - fc563fd
     - agw_slice
     - final
     - +18.2
     - 0
     - +7.8
     - 1,297 tracks
     - 0
     - 4,993
   * - reset register on the hub tree, learn port leaves padded three rounds, M8 and M9 at 10.8 um (scratch build on the partitions of commit 3631ed2, not taken)
     - b88ce33
     - agw_top
     - final
     - -117.8
     - -13,206
     - +5.7
     -
     - 579
     -
   * - as above, one round of padding
     - fc563fd
     - agw_top
     - final
     - -109.7
     - -15,703
     - +4.9
     - 9 tracks
     - 579
     - 4,985
   * - beat data chosen by the waiting beat (RTL, commit 828f337, reverted), one round of repair
     - 828f337
     - agw_req
     - global route, repaired; detailed routing stopped at 5,523 violations
     - -169.7
     - -3,235
     - +3.3
     - 18 edges short
     -
     -
   * - two rounds of repair at global route
     - ed5556d
     - agw_slice
     - final
     - +29.2
     - 0
     - +7.5
     - 1,297 tracks
     - 0
     - 5,078
   * - built again, one round of repair (the layout of commit d84eca2)
     - caa8a63
     - agw_req
     - final
     - -215.5
     - -3,452
     - +5.4
     -
     - 22
     - 12,126
   * - M7 at 5.4 um over the request partition, two rounds of repair
     - caa8a63
     - agw_top
     - final
     - -143.8
     - -27,030
     - +2.8
     - 20 tracks
     - 579
     - 5,039
   * - no hold padding, delay cells for hold, threshold-voltage ECO
     - bd925b5
     - agw_slice
     - final
     - +26.2
     - 0
     - +5.7
     -
     - 0
     - 4,553
   * - no hold padding, delay cells for hold
     - bd925b5
     - agw_req
     - final
     - -154.3
     - -20,672
     - +3.0
     -
     - 0
     - 11,422
   * - on the partitions of commit bd925b5
     - bd925b5
     - agw_top
     - final
     - -166.9
     - -37,863
     - +2.5
     -
     - 579
     - 4,603
   * - scan enable's hold in the route ECO
     - f377843
     - agw_req
     - final
     - -154.3
     - -20,672
     - +5.6
     -
     - 0
     - 11,422
   * - on the partitions of commit f377843
     - f377843
     - agw_top
     - final
     - -132.3
     - -14,906
     - +1.1
     -
     - 579
     - 4,592
   * - hold ECO on sign-off's kind of parasitics (scratch, on the top of commit f377843)
     - 5eb6ec5
     - agw_top
     - hold ECO, sign-off's parasitics
     - -141.3
     -
     - +10.1
     -
     - 579
     - -
   * - one header read per request, its first layout
     - 311d184
     - agw_req
     - final
     - -52.9
     - -99
     - +4.8
     -
     - 163
     - 11,546
   * - on the partitions of commit 311d184, supply pins at the bumps, hold ECO
     - 311d184
     - agw_top
     - final
     - -55.5
     - -6,039
     - +8.5
     -
     - 579
     - 4,572
   * - hold repair first at global route (scratch, not taken)
     - e57684d
     - agw_req
     - final
     - -258.0
     - -21,300
     - +2.6
     -
     - 2,927
     - -
   * - global route's setup repair without buffer removal (scratch, not taken)
     - e57684d
     - agw_req
     - global route, repaired
     - -303.1
     - -37,411
     - +6.3
     -
     -
     - -
   * - a slew and hold round after global route's repair (scratch, stopped)
     - f377843
     - agw_req
     - route ECO, extracted wires
     - -333.4
     -
     - -13.3
     -
     - 145
     - -

   * - header macros facing east, flood pins on M4 and M6
     - fde69a5 (trial)
     - agw_req
     - final, the flow's extraction
     - -102.9
     - -2,755
     - +5.1
     - 295 gcell edges
     - 0
     - -
   * - header macros facing east, 10 um east strip (scratch, stopped)
     - fde69a5 (trial)
     - agw_req
     - global route, repaired
     - -392.8
     - -14,234
     - +2.7
     -
     - 612 at the fifth pass
     - -
   * - header macros facing east, flood pins on M6 alone
     - fde69a5
     - agw_req
     - final, the flow's extraction
     - +14.9
     - 0
     - +2.2
     - 76 gcell edges
     - 0
     - -
   * - top on views timed on sign-off's kind of parasitics
     - 5538232
     - agw_top
     - final, the flow's extraction
     - -52.1
     - -4,762
     - +8.7
     -
     - 579
     - -
   * - misses that wait to leave: signature compared in the install's result cycle (scratch)
     - e396446 (trial)
     - agw_req
     - global route, repaired
     - -278.5
     - -24,245
     - -16.0
     - 639 gcell edges
     - -
     - -
   * - misses that wait to leave: signature registered beside the compares
     - e396446
     - agw_req
     - final, the flow's extraction
     - +21.3
     - 0
     - +8.0
     - 192 gcell edges
     - 0
     - 23,029
   * - slice rebuilt with leaf copies and the 8 ps routed hold margin (not taken)
     - d60689a (trial)
     - agw_slice
     - final, the flow's extraction
     - -40.3
     - -2,282
     - +8.1
     -
     - 0
     - -
   * - top on the views of the partitions of commit e396446
     - f4fbbab
     - agw_top
     - final, the flow's extraction
     - -64.0
     - -89.3
     - +8.5
     -
     - 579
     - -
   * - install log SRAM inside the request partition, 70% (scratch, stopped)
     - c356d84 (trial)
     - agw_req
     - global route, repaired
     - -604.8
     - -160,405
     - -49.0
     - 21,232 tracks
     - -
     - -
   * - install log SRAM at the top, request partition at 66.5% (scratch, stopped)
     - 1969ac5 (trial)
     - agw_req
     - route ECO, extracted wires
     - -173.5
     -
     - -21.8
     - 1,496 tracks
     - 861
     - -
   * - request partition at 64%
     - c2683cc
     - agw_req
     - final, the flow's extraction
     - +26.3
     - 0
     - +6.9
     - 140 tracks
     - 0
     - 23,824
   * - as above, a slew round after the route ECO (taken back)
     - 3aef820
     - agw_req
     - final, the flow's extraction
     - +7.7
     - 0
     - +1.5
     -
     - 0
     - -
   * - slice with its hold ECO and then its VT ECO
     - c2683cc
     - agw_slice
     - final, the flow's extraction
     - -2.0
     - -2.0
     - +6.0
     -
     - 0
     - 38,335
   * - top on the views of the partitions of commit c2683cc, learn port hold cells repaired again
     - c2683cc
     - agw_top
     - final, the flow's extraction
     - -37.0
     - -1,485
     - +2.5
     - 11 tracks
     - 579
     - -

Records
-------

- ``first_synthesis.rst``: the first synthesis at four ways, and why
  ``WAYS`` is six.
- ``placement_six_ways.rst``: the first placement at six ways, the full-adder
  ban and the scan pin moves.
- ``slice_route_m5.rst``: the first route of the slice, which fails on M1 to
  M5, and the trials that located the cause.
- ``first_full_pass.rst``: every level to GDS and a whole sign-off run at
  each, the request partition's macro row, and what keeps each level open.
- ``slice_halves.rst``: the slice's low and high halves in the two halves of
  the slice, its channels without rows, the width that the request
  partition needs, and the route ECO.
- ``top_second_pass.rst``: the top on the routed partitions of commit
  3f62255, the H-tree's slice taps, the flood ports and the station fences.
- ``top_third_pass.rst``: the bus stations fenced by distance in the band
  above the slices, and the flat timing of that top.
- ``slice_clock_pocket.rst``: the slice's lower-band macro clocks in row
  pockets, the route ECO's repair on extracted wires, the request
  partition's floorplan trials and the top's flood pins inside the die.
- ``edge_vias_top_clusters.rst``: the supply vias beside the SRAMs' pin
  edges, the top's reset register and learn port clocks, and its M8 and M9
  grid.
- ``repair_rounds.rst``: a second round of repair at global route, the
  request partition's beat select change that did not route and was
  reverted, and the top's M7 straps over the request partition.
- ``hold_padding.rst``: hold repair without padding and with the kit's delay
  cells, a request partition floorplan that did not route, and the slice's
  threshold-voltage ECO on parasitics extracted as sign-off extracts them.
- ``scan_enable_hold.rst``: hold on the scan enable's paths, which only
  shift mode times, repaired in the route ECO; the request partition's
  trials at global route; the whole sign-off runs of commit f377843.
- ``egress_rate.rst``: the request rate with outputs owed, the header read
  once for the head of the ring, and the first layout and sign-off of that
  RTL.
- ``top_bump_feed.rst``: the top fed from its bump sites, and trials of wider
  M8 and M9 straps in a scratch build (best 6.93%, not taken).
- ``waiting_misses.rst``: deferred replies for misses that wait to leave:
  the tests that failed before the mend, the signature's cost against the
  area goal, the layouts of the request partition and the top, and the
  three figures that the layouts of commit 5538232 made worse.
- ``req_pin_edges.rst``: the request partition's header macros facing east
  and its flood pins on M6, views written on sign-off's kind of parasitics,
  and a sign-off ECO that was not taken.
- ``install_log.rst``: the request rate with installs of the keys of waiting
  misses, the install log, its SRAM moved to the top, and the request
  partition's utilization against its area goal.
