Hold repair without padding, and the slice's threshold-voltage ECO
=================================================================

Commits 3fc4cff to bd925b5. The layouts of commit caa8a63 give the starting
figures. Trials ran in scratch build folders from the stage named; a trial
that is "taken" was built again by ``make`` from the committed scripts, with
the same figures.

Where the hold buffers came from
--------------------------------

The slice of commit caa8a63 held 9,599 hold buffers (15.37% of its cell
area). Its hold repairs at the tree stage and at global route found 2,030,
421 and 125 ends under the margin, and inserted 4,156, 3,115 and 1,650
buffers. On the tree stage's layout of a trial, the first global-route repair
was run again with its table printed: after four passes every end met the
4 ps margin, and the repair went on to insert 3,733 buffers in all, since the
layout tool's hold repair also pads ends that meet the margin narrowly.
With that padding left out, the same repair inserted 82.

Slice trials, from detailed placement (SS and FF together; slack from the
flow's final report):

.. list-table::
   :header-rows: 1

   * - Trial
     - Hold buffers
     - Share of cell area
     - Setup / hold (ps)
     - Router violations
     - Taken
   * - commit caa8a63 as built: buffers only, ends padded
     - 9,599
     - 15.37%
     - +29.2 / +7.5
     - 0
     - start
   * - the kit's delay cells (HB1xp67 to HB4xp67, RVT) free for hold repair, ends padded
     - 8,536 by global route
     - not reached
     - not reached
     - not reached
     - no: stopped after global route
   * - delay cells, margins 4 ps at the tree and first global-route repair, padding left out only in the
       second round
     - not reached
     - not reached
     - -197.4 at global route, from a 903 ps slew into an SRAM address pin
     - not reached
     - no: stopped
   * - buffers only, no padding anywhere (margins 8, 8 and 0 ps as before)
     - 4,318
     - 7.63%
     - +16.7 / +5.1
     - 0
     - no
   * - delay cells and no padding anywhere
     - 3,280
     - 5.32%
     - +26.2 / +5.7
     - 0
     - yes

The request partition with the same change, and its floorplan as it was,
holds 8,558 hold buffers (5.14%, from 14,890 and 9.92%). Its global routes
still ask for 143% of what detailed routing can lay at the first header
macro's pin edge, but the router now ends with no violation after 13
rounds, where it left 22 after 17. The flow's final report reads setup
-154.3 ps (from -215.5 ps) and TNS -20,671.7 ps (from -3,452.3 ps), hold
+3.0 ps.

A request partition floorplan that was not taken
------------------------------------------------

The router's violations in the request partition stood at the first header
macro's pin edge, in the channel that also takes the trap pins' wires. A
trial put the header buffer against the west edge and gave the first macro
a channel of 23.3 um (from 15 um) out of the room beside the PRQ, and kept
the trap pins off the edge level with that macro's read data pins. The
tightest global-route area moved to the flood pins at the east edge (137%
at (279.3, 25.1) um), the router left 270 violations after 24 rounds, and
the route ECO 1,664. The floorplan stays as it was.

The slice's setup at sign-off
-----------------------------

The slice's whole sign-off run on the new layout failed setup by 1.2 ps at
SS in func (one of 12,155 ends, an SRAM's read data ``rd_out[125]`` into the
merge's ``merged_parity[5]``), where the route ECO's own extraction read
+26.2 ps; hold at FF passed by 0.1 ps. Raising the route ECO's setup margin
did not help, since its repair on routed wires falls short of larger aims:

.. list-table::
   :header-rows: 1

   * - Route ECO setup margin (ps)
     - Flow's final setup / hold (ps)
     - Sign-off slack check, setup / hold (ps)
   * - 20
     - +20.3 / +5.4
     - -8.8 / +0.2
   * - 25
     - +26.2 / +5.7
     - -1.2 / +0.1 (whole run)
   * - 27
     - +26.8 / +5.6
     - -2.3 / -0.4
   * - 30 (scratch session)
     - +15.3 / +5.4
     - not run
   * - 40
     - +17.1 / +5.5
     - not run

On the margin-27 layout, the layout session's extraction read setup
+26.8 ps; the same session with the kit's rules file read +19.1 ps; with the
SPEF that sign-off extracted, it read -2.1 ps against sign-off's -2.3 ps. So
the gap lies in the parasitics: sign-off extracts with OpenROAD's extractor
and the rules file.

The new stage ``14_vt_eco`` extracts the route ECO's layout that way
(``flow/extract.tcl``), and on those parasitics swaps the logic cells of
every path under 10 ps to their SLVT twins, which have the same footprint, so
no cell moves and no wire changes. Cells whose output has under 15 ps of hold
slack keep their Vt. On the margin-25 layout it swapped 21 cells and took
setup from -1.0 ps to +3.7 ps on those parasitics; the hold that this
session reads (-4.5 ps, against sign-off's +0.1 ps) did not change.

Sign-off of commit bd925b5
--------------------------

- Slice, whole run: SIGNOFF PASS, setup +3.5 ps at SS, hold +0.1 ps at FF,
  static drop 0.25%.
- Request partition, whole run: SIGNOFF OPEN. Routing, LVS and clocks now
  pass, and their pending rows are gone (a first run failed only on those
  rows, and was made again). Open: setup -151.6 ps at SS (385 ends, the
  reply stage's ``tvalid`` into the flood stage's registers), the flood
  outputs at -66.7 ps, hold in shift at -32.1 ps on one scan enable pin, and
  162 pins over the slew limit at SS. The header buffer's read data no
  longer misses at TT and FF.
- Top: built on these partitions' views, with 1,575 hold buffers (2.61% of
  cell area). Its whole sign-off run was not made; the run of commit
  caa8a63 is the top's last.
- Flat timing of these layouts: setup -154.3 ps at SS in the request
  partition's egress; hold passes at SS (+6.1 ps) and FF (+2.5 ps); tap
  spread 11.9 ps, skew 98.7 ps, insertion 703.2 ps at SS.
- Both partition runs were made from a second checkout of the repository in
  another folder, where sign-off's lock check had nothing to compare and
  stood not applicable.
