Request rate with installs of waiting keys
==========================================

Since commit e396446 a miss whose key was installed while it waited to leave
looked its key up again at the head of the ring, and the outputs waited for
that lookup's round trip. With outputs owed after a stall, requests wait long
enough for installs to flag many of them, and each flagged head cost a round
trip in series. This record covers the install log that replaced it (commits
3f7e422 to fe2770f), its tests, and the layouts of this round.

Failing before the change
-------------------------

The run ``rate_installs`` offers 1,200 ARP and NS misses back to back,
holds ``flood_tready`` low from cycle 20 to 119, and offers a learn record
every four cycles that installs the key of the newest request taken at least
40 cycles before (every request, one in eight, or no request's key). It
measures the interval between the first beats of requests 600 and 1,100.

.. list-table::
   :header-rows: 1

   * - Case
     - RTL of commit d1182f9
     - RTL of commit 5322bf0
   * - ``every_request``
     - 18.000 cycles
     - 2.000 cycles, 600 deferred replies for 599 installs of waiting requests
   * - ``one_in_eight``
     - 3.984 cycles
     - 2.000 cycles, 150 deferred replies for 149
   * - ``other_keys``
     - 2.000 cycles
     - 2.000 cycles

Change
------

An install that flags a waiting tag takes the oldest entry of a 64-entry
install log (key and MAC, 193 bits), and each tag it flags keeps the entry's
place. A flagged head compares its key with the logged key as it leaves and,
if they are equal, hands the PRQ an answered request with the logged MAC. The
compare feeds only the landing registers. A second lookup remains for a tag
flagged a second time whose last install holds another key, and for a tag
whose entry was taken again 64 flagging installs later (design review V3 and
V5).

Three faults of the first version were found by the bench and fixed before
layout:

* With misses back to back, a deferred reply could start only in a cycle
  with no announced result, which never came, so the replies from the log
  waited until the trap stream ran dry and 570 of 600 were dropped
  (``rate_installs``). A deferred reply may now start beside a head that is
  known to go to the flood stream.
* The OR of the flags over all tags read tags never written since reset, so
  ``random +seed=19`` and ``waiting_random`` seeds 6 to 9 stopped on unknown
  control signals in the four-state simulator. Only tags whose request has
  its result and has not left are flagged.
* A head flagged by two installs of its own key took a registered compare
  made against the previous head's header, looked its key up again and,
  with the key deleted meanwhile, got no deferred reply
  (``waiting_random +seed=22``).

Layout
------

The log's SRAM was first placed inside the request partition, west of the
PRQ, with the die kept within its area goal at 70%. Placement read 79% of the
core, and global routing overflowed by 21,000 tracks around the macro, which
left a 16 um band between it and the header row for the traffic from west to
east. The SRAM now stands at the top below the partition's south edge, on
the partition's ``log_*`` ports.

Without the macro, the partition's cells and macros take 20,161 um2, which at
64% gives 32,427 um2 against the goal of 31,500 um2. At 66.5%, the lowest
that meets the goal with a row to spare, the layout did not close:

.. list-table::
   :header-rows: 1

   * - Starting utilization
     - Global route, repaired
     - Route ECO, extracted wires
     - After the route ECO
   * - 66.5% (die 31,206 um2)
     - -283.7 ps (TNS -72,616 ps)
     - -173.5 ps, 861 router violations after the first rounds
     - stopped
   * - 64% (die 32,427 um2)
     - -100.1 ps (TNS -4,547 ps)
     - +0.6 ps, hold -22.0 ps
     - +26.3 ps, hold +6.9 ps, no violation

At 66.5% the ring of tags and the watch unit's per-tag registers went to the
west beside the sideband file, far from the result file that the head's
select also reads, and the clock tree's mean arrival rose from 387 ps to
481 ps, which left the reply stage's clock gate 26 ps short of its
``reply_tready`` enable at sign-off's kind of parasitics. Reading the watch
unit's marks by the head's tag instead of the one-hot select did not change
that. The partition is laid out at 64%, and the area goal is listed as
missed in signoff/pending.

Before this round the route ECO's routed-timing repair ran only for setup
misses down to -100 ps. On the layout at 66.5% it took -116.9 ps to -19.7 ps
with no router violation left, so the bound is now -200 ps.

Sign-off
--------

The request partition's whole run first failed its mutation check: 25 of 30
drawn mutants caught, against the bar of 85%, both with random seeds 2 and 3
in its bench list and with ``waiting`` and ``waiting_random +seed=1`` in
their place. Four survivors lay in the watch unit and were observable only
where a request's key stays installed: a log entry taken again, a second
install of another key with the same signature, and a flag or mark confined
to one tag. The run ``waiting`` now has those cases, with a waiting request
in every one of the 64 tags, and the partition's whole run of commit fa013c3
passes the mutation check and ends SIGNOFF OPEN on its two listed items.

.. list-table::
   :header-rows: 1

   * - Level
     - Whole run
     - Setup at SS
     - Hold at FF
     - Open items
   * - slice
     - SIGNOFF PASS (commit c2683cc)
     - +3.5 ps
     - +10.1 ps
     - none
   * - request partition
     - SIGNOFF OPEN (commit fa013c3)
     - +23.2 ps
     - +4.4 ps
     - die area 32,426 um2 against 31,500; four scan enable pins at 0.386 ns against 0.32 ns
   * - top
     - not completed
     - -62.4 ps (95 endpoints), single checks
     - passes, single checks
     - see below

The top's whole run was stopped twice by the machine's memory limit (47 GB)
while the request partition's whole run ran beside it, the second time after
its first twenty minutes, and a full disk stopped a run of its single checks.
Its slack, electrical, clock and drop checks were then run on their own
(``--only``), on the same layout: setup -62.4 ps at SS on 95 endpoints, the
reset's path to slice 3 the worst; hold, the electrical checks and the clock
checks pass, port skew included; static drop 11.86% on VDD and 12.09% on VSS
against 1.7% (12.91% and 13.64% before), with M8 at half pitch over the
request partition.
