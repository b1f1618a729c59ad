Slice clock pocket, routed-timing ECO and request partition trials
===================================================================

Every level was laid out again from a clean build folder with the flow of
commit 166ed54, and the layout and place-and-route steps now take minutes
(the slice and the request partition about 20 minutes each on 4 threads,
the top about 3 minutes on 8), so each change below was tried through
detailed routing in a scratch build before it was taken.

Starting point
--------------

The clean build of commit 166ed54 gave the figures of the earlier records:
the slice left 193 router violations after the route ECO, and its whole
sign-off run was open on routing, DRC (M4.S.2 18, M3.S.6 1), LVS (74
shorts), hold (-3.8 ps at FF in ``func``) and one slew; the request
partition left 22 router violations and -215.5 ps of setup at the flow's
final stage; the top left 579 router violations, setup -118.5 ps and hold
-1.0 ps before its route ECO.

Slice: the lower band's macro clocks
------------------------------------

Before hold repair at the clock tree stage, hold missed by up to 102.1 ps
at 2,007 endpoints: 1,296 scan inputs (nearly all by under 20 ps), 932
data inputs (most of them registers fed from the slice's command ports) and
the macros' write data, which missed by up to 102 ps. The macro clock
arrivals spread from 322.4 ps to 444.1 ps at SS: the upper band's macros
at 322 to 352 ps, the lower band's at 417 to 444 ps. The lower band's
macros are turned so that their read data lies by the spine, which puts
their clock pins at the south ends of their channels, where the floorplan
had cut every row. Their clock buffers were placed at the pins and
legalized into the spine, 85 um away (the largest displacement of the
legalizer, 86.4 um), so the lower band was clocked 90 ps after the upper.

Commit e2cd2c0 keeps a pocket of rows 4.32 um tall at each channel's south
end, a dead end that no bus runs through; the tap cells stand in it as in
any row. The macro arrivals then spread from 286.9 ps to 316.6 ps. The
trunk's tap search had also kept its last round, which missed the aim by
56 ps; it now keeps the round that came closest (19.1 ps early).

Route ECO
---------

The router's repair on extracted wires (``repair_routed_timing``) takes
back every round whose route leaves violations, so on the slice's routed
layout, which still had 209 router violations, it changed nothing. The ECO
now first reroutes the violating nets (one round cleared all 209), then
repairs timing with it, then cleans again; each reroute round is a trial
that is taken back unless it gains. On the slice the repair took setup from
-48.6 ps to +5.6 ps with hold at +7.8 ps, and the route stayed clean. At
the request partition and the top, whose setup misses by more than 60 ps
and whose routes keep violations (22 and 579), the stage repairs hold
alone as before; a scratch build that let the router's repair loose on both
changed neither's setup (-215.5 ps and -119.3 ps), since every round it
routed still had those violations and was taken back.

.. list-table:: Slice, build of commit 166ed54 against commit e2cd2c0
   :header-rows: 1

   * - Figure
     - 166ed54
     - d84eca2
   * - router violations at the flow's final stage
     - 193
     - 0
   * - setup / hold at the flow's final stage (SS and FF together)
     - +8.5 / +8.1 ps
     - +18.2 / +7.8 ps
   * - hold buffers (cell share check)
     - 13,423, 19.85% of cell area
     - 8,171, 13.45% of cell area
   * - sign-off: routing, DRC, LVS, electrical
     - open
     - pass
   * - sign-off slack
     - hold -3.8 ps at FF
     - setup +8.6 ps at SS, hold +7.8 ps
   * - sign-off verdict
     - SIGNOFF OPEN
     - SIGNOFF PASS

The whole sign-off run of that slice (commit e2cd2c0) passed routing, DRC,
LVS, electrical and hold, and read the setup 21 ps worse than the flow's own
timing at its final stage (-15.7 ps at SS against +5.6 ps), at 11 of 12,155
endpoints. The router's sign-off aim (``set_signoff_aim`` before the ECO's
extraction) was tried in a scratch build and read -513.9 ps of setup and
-64.2 ps of hold on the same layout, far from sign-off's figure, so it was
not taken. Commit d84eca2 has the routed-timing repair aim 25 ps past zero
instead: the flow then reads +18.2 ps, and the slice's whole sign-off run
on that layout ends SIGNOFF PASS with +8.6 ps of setup and +7.8 ps of hold
(``runs/signoff/agw_slice.txt``).

Request partition: trials not taken
-----------------------------------

The request partition's worst paths are the header buffer's read data and
its flood stage. Three floorplans were tried in scratch builds; all three
were worse at global route than the committed one, whose global routes
already detour round crowded places, and none was taken.

.. list-table:: Setup and hold after repair at global route (SS and FF together)
   :header-rows: 1

   * - Floorplan
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - committed (PRQ against the east edge, 3 um strip)
     - -230.2
     - +1.8
   * - PRQ right after the header buffer, a 14.3 um strip east of it for the
       flood stage
     - -514.9
     - -0.5
   * - as above, with each header macro's 256 read registers fenced in its
       own pin channel
     - -519.8
     - -81.7
   * - as above, with those registers fenced in a 10 um band below their
       macro
     - -741.3
     - -64.3

With the PRQ moved, the flood stage's output paths took 710 ps of wire on
detours. Fenced next to their macros, the read registers' outputs crossed
the macro row instead of the macros' own outputs, and the fenced trial read
-285.4 ps of setup already at placement (+39.6 ps committed). The request
partition needs more routing room for its 512-bit buses, which these
floorplans did not give.

Top: flood pins inside the die
------------------------------

With the flood pins drawn inside the die and touching the notch's vertical
edge, instead of across it, the router marked two violations at each of
the 579 pins (a short and an end-of-line spacing, both against the
obstruction that the router draws outside the die) instead of one, so the
pins stay across the edge.

Whole sign-off runs of commit d84eca2
-------------------------------------

The slice's run ends SIGNOFF PASS and the request partition's SIGNOFF OPEN
with every miss listed (``runs/signoff/``). The top's first run on this
layout ran at 10 jobs beside the request partition's run and was ended
after 54 minutes by the kernel's out-of-memory killer (its main process
held 20 GB); the run that was kept ran alone at 8 jobs. Its DRC, on 1,393
windows, found 92 M4.S.2 markers at slice x 171 um in all four slice
instances, along the pin edge of the east macro of the slice's fourth macro
pair, from y 12 to 198 um. The slice's own run checks 128 of its 638
windows, none of them there, and passed; the markers are listed, and the
cause is not found yet. The top's other misses are its setup at SS (-154.4
ps, the reset register to a clock gate enable in the hub's operation queue,
then the request partition's flood outputs), one hold miss at FF (-16.9 ps
at a scan input of the reset block) and the learn port's port skew (49.7 ps
against 41.65 ps).
