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

Next
----

The slice must route on M5, so the fix lies in the floorplan or the RTL: a
macro arrangement that leaves horizontal tracks where the way columns talk
to each other (for example the macros turned so that their long side runs
east and west, or the bands split by wider channels with fewer ways per
band), or RTL that keeps the way-to-way traffic local to the north strip.
Each is judged at global route before detailed routing is tried again.
