The request partition's pin edges, and views on sign-off's parasitics
=====================================================================

The request partition of commit 311d184 left the router 163 markers and
sign-off 70 shorts (51 shorted nets in LVS), 142 of the markers in the
channel between the west edge and header macro 0. This record covers the
floorplan and pin changes that routed it clean (commit fde69a5), the views
written on sign-off's kind of parasitics (commit 5538232), and the top laid
out on them. The RTL and the synthesized netlist are those of commit
311d184 throughout.

Cause
-----

Header macro 0 faced west (orientation R0), so its 512 data pins and the
578 trap pins' wires shared the 15 um between the core's west edge and the
macro. Macros 1 to 3 faced channels between macros and routed. At the
other end of the partition, the PRQ's three macros stand on the south edge
and cover the east edge's lower 85 um up to M4. The flood pins lay on M4
and M6 along the whole east edge, so the wires of the M4 pins below the
macros' top ran down the 3 um strip east of the PRQ. The global router's
hot spot was there (139% of capacity near (275.9, 9.1) um), and rerouting
around it after the repair at global route stretched the flood stage's
nets.

Trials
------

Each was judged at global route and, where that looked sound, taken
through detailed routing, which now takes about five minutes.

.. list-table::
   :header-rows: 1

   * - Request partition
     - Setup after global route's repair (ps)
     - Overflow after repair
     - Detailed route
     - Final setup / hold (ps)
   * - commit 311d184: macros face west, flood pins on M4 and M6
     - -92.4
     - 870 gcell edges
     - 217 markers after 35 minutes, 163 after the route ECO
     - -52.9 / +4.8
   * - macros face east (MY), flood pins as before
     - -198.4
     - 295 gcell edges
     - 0 markers
     - -102.9 / +5.1
   * - macros face east, 10 um east strip (scratch, stopped)
     - -392.8
     - not read
     - 612 markers at the fifth pass
     -
   * - macros face east, flood pins on M6 alone (taken)
     - -87.8
     - 76 gcell edges
     - 0 markers
     - +14.9 / +2.2

With the mirrored macros alone the routes were clean, but the flood stage's
outputs ran across the die (flood_tdata[173]: an INVx2 into 61.8 fF), and
the route ECO left setup at -102.9 ps, just past the 100 ps up to which it
repairs setup. Raising that reach to 150 ps gave -103.5 ps, since the
crowded wires left the repair little to change; that change was not kept.
A wider east strip moved the hot spot to the PRQ's west side. With the
flood pins on M6 alone, at every second track and centred on the east
edge, their wires pass over the PRQ macros, and the global routes overflow
on 76 gcell edges.

Views
-----

The Liberty views were written on the layout tool's own extraction. Flat
timing on sign-off's kind of parasitics missed hold by 51.8 ps at FF at the
trap ports of the layouts of commit 311d184, where the top's sign-off
passed. Written on the same parasitics (``make signoff-rc``), the request
partition's FF view of that layout asks 170.5 ps of hold at
``trap_tdata[336]`` against 147.8 ps, and its ``flood_tuser[20]`` output
comes 18 to 36 ps later. The slice's views moved by 6 to 10 ps. The views
still hold the partition's clock tree at nominal delay, while flat timing
derates it late by 5%.

A sign-off ECO that was not taken
---------------------------------

Sign-off's slack and electrical checks of the taken layout found setup
-0.3 ps (one endpoint), hold -0.5 ps at FF (one endpoint) and 43 pins over
the slew limit at SS. The hold ECO stage was tried on the partition with a
slew repair (margin 10 ps) and a setup repair (margin 5 ps) ahead of the
hold repair, on sign-off's kind of parasitics. It resized 98 cells and added
40 buffers and 81 hold cells, and the router left no marker. Sign-off then
read setup -79.2 ps on 13 endpoints, two flood outputs missing by up to 20.2
ps and 47 pins over the slew limit, up to 713.8 ps: the ECO routes the nets
that it touched again, and nothing extracts them again before it ends.
The ECO was dropped, and the misses of the taken layout are listed.

The top's flood pins
--------------------

The router marks a short at each of the top's 579 flood pins, which are
centred on the notch's vertical edge. Pins moved in to end on the edge gave
an end-of-line marker and a 1 nm short at each pin (1,158 markers), and so
did pins 0.4 um long. The pins stay centred on the edge.

Sign-off
--------

Whole runs with ``--record`` on the layouts of commit 5538232
(``runs/signoff/``):

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Open items
   * - slice
     - SIGNOFF PASS
     -
   * - request partition
     - SIGNOFF OPEN
     - setup -0.3 ps (one endpoint), hold -0.5 ps at FF (one endpoint), 43
       slew pins at SS, clock slew 82.2 ps at TT against 60 ps
   * - top
     - SIGNOFF OPEN
     - setup -53.8 ps (114 endpoints), port skew 43.3 ps against 41.65 ps,
       static drop 13.73% and 13.36% against 1.7%, levels (the request
       partition's run is open)

The request partition's routing, LVS and DRC pass, and so do the top's.
A first whole run of the request partition ended FAIL on the clock slew,
which had no row; a first whole run of the top, started alongside both
partitions' runs, was stopped when the machine ran out of memory. Flat
timing on the same layouts: skew passes at every corner and the trap ports
meet hold; setup -69.3 ps, hold -22.5 ps at the slices' scan outputs and
-3.7 ps out of a station at FF, tap spread 17.0 ps and insertion 756.4 ps
at SS stay open. ``make handoff`` was not run on these layouts.
