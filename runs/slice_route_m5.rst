First route of the slice
========================

The six-way slice of commit 08c8233 was taken from its placed database
(+56.1 ps at SS) through the clock tree, global and detailed routing on M1
to M5, fill and GDS, and a whole sign-off run. It did not route.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Hold WNS (ps)
     - Other
   * - detailed placement
     - +56.1 / 0
     - +23.5
     - 64% utilization
   * - clock tree
     - +3.5 / 0
     - +8.0
     - 369 buffers, insertion 307 to 317 ps, skew 10 ps, clock slew 45 ps; SRAM clock pins 256 to 291 ps
   * - global route, after repair
     - -170.8
     - -12.9
     - 49.9% of the die over capacity, worst spot 1,652%
   * - detailed route
     - 
     - 
     - the router stopped after its first pass with 302,333 violations

Sign-off (``build/signoff/agw_slice``) ended SIGNOFF FAIL. ``routing``
found 3,842 of 39,592 signal nets open, ``lvs`` 181 shorts and 3,251 open
nets, ``drc`` M4.S.2 4,984 and V4.S.1-2-3 5,055 among seven rules, and the
timing checks could not read the extracted parasitics of the unrouted
layout (STA-1670). Lock, size, structure, placement, equiv, crossings,
design, grid, macros and rtl passed. The bench checks failed only because
the configuration lacked the learn queue's SRAM model, which has since been
added.

Cause
-----

Over the SRAMs only M5, which runs north and south, is free, so every
horizontal wire of the slice must use the 10.8 um spine between the macro
bands or the 21.6 um strip along the north edge, about 1,380 tracks in all.
About 1,100 nets cross the middle of the slice: the way select of the
result, the key and codeword broadcast to the six way columns, and the write
data. The lower band's write data and control pins also sit at the die's
bottom edge, which has no horizontal room.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Global route
     - Detailed route violations
   * - planned floorplan, M1 to M5
     - worst spot 1,549%, 50% of the die over capacity
     - 270,000 to 310,000
   * - spine kept free of cells, 10.8 um south strip, 32.4 um north strip, 62%
     - worst 520%, 46% over
     - 268,866
   * - the same at 50% utilization
     - worst 306%
     - 189,116
   * - planned floorplan, M1 to M6
     - overflow 2,593
     - 15,748
   * - M1 to M6, placement density 0.35
     - overflow 0
     - 11

The last trial timed at +67 ps setup at SS and +7.6 ps hold at FF, with
0.198% static drop, but it uses M6, which the specification gives to the
top over the slices, and its hold buffers (9.5% of cell area) and SLVT share
(38%) exceed the project's targets.

Floorplans at global route
--------------------------

Further floorplans were judged at global route, each from the same slice
netlist, in a scratch copy of the flow. Overflow is counted in tracks after
the first route and after repair.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Placement density
     - Overflow, first and after repair
     - Worst spot
     - Detailed route
   * - planned, upright macros
     - 0.45
     - 290,148
     - 1,169%
     - not run
   * - upright macros in three bands of two ways
     - 0.45
     - 256,712
     - 1,274%
     - not run
   * - macros turned on their side, three channels of 25.65 um
     - 0.75
     - 4,636, 4,270
     - 189%
     - not run
   * - the same
     - 0.45
     - 10, 10
     - 142%
     - no access point for any of the 6,408 macro pins, which lay off the tracks
   * - turned, channels sized to their cells (17.0, 34.0, 26.3 um), pins moved onto the tracks, M5 straps at a 1.028 um offset
     - 0.45
     - 2, 1
     - 157%
     - 15,792 violations, 15,493 of them within 1 um of the macro pin edges

Turning the macros clears global route on M5 (a 338.2 by 179.8 um slice,
-7.1 ps setup and +7.9 ps hold at global route), but the detailed route
then fails at the macro pins. Each SRAM pin is a 0.024 um M4 square on the
macro's edge, and the SRAM's abstract blocks all of M4 over the macro. An
upright macro's pin is reached by an M4 wire from the side; on a turned
macro every way into the pin crosses the blocked M4, which gave 6,417 M4
shorts for 6,408 macro pins. Allowing vias in pins changed nothing. Away
from the pin edges only 299 violations were left, so the channels route.

Next
----

The slice must route on M5. Upright macros leave too few horizontal tracks,
and turned macros leave their pins unreachable, so the next attempt is an
upright arrangement that shortens the horizontal traffic (the result mux and
the key and write-data broadcast between way columns), or an RTL change that
keeps that traffic within the north strip. Each is judged at global route,
and at the macro pins by a detailed route, before a whole run.
