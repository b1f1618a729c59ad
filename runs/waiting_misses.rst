Deferred replies for misses that wait to leave
==============================================

Since the header reads of commit 0055b53, a miss entered the PRQ only in the
cycle after its flood's first beat entered the flood stream's output
registers, and an install notification was matched only against what its
slot held. An install whose result arrived between a miss's lookup result and
its departure therefore found nothing, and the miss got no deferred reply.
Behind a stopped flood stream, a stopped reply stream with a hit ahead, or a
backlog at full rate, that window lasts as long as the wait. This record
covers the mend (commit e396446), its tests (commit f4c0601), the flow
changes that the new layout took (commit d60689a), and the layouts of this
round.

Failing before the mend
-----------------------

The run ``waiting`` offers, for ARP and NS each, a miss A behind a stopped
flood stream with a miss B of key K behind it and a learn record of K in
cycle 60; the same behind a stopped reply stream with a hit ahead of B; the
same with a configuration write of K right behind B; and A and B on one PRQ
slot. On the RTL of commit 6fc45c2 every case failed, for example::

    waiting: shared_slot_learn_arp: ... 0 deferred replies (MAC none, installed 72cee95049af), deferred_replies 0, prq_evicted 1: FAIL

``waiting_random +seed=1`` (1,500 operations under random and long stalls,
installing and deleting the keys of misses that wait to leave) failed with
24 errors, and the restored rule of exactly one deferred reply failed
``random +seed=1``, ``random +seed=3`` and ``backpressure``. On the RTL of
commit e396446 all fourteen runs of the four-state list pass, with every
``waiting`` case giving one deferred reply with the installed MAC,
``deferred_replies`` 1 and ``prq_evicted`` 0.

Mend
----

Each lookup's key signature (hash bits 26:11) goes with it into a 12-entry
queue, and a lookup that misses writes the signature into the result file in
place of the MAC. One cycle after an install's result, every tag whose last
result missed with that signature is flagged. A flagged head request looks
its key up again before it leaves; a hit floods it and queues its deferred
reply from the PRQ's first stage. The PRQ still reads the slot in the
install's result cycle, and a miss that enters one or two cycles after that
read is answered from the install by a key compare in the first stage. The
plan's review of the change (U1 to U11 in the design review) set the cycle
boundaries, the one writer of the deferred reply queue and the limits that
stand (U5, U11).

The first structure kept a 21-bit signature in a 64-entry file written when
each lookup was sent. Its cells and macros at the floorplan made the request
partition 282.6 by 113.4 um, over the area goal of 31,500 um2 at the
specification's 64% starting utilization:

.. list-table::
   :header-rows: 1

   * - Structure
     - Cells and macros at the floorplan (um2)
     - Core height (um)
     - Die area (um2)
   * - commit 6fc45c2
     - 18,900
     - 105.57
     - 30,443
   * - signature file, 21 bits
     - 19,960
     - 111.24
     - 32,045
   * - signature file, 16 bits
     - 19,806
     - 110.43
     - 31,816
   * - signature file, 12 bits
     - 19,582
     - 109.35
     - 31,511
   * - signature in the result file, 16 bits (taken)
     - 19,540
     - 109.08
     - 31,434

Layout
------

With the install's signature compared in its result cycle straight from the
PRQ's hash, the result file's flops were drawn toward the PRQ: 309 of them
stood in the channel west of PRQ macro 0, where 304 cells of the deferred
reply queue had stood before, and global route's overflow after repair rose
from 76 to 639 gcell edges. The select of the answered reply, a gate on the
key check's valid flag, steered 419 queue inputs. Registering the install's
signature beside the compares and making the select a register of its own
brought the overflow back to 192 edges:

.. list-table::
   :header-rows: 1

   * - Request partition
     - Setup after global route's repair (ps)
     - Overflow after repair
     - Final setup / hold (ps)
   * - commit 6fc45c2 (for comparison)
     - -87.8
     - 76 gcell edges
     - +14.9 / +2.2
   * - signature compared in the result cycle (scratch)
     - -278.5
     - 639 gcell edges
     - -106.5 on the extracted wires after detailed route, not finished
   * - signature registered beside the compares (taken)
     - -90.1
     - 192 gcell edges
     - +21.3 / +8.0, 0 router markers

The route ECO's new hold margin and the leaf clock copies of commit d60689a
were first applied to every level. Rebuilt with them, the slice's final
setup fell from +26.2 to -40.3 ps. They are level settings now, off for the
slice, whose final DEF rebuilt with them off is byte-identical to the one
signed off (commit bd925b5).

The H-tree's latest tap reads 330.9 ps at SS in the tree's tap report of the
new top (the learn port's), against 335.1 before and the 329.4 ps of commit
29df805. The left middle corner's taps still arrive 2 to 4 ps after the
right middle corner's at the tap inputs (276.0 against 272.3 ps), and the
request partition's tap reads 329.9 ps. This figure is not met.

Sign-off
--------

Whole runs with ``--record`` on the layouts of commit f4fbbab (excerpts in
runs/signoff/):

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS / hold at FF (ps)
     - Open items
   * - slice (layout of commit bd925b5)
     - SIGNOFF PASS
     - +3.5 / +0.1
     -
   * - request partition
     - SIGNOFF PASS
     - +13.0 / +1.5
     -
   * - top
     - SIGNOFF OPEN
     - -37.2 / -9.8
     - slack, clocks (port skew 42.8 ps), ir (12.91% and 13.64%)

The three figures that the layouts of commit 5538232 made worse:

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit 29df805
     - Commit 5538232
     - Commit f4fbbab
   * - request partition hold at FF, sign-off
     - +2.0 ps
     - -0.5 ps
     - +1.5 ps
   * - request partition clock slew at TT, worst clock pin against 60 ps
     - met
     - 82.2 ps
     - 56.6 ps (a PRQ macro; clocks check passes)
   * - H-tree latest tap at SS, tap report
     - 329.4 ps
     - 335.1 ps
     - 330.9 ps, not met

The top's hold at FF, which passed at commit 5538232 (+5.6 ps), now misses by
9.8 ps on 37 of the ``learn_data`` inputs into the learn port's record
registers, while their setup improved from -53.8 to -37.2 ps: the learn
port's registers are clocked later than before. The flow's hold ECO read those
ends at +10 ps or more, timing SS and FF together; the cause of the gap to
sign-off was not settled in this round.
