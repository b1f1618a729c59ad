Slice and request partition routed
==================================

The first pass left the slice unrouted: its first global route was 491,722
tracks over, and the router stopped after its first pass with 302,333
violations (see the run record of the first full pass), and the request
partition with 10,701. This record covers the floorplan changes that took
both to routed layouts on their own layers.

Cause
-----

In the planned floorplan each way's low and high halves faced one channel,
so every way column needed the whole key, the write data, the forwarded
codeword and the matched entry, about 900 wires between neighbouring
columns. Over the macros only M5, which runs north and south, is free, so
those wires had only the 10.8 um spine and the 21.6 um north strip. Three
further causes showed once that was mended:

- Cells placed at a channel's mouth, where the read data of four macros
  comes down the channel and the write data goes up it, left those wires
  no room on M3 and M5. The router's violations lay at the mouths of the
  four middle pairs, and none at the two outer pairs, whose mouths had no
  cells.
- The pins gathered in the middle of the north edge, and their wires down
  to the spine overfilled M5 over the middle macros of the upper band.
- Macros of neighbouring pairs abutted. Their M4 supply pins reach their
  edges, and the final DRC check counted 4,380 M4 spacing faults between
  them, which the router does not count.

Changes
-------

- The low halves of all ways stand in the west half of the slice and the
  high halves in the east half, in pairs of ways facing a shared channel.
  Each half's write data, correction, compare and result stay on its own
  side.
- The channels are set first (10.8 um) and the height that 62% gives
  leaves a 34.2 um spine.
- The rows in the channels and in the spine between them are cut away.
- The north edge's pins are spread over the whole edge (at least 0.384 um
  apart).
- Neighbouring pairs stand 0.54 um apart.
- Placement density 0.5 for the slice, whose cells stand only in the
  spine and the north strip.
- The clock pin is on an M5 track; off the grid it was the router's last
  violation.
- The slice's results carry only the entry's bits 218:1, which removed
  about 180 um2 of cells.

Trials
------

All at global route after repair unless the row says otherwise, with the
RTL of commit 15c3dcc except the first two rows. Overflow is the global
router's total, and "tightest" its estimate of the worst spot against what
detailed routing can fill. The scratch runs used four threads and the main
runs seven; the global route of one floorplan gave the same figures at both.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Overflow
     - Tightest
     - Setup WNS (ps)
     - Router violations left
   * - way columns, 16.1 um channels, 10.8 um spine (first pass)
     - 491,722
     - 1,652%
     - -170.8
     - 302,333 (stopped after one pass)
   * - way columns, 10.8 um channels, 35.3 um spine
     - 95,277
     -
     - -56.7
     - not run
   * - halves, 10.8 um channels, 35.3 um spine
     - 7,720
     - 215%
     - -0.1
     - not run
   * - halves, 10.8 um channels, 34.2 um spine (commit 15c3dcc)
     - 7,133
     - 203%
     - -26.7
     - 25,762 after 13 rounds
   * - the same, 13 um channels, 23.4 um spine, density 0.5
     - 28,446
     - 269%
     - -50.4
     - not run
   * - the same, 10.2 um channels, 42.6 um spine, density 0.5
     - 6,778
     - 224%
     - +2.0
     - not run
   * - halves, no rows in the channels (commit 9336ff9)
     - 2,173
     - 138%
     - +3.2
     - 2,648 after 17 rounds
   * - the same, pins spread
     - 1,686
     -
     -
     - 1,162 after 4 rounds
   * - the same, density 0.6
     - 1,803
     -
     - +5.3
     - 163 after 4 rounds
   * - the same, density 0.5
     - 1,128
     -
     - -10.6
     - 157 after 6 rounds
   * - pins spread, pairs 0.54 um apart, density 0.6
     - 2,663
     -
     - -41.5
     - 1,623 after 7 rounds
   * - the same, pairs 0.216 um apart
     - 3,685
     -
     - -157.4
     - 1,659 after 6 rounds
   * - pins spread, pairs 0.54 um apart, density 0.5
     - 2,841
     -
     - -35.0
     - 1 (the clock pin off the M5 grid) after 13 rounds
   * - pins spread, pairs 0.54 um apart, density 0.5, clock pin on its track
     - 2,841
     -
     - -21.7
     - 120 after 5 rounds; 0 after the route ECO (timing repair and one round)

The slice's width is also the request partition's. At 267.6 um the
request partition's header macros no longer fitted in a row beside the PRQ,
and in two rows of two its router left 47,985 violations, most in the
header macros' channels, where the trap and reply pins' wires also ran; with
the header block moved midway towards the PRQ, 29,954. A slice 282.4 um wide
(12.66 um channels, 27.7 um spine, 16.2 um north strip) lets the header
buffer stand in a row again with 12 um channels, beside PRQ channels of
10 um:

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Level
     - Overflow
     - Setup WNS (ps)
     - Router violations left
   * - slice 267.6 um, header in two rows at the west edge
     - agw_req
     - 15,677
     - -191.4
     - 47,985 after 11 rounds
   * - the same, header block midway
     - agw_req
     -
     - -434.3
     - 29,954 after 10 rounds
   * - slice 282.4 um, header in a row
     - agw_req
     -
     - -230.2
     - 22 after 17 rounds; the route ECO's first round left 27, so the router's layout stands
   * - slice 282.4 um
     - agw_slice
     - 416
     - +4.8
     - 1,163 after 4 rounds; 213 after the route ECO (hold repair, 3,211 cells new or moved, and three rounds)

Results
-------

The layouts of commit 3f62255 at the flow's final stage, on extracted
wires:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup WNS / TNS at SS (ps)
     - Hold WNS (ps)
     - Router violations
   * - agw_slice
     - +8.5 / 0
     - +8.1
     - 213, at the mouth of the fifth pair's channel, where the hold repair placed its buffers
   * - agw_req
     - -215.5 / -3,452
     - +5.4
     - 22

The request partition's worst paths run from the flood stage's skid
register through the 256-bit output mux to the output registers by the east
edge, on wires of up to 58 fF. That needs the flood stage placed or built
anew, not a repair after routing, and is listed in signoff/pending.

Not done: the slice's 213 violations were not taken further than the three
ECO rounds, and the request partition's timing was not repaired.
