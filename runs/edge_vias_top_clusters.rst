SRAM pin-edge vias, the top's reset and learn port clocks, and its M8 and M9 grid
================================================================================

This record covers the layouts of commit fc563fd: the slice and the top
built again with the changes below, and the request partition, whose layout
came out as at commit d84eca2. Layout steps repeat exactly at a fixed
thread count, and a stage whose inputs are unchanged now finishes in
seconds, so each change was tried through detailed routing in a scratch
build of the top (4 threads) before it was taken.

CI
--

The continuous integration run of commit 3631ed2 failed at the slice's
placed check: the slice's placed layout misses setup by 12.4 ps with
placement parasitics and an ideal clock (since the clock pocket of commit
e2cd2c0), and its ``agw_slice:slack`` row had gone once sign-off passed its
routed layout. The placed check now also reads a row
``<level>_placed_slack`` for a miss that only the placed layout has; the
slice's stands there, and the routed check judges the final slack.

M4 spacing at the slice's fourth macro pair
-------------------------------------------

The top's sign-off run of commit d84eca2 found 92 M4.S.2 markers (40 nm
horizontal spacing) inside every slice instance at slice x 170.72 to
170.75 um. The slice's GDS shows the cause: the east macro of the fourth
pair has its pin edge at x 170.694 um, and the slice's M5 VSS strap at
170.692 to 170.812 um lies right on it. pdngen's macro grid drops a VIA45
where the strap crosses each of the macro's M4 rails, which begin 48 nm
inside the macro; the via's M4 (170.754 um) then ends 36 nm from the end
of the signal pin beside it (170.718 um), every 2.304 um up the edge. The
strap pitch of 2.16 um and the macro pitch of 46.656 um leave no offset at
which no strap pair touches a pin edge (the widest gap between edges,
modulo the pitch, is 0.304 um, the pair 0.312 um wide).

``flow/macro_edge_vias.tcl`` takes out every supply via within 50 nm of a
macro's pin ends: 218 in the slice (the two macros of that column), 14 at
the top's learn queue macro, none in the request partition. The rails keep
the vias of the other straps that cross them, and the grid check passes.

Taken out at the pdn stage, the slice routed differently: the route left
-75.7 ps on extracted wires (from -48.6 ps), outside the route ECO's 60 ps
window for the routed-timing repair; with the window at 100 ps, three
rounds reached -1.2 ps, and with ``-all_gains`` and a higher area weight
-5.1 ps. The vias are therefore taken out by the final stage, after
routing: the slice keeps the route of commit d84eca2 (+18.2 ps at the
flow's final stage), and its whole sign-off run again ends SIGNOFF PASS
(setup +8.6 ps, hold +7.8 ps, IR 0.22%; excerpt in
``runs/signoff/agw_slice.txt``). Its own DRC run samples 128 of its 638
windows; the top's run covers the slice instances too (below).

Top: the reset register and the hub's clock gates
-------------------------------------------------

At sign-off the worst top path ran from the reset block's second stage
(``u_reset.reset``) to the payload clock gates' enables in the hub's
operation queue (-154.4 ps). That register drives the resets of the hub,
the learn port, the learn queue and the frame counter, but was clocked in
the reset cluster, whose tree also reaches the four station reset
registers across the die: its clock arrived at 819 ps, the hub's gates at
522 ps. It now hangs on the hub's cluster tree; clusters are matched by the
longest name prefix. In the scratch build the path left the ten worst of
the flow's final report (it had been -112.4 ps there).

Top: the learn port's port skew
-------------------------------

Sign-off measures the port registers against the mean clock arrival of all
the top's registers (688.9 ps at SS) and found the learn port's registers
up to 49.7 ps late. On the routed top of commit d84eca2 its 219 registers
behind the record clock gate spread over 679 to 708 ps at SS, by leaf net,
and its two free registers sat at 654 ps: the tree builder balances the
gated branch and the free branch only coarsely.

The learn port's leaf nets now get small buffers (BUFx2) ahead of their
drivers before the clusters are matched, one for each 20 ps by which their
registers arrive ahead of the latest leaf. Three rounds of this chased a
latest leaf that each round made later and, once the cluster was matched,
left the record clock gate 45 ps further ahead of its registers; the
``learn_valid`` port reaches that gate's enable with 45% of the period, and
that path fell to -117.8 ps. One round leaves the registers at 668 to
689 ps (routed, SS) and that path off the worst list.

Top: the M8 and M9 grid
-----------------------

The top's static drop of 3.2% lay inside the request partition. The
drop analysis's current file shows how: each supply pin shape of a
partition (the request partition's 24 M6 straps, the slices' 130 M5
straps each) takes the partition's current at one point, its midpoint, so
the request partition's 80 mA enter at 24 points along x = 147.3 um. From
there it runs about 3 um along the M6 pin to the nearest M7 strap (up to
3 mA in an M6 segment) and about 10 um along M8 to the nearest M9 strap
(5.6 mA an M8 segment). M8 and M9 carry no signal, so their straps now
stand at 10.8 um in place of 21.6 um. The top's sign-off run gives the
figure below.

Top: results
------------

Flow final stage (SS, extracted): setup -109.7 ps (from -139.1 ps), now led
by paths through the request partition's view; hold +4.9 ps; 579 router
markers at the flood pins as before. Hold buffers 10.31% of the top's cell
area (6,396).

Flat timing across the levels (``make flat-timing``): setup -210.4 ps at SS
inside the request partition's header buffer, as before; hold now passes at
SS and FF in both modes (+4.9 ps at FF; it was -3.1 ps at one station);
tap spread 10.2 ps, skew 106.5 ps, insertion 712.5 ps at SS (650 ps).
The H-tree's tap report gives the latest tap at 330.0 ps at SS (300 ps).

Top: sign-off
-------------

The top's whole sign-off run of commit fc563fd (8 cores, alone on the
machine, 138 minutes) ends SIGNOFF OPEN: ir, slack and levels (the request
partition's run is open) are open and listed, everything else passes. DRC
passes on the same 1,393 windows that held the 92 M4.S.2 markers. Setup at
SS is -87.5 ps (from -154.4 ps): the reset path is gone from the failing
list, and the worst path now runs from the hub's operation queue to the
crossbar registers of station 3; the flood outputs stay at -59.9 ps and the
request partition's minimum period at 136.6 ps over. Hold passes (it was
-16.9 ps at FF). Clocks pass, the learn port's port skew included. Static
drop is 2.10% on VDD and 2.02% on VSS (from 3.16% and 3.21%), against
1.7%, still at the request partition's pin midpoints. Excerpt in
``runs/signoff/agw_top.txt``.
