Otorohanga-AGW plan
===================

Otorohanga-AGW is the anycast gateway ARP and ND proxy of the EVPN leaf. It
holds a host-route table of 12,288 entries in four bank slices, answers a
trapped ARP request or Neighbor Solicitation whose target is in the table,
floods one that misses to the traffic manager, and answers it later from the
pending-resolve queue (PRQ) once the route is learned. One instance serves
all four ingress pipelines of the leaf. It is built in ASAP7 at 1.2 GHz.
What is seen at the ports is specified in the interface document; this
document is the implementation plan: partitions, pipeline, floorplan,
clocking, power and budgets.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Units
     - SRAMs
     - Planned cells
   * - ``agw_req``
     - ``u_req``
     - trap ingress, parser, key hash, tag allocator, header buffer, sideband file, PRQ, reply builder, flood builder, egress, counters
     - 4 fakeram7_64x256 (header buffer), 3 fakeram_256x128 (PRQ)
     - 50,000
   * - ``agw_slice``
     - ``u_slice0`` to ``u_slice3``
     - slot controller, bucket array, merge and forward, ECC decoder, way compare, update engine, ECC encoder, result port
     - 4 x ``WAYS`` fakeram_256x128
     - 55,000 each
   * - ``agw_top``
     - the die
     - hub (update arbiter, lookup dispatch, crossbar, configuration decoder, response merge), learn queue, bus stations, learn port registers, reset cluster
     - 2 fakeram7_64x256 (learn queue, the request partition's install log)
     - 30,000 own

The slice is hardened once and placed four times from one abstract. ``WAYS``
(2 to 6, planned 4) sets the size: 8,192 entries at 4 ways and 4,096 at 2.
At four ways the design holds 73 SRAMs and about 300,000 cells. ``WAYS`` is
set after the first synthesis to the value whose total cell count lies
nearest 300,000, and the cell counts of that synthesis are recorded in
runs/.

SRAMs are instantiated only through ``agw_sram_256x128`` and
``agw_sram_64x256``, and clock gates only through ``agw_clock_gate``, which
wraps ICGx1_ASAP7_75t_R with its test enable on ``scan_en`` and is held open
while reset is asserted. The stock model of fakeram_256x128 ORs each write
into the old word and fakeram7_64x256 ships with no model, so the project
has its own model of both, with read-before-write and the output held while
the macro is not selected.

Clock, reset and modes
----------------------

There is one clock, ``clk``, with its pin at the middle of the bottom edge.
No other clock exists, so the design has no clock-domain crossing.

.. list-table::
   :header-rows: 1

   * - Mode
     - Period
     - Case analysis
   * - ``func``
     - 0.833 ns
     - ``scan_en`` = 0
   * - ``shift``
     - 10.0 ns
     - none, so that ``scan_en`` itself is timed into the scan muxes and clock gates

Both modes use 25 ps of setup and 10 ps of hold uncertainty and 5% OCV on
cells and nets. The SRAM views are typical only and get 10%. Setup is timed
at SS (0.63 V, 100 C) with maximum RC, hold at SS and at FF (0.77 V, 0 C)
with minimum RC, and power at TT.

``rst_n`` is active low and synchronous. The top registers it once in its
reset cluster and feeds that register to the ``rst_n`` port of every
partition, where it is registered once more. The top's own logic uses a
second register of its own, so the logic of every level leaves reset on the
same cycle. Every register has a synchronous reset, because no ASAP7 scan
flop has an asynchronous one. The ready registers of the trap stream and the
learn port take the first stage of the reset, one cycle ahead of the logic
behind them, so that no transfer is accepted on the edge at which that logic
enters reset. After reset every slice writes all its buckets invalid in 256
cycles, and both ready signals stay low until that sweep is over.

Operation
---------

A request enters as two 512-bit beats with a 64-bit sideband. The request
partition registers both beats, writes them together to the header buffer at
a free tag (64 tags), writes the sideband to a 64-entry file, parses the
target, hashes the key and sends a lookup to the hub. The hub places it in
the next lookup slot of its bank and sends it down that slice's bus. The
slice reads the bucket, corrects it, compares the key in every way and
returns hit, way and entry. The request partition reads the header back and
sends the reply or the flood.

Every slice runs the same four-cycle frame with two lookup slots, one
update-read slot and one update-write slot, so each slice sustains a lookup
every two cycles and an update every four even when all traffic goes to one
bank. The hub grants at most one update per frame over all banks, and grants
every operation in its own slot, so grant order is execution order. Because
lookups take the even cycles and updates the update-read cycle, at most one
slot is granted per cycle over all slices, and the four slices' results can
be merged into one response bus with no queue.

Counter reads are answered inside the request partition, since every event
that a counter counts is seen there: the slices report ECC events and update
outcomes in their results, which reach ``u_req`` in grant order. The hub
therefore carries only writes, deletes and raw writes on ``cfg_*``.

Slice pipeline
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
   * - 7
     - command input; its frame value is its slot
   * - 8
     - SRAM address taken
   * - 9
     - merged bucket: group select, then each way with a pending codeword of the same bucket replaced by it
   * - 10
     - corrected bucket, SEC-DED per way
   * - 11
     - way compare with late correction; an update's way is chosen and its codeword enters the pending table
   * - 12
     - output

An update read in cycle ``c`` has its way at edge 11 and is written in the
frame-3 slot of cycle ``c + 6``. A lookup in the slot right after it (cycle
``c + 1``) merged before the way was known and is corrected at its compare
stage, by key and by way. Every later operation sees the pending codeword at
its merge stage until the write. With one update per frame, at most one
codeword is pending in a slice at a time.

Latency
~~~~~~~

Edges count from the register that takes the first request beat.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
   * - 0, 1
     - request beats in ``u_req``
   * - 2
     - parse result, header and sideband written, partial checksum
   * - 3
     - key hash and lookup command at the ``u_req`` output
   * - 4
     - hub input, slot chosen (up to one more cycle of slot wait)
   * - 5, 6
     - crossbar output and bus station
   * - 7 to 12
     - slice
   * - 13, 14
     - bus station and hub response merge
   * - 15
     - ``u_req`` input, with the header already read for the head of the ring
   * - 16, 17
     - reply beats at the ``u_req`` output, MAC and checksum folded in at 16

The last reply beat is in its output register at edge 17, or 18 with the
slot wait, against the limit of 20. Every slice is the same number of cycles
from the hub in each direction, with its stations placed by distance.

The header buffer is read once for each request, for the head of the ring of
tags, into a 1,024-bit read register. The head's header is read as soon as it
is written. While the register holds it and the head can leave, the tag
behind the head is read as well, and that data is taken into the register in
the next cycle only if the head's first beat went to its output stage in the
cycle of the read, so each header follows the last by two cycles. Reads are
decided from registers alone, never from a ready input. A read waits for a
write that was held a cycle, and a new write may wait one cycle in the beat
registers behind a read. At full input rate the write and the read of each
request fill the buffer's one access a cycle, so outputs that are owed after
a stall leave at the streams' rate while requests keep arriving. A miss
enters the PRQ from the read register and the tag files, in the cycle after
its flood's first beat enters the flood stream's output registers, and an
install notification that meets it there waits a cycle. Every install
notification is registered once at the PRQ's input, and the PRQ takes it from
that register.

Between its lookup result and its entry a miss is in no slot, so the requests
still in the ring are flagged as well. Each lookup's key signature, bits 26:11
of its CRC, goes with its tag into a 12-entry queue when the lookup is sent;
lookups come back in the order they were sent, and at most ten are on their
way. A lookup that misses writes its signature into the result file in place
of the MAC. One cycle after an install notification reaches the request
partition, every tag whose request has its result, has not left and missed
with the install's signature is flagged, and any result for a tag clears its
flag. A result that follows an install executed after it in its bank, so it
already saw the install.

An install that flags at least one tag takes the oldest entry of the install
log, which holds the installed key and MAC (193 bits), and each tag that it
flags keeps the entry's place. The log is a fakeram7_64x256 (``u_log``) that
stands at the top below the request partition's south edge, since the
partition has no room for it within its area goal, and the partition drives
and reads it on its ``log_*`` ports. The entry is written two cycles after the
install's notification, or three when a head is loaded in that cycle. The log
is read in the cycle that loads a new head into the egress, at the place of
the head's flag, and the read data is taken into a 193-bit record register in
the next cycle, which holds it while the head waits. While the head's place is
the newest entry, the record is taken from the install's registers instead,
until the next install loads them, so a head flagged in or after its load
cycle has the right record and no read waits for its write. A head request
(ARP or NS, not address-conflict detection) that missed and is flagged
compares its key with the record's as it leaves. If they are equal, the
request is flooded, and in the cycle after its flood's first beat enters the
output registers its deferred reply, with the record's MAC, goes from the
PRQ's first stage to the deferred reply queue; the request does not enter its
slot. Otherwise it enters its slot as any miss does, so a false match of the
16-bit signature costs nothing. The compare feeds only the registers that
hand the request to the PRQ, and no request waits for it.

A tag flagged a second time keeps only the newest place and is marked, and a
flagged tag whose entry is taken again, 64 flagging installs later, is marked
stale; a new flag clears the stale mark. A marked head waits one cycle for the
registered compare and, if the record holds another key, looks its key up
again, as does a stale head: it sends a lookup with its own tag, ahead of the
operation queue and of the wait for a third configuration read, held only by
the hub's hold and the rule of one operation in two cycles, and leaves once
that result is in. If that lookup hits, the request is answered as from the
log, with the MAC that the lookup read. Its result clears the head's flag like
any result: an install whose result arrives while the lookup is on its way
executed before the lookup, so the lookup decides for that install too. Only this lookup, and the marked
head's one cycle, hold the outputs. With all 64 tags waiting and the learn
port at full rate, a miss waits about 113 cycles and sees 28 installs, so
about one request in 2,300 sees a second install of its signature. A key
installed twice while its request waits also marks it, and the compare then
answers it after the one cycle.

The PRQ reads a slot for an install in the cycle of its result, or one cycle
later when a request enters then, so it sees every miss that entered before.
A miss that enters one or two cycles after that read and has the install's
key compares its key with the install's in the PRQ's first stage and is
answered from the install, with the install's MAC. The flags stop every
request that would leave two cycles or more after the install's result, and a
head ignores a flag set in the cycle in which it leaves, so each install is
matched against every waiting request exactly once: by the log if its result
arrives two cycles or more before the request leaves, else in the PRQ. A
request answered from the log is not matched again in the PRQ, and a miss
answered by the first stage's compare does not take its slot. The PRQ's first
stage queues at most one reply a cycle: an answered request waits there one
cycle while a slot read's key check is in its second stage, and no other
request or install can come in that cycle. A key installed and then removed
again before a request that looks it up again executes that lookup gives it
no deferred reply, since the lookup misses; every other flagged request has
its reply from the install.

A deferred reply takes the reply stream only while no immediate reply can
need it in the next two cycles: never while the head item goes to the reply
stream, and in a cycle with an announced result only while the head is a
request known to go to the flood stream, since the item behind it leaves two
cycles after it at the earliest. With misses back to back at full rate, a
deferred reply so goes beside every flood.

The hub's signal two cycles ahead of each lookup or read result
only keeps a deferred reply off the reply stream when an immediate reply may
need it.

Floorplan
---------

The outline is an L inside a 2:1 bounding box of width W and height H. The
upper-right notch, 0.75 W by 0.5 H, holds the traffic manager's buffer, so
the L is five squares of side W/4. The four squares of the bottom bar hold
``u_slice0`` to ``u_slice3`` from left to right with 12 um channels between
them. The upright square holds ``u_req`` against its top, spanning its width,
so that the trap and reply pins face its west edge and the flood pins its
east edge. The hub and the learn queue lie below ``u_req`` at the inner
corner.

Sizes
~~~~~

A fakeram_256x128 is 16.72 by 84.0 um (1,404.5 um2) and a fakeram7_64x256
33.25 by 46.8 um (1,556 um2). The plan's cell estimates (55,000 a slice,
50,000 in the request partition) gave a slice of about 222 by 222 um at four
ways and a die near 950 by 475 um. The first synthesis needed far fewer cells
in the slice, so ``WAYS`` is six (see the run record of the first synthesis),
and the outline follows from the synthesized cell area.

A slice at six ways holds 24 macros (33,710 um2) and about 3,090 um2 of
cells. Its width is set by the request partition, which shares the width of
the upright square: a row of four header macros with 12 um channels, the
PRQ's three macros with 10 um channels and a 3 um strip, and 10 um between
them need 274.2 um of core, so the slice's core is 280.2 um wide, six pairs
of 46.66 um. Each pair holds its two macros, a 12.66 um channel and a
0.54 um gap to the next pair. At 62% the slice is then (3,090 + 33,710) /
0.62 / 280.2 = 211.9 um high: two macro bands of 84.0 um, a 16.2 um north
strip and a 27.7 um spine. With its margin the slice die is 282.4 by
214.1 um.

The request partition holds 10,440 um2 of macros and about 8,400 um2 of
cells; at 64% and the width of the upright square it is 282.6 by 107.2 um.

The top's width follows from the bar: W = 4 x 282.4 + 3 x 12 + 2 x 6 =
1,177.5 um, which the top's 1.728 um grid rounds to 1,178.5 um, and
H = W/2 = 589.3 um. The die's L covers five squares of 294.6 um, 434,000
um2 (the bounding box less the notch, 0.75 W by 0.5 H). The upright square,
W/4 wide, holds ``u_req`` against its top and leaves the rest for the hub
and the learn queue. These figures come from the floorplan runs of commit
3f62255, and the run record of the slice's and the request partition's
routes gives the trials that led to them.

RTL freeze
~~~~~~~~~~

The RTL is frozen as it stands at commit 3f62255, where it last changed in
commit 15c3dcc. A later change needs a reason from a report, a review
finding or a failing test, and its commit gives it. The outline that the
planned utilizations give, from the floorplan runs of the slice and the
request partition at that commit:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - W
     - 1,178.5 um
   * - H
     - 589.25 um
   * - notch (upper right, 0.75 W by 0.5 H)
     - 883.9 by 294.6 um
   * - die area (the L)
     - 434,019 um2
   * - slice die
     - 282.4 by 214.1 um
   * - request partition die
     - 282.6 by 107.2 um

Since commit 1c3bb71, which answers the misses that wait to leave from an
install log, the request partition's cells and macros take 20,161 um2 at the
floorplan, and at 64% its die is 282.6 by 114.8 um (32,427 um2), 2.9% over
the area goal of 31,500 um2. At 66.5%, which met the goal, global routing
read -284 ps after repair and the route ECO left 861 router violations and
-173.5 ps, against -100.1 ps and none at 64%. The log's SRAM stands at the
top, 8 um below the partition's south edge and 45% of its width from its west
edge, where the top has room. W and H are unchanged.

Commit 828f337 changed the request partition's egress, for the setup miss
that its whole sign-off run of commit fc563fd reads from the reply stage to
the flood stage (-134.1 ps), and commit 2f66809 took the change back, since
the layout built on it did not route (run record "Repair rounds at global
route, and the request partition's beat select"). The RTL stands as frozen.

Slice
~~~~~

The low halves of all six ways fill the west half of the slice and the
high halves its east half. In each half the macros stand in pairs (ways 0
and 1, 2 and 3, 4 and 5), mirrored so that both pin edges face a shared
channel, with group 0 in the upper band and group 1 in the lower. Pairs
stand half a micron apart, because the macros' M4 supply pins reach their
edges and abutting macros break the M4 spacing rule. The lower
band is flipped as well, so that every read-data pin lies next to the spine
between the bands. Each half's write data, ECC correction, key compare and
result data therefore stay on its own side, and only the syndromes, partial
matches and control cross the middle. Over the macros only M5 is free, so
the spine's horizontal tracks carry what crosses from pair to pair. No rows
stand in the channels or in the spine between them, because the read data
of four macros comes down each channel and the write data goes up it, and
cells at a channel's mouth left those wires no room. The merge, ECC and
compare logic sits in the spine beside the channels. The slot controller
and result port sit at the north edge, where the hub's pins are, and those
pins spread over the whole edge, because gathered in its middle their
wires overfilled M5 over the middle macros of the upper band. The clock
pin is on M5 in the spine at the middle, and the scan pins are on the
south edge, each above the top's scan pin at the die edge. All four slices
share one abstract, unmirrored.

The lower band's macros are turned so that their read data lies by the
spine, which puts their clock pins at the south ends of their channels. A
pocket of rows 4.32 um tall stays at each of those channel ends for their
clock buffers; without it the buffers stood in the spine, 85 um away, and
the lower band was clocked 90 ps after the upper one.

The plan had each way's two halves face one channel, as a column. That
arrangement crossed about 900 wires between neighbouring columns, and its
first global route was 491,722 tracks over.

.. figure:: images/agw_slice_routed.png

   The slice after routing (the layout of commit ed5556d, two rounds of
   repair at global route; image from the build of commit caa8a63).

Request partition
~~~~~~~~~~~~~~~~~

The four header buffer macros stand in a row along the north edge, west of
the PRQ, and the three PRQ macros stand upright on the south edge, facing
the hub. Each macro has a channel of its own on its pin edge (12 um for the
header buffer, 10 um for the PRQ), because a macro's 512 or 256 data pins
lie at every M4 track on a short stretch of its edge and leave through
vertical tracks only, and two macros facing one channel had twice the wires
its tracks could take. The header macros are mirrored, so that their pins
face east toward the logic that writes and reads them, and each channel lies
between a macro and the back of the next. Facing west, macro 0 shared its
channel with the wires of the trap pins, and the router left nearly all its
violations there. The header row starts 13.2 um from the core's west edge,
which leaves that strip to the trap pins' wires, and ends 3 um before the
PRQ's first channel. Trap, reply and scan pins are on the west edge, flood
pins on the east edge, and the hub's ports on the south edge. The flood pins
are on M6 alone, at every second track, so that their wires pass over the
PRQ macros, which cover the east edge's lower 85 um up to M4. With pins on
M4 as well, the wires of those below the macros' top ran down the 3 um
strip east of the PRQ, and the global routes overflowed there and around
the flood stage.

.. figure:: images/agw_req_routed.png

   The request partition after routing (the layout of commit c2683cc, drawn
   by flow/image.tcl).

Top
~~~

The top routes over the partitions on M6 and M7 and places its own cells only
in the hub, in the channels and in a strip along the die edge. The slices
are 214.1 um tall in squares of 294.6 um, which leaves a band of about 73 um
between their north edges, where all their pins are, and the bar's upper
edge. The bus stations stand in that band, placed by distance: each slice's
crossbar register and command station split the way from the dispatch to
the farther end of the slice's command pins into three equal hops, and its
result station splits the way from the farther end of its result pins to
the response merge into two. Fenced in the channels, as first planned, the
stations were about 600 um from the hub in one cycle and the top did not
route (296,298 violations, -428.0 ps at global route); in the band the
top's setup after repair at global route had -5,825 ps of TNS, against
-12,979 ps with the stations unfenced (the layouts of commit 3f62255's
partitions). The learn pins take about 33 um
of the bottom edge at every second M7 track, spread under slices 0 and 1
about the channel between them, and the learn port registers sit at the
bottom end of that channel.

.. figure:: images/agw_top_routed.png

   The top after routing, with the stations' fences in the band above the
   slices and the install log's SRAM below the request partition (the layout
   of commit c2683cc, drawn by flow/image.tcl).

Layers
~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Signal layers
     - Supply pins
   * - slice
     - M1 to M5
     - M5 straps
   * - request partition
     - M1 to M6
     - M6 straps
   * - top
     - M1 to M7
     - grid on M6 to M9, joining each partition from the layer above its pins

Clock tree
----------

The top's clock is an H-tree scripted on M6 and M7 from the ``clk`` pin to
one tap for each partition and one for each of the top's clusters (hub,
learn port, reset, and the station clusters in the band). Its trunk runs
up the channel between slices 1 and 2 to the bar's mid-height and branches
along M6 to the slice taps. A slice's clock pin is at the middle of the slice
on M5, or at the middle of its north edge if the abstract cannot carry an
inner pin. The clock pin of ``u_req`` is at the east end of its south edge,
nearest the trunk. The spur to ``u_req`` is the longest branch, at about 580
um against 475 um to a slice, so the other branches get matching wire.
Branches are balanced by equal wire length on each layer and equal buffer
stages in each segment, not by delay cells, so that they track across
corners. The tree uses LVT buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Split
   * - tap arrival spread
     - 15 ps at every corner
     - 
   * - insertion delay
     - 650 ps
     - 300 ps to the taps, 350 ps inside a partition
   * - skew over all registers
     - 120 ps
     - 

Each cluster's own tree is built to the partitions' insertion, so that
stations and port registers arrive together. The reset block's second stage,
which drives the resets and clock gate enables of the hub and the learn
port, is clocked with the hub's cluster, not with the reset cluster, whose
tree reaches the stations across the die. The learn port's leaf nets are
padded with small buffers to its latest leaf before the clusters are
matched, since its registers are judged against the mean arrival of all the
top's registers. In the request partition and the top, a leaf buffer whose
sinks lie on both sides of an SRAM gets a copy, on the same input net, for the
far side, since over the macro only M5 and M6 are free. The SRAM clock pins are taken
one buffer ahead of the register tree, about 30 ps early. That meets the
macros' 50 ps input hold at FF without a delay chain on each of their inputs,
and gives the read path the same time.

Hold is repaired after the tree (8 ps margin), at global route (8 ps, and 0
in a second round) and on the routed wires. On the routed wires the request
partition and the top repair every end under 8 ps to 8 ps, since sign-off's
parasitics read hold at FF up to 6.8 ps worse than the layout tool's own on the
request partition's ends under 40 ps. The slice, whose layout dates from
commit bd925b5, repairs there only below zero, to 5 ps. Each repair may use the
kit's RVT delay cells (HB1xp67 to HB4xp67), which give about 1.7 times a
BUFx2's delay for their area at FF, and pads no end that already meets its
margin: that padding had been most of the hold buffers (about 5,300 of the
slice's 9,600). The shares are now 5.32% in the slice, 5.14% in the request
partition and 2.61% in the top (runs/hold_padding.rst).

In ``func`` the scan enable is held at 0, so none of these repairs times its
paths to the scan flops' SE pins, which only ``shift`` times. The route ECO
therefore times hold once more with the enable free, against the same input
delays as in ``shift``, and where that misses it repairs hold alone and
routes the touched nets again. At the request partition one SE pin beside
the enable's port buffer missed by 34 ps; four hold buffers took it to
+5.6 ps. A slew repair in that round is not made: on the request
partition's routed layout it added 172 buffers and left the router with 653
violations over the PRQ's macros. The slice and the top met hold with the
enable free (+5.7 ps and +1.1 ps) and are unchanged by it.

The slice's last setup misses are taken by a threshold-voltage ECO on the
routed database (stage ``14_vt_eco``): the layout is extracted with
OpenROAD's extractor and the kit's rules file, as sign-off extracts it, and
the logic cells of paths under 10 ps become their SLVT twins, which moves no
cell and no wire. The route ECO's own extraction reads the slice's setup
about 25 ps better than those parasitics.

The top repairs hold once more on those parasitics (stage ``14_hold_eco``),
with the scan enable free so that ``func`` and ``shift`` paths are timed
together, to a margin of 10 ps, and routes the nets of the new and moved
cells again. Sign-off's parasitics clock the reset cluster 33 ps later
against the learn queue than the route ECO's extraction does. On the top of
commit f377843, in a trial, the stage took hold from -35.4 ps to +10.1 ps
with 327 cells new or changed, and left the router with only the 579
markers at the flood pins that it had before.

Power
-----

The static drop budget of 2.5% per rail is split between the levels, because
their drops add: 0.8% inside a partition and 1.7% in the top.

The top's supply comes from the leaf's flip-chip bumps, which form an area
array with VDD and VSS alternating in a checkerboard.

.. list-table::
   :header-rows: 1

   * - Bump array
     - Value
   * - pitch
     - 130 um in x and y
   * - pad
     - 16 by 16 um on M9
   * - first site
     - VDD, at (65, 65) um, half a pitch in from the die's lower-left corner
   * - sites used
     - 11 VDD and 11 VSS

A site is used where its whole pad lies over the die. That leaves two rows
of nine along the bar and two rows of two in the upright square. The notch
has none, and the fifth row would cross the die's top edge. At each site the
top's supply pins are drawn on the M9 straps of the site's net under the
pad, so drop analysis feeds the grid there and not along every strap.

M8 and M9 carry no signal, and their straps stand at 10.8 um, twice as dense
as at first. Over the request partition, whose M6 straps are its supply
pins, the top's M7 straps stand at 5.4 um, half the pitch of the rest of the
die, so that each pin meets an M7 strap of its net every 5.4 um. A supply
via that a strap would drop onto an SRAM's first M4 rail beside its pin ends
is taken out after routing, since its M4 would stand 36 nm from a pin's end.

SRAM power is taken as 1.5 mW per 256x128 and 1.8 mW per 64x256 at one
access per cycle, scaled by the workload's access rate. These SRAM figures
are estimates, and every power or drop figure that rests on them is marked
as one.

Scan
----

Every register is a scan flop, in chains of at most 400 flops, stitched by
location within each level after the first global placement. The chains
invert, because the ASAP7 scan flop has only QN. Scan ports are declared in
the RTL with their final widths and tied low until stitching. Shift runs at
100 MHz on ``clk``, and every clock gate is open while ``scan_en`` is high.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
   * - slice
     - ``SLICE_CHAINS``
   * - request partition
     - ``REQ_CHAINS``
   * - top, own registers
     - ``TOP_CHAINS``
   * - top ports
     - ``SCAN_CHAINS`` = ``TOP_CHAINS`` + ``REQ_CHAINS`` + 4 x ``SLICE_CHAINS``

The chain counts are set in ``agw_pkg`` from the flop counts of the first
synthesis.

Timing budgets
--------------

Every partition port but ``clk`` and ``scan_en`` is registered inside its
partition with at most a buffer between pin and register, and every bus
station is a register, so each path across a boundary is register to register
through top-level wire. A partition port keeps 40% of the period (333 ps)
inside its partition and leaves 60% (500 ps) to the top-level wire and the
far register. The partition constraints therefore put 500 ps of outside delay
on the hub-facing ports. The stream ports of ``u_req`` get the top's outside
delay plus 30 ps for the short top-level wire between the die edge and the
partition's west and east edges. The ``log_*`` ports to the install log's SRAM
are the exception (see the specification's Partition ports): they keep the
default budget of 322 ps outside, which covers the SRAM's 218 ps clock to
output at the top.

``reply_tready`` and ``flood_tready`` enable the output registers of ``u_req``
directly. At the top they have 833 - 375 - 25 = 433 ps and 833 - 292 - 25 =
516 ps for their buffer trees and the enable mux.

.. list-table::
   :header-rows: 1

   * - Target
     - Value
     - Judged by
   * - clock
     - 0.833 ns at SS, 10 ns in shift
     - sign-off limits
   * - throughput
     - a request every 2 cycles and an update every 4
     - testbench workload run
   * - reply latency
     - 20 cycles
     - testbench latency run
   * - static drop
     - 0.8% per partition, 1.7% in the top
     - sign-off limits
   * - tap spread, insertion, skew
     - 15 ps, 650 ps, 120 ps
     - the project's own script
   * - hold buffers
     - under 7% of cell area
     - the project's own script
   * - SLVT
     - at most 35% of cells
     - the project's own script
   * - utilization, channels, pin edges, chains
     - 62%, 64%, 12 um, as above, 400
     - the project's own script

Checks across the levels
------------------------

Sign-off judges each level alone, with the partitions seen at the top
through their views. The flat timing check (``checks/flat_timing.tcl``)
times the top with the routed netlists of the request partition and the four
slices linked in, at SS and FF in ``func`` and ``shift`` and at TT for the
clock alone. It reads parasitics extracted from every level's final layout as
sign-off extracts them, by OpenROAD's extractor with the kit's rules file and
the platform's via resistances (``make signoff-rc``, one SPEF for each
corner). The layout tool's own extraction reads the slice's setup about 25 ps
better, so its ``final.spef`` is not used there. ASAP7 has one set of
extraction rules, so the three corners' files are the same extraction.

Each kind of miss has its own key in ``signoff/pending``, and a row excuses
only the items that its key names. A fault of the inputs (a missing
partition, parasitics that do not read cleanly, no timed path at all) or of the
clock network's make-up (a missing H-tree tap, a tap without a clock
arrival, a register without one) has no key and always fails.

.. list-table::
   :header-rows: 1

   * - Key
     - Check
     - Items
   * - ``flat_setup``
     - flat timing
     - setup WNS and TNS at SS
   * - ``flat_hold``
     - flat timing
     - hold WNS and TNS over the whole chip
   * - ``flat_port_hold``
     - flat timing
     - hold at each port group of each partition instance
   * - ``flat_station_hold``
     - flat timing
     - hold into and out of each bus station
   * - ``tap_spread``
     - flat timing
     - spread of the H-tree's tap arrivals
   * - ``clock_insertion``
     - flat timing
     - latest register clock arrival
   * - ``clock_skew``
     - flat timing
     - skew over all registers
   * - ``<level>_router_markers``
     - routed check
     - router violations at the flow's final stage
   * - ``<level>_final_slack``
     - routed check
     - setup and hold at the flow's final stage

A row of the routed check states what it excuses in ``key=value`` words at
the start of its reason: ``markers=COUNT layer=LAYER`` (several layers
separated by commas) for router violations, and ``setup=SLACKps``,
``hold=SLACKps`` or both for the final slack. More violations than the
count, a violation on a layer not named, or a slack below the figure fails,
and so does a side of the slack that the row leaves out. A row that does not
parse fails the level. Sign-off's own rows (``<level>:routing``,
``<level>:slack``) excuse nothing in the routed check. The placed check
(``checks/placed.tcl``) still takes a ``<level>:slack`` row as excusing any
placed slack of its level, the weakness that the routed check had, and is
not yet restored.

Hand-off
--------

``make handoff`` gathers every level's GDS, netlist, SPEF, SDCs, LEF and
Liberty at SS, TT and FF in ``build/handoff/``. Each Liberty view is written
from the routed layout in a session of its own corner, because a session
that loads several corners gives the fast view the slow corner's delays.
Its SDC is the level's own without ``set_driving_cell`` and
``set_timing_derate``, since the level above sets drivers and derates itself.
The view is timed on the layout's parasitics as sign-off extracts them
(``make signoff-rc``). The layout tool's own extraction gave the request
partition's clock tree less insertion, so that its FF view asked 23 ps less
hold at ``trap_tdata`` than those parasitics do. The top's sessions load the
partitions' views of the same corner, so that its arcs through the request
partition and the slices are whole.

A view's arcs are nominal, and the top's 5% OCV then falls on each arc as
a whole. Flat timing instead derates the partition's own clock tree late
and its input paths early, which asks about 15 ps more hold at the request
partition's inputs at FF than a derated view can (5% of its 300 ps tree).
Whether sign-off's derate at the top reaches the views' setup and hold arcs
at all was not checked.

Ordering models
---------------

The ordering rules are model-checked in two small Murphi models, run by
``make model`` (the Debian package rumur, outside CI). Each model has cover
points, so a run that never reaches its cases fails, and each has deliberate
faults behind constants that ``make model`` switches on one at a time and
requires to fail.

.. list-table::
   :header-rows: 1

   * - Model
     - Checks
     - States
     - Leaves out
   * - slice pipeline
     - every result against a sequential reference in slot order, the array after the pipeline drains
     - 3.7 million
     - more than one bucket, the reset sweep, codewords beyond three kinds, the output register
   * - messages, three tags with learn traffic
     - lookups see exactly the updates granted before them, order, PRQ slot ownership with misses entering as their floods leave, the cancel bit, the match against a pending descriptor write, ``lkp_hold`` room, draining within 32 cycles, and exactly one deferred reply for every miss whose key is installed while it waits to leave, from an install log of one entry, or from its second lookup once its entry was taken again
     - 4.5 million
     - the table's data, configuration reads, counters, the four-slice merge, two-beat streams, false matches of the key signature (the signature is the key, so a marked head never meets another key), the PRQ's first-stage compare, the log's read at a head's load and its record register, a learn queue of more than one entry
   * - messages, four tags
     - as above, without learn traffic
     - 7.6 million
     - as above
   * - messages, two log entries
     - as above, with a log of two entries, three tags and no learn traffic
     - 0.7 million
     - as above

The models settled these points, which the specification and the RTL follow.

* The hub serves lookups and configuration updates from one queue in
  trap-stream order, and a learn record takes an update slot only when the
  head of that queue is not a configuration update.
* ``lkp_hold`` must count the operation on the link and the one that
  ``u_req`` sends while the hold crosses the two registers; counting only the
  link overflowed the queue.
* A PRQ notification reads its slot only while the slot is valid with a
  matching signature, a pending descriptor write is returned in place of the
  macro's word, and a miss from the start of the read through its compare sets
  the cancel bit. A valid set beats a valid clear in the same cycle.
* Any write notification installs, including an overwrite of the same key,
  and a dropped write does not.
* Late correction replaces the overwritten way's codeword before the hit is
  chosen, not the chosen result.

The request partition as built differs from the model in three points: it
keeps no signature for a PRQ slot (every install notification reads its
slot), it sets the valid flop in the stage that writes the descriptor, so no
descriptor write is ever pending, and a miss that enters one or two cycles
after an install's slot read is answered by a key compare in the PRQ's first
stage, where the model's miss enters the PRQ in the cycle its flood leaves.
The ownership rules the model checks still hold, and the testbench checks
them and the first-stage compare at the ports. On four threads the
three-tag run of the messages model takes 3.0 minutes and the four-tag run
4.7 minutes, near the five minutes the team allows; its learn queue has one
entry to keep them there, so the learn port's accounting with a queued record
behind the port register is checked by the testbench alone.

Each counterexample of the models became a directed case in the testbench
(see the verification document). The messages model takes the slice as an
executor with a two-cycle result path, so the PRQ's own cycle timing in the
RTL (descriptor written in the cycle after the miss enters, compare two cycles after
the notification) is checked by the testbench and not by the model.
