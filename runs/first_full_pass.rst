First pass of every level to GDS
================================

Every level was taken from synthesis through the clock tree, global and
detailed routing, fill and GDS, the request partition with its new macro
row (commit a168fe6) and the slice and top as committed, and the top on the
views of the two routed partitions (commit 543e464). None of the three
layouts closes. The figures below come from these layouts, timed at SS in
``func`` on the extracted wires of the flow's final stage.

.. list-table::
   :header-rows: 1

   * - Level
     - First global route overflow (tracks)
     - Detailed route
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
     - Hold buffers
   * - ``agw_slice``
     - 491,722
     - stopped after its first pass, 302,333 violations
     - -80.6 / -11,607
     - -23.2
     - 6.49% of cell area
   * - ``agw_req``
     - 124,881
     - 10,701 violations after 18 rounds
     - -164.4 / -3,397
     - +2.8
     - 8.65%
   * - ``agw_top``
     - 262,766 (5,705 after repair)
     - 620 violations after 4 rounds, 593 of them M6 shorts
     - -693.4 / -342,052
     - -193.0
     - 31.6%

SLVT cells are 31.9%, 9.2% and 21.4% of the three levels, within the 35%
limit. The hold buffer and SLVT figures come from the project's cell share
check on the final DEFs.

Request partition
-----------------

The header buffer was a two-by-two block whose columns faced one 16 um
channel, so 1,024 data pins, laid at every M4 track, left through the
vertical tracks of that channel, about 780 of them. Its four macros now
stand in a row along the north edge and the three PRQ macros along the south
edge, every macro with a channel of its own. The first global route went
from 177,965 to 124,881 tracks over, and the detailed route from 382,944
violations after no round to 10,701 after 18. The remaining overflow lies
around the PRQ macros and along the west edge, and the setup misses are
wires detoured round it, so the layout is still short of tracks rather than
of logic speed.

Slice
-----

The slice is as in the run record of its first route, and ends the same
way. A trial in a scratch copy of the flow fenced each way's merged and
corrected registers into its channel and widened the spine to 24.3 um, which
narrowed the slice to 278.6 um. It made the first global route worse
(388,708 tracks), with the overflow in the spine between x = 88 and 200 um,
and it was not taken. The horizontal traffic is the key (145 bits), the
pending codeword and the raw update's codeword (256 bits each), forwarded to
every way column, and the matched entry (247 bits) gathered from them, about
900 nets at every cut between columns.

Top
---

The top was placed and routed on the partitions' routed views with the
register tree of the shared clock tree stage, since the H-tree is not built
yet. Its hold misses are at the slice inputs: a command station register
launches at about 400 ps while the slice's view asks for its inputs to hold
against an internal clock of the dirty slice, and hold repair spent 25,705
buffers on it. The H-tree and trees matched to the partitions' insertion are
what the plan calls for here.

Sign-off
--------

The whole sign-off runs of the slice and the request partition are excerpted
in the verdict lines of ``runs/signoff/``. The request partition's ended
SIGNOFF FAIL with -110.9 ps of setup slack at SS, 0.52% static drop and
12,683 router violations, and 29 of its rsp_data inputs are read by nothing.
The top's whole run was started on the same layouts and had passed lock,
design, equiv, bench, coverage, rtl and mutants, and failed gatesim, when
this record was written. Its layout and timing checks had not finished, so
they are not recorded here. The slice's run ended SIGNOFF FAIL with coverage and
record failing only because their pending rows had nothing left to fail.
Both rows are removed. Its gate-level runs stop on the PRQ assertion
``notifications_apart`` in every run, from both seeds, with the synthesized
and the routed slice netlist, and that cause is not found yet. Its timing
checks cannot read the extraction of the unrouted layout (STA-1670 at line
1,393,094 of the SPEF), as in its first route.

The gate-level runs fail at every level in the same way: with one
partition's netlist in the whole-chip bench, an assertion in the RTL of the
other partition fires (the PRQ's ``notifications_apart`` with the slice
netlist, the slice's ``no_late_update`` with the request partition's, and the
slice's ``no_command_in_sweep`` with the top's). The common cause is not
found yet.
