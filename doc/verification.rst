Otorohanga-AGW verification
===========================

The design is verified at the ports of ``agw_top`` by one self-checking
testbench, ``agw_tb``, and a transaction-level reference model. Both were
written from the interface specification (Otorohanga-AGW interface) alone.
The partitions are tested where they stand, inside the top.
The testbench drives the trap stream and the learn port, takes the reply and
flood streams with its own ready patterns, and checks every output beat, every
counter read and the reset behaviour against the model. Each run ends with
``BENCH PASS`` as its last line, or with ``BENCH FAIL`` after the errors.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - File
     - Unit
     - Contents
   * - ``tb/agw_tb.sv``
     - module ``agw_tb``
     - clock from ``+period_ns`` (0.833 ns by default), ``rst_n``, the instance ``dut``, scan inputs held at 0, reset and ready checks, the watchdog, run selection
   * - ``tb/agw_trap_source.sv``
     - module
     - trap stream driver: a beat stays offered until it is taken, with optional gaps between packets
   * - ``tb/agw_learn_source.sv``
     - module
     - learn port driver, with optional gaps
   * - ``tb/agw_output_sink.sv``
     - module
     - reply and flood sinks: ready patterns (blocked, fixed per cycle, random, long stalls, ``flood_tready`` low for one or more cycles right after a flood's first beat), beat assembly, AXI4-Stream rules, unknown values on control outputs
   * - ``tb/agw_model_pkg.sv``
     - package
     - CRC-32C, SEC-DED, request parsing, reply and response builders, the model class ``agw_model``
   * - ``tb/agw_scoreboard_pkg.sv``
     - package
     - shared bench state, driver queues, the scoreboard that holds the orders of execution still possible
   * - ``tb/agw_stimulus_pkg.sv``
     - package
     - key search by hash, packet and learn record builders, constrained random traffic
   * - ``tb/agw_tests_pkg.sv``
     - package
     - the runs, as methods of one class
   * - ``tb/cells/ICGx1_ASAP7_75t_R.sv``
     - module
     - behavioural clock gate for the project's own simulations: a latch open while ``CLK`` is low holds ``ENA | SE``, and ``GCLK = CLK & latch``
   * - ``tb/bench.f``
     - file list
     - the testbench files in compile order, to follow the RTL list

Inputs change at the falling edge and every port is sampled at the rising
edge, so no result depends on the order of processes within an edge.
``rst_n`` is low from time 0 by its declaration and the first rising edge
comes half a period later, so the design's synchronous reset acts on the
first edges, and nothing is judged before the third edge after ``rst_n`` was
first sampled low. The
runs step on an event just after each rising edge. The testbench draws its
stimulus from its own generator seeded by ``+seed``, one draw a statement, and
gives the same stimulus in every simulator that was tried.

Reference model
---------------

``agw_model`` holds the table of 4 banks by 512 buckets by ``WAYS`` ways as
256-bit codewords, the PRQ of 256 slots, the sixteen counters and the expected
outputs. ``WAYS`` and the field positions come from ``agw_pkg``. The model is
fed the transactions exactly as they are taken at the ports: each trap beat
with its sideband and ``tlast``, and each learn record. It frames the trap
stream by ``tlast``, applies each packet and learn record in one execution
order, and appends the outputs that the packet causes to its list of
expected immediate outputs. A miss waits for its deferred reply from its
lookup on. It enters its PRQ slot only when the first beat of its flood is
taken, and an install of its key before that answers it as it leaves, so it
never enters. An install that meets a waiting request, in its
slot or still leaving, adds a deferred reply to a second list. Codewords are written with the Hamming code
of the Entries section and decoded on every read, so single and double
errors behave as the design's.

The default execution order is the order in which packets and learn records
were taken. Trap packets keep their stream order among themselves, and so do
learn records, which the specification requires. Where a learn record and a
trap packet may pass each other, the scoreboard forks the model into one
hypothesis for each allowed position of the learn record, each holding the
record until its place in the trap stream comes. Every output is checked
against every hypothesis, and a hypothesis that cannot explain it is dropped.
A run fails only when none is left. Hypotheses that end in the same state are
merged at each quiet point.

When an install executes is not seen at the ports. An install applied while
misses of its slot still wait for their floods to leave can fall before the
first of them leaves or right after any of them leaves, so the model keeps
every order of installs and leaving misses that is still possible for each
PRQ slot. In each order the request that holds the slot when the install
executes is answered from the PRQ, and every miss of the key that leaves
later is answered as it leaves and does not enter the slot. A miss
whose key is installed after its lookup therefore gets exactly one deferred
reply in every order, unless a newer miss of its slot entered before the
install. An order holds the request in the slot, the misses already
answered, the deferred replies it gives and the evictions it counts.

A deferred reply that only some orders give is matched like any other and
drops the orders without it. One passed by a later reply of the same source
will never be sent. If four deferred replies have left since its install was
taken, the queue may have been full, so the reply may have been dropped as
well as never given, and the orders that give it stay open until a counter
read or a quiet point tells them apart. Otherwise the orders that give it
are dropped. Replies to misses that were still
leaving are queued as those misses leave, so they are matched in any order
among the other deferred replies. Such a reply may carry any MAC that its key
held from the install until the first beat of the miss's flood was taken.

Each miss still leaving counts the installs that flag it, which are those of
any key with its key signature (bits 26:11 of the hash), and the installs
that followed its last flag. A miss looks its key up again before it leaves
when it was flagged two or more times and the last flag came from another
key, or when 64 installs that take a log entry followed its last flag. The
model takes the second case from 60 installs on and counts every install,
dropped writes included, because it may apply an install a few places
earlier than the design does and does not follow which misses the design
still holds. Every other miss is answered from the install log and keeps its
deferred reply when its key is gone again (deleted, overwritten by a raw
write or replaced in a full bucket). When the key of a miss that looks it up
again is gone, or is gone by the time the miss comes to look it up again,
each order splits at every point in the misses so answered, and the misses
behind that point lose their reply and enter their slot.

What every order of a slot agrees on is counted at once, except a reply to a
miss still leaving, and a counter read must lie within the range that the
open orders leave. At a quiet point one order is kept for each open slot, so
that the replies never sent and the evictions of all slots add up to
``deferred_dropped`` and to ``prq_evicted``, which is read there whenever
orders are open. Where no choice fits, each slot keeps an order whose replies
were all sent, else the one that leaves the fewest unsent, and the counters
then fail. The orders of one slot never multiply those of another, so a race
on a slot does not fork the hypotheses.

Outcomes that are free
----------------------

.. list-table::
   :header-rows: 1

   * - Case
     - How the testbench judges it
   * - learn record and lookup or read of one key, learn record and configuration write of one key or bucket
     - one hypothesis for the learn record before and one after the trap packet, so hit or miss, and which entry wins, are both accepted when the order is free
   * - a learn record taken after the configuration response
     - the hypothesis that puts it first would need the response before the record arrived, and is dropped
   * - deferred replies among immediate replies
     - deferred replies (``reply_tuser`` bit 61) are matched by content anywhere on the reply stream, in queue order among those from learn records and among those from configuration writes
   * - deferred reply dropped
     - allowed only when at least four deferred replies left after the install was taken, because four must have waited in the queue. ``deferred_dropped`` must equal the number never sent. ``test=rate_installs`` allows no drop at all.
   * - learn record and request offered together
     - both orders are explained, so a request of the learned key either hits, or is flooded and gets exactly one deferred reply. A miss of another key on the slot of a waiting key either leaves the waiting request its deferred reply, or evicts it and counts it in ``prq_evicted``, never both and never neither.
   * - a miss and an install of its key taken before the first beat of the miss's flood
     - the install may come before the miss leaves, and the request gets its deferred reply as it leaves and does not enter its slot, or after, and the install answers it in the slot. The request gets exactly one deferred reply either way, unless a newer miss of its slot entered before the install, or the miss looks its key up again and finds it deleted, replaced or overwritten. An install of the key of a waiting request may answer it before a newer miss on its slot enters, or find the newer miss there, so the waiting request gets its reply or is counted in ``prq_evicted``.
   * - ``trap_tready`` with configuration reads waiting
     - may fall before all 64 tags are in use only while at least three configuration reads wait for their responses
   * - counter read
     - the value must lie between the events of every packet ahead of it plus those of the learn records known to be done, and all events of what had been taken when the response left
   * - order of outputs on the two streams
     - the first beat of each immediate output must not be taken before the first beat of the output of the request ahead of it, and its last beat not before that output's last beat (last beats taken in the same cycle pass in either order)

In the random runs and the workload no race is left to chance. A learn record
is never offered while a trap operation on its key is in flight, and an
install is never offered while a lookup on its slot is in flight. An install
of a key that waits in the PRQ keeps new lookups off its slot until it is
known to be done, which is once a read of ``learn_records`` shows it. Learn
records install only into buckets with a free way, and in the random runs
only into even buckets, where configuration writes never go. A configuration
write of a waiting key can still be taken before the flood of its request has
left, and the orders of the slot then accept either outcome. Races are run on
purpose in the directed runs, under hypotheses.

The rate run installs keys of waiting requests without reading
``learn_records``. The install of such a key is offered once the flood of its
request has left, and no new miss is sent to its slot until a deferred reply
shows that the install was executed. Deferred replies leave in the order of
their installs, so the n-th deferred reply seen proves the first n installs.
``test=rate_installs`` does install keys of requests that still wait to leave,
and every request of that run is for a new key, so no request meets a learn
record of its own key and every request misses.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Rule in the interface specification
   * - every byte of both beats of each ARP reply, Neighbor Advertisement (ICMPv6 checksum included) and configuration response, and ``reply_tuser``
     - Replies, Configuration packets
   * - each flood: both beats unchanged, ``flood_tuser`` equal to the request's sideband
     - Requests
   * - each deferred reply: the reply a hit would have given, with bit 61 set, for a request that was waiting when its key was installed
     - Pending-resolve queue
   * - exactly one deferred reply for each miss whose key is installed after its lookup, also while it waits to leave behind owed outputs or a stopped stream and when the key is deleted, replaced or overwritten again before it leaves, unless a newer miss of its slot evicted it, the queue was full, or the miss may look its key up again (two or more flags with the last from another key, or 60 or more installs after its last flag) and the key is gone by then
     - Pending-resolve queue, Order and outcomes
   * - a miss that looks its key up again and finds it gone gets no deferred reply, enters its slot, and is answered from there by the next install of its key
     - Pending-resolve queue
   * - no deferred reply for a request before the first beat of the output ahead of it has been taken, since the request enters its slot, or queues its reply from the install log or its second lookup, only as its flood's first beat enters the flood stream's output registers
     - Pending-resolve queue
   * - immediate outputs in request order across both streams
     - Order of outputs
   * - every counter read against the model, and all sixteen counters exactly at quiet points
     - Counters
   * - ``bad_length`` read exactly at 65,535 and at 65,537, so that a counter keeps counting past its low 16 bits
     - Counters
   * - ``tvalid`` held with ``tdata``, ``tuser`` and ``tlast`` unchanged until the transfer, ``tlast`` on the second beat only
     - Conventions, Replies
   * - no unknown value on ``trap_tready``, ``learn_ready``, ``reply_tvalid``, ``reply_tlast``, ``flood_tvalid`` or ``flood_tlast`` from the third edge of the first reset on
     - Reset
   * - ``trap_tready``, ``learn_ready``, ``reply_tvalid`` and ``flood_tvalid`` low from the third edge after ``rst_n`` is sampled low until two edges after it is sampled high
     - Reset
   * - readies high within 300 cycles of ``rst_n`` sampled high, and the offered beat and record taken in the first cycle they are
     - Reset
   * - no packet, output or learn record lost: every run ends with every expected output seen and ``learn_records`` equal to the records taken
     - Backpressure
   * - request interval at most 2 cycles, update interval at most 4, reply latency at most 20
     - Performance
   * - request interval at most 2 cycles with both readies high over 1,000 requests back to back after each phase of flood stalls, counted while the outputs of the phase are still owed
     - Performance, Backpressure
   * - request interval at most 2 cycles with both readies high over 1,000 requests back to back with no stall, after ``flood_tready`` or ``reply_tready`` was low for 1, 2 or 100 cycles, and after 1,500 cycles of mixed traffic, counted while the outputs are still owed, and the update interval at most 4 cycles beside the requests
     - Performance, Backpressure
   * - request interval at most 2.01 cycles from the first beat of request 600 to that of request 1,100, while learn records every fourth cycle install the keys of requests that wait to leave behind owed floods
     - Performance, Pending-resolve queue
   * - no deferred reply dropped while the reply stream is never stopped and carries nothing but deferred replies, at most one every fourth cycle
     - Pending-resolve queue
   * - with one output stream stopped, ``trap_tready`` falls, with at most 66 requests taken, and with fewer than 64 only while three or more configuration reads wait
     - Backpressure
   * - a configuration read waiting behind two others is not passed by the write of its key behind it
     - Order and outcomes
   * - status and way of responses to chosen operations, by request, beside the model (raw write to a way past the last, a key held in two ways, an uncorrectable codeword, reads right behind writes)
     - Configuration packets, Entries
   * - a single flipped bit corrected by read, lookup and a second read, with status bit 1 and the corrected entry, at the overall parity bit, the eight check bits and data positions that set every syndrome bit alone and in combination (among them 65 to 127 and 192 to 255), in every way and bank
     - Entries
   * - the outcome of each race of a learn record and a request, by counts of hits, floods, deferred replies and ``prq_evicted``
     - Pending-resolve queue, Order and outcomes

A rate is judged by the mean interval between the first beats of 1,001
requests taken back to back, that is over 1,000 intervals. It passes when the
mean rounds to the specification's figure at two decimals (at most 2.005 cycles
a request, so at most 5 cycles lost over the 1,000 requests, and at most 4.005
cycles a learn record). Counting starts at the first request taken after the
stall or the mixed traffic, so the wait for a free tag before it is not
counted. The testbench keeps at least one packet queued behind the one offered
and reports a stream that runs dry as its own fault.

A watchdog ends every run with ``BENCH FAIL`` after 200,000 cycles. Every
wait for outputs, learn records or a rising ready has its own bound, and a
bound that runs out is reported with what was still missing.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 34 28 20

   * - Plusargs
     - Drives
     - Checks
     - Covers
   * - ``+test=workload``
     - 1,000 entries learned, then 4,000 two-beat requests back to back (ARP and NS, half hits, half misses) with the learn port full of new keys, 32 of them keys that wait in the PRQ
     - ``FIGURE request_interval_cycles`` and ``FIGURE update_interval_cycles`` over the steady part, all outputs and counters. The run gives the activity for power.
     - R1, R2, R3, throughput
   * - ``+test=latency``
     - ARP hit, NS hit and configuration read, one at a time, in each bank and at four frame phases
     - ``FIGURE reply_latency_cycles``, the largest count from the first request beat taken to the last reply beat taken
     - R1, latency
   * - ``+test=reset``
     - resets of 1, 2 and 4 cycles in mid-traffic, one between the two beats of a packet, one during the bucket sweep, with a packet and a learn record offered through each
     - readies low in reset, first transfers, table, PRQ and counters empty afterwards, the cut packet counted in ``bad_length``
     - R6, R7 (four-state run), R13
   * - ``+test=backpressure``
     - stopped reply stream behind hits, stopped flood stream behind misses, stopped reply stream behind every kind of packet, behind two configuration reads and hits, behind reads alone, behind two reads, hits, a third read and hits, and behind hits each followed by a one-beat packet; a read waiting behind two others with a write of its key and lookups behind it; readies toggling every cycle in phase and in opposite phase, in fixed patterns of 3 and 16 cycles and at random, under hits, misses and deferred replies at full rate; ``flood_tready`` held low for exactly one cycle, for one or two, and for one to four right after each flood's first beat is taken, under misses and hits at full rate, with learn records, under reply stalls and under a fixed pattern, one or two misses ahead of one or two hits behind a stopped reply stream with the second flood beat held for zero to three cycles, then misses alone and misses followed by one to three hits with the second flood beat held for one to three cycles, each phase followed by 1,000 requests back to back with both readies high and no drain in between; delete, two lookups, write and two lookups of each of 12 keys, twice, with both streams open one cycle in sixteen; random and long stalls on every port, with 20% of trap packets split by one to three idle cycles between their beats; configuration writes ahead of a full learn port, and bursts of three configuration writes, four lookups and a read back to back beside a full learn port; at the end, the stopped reply stream behind hits and the stopped flood stream behind misses once more
     - tag capacity and the early fall behind a third read, no fewer requests waiting with one-beat packets among the hits than behind hits alone, tag capacity again after all the stalls, no beat lost or repeated, the second flood beat (bytes 64 to 127 and ``tlast``) after every hold, request interval at most 2 cycles after each hold phase while its outputs are still owed (``FIGURE request_interval_after_stalls_cycles``, the largest), the floods ahead of the first hit leaving whole while the reply stream is stopped, no loss, output order, AXI4-Stream rules, every learned key read back
     - S1, Backpressure
   * - ``+test=rate``
     - 256 keys learned, then ARP requests of new keys (misses) and ARP and NS requests of the learned keys (hits) back to back, first beats in even cycles. After 100 requests taken, ``flood_tready`` is low behind the misses for 0, 1, 2 or 100 cycles, or ``reply_tready`` behind the hits for 1, 2 or 100 cycles, and high after that. The same with a 2-cycle flood stall while the learn port is offered a record in every cycle, installing the keys of every second miss once its flood has left, so that deferred replies go out between the floods. Last, 1,500 cycles of every kind of packet and learn record with both readies high, then hits and misses alone.
     - ``FIGURE request_interval_<case>_cycles`` for each case and ``FIGURE update_interval_flood_short_learning_cycles``, each over 1,000 requests with the outputs still owed, and the number owed at the start and end of the count; all outputs and counters
     - throughput, Backpressure
   * - ``+test=config``
     - write, read, delete, counter read of every counter, unknown opcodes, raw writes with one flipped bit at 49 chosen positions, each codeword position from 0 to 255 flipped once in every bank (the way turning with the position), each raw write followed directly by a read and a lookup of its key, raw writes with two flipped bits, a bucket of static entries, zero and valid raw codewords, raw writes to ways 6, 7, 8 and 255, a key written to way 3 and raw-written with one flipped bit to way 1 or way 5 followed directly by read, lookup, write, read, delete, read, lookup and delete, an uncorrectable codeword raw-written to a way followed directly by lookups and reads of both keys of its bucket; write, read, request, unknown opcode, raw write, counter read, delete, read and request with their two beats one, two and three cycles apart
     - status and way of each response, correction on every read without write-back, ``ecc_corrected``, ``ecc_uncorrectable``, ``update_dropped``, uncorrectable way reused, nothing written past the last way, the lowest way used for a key held twice
     - Configuration packets, Entries
   * - ``+test=prq``
     - miss then install (ARP, NS, configuration write), one key missed twice, two keys on one slot, address checks, raw writes, install of K1 and miss of K2 back to back on the trap stream, a miss and a learn record of its key at offsets of -6 to 10 cycles, install of K1 racing a miss of K2 at the same offsets, K1 waiting while a learn record of K1 and a miss of K2 on its slot are offered 0 to 7 cycles apart in either order at two phases, a learn record and a request of its key 0 to 7 cycles behind at four phases, deferred queue overflow behind a stopped reply stream
     - deferred replies, ``prq_evicted`` after each case, the outcome of each race, K2 keeping the slot, drop rule
     - R3, R11, R12, S2
   * - ``+test=malformed``
     - one-beat, three-beat and four-beat packets, ``tlast`` on both beats, 65,531 more one-beat packets back to back, twelve bad headers, address checks that hit and miss
     - ``bad_length``, also at 65,535 and 65,537, ``bad_header``, framing by ``tlast``, address checks flooded and never deferred
     - Requests, Counters
   * - ``+test=ordering``
     - replacement by age with a tie and static entries, the same through the learn port, 24 writes and lookups back to back to one bank, a write and lookups of its bucket back to back, a learn record racing lookups of its bucket and key, a learn record racing a configuration write of its key, a configuration write followed directly by an ARP request or Neighbor Solicitation and a read of its key (new key alone, new key beside two others, new MAC for a key held) in each bank at four phases, twelve rounds of three to six writes back to back to one bank followed by 16 lookups back to back and 48 drawn operations (ARP and NS lookups that hit and miss, reads, pairs of writes to the same bank, deletes, counter reads, raw writes, unknown opcodes, address checks), some rounds under reply or flood stalls
     - evicting write seen by the lookup behind it, way chosen, both updates of one bucket installed, the entry held by the last executed, the write seen by the request and the read right behind it
     - R4, R5, S3
   * - ``+test=random +seed=1``, ``+seed=2``, ``+seed=3``
     - 3,000 trap operations of every kind and learn records of every kind, among them bursts of two to five configuration writes followed by twelve lookups and reads back to back, with stall settings drawn from the seed (the hold of ``flood_tready`` after a flood's first beat among them) and 10% of trap packets split between their beats, then the stopped flood stream behind misses and the stopped reply stream behind hits
     - everything above
     - all
   * - ``+test=waiting``
     - after a reset, for ARP and NS each: a miss A whose flood waits in the flood stream's output register (``flood_tready`` low from cycle 0) with a miss B of key K on another slot behind it, and a learn record of K taken in cycle 60; the same with a hit ahead of B behind a stopped reply stream; the same as the first with a configuration write of K right behind B in place of the learn record; the same as the first with A and B on one slot. Then, with a second miss A2 between A and B, a learn record of K taken in cycle 60 and a learn record that deletes K in cycle 100, alone, followed by 70 learn records that install A2's key, or followed by one that installs another key with K's signature, and the last two without the delete. The stopped stream opens in cycle 260 (520 with the 70 installs), followed by 300 idle cycles. Three cases then fill all 64 tags with misses of keys on distinct PRQ slots, 66 requests back to back of either family behind a stopped flood stream, and install the key of every request taken while it waits, then delete every key again, or install the keys of the even or the odd requests only, each followed by a key with the same signature. No more than 64 installs flag waiting requests in a case, so no log entry is overwritten.
     - two floods (one flood and the hit's reply behind the reply stream, three with A2), exactly one deferred reply for B with bit 61 set, B's sideband and the installed MAC, ``deferred_replies`` 1, ``prq_evicted`` and ``deferred_dropped`` 0, also when K was deleted again. On one slot, B never enters it, so a learn record of A's key then answers A and ``prq_evicted`` stays 0. After the 70 installs the one deferred reply is A2's, with the last MAC, and after the install of the other key there is none. In these two cases B looked K up again and entered its slot, so a new learn record of K then gives B exactly one deferred reply with the new MAC. Without the delete, B's second lookup finds K, so B gets exactly one deferred reply with K's MAC (A2 one with the last MAC after the 70 installs) and the new learn record of K gives none. In the tag cases, exactly one deferred reply with the installed MAC for every request whose key was installed and none for the others, all 66 floods, ``deferred_dropped`` and ``prq_evicted`` 0. One line a case.
     - R3, Backpressure
   * - ``+test=waiting_random +seed=1``, ``+seed=17``, ``+seed=22``
     - 1,500 trap operations (misses, repeated misses of waiting keys, hits, configuration writes and deletes, counter reads, address checks) and learn records offered one at a time, installing and deleting the keys of misses whose floods have not left, with random and long stalls on both output streams and the hold of ``flood_tready`` after a flood's first beat drawn from the seed. A learn record goes to a key none of whose requests was taken in the last 100 cycles, keys of learn records and of configuration writes lie in different buckets and halves of the PRQ, and no request of a learned key or miss on its slot follows for 150 cycles.
     - exactly one deferred reply for each miss whose key was installed after its lookup (with the exceptions of Order and outcomes), the counters during the run and at the end, at least 50 installs of keys whose misses waited to leave
     - R3, Backpressure
   * - ``+test=rate_installs +seed=1``, ``+seed=2``
     - three cases, each after a reset with ``reply_tready`` high: 1,200 ARP requests and Neighbor Solicitations of new keys back to back from cycle 0, ``flood_tready`` low in cycles 20 to 119, and in every fourth cycle in which the learn port holds no record, a learn record that installs the key of the newest request whose first beat was taken 40 or more cycles before, each request once (case ``every_request``), the same for one request in eight with keys of no request in the other records (``one_in_eight``), or keys of no request alone (``other_keys``)
     - the mean interval between the first beats of requests 600 and 1,100 at most 2.01 cycles, ``deferred_dropped`` 0 and at least as many deferred replies as installs of requests that still waited to leave, all outputs and counters. One line a case with the interval, the learn records, the installs of requests that still waited to leave, the deferred replies and ``deferred_dropped``.
     - throughput, R3

In Verilator, on the current RTL with ``WAYS`` = 6, ``backpressure`` takes
1.3 s, ``malformed`` 1.2 s, ``rate`` 0.7 s and every other run under 0.5 s.
The twelve runs took 6.1 s together, one after another, on a machine shared
with layout runs, not counting the build. ``backpressure`` runs for about 85,000 cycles on the
current RTL, of which the nine counts of 1,000 requests after the flood
stalls take about 47,000 at its present rate. ``malformed`` runs for about
66,000 cycles, nearly all of them one-beat packets, ``rate`` for about
44,000, ``config`` for about 14,000, ``workload`` for about 13,000, ``prq``
and ``ordering`` for about 12,000 and each random run for 19,000 to 23,000.
The four-state simulator takes 2.3 s for ``backpressure`` and 1.8 s for
``rate``, and the twelve runs took 13 s together. ``waiting`` runs for about
23,000 cycles, in 3 to 4 s in the four-state simulator with two threads and
in 4.4 s in Verilator, and ``waiting_random`` for 13,000 to 14,000, in about 1 s with four threads and
in 0.4 to 0.5 s in Verilator. ``rate_installs`` runs for about 8,400 cycles on the current RTL
and 30,000 on the RTL before the install log, in under 2 s in the four-state
simulator with two threads and in 1.0 to 1.5 s in Verilator.

Readings of the specification
-----------------------------

Where the interface specification leaves a detail open, the testbench takes
the reading below.

.. list-table::
   :header-rows: 1

   * - Detail
     - Reading
   * - ICMPv6 checksum whose one's-complement sum is all ones
     - 0x0000 and 0xFFFF are both accepted
   * - a request every two cycles, sustained
     - held whatever outputs are owed when the stream starts, after a stall of any length. Only the latency of the Performance section is limited to a design with nothing else in flight.
   * - tags under backpressure
     - ``trap_tready`` stays high until all 64 tags hold waiting requests, unless three or more configuration reads wait. One more packet may sit in the beat registers, so up to 66 outputs may be owed.
   * - a configuration read that waits
     - from the cycle it is taken until the first beat of its response. How many packets are taken behind a third read before ``trap_tready`` falls is not specified and not judged.
   * - ``reply_tvalid`` and ``flood_tvalid`` in reset
     - low from the same edge as the readies
   * - a learn record counted in ``learn_records``
     - executed, so a later trap packet sees it and a later counter read includes its other events
   * - a queued deferred reply on an idle reply stream
     - leaves within 2,000 cycles
   * - when a miss leaves
     - at the edge at which the first beat of its flood is taken, since the first offer of a beat does not reach the model. An install applied at that edge or later comes after, and answers the miss in its slot if the miss still holds it. One applied earlier may come on either side, and before the miss leaves it answers the miss as it leaves. While that beat waits in the output or skid register, an install is accepted on either side although the miss may already have left, and both sides give the miss one deferred reply.
   * - the earliest edge at which a miss can leave
     - the edge at which the first beat of the output ahead of it is taken. Every flood ahead has then started, so at most the last beat of one of them is still in the flood stream's registers, and the skid register is free for the miss's first beat. A stopped flood stream therefore holds the miss back only until the output ahead has started.
   * - the MAC of a deferred reply to a miss that was still leaving when its key was installed
     - any MAC that the key held from that install until the first beat of the miss's flood was taken, in the model. The explicit checks of ``test=waiting`` require the MAC of the last install.
   * - a deferred reply from the install log or a second lookup
     - queued as its request leaves, so, as a reply from the PRQ, it may not leave before the first beat of the output ahead of its request has been taken. It is not held to the order of installs among deferred replies.
   * - a key that is gone again while its miss waits to leave
     - a delete, a raw write over the key's way and a replacement in a full bucket are all taken as the delete of Order and outcomes. The miss still gets its deferred reply, unless it may look its key up again, and then it may get none. A later install of the key while the miss still waits requires the reply again.
   * - the installs counted towards a second lookup
     - every install applied after the last flag, from 60 on, although only installs that flag a waiting miss take a log entry and the limit is 64. A dropped write counts as well.
   * - the installs that flag a miss
     - those applied between the miss's lookup and the first beat of its flood taken, in the execution order of the hypothesis
   * - ``prq_evicted`` read while misses wait to leave
     - includes the evictions of every miss ahead of the read, and may include those of misses behind it, whose floods could have been loaded while the response waited
   * - a deferred reply that only some orders of its slot give, passed by a later reply of the same source
     - dropped from a full queue or never given, whichever the counters fit, once four deferred replies have left since its install was taken, and never given before that

Results on the current RTL
--------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Verilator
     - Four-state simulator
     - Figures
   * - ``test=workload``
     - pass
     - pass
     - request interval 2.00 cycles, update interval 4.00 cycles
   * - ``test=latency``
     - pass
     - pass
     - reply latency 19 cycles (ARP, NA and configuration read alike)
   * - ``test=reset``
     - pass
     - pass
     -
   * - ``test=backpressure``
     - pass
     - pass
     - 65 requests wait behind a stopped stream of hits, of misses, and of two reads then hits, also after all the stalls; 26 behind every kind (four reads waiting), 6 behind reads alone; 2.000 cycles a request after each of the nine phases of flood stalls, with 25 to 54 outputs owed
   * - ``test=rate``
     - pass
     - pass
     - see the table below
   * - ``test=config``
     - pass
     - pass
     -
   * - ``test=prq``
     - pass
     - pass
     -
   * - ``test=malformed``
     - pass
     - pass
     -
   * - ``test=ordering``
     - pass
     - pass
     -
   * - ``test=random +seed=1``, ``2``, ``3``
     - pass
     - pass
     -
   * - ``test=waiting``
     - pass
     - pass
     - one deferred reply with the installed MAC in the first ten cases, also where K was deleted again, ``deferred_replies`` 1, ``prq_evicted`` 0. After the 70 installs, one reply for A2 with the last MAC, and after the install of the other key, none. In both, the new learn record of K then answered B from its slot. Without the delete, one reply for B with K's MAC in both (and A2's after the 70 installs). In the tag cases, 65 requests were taken behind the stopped flood stream and 65, 33 and 32 deferred replies came, one for each installed key.
   * - ``test=waiting_random +seed=1``
     - pass
     - pass
     - 123 installs and 9 deletes of keys whose misses waited to leave, 211 deferred replies
   * - ``test=waiting_random +seed=2`` to ``30``
     - not run
     - pass
     - 119 to 185 installs and 1 to 15 deletes of keys whose misses waited to leave, 222 to 267 deferred replies over seeds 1 to 30
   * - ``test=random +seed=4`` to ``30``
     - not run
     - pass
     -
   * - ``test=rate_installs +seed=1``, ``2``
     - not run
     - pass
     - 2.000 cycles a request in every case, 600 deferred replies for 599 installs of waiting requests in ``every_request``, 150 for 149 in ``one_in_eight``, ``deferred_dropped`` 0

The four-state rows were run on the RTL of commit 5322bf0, the Verilator
rows on earlier RTL. ``test=waiting_random +seed=17`` covers a deferred reply
from a PRQ slot that is dropped from a full queue while a miss of another key
on the same slot is answered from the install log, so that nothing is
evicted. ``+seed=22`` covers a request flagged by two installs of its own key
whose header reaches the read register a cycle after the request reaches the
head; it is answered from the install log even though its key is deleted
before it leaves.

The model's drop rule (four replies left after the install) would accept
deferred replies dropped behind a full queue under full-rate traffic, so
``test=rate_installs`` checks ``deferred_dropped`` and the number of replies
itself. That check failed on the RTL of commit 3f7e422, which kept the rate
but held the replies from the install log until the trap stream ran dry::

   rate_installs every_request: 2.000 cycles a request from request 600 to 1100, 600 learn records, 599 installs of requests still waiting to leave, 600 installs in all, 30 deferred replies, deferred_dropped 570: FAIL

Every case of ``test=rate`` counts 1,000 intervals with the outputs still
owed, and the mean must be at most 2.005 cycles.

.. list-table::
   :header-rows: 1

   * - Case of ``test=rate``
     - Cycles a request
     - Outputs owed at the start and end of the count
     - Verdict
   * - ``misses``, no stall
     - 2.000
     - 8, 8
     - pass
   * - ``flood_one``, ``flood_tready`` low for 1 cycle behind misses
     - 2.000
     - 9, 9
     - pass
   * - ``reply_one``, ``reply_tready`` low for 1 cycle behind hits
     - 2.000
     - 9, 9
     - pass
   * - ``flood_short``, ``flood_tready`` low for 2 cycles behind misses
     - 2.000
     - 9, 9
     - pass
   * - ``reply_short``, ``reply_tready`` low for 2 cycles behind hits
     - 2.000
     - 9, 9
     - pass
   * - ``flood_long``, ``flood_tready`` low for 100 cycles behind misses
     - 2.000
     - 58, 58
     - pass
   * - ``reply_long``, ``reply_tready`` low for 100 cycles behind hits
     - 2.000
     - 58, 58
     - pass
   * - ``flood_short_learning``, as ``flood_short`` with installs of the missed keys (475 deferred replies)
     - 2.000, and 3.990 cycles a learn record over 501 records
     - 9, 9
     - pass
   * - ``after_mixed``, hits and misses after 1,500 cycles of mixed traffic
     - 2.002
     - 8, 9
     - pass

A raw write with way 8
in byte 3 writes nothing and leaves status bit 0 clear, and the four-state
runs end without an assertion failure.

The two faults reported before on this RTL are closed. ``prq_evicted`` no
longer counts a waiting request whose key is installed while a miss of
another key takes its slot. In ``test=prq`` the design evicted K1 in all 14
cases where the miss of K2 came first, and in 3 of the 16 where the learn
record came first (offsets 0 and 1), and gave K1 its deferred reply in the
other 13, each with the count to match. ``trap_tready`` falls with 26
requests waiting behind a mix that holds four configuration reads, and with
6 behind reads alone, which the Backpressure section now allows. With two
reads and hits only, the design fills all 64 tags. With a third read 22
packets behind the first two, it also filled all 64, which is allowed.

A learn record and a request of its key 0 to 2 cycles behind it gave 7
floods with deferred replies and 5 hits over 12 cases, and every later
offset hit.

In ``test=waiting_random +seed=9``, the deferred reply of request 306,
which was answered by its second lookup, leaves at cycle 2835 while the flood
ahead of it still holds its last beat. The first beat of the request's flood
can wait in the skid register behind that beat (Order of outputs), so the
reply is allowed. A model that holds the flood stage to one beat reports it
as

::

   ERROR cycle 2835: model: deferred reply for vrf 26 ip6 418a50283e96aba83e5b1d17c271c2e5 (request 306) left at cycle 2835, before the flood of its request could leave, so the request was not yet in its PRQ slot (Pending-resolve queue)

The same check fails on a copy of the testbench that keeps each flood's first
beat from the flood sink for six cycles after the design has released it, as
a design would that lets a miss leave before the output ahead of it.
``test=waiting`` then fails with ``deferred reply for vrf 18 ip4
38.216.46.12 (request 1) left at cycle 616, before the flood of its request
could leave``.

Verilator 5.046 miscompiles two constructs that the testbench used, and the
testbench now avoids both. Its lifetime pass carried the initial zero of the
local key in ``race_key`` past the search loop, so every key of
``waiting_random`` was zero and every miss went to slot 109, where the orders
of the slot multiplied without bound. The key is now returned from inside the
loop. An if/else that assigns a wide variable from two function calls is
turned into one expression that makes both calls, which drew extra random
numbers in ``race_key`` and ``waiting_case``. Each now makes one call. The
code that Verilator generates for the testbench was compared with a build
under ``-fno-life`` and differs only in dead initial values and in arguments
that are zero either way. The model's ARP and NA reply builders are still
both called for each expected reply in Verilator, which costs time only. An
initialized local array of the seven case names of ``test=waiting`` was freed
twice when the run returned from its first case, and the names now come from
a function.

.. list-table::
   :header-rows: 1

   * - Run
     - One-beat flood stage, ``race_key`` as before
     - Now
   * - ``test=waiting_random +seed=9``, four-state simulator
     - ``BENCH FAIL`` at cycle 2835
     - pass
   * - ``test=waiting_random +seed=1``, Verilator
     - no end within 60 s
     - pass in 0.27 s, the same lines as the four-state simulator

The checks were seen to fail on bad inputs. The rate checks failed on the
RTL before the header reads were changed (5.04 to 5.20 cycles a request in
``test=rate``, 5.200 and 5.500 in ``test=backpressure``). A copy of the
testbench that offers a learn record only every fifth cycle failed the
update interval check at 5.333 cycles, and one that stops offering requests
in the middle of a count failed with the stream reported dry. A copy of the
model was changed (NA checksum, ARP opcode, deferred bit), and a copy of the
design was wrapped so that ``reply_tvalid`` drops once while its beat waits, a
flood beat has one bit flipped, ``trap_tready`` or ``learn_ready`` stays high in reset, and
``reply_tlast`` is unknown while ``reply_tvalid`` is low. A copy of the
testbench that hides the design's ``trap_tready`` once 30 requests wait with
fewer than three configuration reads failed the tag check behind hits,
behind misses and behind two reads then hits, and passed it behind the mixes
with three or more reads. A copy that stops counting deferred replies failed
the race and slot checks of ``test=prq``. The raw-write way check failed on an
earlier RTL, and the response checks of ``test=backpressure`` caught a fault
of the testbench (a key assumed alone in its bucket) while they were written.
A copy of the design whose counters never add the carry into their upper 16
bits failed ``test=malformed``: ``bad_length`` read 1 where the model and the
explicit check expected 65,537. Gate-level runs were not run here.

The checks of a miss whose key is installed while it waits to leave were
seen to fail on the RTL before the second lookup was added. Every case of
``test=waiting`` printed FAIL with no deferred reply and ``deferred_replies``
0, and the two cases on one slot also read ``prq_evicted`` 1 (for example
``waiting: shared_slot_learn_arp: ... 0 deferred replies (MAC none, installed
72cee95049af), deferred_replies 0, prq_evicted 1: FAIL``).
``test=waiting_random +seed=1`` failed with 24 errors, and the model's rule
of exactly one reply failed ``test=backpressure`` and ``test=random +seed=1``
and ``+seed=3``. In ``test=random +seed=1``, two configuration writes of the
key of request 81 were taken while its flood waited, no reply followed, and a
later write answered it from its slot, which gave ``deferred reply at cycle
3096 matches no waiting request whose key was installed`` and ``1 deferred
replies were never sent, but deferred_dropped reads 0``. ``test=prq`` and ``test=random +seed=2`` pass there.

The PRQ orders were seen to fail on a design that writes a miss into its slot
when its lookup returns, as the RTL did before the header reads were
changed: its ``test=backpressure``, ``test=random +seed=1`` and ``+seed=3``
fail, reporting deferred replies that left before the flood of their request
could leave. A wrapper that swallows every
fourth deferred reply failed ``test=prq``, ``test=backpressure`` and
``test=random +seed=1`` on the replies required by every order, and one that
reads ``prq_evicted`` one high failed all three on the counter. A copy of the
model that never places an install after a pending entry failed ``test=prq``,
``test=ordering`` and ``test=random +seed=1`` and ``+seed=3`` on unexplained
deferred replies, and one that always does failed ``test=backpressure`` and
the same two random runs.

The checks of misses answered from the install log were seen to fail on the
RTL of commit d1182f9, which looks every flagged miss up again, with the
testbench as it is now. ``test=rate_installs`` measured 18.000 cycles a
request in ``every_request`` and 3.984 in ``one_in_eight``, against 2.000
in ``other_keys``, with no deferred reply dropped. In ``test=waiting``, both
``flood_stall_learn_delete`` cases gave no deferred reply, which the model reports as ``deferred reply for vrf 1
ip4 98.252.118.207 (request 78) (install taken at cycle 7994) was never
sent`` and the case's own check as ``0 deferred replies, expected 1``. The
``flood_stall_delete_installs`` cases failed on the MAC of A2's reply
(``deferred reply MAC ae7bffd108b6, expected 5ce8454db0b6``), since that
RTL's second lookup read an earlier MAC, and the two
``flood_stall_delete_signature`` cases passed there. ``test=waiting_random``
failed with each of the seeds 1 to 12, each time first on a deferred reply
that the PRQ sent, after a later install, to a miss whose key had been
deleted before its second lookup. The model expects that miss's reply from
the install log as it leaves, and no reply from the later install (``deferred
reply at cycle 937 matches no waiting request whose key was installed`` with
``+seed=1``). The same seeds pass there with the testbench of that commit. On the current RTL the model alone passed
``test=rate_installs`` until the run's own check of ``deferred_dropped`` was
added.

The cases of ``test=waiting`` without the delete were seen to fail on the
current RTL with a testbench copy that still deletes K in cycle 100, which
gives B the outputs of a design that never looks K up again: no deferred
reply as it leaves, and one from its slot after the new learn record of K.
Each of the four cases failed, for example ``deferred replies for B 0 and for
A2 1, expected 1 and 1`` and ``after the key was learned again: 1 deferred
replies, expected 0``. With the install of request 27 withheld in the same
copy, each tag case failed with ``request 27: 0 deferred replies, expected
1``, which is what a request in a tag whose flag is lost or whose second
lookup is forced or suppressed gives. The tag that each request takes is not
checked by the testbench. A probe of ``lkp_tag`` on the current RTL showed
requests 1 to 64 in tags 1 to 63 and 0, so that every tag holds an installed
waiting request in the delete case and in one of the two signature cases.

Coverage
~~~~~~~~

Sign-off runs twelve of these runs at each level, the list in the level's
design file: ``workload``, ``latency``, ``reset``, ``backpressure``, ``rate``,
``config``, ``prq``, ``malformed``, ``ordering``, ``random +seed=1`` and
``random +seed=2`` everywhere, then ``random +seed=3`` at the slice and the
top, and ``waiting`` at the request partition, whose install log the random
runs barely reach. With random seeds 2 and 3 there, and again with
``waiting`` and ``waiting_random +seed=1`` in their place, its mutation check
of the layout of commit c2683cc caught 25 of 30 drawn mutants, against the bar
of 85%. Four of the five survivors lay in the watch unit, and the cases that
``waiting`` has had since aim at them.

Sign-off measures coverage over those runs together (``--only coverage``), at
each level with that level's RTL. The bar is 90% of lines and of branches.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines before
     - Branches before
     - Lines now
     - Branches now
   * - ``agw_top``
     - 99.77% (864 of 866)
     - 99.72% (355 of 356)
     - 100% (866 of 866)
     - 100% (356 of 356)
   * - ``agw_req``
     - 99.58% (475 of 477)
     - 99.50% (198 of 199)
     - 100% (477 of 477)
     - 100% (199 of 199)
   * - ``agw_slice``
     - 85.56% (160 of 187)
     - 100% (51 of 51)
     - 100% (160 of 160)
     - 100% (51 of 51)

Before the long run of one-beat packets, no counter had passed 65,535, so the
carry into the upper half of the counters was never taken. The slice fell
short only on ``agw_key_hash``, whose file is in the slice's design list with
the other common files but which has no instance in the slice. It is excluded
from the slice's coverage in its sign-off configuration, as no input of the
slice reaches it. No other code is excluded. Constant functions, such as
those that build the key hash's taps, are not counted by sign-off at any
level.

The mutation check of sign-off (``--only mutants``, default draw), run on
the RTL of commit f7f68a9 with the testbench of the commit that adds the
split beats, the one-beat mix and the order of last beats:

.. list-table::
   :header-rows: 1

   * - Level
     - All mutants caught
     - Control mutants caught
   * - ``agw_top``
     - 30 of 30
     - 19 of 20
   * - ``agw_req``
     - 28 of 30
     - 18 of 20
   * - ``agw_slice``
     - 29 of 30
     - 19 of 20

Mutation check
~~~~~~~~~~~~~~

Each survivor of the draws was applied by hand to a copy of the RTL and run
through all eleven runs, with the design's assertions off as in the mutation
check, and the outputs of every level were compared cycle by cycle with
those of the unchanged RTL, data in idle cycles included. Three survivors
now fail the testbench.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Caught by
   * - ``agw_req``
     - ``agw_req_ingress``: the registered ``tlast`` stuck at 0 in the first-beat test
     - ``test=backpressure``: a one-beat packet behind each hit then takes a tag, and 64 requests wait behind the stopped reply stream where hits alone leave 65
   * - ``agw_req``
     - ``agw_req_parser``: the known-opcode flag inverted on its load
     - ``test=config`` and the random runs: with its beats an odd number of cycles apart, a write is answered as an unknown opcode
   * - ``agw_top``
     - ``agw_req_stage``: ``out_second`` of the flood stage stuck at 0 when a beat is popped
     - ``test=backpressure``, ``test=ordering`` and the random runs: the reply behind a flood whose second beat waits finishes first

The other survivors change no port of their level in any input sequence
that the specification allows, and no test can catch them there.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Why no port sees it
   * - ``agw_req``
     - ``agw_req_stage``: the flood stage's skid second-beat flag stuck at 1, and its load stuck at 1 in reset
     - The flag is read only while a reply's second beat waits, which needs the reply's first beat to have left while the flood stage held no first beat, so nothing reads it while the mutant changes it
   * - ``agw_req``
     - ``agw_req_read_buffer``: its write pointer update inverted
     - The pointer differs from the true one by the parity of cycles since reset, and read results come only from lookup slots 0 and 2, which share one parity, so every result is written to the right entry
   * - ``agw_req``
     - ``agw_clock_gate`` of one result file entry: the reset term of the enable stuck at 0
     - The entry is read only once its done bit is set by the result that also writes it, so its content after reset never reaches an output
   * - ``agw_slice``
     - ``agw_slice_merge``: the pending-valid term of the merge select stuck at 1
     - A pending codeword that has been written equals the macro's word, so the valid term only keeps the select safe
   * - ``agw_slice``
     - ``agw_slice_update``: the clear of the pending valid bit stuck at 1
     - The same reason; the only change at the slice's ports is ``res_data`` while ``res_valid`` is low during a reset, which the specification leaves undefined
   * - ``agw_top``
     - ``agw_req_issue``: ``head_kind == OP_LOOKUP`` stuck at 0
     - Lookups then leave the request partition on ``cfg_*`` instead of ``lkp_*``, and the hub's operation queue merges both by kind, so the same operations reach the same slots; the only other effect is on way and data registers that lookups never use

With the design's assertions on, the issue and update mutants stop on the
hub's and the slice's own assertions, which the mutation check does not
count.

The request partition's run of the changed header reads (commit 0055b53,
the mutation check alone) drew two new survivors. They were reasoned from
the RTL and not yet applied by hand as the ones above were.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Why no port is expected to see it
   * - ``agw_req``
     - ``agw_req_result``: ``fetch_valid`` stuck at 0
     - The signal only keeps a deferred reply off the reply stream when an immediate reply may need it within two cycles. Stuck at 0, a deferred reply can hold an immediate reply back by up to two cycles, which the specification allows: the latency bound holds without contention, and a deferred reply's order among immediate replies is free
   * - ``agw_req``
     - ``agw_req_ingress``: the reset value of ``write_held`` inverted
     - In reset the buffer writes the held registers' data at the held tag once, and the read it holds back falls in reset. A tag's row is written by its packet before any read of it, so the stray write never reaches an output

Running
-------

From the project's root, with the RTL list in its usual order (``agw_pkg``
first, then ``rtl/common``, ``rtl/models``, ``rtl/slice``, ``rtl/req`` and
``rtl/top``) and the behavioural clock gate::

   verilator --binary --timing --assert -j 4 -Wno-fatal --top-module agw_tb RTL_FILES tb/cells/ICGx1_ASAP7_75t_R.sv -f tb/bench.f -Mdir build/tb/obj -o agw_tb
   build/tb/obj/agw_tb +test=workload +period_ns=0.833

The four-state simulator takes the same file list and the same plusargs, one
run at a time. A run passes there only when the simulator exits without an
error and the last line is ``BENCH PASS``.

Sign-off supplies its own model of the clock gate, so its bench list is
``tb/bench.f`` alone.

Scan shift
----------

A second bench, ``tb/scan/scan_shift_tb.sv``, shifts every scan chain of the
placed netlists, as written at detailed placement with the chains stitched,
in the four-state simulator without timing, with the kit's cell models and
the project's SRAM models. The top runs with the request partition's and the
slice's netlists linked in, so that the shift passes through all 144 chains
at the top's ports.

The bench holds ``scan_en`` and ``rst_n`` at 1, clocks the level at 10 ns for
1,200 cycles and drives a pseudo-random pattern into every scan input. For
each chain it finds the number of cycles after which the matching scan
output repeats that pattern bit for bit, and whether the copy is inverted
(chains with an odd number of flops come out inverted, since the scan flop
has only QN). A run fails when a chain's pattern does not come out within
1,000 cycles, a chain holds more than 400 flops, a chain's length or
polarity differs from a walk of the netlist, the chains together miss a flop
of the netlist, or a clock gate does not follow the clock in shift.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops a chain
     - Flops
     - Clock gates
   * - ``agw_slice``
     - 16
     - 301 or 302
     - 4,820
     - 7
   * - ``agw_req``
     - 60
     - 328 or 329
     - 19,712
     - 149
   * - ``agw_top``
     - 144
     - 359 or 360 in the top's own chains, the partitions' as above
     - 46,176
     - 208

``make scan-shift-selftest`` writes copies of the placed netlists with one
fault each (a scan input taken from another chain, two chains joined, a flop
skipped, a clock gate's enable on its test input, and a broken slice linked
into the top) and requires the bench to fail with the line that names each
fault. All five failed as required. The figures above come from the placed
netlists of the first pass to GDS (commit 543e464 for the partitions).

The bench runs without timing, so it shows that the chains and clock gates
are connected and work in logic, not that shift meets setup or hold, which
is left to the timing checks in shift mode. A chain that skips a flop still
shifts its pattern, one cycle sooner, and only the count of flops catches
it. Capture is not exercised, and the routed netlists have not been run.
