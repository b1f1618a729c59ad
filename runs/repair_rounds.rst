Repair rounds at global route, and the request partition's beat select
=====================================================================

Commits 828f337 to ed5556d. The build folder was empty at the start of this
work, so every level was built again from its sources; the request
partition's first build of commit ed3fd42 gives the starting figures.

The request partition's slews and flood stage
---------------------------------------------

The request partition's whole sign-off run of commit fc563fd left 237 pins
over the 320 ps slew limit and -134.1 ps of setup at SS from the reply
stage's ``tvalid`` to the flood stage's registers. The flow's own report at
global route shows both before detailed routing: after the stage's repair,
288 pins still broke the slew limit (621 before it), among them the scan
input gates and the flood stage's skid registers, and setup was -230.2 ps
from the flood stage's ``skid_valid`` through its output mux.

The slews left after repair are not ones the repair missed. A second
``repair_design`` in the same session, after the hold repair, found only 26;
the rest came with the routes that ``global_route -end_incremental`` gave the
new buffers and the cells that legalizing moved. So a second round has to
repair on those routes, in a second incremental session.

Three changes were tried, each judged at global route with repair (SS and
FF together; slews are the flow's count of pins over the limit):

.. list-table::
   :header-rows: 1

   * - Trial
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Slews
     - Taken
   * - commit ed3fd42 as built
     - -230.2
     - -31,932.3
     - +1.8
     - 288
     - start
   * - RTL: each stream's beat data chosen by the waiting beat's own registers; repair of slew and hold
       again in the same session, with scan_en free; -max_wire_length 60 um
     - -374.5
     - -113,406.9
     - +0.9
     - 365
     - no: 8,601 buffers for length alone
   * - as above, -max_wire_length 150 um (scratch build)
     - -286.4
     - -18,106.6
     - +4.0
     - 244
     - no
   * - as above, no length bound
     - -205.7
     - -4,786.5
     - +8.5
     - 271
     - no: the second hold pass, with scan_en free, added 1,598 buffers
   * - RTL as above; a second incremental round of slew, setup and hold repair at the first round's hold
       margin (8 ps)
     - -197.9
     - -1,868.9
     - +8.5
     - 129
     - no: that hold repair padded 1,545 buffers onto ends that met hold
   * - as above, the second round repairing only hold misses
     - -212.2
     - -11,768.7
     - +5.1
     - 101
     - no: 793 gcell edges short of tracks (18 after the first round); detailed routing had 13,442
       violations after twelve iterations and was stopped
   * - RTL as above, one round (the flow of commit ed3fd42)
     - -169.7
     - -3,235.1
     - +3.3
     - 204
     - no: detailed routing had 5,523 violations after eleven iterations (15 minutes) and was stopped;
       on the RTL before the change it had 573 after four minutes

The RTL change (commit 828f337) chose each output stream's beat data from
the waiting second beat's own registers instead of from whether that beat
went out in the cycle, which waits on the other stream's stage at the far
edge of the partition. It gained at global route, but the layout built on
it did not route, and it was reverted (commit 2f66809): the RTL stands as
frozen. The request partition's global routes overflow in every trial
(the first routes ask up to 152% of the tracks near (270.2, 22.8) um, over
the PRQ macro beside the flood pins), so any change that moves its cells
can tip its detailed routing, and none of these trials was kept for it.

The second incremental round stays for the slice, where the global routes
do not overflow (commit ed5556d, REPAIR_ROUNDS, default 2; the request
partition keeps 1). The slice after its route ECO reads setup +29.2 ps and
hold +7.5 ps on extracted wires (+18.2 ps and +7.8 ps before), and its whole
sign-off run on that layout ends SIGNOFF PASS with setup +19.2 ps at SS and
hold +7.4 ps (+8.6 ps and +7.8 ps in the run of commit fc563fd).

The top's M7 straps over the request partition
----------------------------------------------

The top's whole sign-off run of commit fc563fd read a static drop of 2.10%
on VDD and 2.02% on VSS against 1.7%, worst inside the request partition,
whose M6 straps are its supply pins: each pin takes the current of its whole
width, and the top's M7 straps, at a pitch of 10.8 um, met each pin only
every 10.8 um. The partition's macro grid at the top now draws M7 straps of
its own at 5.4 um, joined to its M6 pins and to the M8 straps (commit
caa8a63); pdngen takes the core grid's M7 out over the instance and its
halo, so 52 straps of each net now cross the partition, where the core grid
had 26. A first build with the macro grid's straps at 10.8 um only moved
them, which showed that the core grid's straps are taken out there.

In the top's whole sign-off run of commit caa8a63 the drop is 1.43% on VDD
and 1.46% on VSS, within the limit. The run's ir check fails all the same,
on its own rule that a pending row must still fail: the row for the top's
drop was still listed when the run started. The row is now taken out of the
pending list. A run of the ir check alone on the same layout, meant to show
the check with the row gone, had been started before the row was taken out
and fails the same item; its drop items pass at 1.15% and 1.27%. Why it
reads lower than the whole run was not found. A run with the row gone is
still to be made.
