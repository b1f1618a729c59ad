Otorohanga-AGW interface
========================

Otorohanga-AGW answers trapped ARP requests and IPv6 Neighbor Solicitations
for the anycast gateway of an EVPN leaf. It keeps a host-route table of
12,288 entries, sends an ARP reply or a Neighbor Advertisement for a request
whose target is in the table, floods a request that misses to the traffic
manager, and answers the missed request later, once its target is learned.
Routes are installed from a learn port and from configuration packets on
the trap stream. This document gives everything that can be seen at the
ports of ``agw_top`` and of its two hardened partitions, in enough detail to
verify the design from it.

Conventions
-----------

Every port is synchronous to ``clk`` and sampled on its rising edge. A
stream transfer takes place in a cycle in which both ``tvalid`` and
``tready`` are high, as in AXI4-Stream. Once ``tvalid`` is asserted it must
stay asserted, with its data unchanged, until the transfer; the design keeps
this rule on its outputs and requires it on its inputs.

Byte ``i`` of a 64-byte beat is ``tdata[8*i+7:8*i]``. A packet of 128 bytes
is carried in two beats, bytes 0 to 63 in the first and 64 to 127 in the
second, and ``tlast`` is high on the second. Multi-byte fields inside a
packet are in network byte order (most significant byte first).

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - the only clock, 1.2 GHz in operation, 100 MHz for scan shift
   * - ``rst_n``
     - in
     - 1
     - reset, active low, synchronous to ``clk``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``SCAN_CHAINS``
     - scan chains, one bit each
   * - ``trap_tvalid``, ``trap_tready``, ``trap_tdata``, ``trap_tuser``, ``trap_tlast``
     - in, out, in, in, in
     - 1, 1, 512, 64, 1
     - trapped requests and configuration packets
   * - ``reply_tvalid``, ``reply_tready``, ``reply_tdata``, ``reply_tuser``, ``reply_tlast``
     - out, in, out, out, out
     - 1, 1, 512, 64, 1
     - ARP replies, Neighbor Advertisements and configuration responses
   * - ``flood_tvalid``, ``flood_tready``, ``flood_tdata``, ``flood_tuser``, ``flood_tlast``
     - out, in, out, out, out
     - 1, 1, 512, 64, 1
     - requests that are flooded to the traffic manager
   * - ``learn_valid``, ``learn_ready``, ``learn_data``
     - in, out, in
     - 1, 1, 256
     - learn records, transferred when valid and ready are both high

``SCAN_CHAINS``, ``WAYS`` and the other sizes are set in the package
``agw_pkg``.

Request sideband
~~~~~~~~~~~~~~~~

``trap_tuser`` is sampled with the first beat of a packet. The value on the
second beat is ignored.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - ingress pipeline
   * - 9:2
     - ingress port
   * - 33:10
     - VLAN or VNI
   * - 49:34
     - VRF
   * - 50
     - configuration packet when set
   * - 63:51
     - reserved, carried to the flood stream only

Operation
---------

Requests
~~~~~~~~

A packet on the trap stream must be exactly two beats long. A packet that
ends after one beat, or has no ``tlast`` on its second beat, is dropped and
counted in ``bad_length``. With a longer packet, the first two beats form a
dropped packet and the following beats are taken as the start of the next
one, so the stream is framed again by ``tlast``. A packet not of two beats
counts only in ``bad_length``, whatever its sideband, and gets no response.

A two-beat packet without the configuration flag is a request if it is one of
the following, and is otherwise dropped and counted in ``bad_header``.

.. list-table::
   :header-rows: 1

   * - Request
     - Bytes that must match
     - Target
   * - ARP request
     - 12-13 = 0x0806, 14-15 = 0x0001, 16-17 = 0x0800, 18 = 6, 19 = 4, 20-21 = 0x0001
     - IPv4 address in bytes 38-41
   * - Neighbor Solicitation
     - 12-13 = 0x86DD, high nibble of 14 = 6, 20 = 58, 21 = 255, 54 = 135, 55 = 0
     - IPv6 address in bytes 62-77

The checksum of a Neighbor Solicitation and its options are not checked.

The key of a request is its family (0 for IPv4, 1 for IPv6), the VRF from the
sideband and the target address. An IPv4 address is held as a 128-bit value
with the upper 96 bits zero.

A request whose key is in the table (a hit) is answered on the reply stream.
A request that misses is sent unchanged on the flood stream, with its
sideband unchanged on ``flood_tuser``, and waits in the pending-resolve queue
(PRQ) for a deferred reply. A request from the unspecified address (an ARP
request whose sender IPv4 address, bytes 28-31, is zero, or a Neighbor
Solicitation whose source, bytes 22-37, is zero) is address-conflict
detection. It is looked up like any other request but always flooded, and it
never enters the PRQ.

Replies
~~~~~~~

Every reply is two beats. Bytes after the end of the frame are zero.

ARP reply (42 bytes), for a request ``Q`` and the entry's MAC address ``M``:

.. list-table::
   :header-rows: 1

   * - Bytes
     - Value
   * - 0-5
     - sender hardware address of ``Q`` (bytes 22-27)
   * - 6-11
     - ``M``
   * - 12-13
     - 0x0806
   * - 14-21
     - 0x0001, 0x0800, 6, 4, 0x0002
   * - 22-27
     - ``M``
   * - 28-31
     - target IPv4 address of ``Q`` (bytes 38-41)
   * - 32-37
     - sender hardware address of ``Q`` (bytes 22-27)
   * - 38-41
     - sender IPv4 address of ``Q`` (bytes 28-31)

Neighbor Advertisement (86 bytes):

.. list-table::
   :header-rows: 1

   * - Bytes
     - Value
   * - 0-5
     - Ethernet source address of ``Q`` (bytes 6-11)
   * - 6-11
     - ``M``
   * - 12-13
     - 0x86DD
   * - 14-17
     - 0x60000000
   * - 18-19
     - payload length, 32
   * - 20-21
     - next header 58, hop limit 255
   * - 22-37
     - source: the target address of ``Q`` (bytes 62-77)
   * - 38-53
     - destination: the source address of ``Q`` (bytes 22-37)
   * - 54-55
     - type 136, code 0
   * - 56-57
     - ICMPv6 checksum over the pseudo-header and bytes 54-85
   * - 58-61
     - flags 0x60 (solicited and override), then three zero bytes
   * - 62-77
     - target address of ``Q``
   * - 78-85
     - option 2 (target link-layer address), length 1, ``M``

``reply_tuser`` gives the reply's routing and kind:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 49:0
     - bits 49:0 of the request's sideband
   * - 50
     - configuration flag of the request
   * - 58:51
     - frame length in bytes: 42, 86, or 64 for a configuration response
   * - 60:59
     - kind: 0 ARP reply, 1 Neighbor Advertisement, 2 configuration response
   * - 61
     - deferred reply from the PRQ
   * - 63:62
     - zero

``reply_tuser`` and ``flood_tuser`` are the same on both beats of an output.

Pending-resolve queue
~~~~~~~~~~~~~~~~~~~~~

The PRQ has 256 slots. A request that misses (other than address-conflict
detection) is written into slot ``index`` of its key (see Hashing) when it
leaves, in the cycle after its flood's first beat enters the flood stream's
output registers, so misses enter the PRQ in the order of their requests. If the
slot already holds a waiting request, that request is lost and
``prq_evicted`` counts it. A slot holds the requester's sideband bits 49:0,
its MAC and IP addresses, the target and the kind of request.

When an update installs a key (a learn record or configuration write that
writes a valid entry, not a raw codeword) and slot ``index`` of that key holds
a waiting request for the same key, a deferred reply is built from the slot
and the installed entry's MAC, and the slot is freed. The deferred reply has
bit 61 of ``reply_tuser`` set and is otherwise the reply that a hit would
have given. Deferred replies wait in a queue of four, besides the one being
sent. When the queue is full the reply is dropped and counted in
``deferred_dropped``. The request is flooded, so the requester's retry will
hit.

A request that misses waits for its deferred reply from its lookup on, also
while it waits to leave behind owed outputs and is in no slot yet. Every
install whose key has the same signature (bits 26:11 of the hash) as such a
request flags it, and the install's key and MAC are kept in a 64-entry
install log. When a flagged request leaves with its lookup missed, its key is
compared with the key of the last install that flagged it. If they are
equal, the request is still flooded, its deferred reply is queued with that
install's MAC as it leaves, and it does not enter the PRQ. Otherwise it
enters its slot as any miss does. The install decides the reply, so the
request gets it even if the key is deleted, replaced or overwritten after
that install.

A flagged request looks its key up again before it leaves in two cases only:
when an earlier install flagged it as well and the last one has another key,
and when 64 more installs that flag waiting requests have come after the last
install that flagged it, which overwrites its log entry. Only an install
that flags at least one request takes a log entry. If that lookup finds the
key, the request is flooded and, as it leaves, its deferred reply is queued
with the MAC that the lookup read, and it does not enter the PRQ. If the
lookup misses, because the key was deleted, replaced or overwritten again
(any update after which a lookup of it misses) before the lookup executes, or
was never installed, the request gets no deferred reply and enters its slot.
The lookup decides for every install whose result reaches the request
partition before the lookup's result, since such an install executed before
the lookup.

An install whose result reaches the request partition in or after the cycle
before the one in which the request's flood's first beat enters the output
registers is matched in the PRQ instead. A request answered from the log is
not matched again in the PRQ. Address-conflict detection requests and
configuration packets are never answered from the log or looked up again.

A slot is owned by the newest miss written to it. A notification that reads
the slot for an older request never frees a newer one: if a miss for another
key is written to the slot while the notification's read is in progress, the
deferred reply for the older request is still sent and the newer request
keeps the slot. ``prq_evicted`` counts only requests that are lost, so the
older request in that case, which gets its reply, is not counted. A notification that arrives while the slot write of a miss that has
entered the PRQ is still pending is matched against that pending write.

Learn records
~~~~~~~~~~~~~

``learn_data`` holds an entry in the layout of the table (see Entries). Bit 0
is the operation: 1 installs the entry, 0 deletes the entry whose key is in
bits 146:2. Bits 218:1 are the entry's fields and bits 255:219 are ignored.
Learn records are applied in their order of arrival.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A two-beat packet with sideband bit 50 set is a configuration packet. Its
first bytes are:

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0
     - opcode: 1 write, 2 delete, 3 read, 4 counter read, 5 raw write
   * - 1
     - sequence number, returned in the response
   * - 2
     - flags: bit 0 static, bit 1 IPv6, bits 7:2 ignored
   * - 3
     - counter index in bits 3:0, bits 7:4 ignored (counter read), or way (raw write)
   * - 4-5
     - VRF
   * - 6-21
     - address (an IPv4 address in bytes 18-21, bytes 6-17 zero)
   * - 22-27
     - MAC address
   * - 28-29
     - VTEP index
   * - 30
     - age
   * - 31
     - bank (raw write, bits 1:0)
   * - 32-33
     - bucket (raw write, bits 8:0)
   * - 64-95
     - codeword (raw write); byte 64 holds bits 255:248 and byte 95 bits 7:0

Every configuration packet gets exactly one response, on the reply stream,
in its turn among the replies (see Order of outputs). The response is a
64-byte frame in two beats:

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0
     - opcode of the request
   * - 1
     - sequence number of the request
   * - 2
     - status (below)
   * - 3
     - way found or written. Byte 3 is zero when no way was found or written, and for counter reads and unknown opcodes.
   * - 4-30
     - for a read that hits, the entry's VRF, address, MAC, VTEP index and age, in the request layout; otherwise zero
   * - 31
     - for a read that hits: bit 0 static, bit 1 IPv6; otherwise zero
   * - 32-35
     - counter value (counter read), otherwise zero
   * - 36-63
     - zero

Status bits: bit 0 done (the read or delete found its key, the write
installed its entry, the raw write and counter read completed), bit 1 a
single-bit error was corrected in the bucket, bit 2 the bucket held an
uncorrectable codeword, bit 3 the write was dropped because the bucket is
full of static entries, bit 4 unknown opcode. An unknown opcode has no other
effect.

The operations:

* Write installs the entry with the key (family, VRF, address). The way is
  the one that holds the key, else the lowest free way, else the way of the
  oldest entry that is not static, else the write is dropped. The oldest
  entry is the one with the largest age; the lowest way wins a tie. Age is
  stored as given by the learn record or the configuration packet and is
  never changed by the design.
* Delete clears the way that holds the key. Nothing is written when the key
  is not found.
* Read returns the entry that holds the key.
* Counter read returns a counter (see Counters). Its value includes every
  event of the packets ahead of it on the trap stream and of its own packet,
  which counts in ``packets`` and ``config_packets``.
* Raw write writes the 256-bit codeword unchanged into the given way of the
  given bank and bucket, so that single and double errors can be tested. It
  frees no PRQ slot. A way number of ``WAYS`` or more reads and writes
  nothing. Its status is 0 and it counts no ECC event.

The ECC status bits of a write, delete or raw write to a way below ``WAYS``
describe the bucket as it was read, before the update. Should raw writes
leave one key in two ways of a bucket, the lowest of those ways is the one
that lookups, reads, writes and deletes use.

A matching entry is replaced by any write, whether the old or the new entry is
static. Static only protects an entry from replacement by another key.

Entries
~~~~~~~

An entry is a 256-bit codeword of 247 data bits ``d``, eight Hamming check
bits and an overall parity bit. Codeword bit ``p`` is Hamming position ``p``.
Bit 0 is the overall parity, which makes the number of ones in the codeword
even. Bits 1, 2, 4, 8, 16, 32, 64 and 128 are the check bits, each chosen so
that the exclusive OR of the positions of all ones in bits 1 to 255 is zero.
The data bits fill the other positions in ascending order (``d[0]`` at 3,
``d[1]`` at 5, ``d[2]`` at 6, ``d[3]`` at 7, ``d[4]`` at 9 and so on).

.. list-table::
   :header-rows: 1

   * - Data bits
     - Field
   * - 0
     - valid
   * - 1
     - static
   * - 2
     - family (1 for IPv6)
   * - 18:3
     - VRF
   * - 146:19
     - address
   * - 194:147
     - MAC
   * - 210:195
     - VTEP index
   * - 218:211
     - age
   * - 246:219
     - zero

The key is data bits 146:2. A codeword with one flipped bit is corrected on
every read and counted in ``ecc_corrected``. It is not written back. A
codeword with two flipped bits is uncorrectable: it never hits, it counts as
a free way for a write, and it is counted in ``ecc_uncorrectable``. The
counts are per read operation, not per codeword. All-zero is the codeword
of an invalid entry. A result carries the entry's bits 218:1 only, since bit 0
is given by the hit and bits 246:219 are zero.

Hashing
~~~~~~~

The key is hashed with CRC-32C (the Castagnoli polynomial, initial value
0xFFFFFFFF, reflected input and output, final XOR 0xFFFFFFFF) over 19 bytes:
the family (0 or 1), the VRF in two bytes and the address in 16 bytes, each
most significant byte first. Of the result ``c``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Use
   * - 1:0
     - bank (slice)
   * - 10:2
     - bucket within the slice
   * - 18:11
     - PRQ slot index
   * - 26:11
     - key signature of a request that waits to leave, compared with each install's
   * - 31:27
     - unused

A bank holds 512 buckets of ``WAYS`` entries (six in this design, 12,288
entries in all).

Counters
~~~~~~~~

Sixteen 32-bit counters are read with configuration counter reads. They are
cleared by reset and wrap.

.. list-table::
   :header-rows: 1

   * - Index
     - Name
     - Counts
   * - 0
     - ``packets``
     - trap packets of exactly two beats
   * - 1
     - ``bad_length``
     - trap packets not of two beats
   * - 2
     - ``bad_header``
     - two-beat requests that are neither ARP request nor Neighbor Solicitation
   * - 3
     - ``arp_replies``
     - immediate ARP replies
   * - 4
     - ``na_replies``
     - immediate Neighbor Advertisements
   * - 5
     - ``floods``
     - requests sent on the flood stream
   * - 6
     - ``prq_evicted``
     - waiting requests overwritten in the PRQ
   * - 7
     - ``deferred_replies``
     - deferred replies queued
   * - 8
     - ``deferred_dropped``
     - deferred replies dropped because the queue was full
   * - 9
     - ``config_packets``
     - configuration packets
   * - 10
     - ``installs``
     - entries written by learn records and configuration writes
   * - 11
     - ``update_dropped``
     - writes dropped because the bucket was full of static entries
   * - 12
     - ``ecc_corrected``
     - lookups, reads and updates, raw writes included, that corrected a codeword; a request's second lookup is not counted
   * - 13
     - ``ecc_uncorrectable``
     - lookups, reads and updates, raw writes included, that met an uncorrectable codeword; a request's second lookup is not counted
   * - 14
     - ``deletes``
     - entries deleted by learn records and configuration deletes
   * - 15
     - ``learn_records``
     - learn records applied

Order and outcomes
~~~~~~~~~~~~~~~~~~

Requests, configuration operations and learn records are executed in one
order, the grant order, which keeps these rules.

* Learn records keep their arrival order.
* A configuration write, delete or raw write is executed after every request
  and configuration packet ahead of it on the trap stream and before every
  one behind it. It may pass learn records that arrived earlier.
* A lookup or read sees every update executed before it.

A learn record is executed at most 7 cycles after it is taken, plus four
cycles for each learn record ahead of it and for each configuration update
executed meanwhile. A request, or a configuration packet that reads or updates
the table, is granted at most 11 cycles after its last beat is taken, plus
four cycles for each configuration update ahead of it that has not been
granted when that beat is taken and two cycles for each second lookup sent
meanwhile, except while two configuration reads wait.
In an idle design, a request sees a learn record if its first beat is taken
at least 0, 1 or 2 cycles after the record, for a record taken in frame 1, 0
or 3 respectively (see Bank slice). No learn record is taken in frame 2.

Where requests meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - lookup and update of one bucket
     - the lookup sees the update if the update was executed first, in whole; never half an update
   * - two updates to one bucket, back to back
     - the second sees the first, so both keys are installed if there is room
   * - a miss and an install of the same key
     - if the install executes first the request hits. Otherwise the request is flooded and gets exactly one deferred reply, with the install's MAC: in the PRQ if the install's result reaches the request partition in or after the cycle before the one in which the request leaves, else from the install log as the request leaves. In the two cases of Pending-resolve queue the reply comes from the request's second lookup, with the MAC that the key holds when that lookup executes
   * - two keys on one PRQ slot
     - the miss that enters last owns the slot and the other is evicted and counted; an install for the older key whose result reached the request partition before the newer miss entered still sends its deferred reply
   * - an install, then a delete, replacement or raw write over the key of a request that waits to leave
     - the request gets its deferred reply from the install. A request that looks its key up again (see Pending-resolve queue) gets one only if that lookup executes before the update that removes the key; otherwise the lookup misses and the request enters its slot
   * - configuration write, then a lookup behind it on the trap stream
     - the lookup sees the write
   * - write into a full bucket
     - the oldest entry that is not static is replaced, or the write is dropped if every entry is static
   * - learn record and configuration write of one key
     - the one executed last holds the entry; their order is free unless the learn record arrived after the configuration packet's response
   * - deferred reply and immediate outputs
     - a deferred reply takes a free reply slot, and its order among immediate replies and floods, the flood of its own request included, is free

Order of outputs
~~~~~~~~~~~~~~~~

Immediate replies, configuration responses and floods leave in the order of
their requests on the trap stream, across both output streams. The first beat
of each output leaves no earlier than the first beat of the output ahead of
it, and its last beat no earlier than that output's last beat. A request whose
stream is stalled before its first beat therefore holds back the requests
behind it on the other stream too. Deferred replies are sent on the reply
stream between them, in the order they were queued.

Each output stream leaves ``u_req`` through two registers: the output
register, which the stream's ready enables, and a skid register that takes a
beat pushed while the output register is held. A request leaves when the
first beat of its output enters either of them, so on a stopped stream its
first beat can wait in the skid register behind the last beat of the output
ahead of it.

Backpressure
~~~~~~~~~~~~

``reply_tready`` and ``flood_tready`` may be held low for any time. Requests
then wait inside the design, holding their tags, and ``trap_tready`` falls
when all 64 tags are in use. A configuration read keeps its entry inside the
design until its response is sent, and at most two configuration reads can
wait so. While two wait, a third configuration read and every packet behind
it wait at the point where operations are sent to the hub, so
``trap_tready`` can then fall before all 64 tags are in use.

``learn_ready`` falls when 61 of the 64 entries of the learn queue are in
use, not counting the two records read ahead for the hub. With the records
already on their way, up to 65 records can wait to be executed. It is also
low in one cycle of every four, which leaves the learn queue's single-port
SRAM a read cycle, so the learn port takes at most three records in four
cycles.

Backpressure never drops a request, a reply or a learn record. Deferred
replies are the only loss: the deferred reply queue drops when full, as
described above. A request that waits to leave while its key is installed
gets its deferred reply from the install log as it leaves. A request flagged
by two or more installs delays itself and those behind it by one cycle, and
one that looks its key up again (see Pending-resolve queue) by the lookup's
round trip.

Reset
~~~~~

``rst_n`` low for at least one cycle resets the whole design: the table is
emptied, the PRQ and every queue are cleared, and the counters go to zero.
There is one clock, so this reset has no partial form. A packet or beat in
flight is lost. ``trap_tready`` and ``learn_ready`` are low from the second
edge after ``rst_n`` is sampled low, so no transfer is accepted while the
logic behind the port is in reset, and ``reply_tvalid`` and ``flood_tvalid``
go low. After ``rst_n`` is sampled high the design empties the table in 256
cycles. ``trap_tready`` and ``learn_ready`` rise within 300 cycles of
``rst_n`` being sampled high, and a transfer is accepted from the first cycle
in which they are high.

A packet whose first beat was taken before a reset and whose second beat is
offered after it arrives as a one-beat packet and is dropped and counted in
``bad_length``.

Performance
~~~~~~~~~~~

With ``reply_tready`` and ``flood_tready`` high, the design accepts a request
every two cycles on the trap stream and a learn record every four cycles on
the learn port, both sustained and at the same time, whatever banks they
hash to, also with outputs owed after stalls and whatever keys the learn
records and configuration writes install. The last beat of the reply to an
ARP request, a Neighbor Solicitation or a configuration read leaves at most
20 cycles after the first beat of the request was taken, when nothing else is
in flight. Two exceptions hold the request rate: a request flagged by two or
more installs waits one cycle before it leaves, and a request that is looked
up again while it waits to leave (see Pending-resolve queue) holds the outputs
behind it for that lookup's round trip.

Partition ports
---------------

Every partition port but ``clk`` and ``scan_en`` is registered inside its
partition, with at most a buffer between the pin and the register. Three
exceptions, each one register deep: ``reply_tready`` and ``flood_tready``
enable the output registers of ``u_req`` directly, because a registered
ready would either lose or repeat a beat, and ``rst_n`` of ``u_req`` resets
the ready register of the trap stream one stage ahead of the logic behind it.
The ``log_*`` ports of ``u_req`` drive and read the install log's SRAM at the
top: the outputs come from registers through the address select, and the read
data goes to a key compare and the record register, because a register on
either side would add a cycle to the log's read in the cycle that loads a head.

Request partition
~~~~~~~~~~~~~~~~~

``agw_req`` carries the three streams of the top unchanged, and these ports
to the hub and to the install log.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``lkp_valid``
     - out
     - 1
     - a lookup or configuration read
   * - ``lkp_kind``
     - out
     - 3
     - 0 lookup, 1 configuration read
   * - ``lkp_tag``
     - out
     - 6
     - tag of the request
   * - ``lkp_bank``, ``lkp_bucket``
     - out
     - 2, 9
     - from the hash
   * - ``lkp_key``
     - out
     - 145
     - key in the layout of data bits 146:2
   * - ``cfg_valid``
     - out
     - 1
     - a configuration update
   * - ``cfg_kind``
     - out
     - 3
     - 2 write, 3 delete, 4 raw write
   * - ``cfg_tag``, ``cfg_bank``, ``cfg_bucket``, ``cfg_key``
     - out
     - 6, 2, 9, 145
     - as for lookups; bank and bucket from the packet for a raw write
   * - ``cfg_way``
     - out
     - 3
     - way of a raw write
   * - ``cfg_data``
     - out
     - 256
     - entry data in bits 246:0 (write), or the codeword (raw write)
   * - ``lkp_hold``
     - in
     - 1
     - no new lookup or configuration update may be sent
   * - ``rsp_early_valid``
     - in
     - 1
     - a lookup or read result arrives two cycles later
   * - ``rsp_valid``, ``rsp_kind``, ``rsp_tag``
     - in
     - 1, 3, 7
     - a result; tag bit 6 is set for operations from the trap stream
   * - ``rsp_hit``, ``rsp_way``, ``rsp_data``, ``rsp_ecc``
     - in
     - 1, 3, 218, 2
     - as the slice's ``res_*``
   * - ``log_enable``, ``log_write``, ``log_address``
     - out
     - 1, 1, 6
     - access to the install log: enable, write, entry
   * - ``log_write_data``
     - out
     - 193
     - installed MAC in bits 192:145 and key in bits 144:0
   * - ``log_read_data``
     - in
     - 193
     - the entry read, in the cycle after its access, as written

``u_req`` sends at most one operation, on ``lkp_*`` or ``cfg_*``, in any two
consecutive cycles. When ``lkp_hold`` is high at its pin in cycle ``c``, no
new operation appears on ``lkp_valid`` or ``cfg_valid`` from cycle ``c + 2``
for as long as ``lkp_hold`` stays high. The hub therefore has room for the two
operations that can be on their way when it raises ``lkp_hold``. Results
arrive in grant order, at most one per cycle. Every operation and every learn
record gets exactly one result, whether it hit, missed or was dropped; the
result of a learn record has tag 0.
``rsp_early_valid`` is high exactly two cycles before the ``rsp_valid`` of
every lookup or read result.

Bank slice
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``cmd_valid``, ``cmd_kind``
     - in
     - 1, 3
     - slot command: 0 lookup, 1 read, 2 write, 3 delete, 4 raw write
   * - ``cmd_tag``
     - in
     - 7
     - returned unchanged in ``res_tag``
   * - ``cmd_bucket``, ``cmd_key``, ``cmd_way``
     - in
     - 9, 145, 3
     - bucket, key, and the way of a raw write
   * - ``cmd_data``
     - in
     - 256
     - entry data in bits 246:0 (write), or the codeword (raw write)
   * - ``res_valid``, ``res_kind``, ``res_tag``
     - out
     - 1, 3, 7
     - result of the command, with its kind and tag
   * - ``res_hit``
     - out
     - 1
     - lookup or read found the key, write installed, delete found, raw write done
   * - ``res_way``
     - out
     - 3
     - way found or written, 0 when ``res_hit`` is low
   * - ``res_data``
     - out
     - 218
     - entry data bits 218:1 found (lookup, read) or written (write), else zero
   * - ``res_ecc``
     - out
     - 2
     - bit 0 a codeword of the bucket was corrected, bit 1 one was uncorrectable

Every level counts a two-bit frame from the first cycle after its logic
leaves reset, and all levels leave reset on the same cycle. A command sits
in the slice's input register for one cycle, and the frame value of that
cycle is its slot: 0 and 2 for lookups and reads, 1 for writes, deletes and
raw writes. The slice writes a pending codeword in frame 3. The result is
in the slice's output register exactly five cycles after the command was in
its input register, for every kind, so results leave a slice in slot order.
The hub sends no command during the 256 cycles of the reset sweep, and at
most one update in any four cycles over all slices.
