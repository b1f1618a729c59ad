The request rate with outputs owed
==================================

Commit 0055b53. With requests arriving back to back, a stall of two cycles
or more on either output stream left the request partition taking one
request in 5.2 cycles for as long as the stream lasted, with about 60
outputs owed. The bench's check of the rate after each stall phase drained
the design before it counted, so it had never failed.

Cause
-----

The egress sent the head of the tag ring, but the tag files were read for the
tag that the hub announced two cycles ahead of its result, and the header
buffer read that tag's header for the PRQ. Once the head lagged behind the
announced result, the registers held another request, so each output waited
for a cycle in which the tag files were read for the head, and then for its
header to be read again. The single-port buffer granted that read only in a
cycle with neither an announced read nor an ingress write, and at full input
rate those two took every cycle. In the slow state the head waited for its
header in about 107 of every 200 cycles.

At full input rate the four macros give one access a cycle, and each request
needs one write. A second read of every owed request's header cannot fit, so
the header is now read once, for the head of the ring, and the PRQ takes a
miss from that read when its flood's first beat is sent. The announced tag is
gone. The cost is in the specification's Order and outcomes: an install whose
result arrives while its miss waits to leave behind owed outputs sends no
deferred reply.

Figures
-------

``test=rate`` counts 1,000 intervals with the outputs still owed.

.. list-table::
   :header-rows: 1

   * - Case
     - Before (cycles a request)
     - After
   * - no stall, or one cycle of either stream
     - 2.000
     - 2.000
   * - ``flood_tready`` or ``reply_tready`` low for 2 cycles
     - 5.043 (55 requests at full rate, then 5.217)
     - 2.000
   * - either stream low for 100 cycles, 58 outputs owed
     - 5.195
     - 2.000
   * - misses after a 2-cycle stall, learn records at full rate
     - 5.043, learn port 3.996
     - 2.000, learn port 3.990
   * - after 1,500 cycles of mixed traffic
     - 5.059
     - 2.002
   * - ``test=backpressure``, after each of nine stall phases
     - 5.200, and 5.500 under a fixed ready pattern
     - 2.000

Reply latency stays at 19 cycles. The twelve bench runs pass in both
simulators, and random seeds 4 to 30 in the four-state simulator.

Layout and sign-off
-------------------

The request partition was laid out anew on the changed RTL (commit 311d184,
the same floorplan and scripts), and the top on its views. The partition's
timing is far better. Its routing is worse, in one place.

.. list-table::
   :header-rows: 1

   * - Request partition
     - Commit f377843
     - Commit 311d184
   * - setup after the repair at global route (ps)
     - -303.1 (repair taken back)
     - -92.4 (repair kept, 6,721 cells resized, +0.9% area)
   * - global route overflow after repair
     - 722 gcell edges
     - 870 gcell edges
   * - detailed route
     - 0 markers in 6.5 minutes
     - 217 markers after 35 minutes
   * - route ECO
     - 0
     - 169 after its rounds, 163 in the final check
   * - flow's final setup / hold (ps)
     - -154.3 / +5.6
     - -52.9 / +4.8
   * - sign-off setup at SS (ps)
     - -151.6 (385 endpoints)
     - -12.5 (2 endpoints)
   * - sign-off flood outputs
     - -63.3 ps (21 endpoints)
     - pass
   * - sign-off slew pins over the limit at SS
     - 162
     - 111
   * - sign-off routing, LVS, DRC
     - pass
     - 186 rule markers and 70 shorts, 51 shorted nets in LVS, 4 M4.S.2 markers

Nearly all the markers lie in the 20 um channel between the partition's west
edge and header macro 0, whose 256 read-data and 256 write-data pins face
that edge. The nets in them are the macro's read data into the header read
register, which stands some 140 um to the east, and the ingress beat
registers beside the trap pins. The same nets routed clean in the earlier
layout. What differs there is the repair at global route, which the
earlier layout took back and this one kept; whether that alone crowded the
channel was not settled in this round. The routing, LVS and DRC misses are listed. The next
layout should face the header macros' pins toward the egress or widen that
channel.

The top of commit 311d184 is built on these views, with its supply pins at
the bump sites and the new hold ECO, which took its worst hold on
sign-off's kind of parasitics from -8.5 to +10.0 ps (252 cells). The flow's
final timing reads setup -55.5 ps and hold +8.5 ps, against -132.3 and +1.1
ps for the top of commit f377843. In sign-off the top's hold passes (+1.5
ps, it was -35.2 ps at FF), its flood outputs pass (they missed by 104.3
ps) and its setup is -60.4 ps (-118.4 ps). Its static drop is 13.97% on
VDD with the supply fed only at the 22 bump sites, against 2.03% when every
M9 strap was fed; that miss belongs to the grid and the bump array, not to
this change.
