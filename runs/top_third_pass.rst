Top with the bus stations in the band above the slices
=======================================================

The top of commit 3f62255 was first routed again in the build with the flow
of commit 62b90ee, whose H-tree reaches the slices' clock pins. Its slice
taps routed, but the stations were still unfenced, since the scan swap made
every flop anew outside its fence group, and setup, hold and the hold-buffer
share stayed far off. Fenced in the channels, as first planned, the stations
had not routed (``top_second_pass.rst``).

The slices are 214.1 um tall in squares of 294.6 um, so a band about 73 um
tall lies between their north edges, where all their pins are, and the bar's
upper edge. The stations now stand there in fences of 24 um by 23 um, placed
by distance. Each slice's crossbar register and command station split the
way from the dispatch to the far end of the slice's command pins into three
equal hops, and its result station splits the way from the far end of its
result pins to the response merge into two. Each crossbar register joins its
station's clock cluster, and the scan swap keeps every flop in its group.

.. list-table:: Fence places (x of the centre, um)
   :header-rows: 1

   * - Slice
     - Crossbar
     - Command station
     - Result station
   * - 0
     - 173.6
     - 114.6
     - 205.3
   * - 1
     - 330.7
     - 428.8
     - 478.8
   * - 2
     - 428.8
     - 625.1
     - 626.0
   * - 3
     - 527.0
     - 821.3
     - 773.2

Results
-------

Both runs use the routed partitions of commit 3f62255. The band run is the
build of commit f7f68a9. Timing is at SS on extracted wires at the flow's
final stage, hold at SS and FF together.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stations unfenced (flow of 62b90ee)
     - Stations in the band (f7f68a9)
   * - setup WNS after repair at global route
     - -101.0 ps
     - -103.3 ps
   * - setup TNS after repair at global route
     - -12,979 ps
     - -5,825 ps
   * - hold after repair at global route
     - -19.0 ps
     - +5.1 ps
   * - setup WNS, TNS at the final stage
     - -112.1 ps, -17,962 ps
     - -98.6 ps, -5,588 ps
   * - hold at the final stage
     - -32.9 ps
     - -4.8 ps
   * - router violations
     - 579
     - 579
   * - hold buffers (cell share check)
     - 23.27% (15,455)
     - 9.23% (5,616)
   * - standard-cell area without fill and taps
     - 5,673.8 um2
     - 4,932.1 um2

The worst setup paths left at the top start or end inside the request
partition: its flood outputs (``u_req/flood_tdata[136]`` to the port,
-96.7 ps) and ``flood_tready`` into its flood stage's clock gate (-98.6 ps).
The only failing path of the top's own logic runs from the operation
queue's ``update_valid`` to ``g_crossbar[3].crossbar_data[97]`` (-68.5 ps),
where the last 300 um are four BUFx2 stages with 130 to 160 ps slews. The
route ECO stage did not repair it, because it left a layout whose setup
missed by more than 60 ps untouched, and the request partition's paths set
that figure. Since commit b954b74 the stage repairs hold whatever the setup
miss; a scratch route of this top from its routed layout then met hold at
the final stage (+5.3 ps against -4.8 ps), with setup unchanged (-98.6 ps,
TNS -5,605 ps) and the same 579 router violations. The build was not routed
again with it.

Flat timing
-----------

Flat timing of the three levels (the flat timing check, all levels' final
netlists and SPEF, 5% OCV) on the band layout, against the layouts of
commit 3f62255 with the stations outside their fences:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Before
     - Band
   * - setup WNS at SS
     - 0
     - -216.8 ps
     - -210.4 ps
   * - setup TNS at SS
     - 0
     - -56,836 ps
     - -9,649 ps
   * - hold WNS at FF
     - 0
     - -29.5 ps
     - -4.8 ps
   * - tap spread at SS, TT, FF
     - 15 ps
     - 25.6, 23.3, 22.2 ps
     - 10.6, 9.1, 8.2 ps
   * - insertion at SS, TT, FF
     - 650 ps
     - 841.9, 646.7, 536.7 ps
     - 725.6, 557.1, 465.3 ps
   * - skew at SS, TT, FF
     - 120 ps
     - 227.0, 168.2, 137.7 ps
     - 102.0, 75.6, 67.0 ps

The setup misses are now all inside the request partition but one (the
crossbar path above): its header buffer's read data into the header
registers (-210.4 ps) and its flood stage. The net from
``u_header.g_macro[0].u_sram.u_macro/rd_out[204]`` to its register is not
buffered, and the extracted SPEF gives it 17.5 kOhm and 82 fF, so the wire
alone takes 636 ps. The four header macros stand in one row with their pins
on their west edges, and this register sits at x 196.8 um, east of the row,
so the net runs from macro 0's west edge over the other three macros, where
no buffer can stand. The one hold miss is a scan input of station 1's
command station (``out_key[116]``/SI, -4.8 ps at FF), the same path as at
the flow's final stage: a chain hop from crossbar 2's register, whose fence
stands right below station 1's command fence but is clocked by station 2's
cluster. The latest register flat is a slice register at
725.6 ps at SS, of which 310.9 ps is the H-tree to the slice's first buffer.

Not done
--------

The partitions were not laid out again: their stages from the clock tree on
have changed inputs since commit 3f62255 (the route ECO and clock tree
scripts), so a clean build will lay them out anew and may differ from the
figures above. The H-tree's latest tap stays at 327.5 ps at SS against
300 ps, and the insertion at SS above 650 ps.
