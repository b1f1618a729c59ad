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
     - reply and flood sinks: ready patterns, beat assembly, AXI4-Stream rules, unknown values on control outputs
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
edge, so no result depends on the order of processes within an edge. The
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
expected immediate outputs. Installs that meet a waiting request add a
deferred reply to a second list. Codewords are written with the Hamming code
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
     - allowed only when at least four deferred replies left after the install was taken, because four must have waited in the queue. ``deferred_dropped`` must equal the number never sent.
   * - counter read
     - the value must lie between the events of every packet ahead of it plus those of the learn records known to be done, and all events of what had been taken when the response left
   * - order of outputs on the two streams
     - the first beat of each immediate output must not be taken before the first beat of the output of the request ahead of it

In the random runs and the workload no race is left to chance. A learn record
is never offered while a trap operation on its key is in flight, and an
install is never offered while a lookup on its slot is in flight. An install
of a key that waits in the PRQ keeps new lookups off its slot until it is
known to be done, which is once a read of ``learn_records`` shows it. Learn
records install only into buckets with a free way, and in the random runs
only into even buckets, where configuration writes never go. Races are run on
purpose in the directed runs, under hypotheses.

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
   * - immediate outputs in request order across both streams
     - Order of outputs
   * - every counter read against the model, and all sixteen counters exactly at quiet points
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
   * - with one output stream stopped, ``trap_tready`` falls, and not before all 64 tags hold waiting requests
     - Backpressure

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
     - stopped reply stream behind hits, stopped flood stream behind misses, stopped reply stream behind every kind of packet, then random and long stalls on every port, then configuration writes ahead of a full learn port
     - tag capacity, no loss, output order, AXI4-Stream rules, every learned key read back
     - S1, Backpressure
   * - ``+test=config``
     - write, read, delete, counter read of every counter, unknown opcodes, raw writes with one flipped bit at eight positions and with two flipped bits, a bucket of static entries, zero and valid raw codewords
     - status and way of each response, correction on every read without write-back, ``ecc_corrected``, ``ecc_uncorrectable``, ``update_dropped``, uncorrectable way reused
     - Configuration packets, Entries
   * - ``+test=prq``
     - miss then install (ARP, NS, configuration write), one key missed twice, two keys on one slot, address checks, raw writes, install of K1 and miss of K2 back to back on the trap stream, a miss and a learn record of its key at offsets of -6 to 10 cycles, install of K1 racing a miss of K2 at the same offsets, deferred queue overflow behind a stopped reply stream
     - deferred replies, ``prq_evicted`` after each case, drop rule
     - R3, R11, R12, S2
   * - ``+test=malformed``
     - one-beat, three-beat and four-beat packets, ``tlast`` on both beats, twelve bad headers, address checks that hit and miss
     - ``bad_length``, ``bad_header``, framing by ``tlast``, address checks flooded and never deferred
     - Requests
   * - ``+test=ordering``
     - replacement by age with a tie and static entries, the same through the learn port, 24 writes and lookups back to back to one bank, a write and lookups of its bucket back to back, a learn record racing lookups of its bucket and key, a learn record racing a configuration write of its key
     - evicting write seen by the lookup behind it, way chosen, both updates of one bucket installed, the entry held by the last executed
     - R4, R5, S3
   * - ``+test=random +seed=1``, ``+seed=2``, ``+seed=3``
     - 3,000 trap operations of every kind and learn records of every kind, with stall settings drawn from the seed
     - everything above
     - all

In Verilator, on the current RTL with ``WAYS`` = 6, each run takes under one
second and the eleven runs take 2 to 5 s together, depending on the load
of the machine. ``workload`` runs for about 13,000 cycles and each random run
for about 17,000.

Readings of the specification
-----------------------------

Where the interface specification leaves a detail open, the testbench takes
the reading below.

.. list-table::
   :header-rows: 1

   * - Detail
     - Reading
   * - order of outputs across the two streams
     - judged on the first beat of each output. First beats in the same cycle on both streams are accepted in either order.
   * - ``reply_tuser`` and ``flood_tuser`` on the second beat
     - not judged, as the request sideband is not on the way in
   * - ICMPv6 checksum whose one's-complement sum is all ones
     - 0x0000 and 0xFFFF are both accepted
   * - byte 3 of a response when nothing was found or written, and of counter reads and unknown opcodes
     - not judged
   * - status bits 1 and 2 of a raw write, and whether it counts in ``ecc_corrected`` or ``ecc_uncorrectable``
     - either, since the specification does not say whether a raw write reads its bucket
   * - ECC counters
     - once per operation that read a bucket holding such a codeword in any way, for lookups, reads, writes and deletes, found or not
   * - a counter read's own packet
     - may or may not be included in ``packets`` and ``config_packets``
   * - ``prq_evicted`` when an install frees a slot and a miss of another key is written to it soon after
     - not counted, because the install executed first, so the slot held no waiting request when the miss executed and the older request was not lost
   * - tags under backpressure
     - ``trap_tready`` stays high until all 64 tags hold waiting requests, whatever the kind of packet. One more packet may sit in the beat registers.
   * - ``reply_tvalid`` and ``flood_tvalid`` in reset
     - low from the same edge as the readies
   * - a learn record counted in ``learn_records``
     - executed, so a later trap packet sees it and a later counter read includes its other events
   * - a queued deferred reply on an idle reply stream
     - leaves within 2,000 cycles
   * - configuration packets not of two beats
     - not sent, since it is not specified whether they count in ``config_packets``

Results on the current RTL
--------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Figures
   * - ``test=workload``
     - pass
     - request interval 2.00 cycles, update interval 4.00 cycles
   * - ``test=latency``
     - pass
     - reply latency 19 cycles (ARP, NA and configuration read alike)
   * - ``test=reset``
     - pass
     -
   * - ``test=backpressure``
     - fail
     - 65 requests wait behind a stopped stream of hits or of misses, 26 behind a mixed one
   * - ``test=config``
     - pass
     -
   * - ``test=prq``
     - fail
     - ``prq_evicted`` one too high in five cases
   * - ``test=malformed``
     - pass
     -
   * - ``test=ordering``
     - pass
     -
   * - ``test=random +seed=1``, ``2``, ``3``
     - pass
     -

Two faults are open. In ``test=prq``, a configuration write installs K1
while K1 waits in its PRQ slot, and a lookup of K2 on the same slot follows
it on the trap stream. K1's deferred reply is sent and K2 keeps the slot, as
required, but ``prq_evicted`` counts K1 as well (cycle 855: reads 3, allowed 2).
This happens in all four back-to-back cases and once in the sweep of a learn
record racing the miss (cycle 2881). ``+test=random +seed=23`` shows the same
fault on a miss right behind such a write (cycle 4600: reads 40, allowed 38
to 39). It breaks the Pending-resolve queue section, under which a request
is counted only when it is lost.

In ``test=backpressure``, with the reply stream stopped behind hits,
misses, configuration reads and writes, ``trap_tready`` falls with 26
requests waiting (cycle 3333). With configuration reads alone it falls with
6 waiting, while hits or configuration writes alone fill all 64 tags. The
Backpressure section says that ``trap_tready`` falls when all 64 tags are in
use.

In the four-state simulator every run gives the same lines as in Verilator.
Three assertions of the RTL (``never_over_allocated`` in
``agw_req_tags``, ``announced_apart`` in ``agw_req_result`` and
``deferred_never_splits_a_reply`` in ``agw_req_egress``) fail there at the
first rising edge, while ``rst_n`` is low and the registers are still
unknown, so that simulator exits with an error although the testbench passes.

The checks were seen to fail on bad inputs. A copy of the model was changed
(NA checksum, ARP opcode, deferred bit), and a copy of the design was wrapped
so that ``reply_tvalid`` drops once while its beat waits, a flood beat has one
bit flipped, ``trap_tready`` or ``learn_ready`` stays high in reset, and
``reply_tlast`` is unknown while ``reply_tvalid`` is low. Each was reported
by the check meant for it. Faults of the testbench found while it was
written tripped the order, counter, interval and first-transfer checks.
Gate-level runs, coverage and mutants are judged by sign-off and were not run
here.

Running
-------

From the project's root, with the RTL list in its usual order (``agw_pkg``
first, then ``rtl/common``, ``rtl/models``, ``rtl/slice``, ``rtl/req`` and
``rtl/top``) and the behavioural clock gate::

   verilator --binary --timing -j 4 -Wno-fatal --top-module agw_tb RTL_FILES tb/cells/ICGx1_ASAP7_75t_R.sv -f tb/bench.f -Mdir build/tb/obj -o agw_tb
   build/tb/obj/agw_tb +test=workload +period_ns=0.833

Sign-off supplies its own model of the clock gate, so its bench list is
``tb/bench.f`` alone.
