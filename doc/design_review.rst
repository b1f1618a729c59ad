Design review
=============

The plan was reviewed before design work began, by reviewers who had only
the requirements and the plan and worked concrete cases through it. A second
review of the plan added the cases S1 to S3. T1 is a fault found in the RTL
after its freeze, and the change of the request partition's header reads that
mends it was reviewed the same way, which added T2 to T6. The mend of T6, the
flags and second lookups of requests that wait to leave, was reviewed the same
way, which added U1 to U11. The install log, which answers those requests
without a second lookup and mends U5, was reviewed the same way, which added
V1 to V9. Each finding below was fixed in the plan or the specification as
stated, except V3 and V5, which stand as described, and the last column names
the testbench run (``+test=NAME``), model or report that shows it handled.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A hit reached ``u_req`` at edge 15 but the single-port header buffer could take the tag only at 16, so the last beat left at 18 or 19, reads collided with writes at full rate, and the NA checksum did not fit after the read.
     - serious
     - The header is written in one cycle and read ahead for the head of the ring, so that at full rate writes and reads alternate, and the checksum's partial sum is formed at parse time.
     - ``latency``, ``workload``
   * - R2
     - With every request missing at one per two cycles and a learn every four, the PRQ needed six accesses in four cycles on single-port macros, with no backpressure from the slices.
     - serious
     - Valid bits are kept in flops, a miss writes blind, a free clears a flop, and updates are capped at one per frame over all banks, which leaves at most three accesses in four cycles. The RTL keeps no signature flops: every install notification reads its slot, which the cap still allows, and it saved about 8,500 cells.
     - ``workload`` with all misses, ``prq``
   * - R3
     - Holding updates when the deferred queue was full lost the deferred replies of updates already in flight, and under full-rate hits it stopped every update.
     - serious
     - There is no update hold. A deferred reply that finds the queue full is dropped and counted, since its request was flooded already.
     - ``workload``, ``prq``
   * - R4
     - A configuration write took its update slot after a lookup that was granted later, and the lookup returned an entry that the write then evicted.
     - serious
     - Every operation is granted in its own slot, so grant order is execution order.
     - ``ordering`` (full bucket, evicting write, lookup right behind)
   * - R5
     - Runs of configuration writes arrive faster than one update per frame, and lookups behind them had to wait in the hub with no way to stop ``u_req``.
     - serious
     - ``lkp_hold`` from the hub stops ``u_req``, with room for the two operations that can be on their way.
     - ``ordering`` (back-to-back writes and lookups to one bank)
   * - R6
     - A reset in mid-traffic cleared ``trap_tready`` one edge after the logic behind it, so a beat was taken in reset, and the half packet misaligned every later request. The learn port had the same fault.
     - serious
     - The ready registers take the reset one stage early, requests are framed by ``tlast``, and a packet that is not two beats is dropped and counted.
     - ``reset``
   * - R7
     - A register group behind a clock gate enabled by a valid bit got no edge during reset, so random start states leaked out as phantom commands.
     - serious
     - ``agw_clock_gate`` is open while reset is asserted.
     - gate-level runs from random starts (sign-off), four-state reset run
   * - R8
     - The clock insertion split did not fit: the branch to ``u_req`` was 700 to 770 um and a slice rooted at its north edge needed about 300 ps.
     - serious
     - ``u_req``'s clock pin at the east end of its south edge, slice clock pins at their middle, LVT tree buffers, and 300 ps to the taps with 350 ps inside a partition.
     - tap report and the insertion and skew script (not yet run)
   * - R9
     - The SRAM inputs need 50 ps of hold at every corner, and five hold buffers per input on 10,566 inputs would use the whole hold-buffer share.
     - serious
     - SRAM clock pins are taken one buffer ahead of the register tree, about 30 ps early.
     - hold-buffer share script and fast-corner hold (not yet run)
   * - R10
     - The 64-bit sideband had no storage between a request and its reply, flood or PRQ descriptor.
     - minor
     - A 64-entry sideband file in ``u_req``, indexed by tag.
     - every run checks ``tuser``
   * - R11
     - A miss and a learn of its key could reach the PRQ in the wrong order inside ``u_req``, so the notification read the slot before the miss had written it.
     - minor
     - The valid flop is set in the stage that writes the descriptor, so no descriptor write is ever pending behind a notification; a miss in the cycle between an install's read and its release wins over the release.
     - ``prq`` (miss and learn in adjacent slots)
   * - R12
     - A later miss to a PRQ slot could pass an earlier install notification at the hub and evict the requester that the notification would have answered.
     - minor
     - Results reach ``rsp_*`` in grant order with no queue, from frames that run in phase in every slice.
     - ``prq`` (two keys on one slot)
   * - R13
     - The stock SRAM model ORs writes, so the project's own four-state and shift simulations read X after the clearing sweep.
     - minor
     - The project has its own model of both SRAMs.
     - every run
   * - R14
     - With ``scan_en`` held in both modes its transitions were timed nowhere.
     - minor
     - ``scan_en`` is free in ``shift``, and ``clk`` and ``scan_en`` are exempt from the port-register rule.
     - sign-off timing in ``shift``
   * - R15
     - 258 learn pins do not fit on the 12 um stretch under a channel.
     - minor
     - The learn pins spread under slices 0 and 1, about 33 um at every second M7 track.
     - floorplan check script
   * - R16
     - Equal total wire length leaves about 15 ps between branches whose lengths differ by layer.
     - minor
     - Branches are matched per layer and per repeater segment.
     - tap report at each corner (not yet run)
   * - S1
     - With ``reply_tready`` and ``flood_tready`` registered at the pin, the output register cannot tell in time whether its beat was taken, so it either loses or repeats a beat whenever ready changes. Tests with ready always high pass.
     - serious
     - Both ready inputs enable the output registers directly, as a stated exception to the port-register rule, within the 433 ps and 516 ps left at the top.
     - ``backpressure``
   * - S2
     - A notification for K1 starts its PRQ slot read, a miss for K2 on the same slot arrives a cycle later, and the late valid clear for K1 then frees K2's slot, so K2 never gets a deferred reply and no counter shows it.
     - serious
     - Each notification's slot read carries a cancel bit that a later miss to the slot sets. It suppresses the valid clear but still lets K1's deferred reply go.
     - ``prq``, messages model
   * - S3
     - Replacement picks the oldest entry, but nothing said who sets age or which value is older, so the control plane, the slice and the model could disagree and evict the newest route.
     - minor
     - Age is stored as given by the learn record or configuration write and never changed by the design, the larger value is older, and the lowest way wins a tie.
     - ``ordering`` (replacement by age)
   * - T1
     - After a stall of two cycles on either output stream, with requests still arriving back to back, every owed output needed a second header read, which the single-port buffer granted only in a cycle free of both the read at the announced result and the ingress write. At full input rate no such cycle came, so requests were taken one in 5.2 cycles for as long as the stream lasted.
     - serious
     - The header is read once, for the head of the ring, and the tag behind it is read while the head can leave. The PRQ takes a miss from that read in the cycle after its flood's first beat enters the output registers, so misses enter in request order, and the announced tag is gone.
     - ``rate``, ``backpressure``
   * - T2
     - The plan's read register was not defined. Read as the macros' held outputs, the next write corrupts every header; read as a register loaded after the head's second beat, each output takes three cycles.
     - serious
     - The plan states a 1,024-bit read register, and that the tag behind the head is read in the cycle in which the head's first beat goes, so its data is taken the next cycle and the next head leaves two cycles after the last.
     - ``rate`` (2.000 cycles after every stall)
   * - T3
     - The plan and the specification gave different cycles for a miss entering the PRQ, and with the flood stream stalled they differ by the length of the stall.
     - minor
     - One definition in both: the cycle after the flood's first beat enters the flood stream's output registers.
     - ``prq``, ``backpressure``
   * - T4
     - The outcome table compared an install's execution with a miss's entry, but a configuration write right behind a miss executes before the miss enters and its result arrives after, so it answers the miss against the table's word.
     - minor
     - Both rows compare the cycle in which the install's result reaches the request partition with the entry, and a notification that meets an entering miss waits a cycle.
     - ``prq``, ``random``
   * - T5
     - The messages model wrote a miss at its result, so it never reached a miss that has its result but has not entered the PRQ.
     - minor
     - The model enters a miss as its flood leaves, and a flood takes two cycles of its stream.
     - ``make model``
   * - T6
     - A miss whose key is installed while it waits to leave behind owed outputs gets no deferred reply, where it got one before, and no counter shows it.
     - serious
     - Each install flags the requests in the ring whose last lookup missed with the install's key signature, and a flagged head request looks its key up again before it leaves. A hit gives its deferred reply as it leaves, without a PRQ entry.
     - ``waiting``, ``prq``, ``random``
   * - U1
     - An install whose result arrives one cycle before a waiting miss leaves sets the miss's flag too late to stop it, and the PRQ reads the slot before the miss's entry, so the miss gets no deferred reply.
     - serious
     - The PRQ reads the slot in the cycle of the install's result, as before. A miss that enters one or two cycles after that read compares its key with the install's in the PRQ's first stage and is answered from the install. The flags, set one cycle after the result, stop every request that would leave later.
     - ``waiting`` (installs at offsets around the flood's first beat)
   * - U2
     - With a register added in front of the PRQ, the specification's boundaries for a miss and an install of the same key, and for two keys on one slot, are one cycle off.
     - serious
     - No register stands in front of the PRQ, so the row for two keys on one slot stands. The row for a miss and an install of its key gives exactly one deferred reply either way, with the MAC of the install or of the second lookup.
     - ``prq``, ``waiting``
   * - U3
     - A flag set after the head's second lookup, while the head still waits for its stream, is never looked at, so an install in that window gives no deferred reply.
     - serious
     - The head is checked in every cycle until it leaves, and each new flag sends one more lookup.
     - ``waiting`` (random stalls)
   * - U4
     - A reply from a slot read's key check and the reply of an answered request can reach the deferred reply queue in the same cycle.
     - serious
     - The answered request's reply waits one cycle in the PRQ's first stage behind a key check, and no request or install can enter in that cycle.
     - assertion ``answer_waits_alone``, ``waiting``
   * - U5
     - A flagged head holds both output streams for its lookup's round trip, so under installs of the keys of waiting requests the request rate falls below one in two cycles.
     - serious
     - Mended by the install log (V1 to V9): a flagged request is answered from the logged install as it leaves, and only the cases of V3 and V5 still hold the outputs.
     - ``rate_installs`` (2.000 cycles with every request's key installed while it waits)
   * - U6
     - An address-conflict detection request or a configuration packet that is flagged would be looked up again and could get a deferred reply.
     - serious
     - Only ARP and NS requests that are not address-conflict detection are looked up again.
     - ``waiting``, ``prq`` (address checks)
   * - U7
     - The cycle and the priority of a flag's set and clear were not stated, so a flag could be lost to a clear in the same cycle.
     - minor
     - Installs set flags one cycle after their result and any result for a tag clears its flag, which wins. A result that follows an install reflects it, since the install executed ahead of the lookup in its bank.
     - ``waiting``
   * - U8
     - Second lookups sent ahead of the operation queue delay every later operation, past the stated grant bound of 11 cycles.
     - minor
     - Order and outcomes adds two cycles for each second lookup sent meanwhile.
     - ``ordering``
   * - U9
     - If the wait for a third configuration read held the second lookup, a flagged head behind two waiting reads would never leave.
     - minor
     - The second lookup is held only by the hub's hold and the rule of one operation in two cycles.
     - ``backpressure`` (reads behind a stopped reply stream)
   * - U10
     - The quoted false-match rate did not hold for a full ring of 64 tags.
     - minor
     - The plan quotes it for a full ring with the learn port at full rate: one request in about 2,300 for the 16-bit signature.
     - plan, Operation
   * - U11
     - The ordering models do not cover the flags, the second lookup or the PRQ's first-stage compare.
     - serious
     - The messages model flags a miss that waits to leave on an install of its key, looks its key up again ahead of the operation queue and fails a miss that leaves without its reply. The PRQ's first-stage compare stays with the testbench, and the plan's Ordering models section states what the model leaves out.
     - messages model (since the install log, faults ``BUG_NO_LOG_ANSWER`` and ``BUG_NO_STALE_LOOKUP``), ``waiting``, ``random``
   * - V1
     - A head flagged after its record was read compares its key with a stale record, enters its slot after the install's slot read, and gets no deferred reply.
     - serious
     - While the head's place is the newest log entry, the record is taken from the install's registers, and the record register keeps it after the next install.
     - ``waiting`` (installs while the head waits behind a stopped stream)
   * - V2
     - A head flagged a second time after its load keeps the first install's MAC, or is answered from the first install although the last one has another key.
     - serious
     - Covered by V1's rule: the new flag's place is the newest entry, so the record follows it, and the marked head's compare decides.
     - ``waiting`` (two installs of one signature), ``waiting_random``
   * - V3
     - A head marked by two installs waits one cycle for the registered compare; with every fourth request's key installed twice while it waits, requests are taken one in 2.25 cycles.
     - serious
     - Stands, and is stated in Performance and Backpressure. Taking the compare a cycle earlier needs the log read beside the header buffer's read of the tag behind the head, and was not built.
     - none (no run installs keys twice at full rate)
   * - V4
     - The specification's boundary between the log and the PRQ was one cycle off the plan's: an install whose result arrives in the cycle before the request leaves is matched in the PRQ's first stage.
     - minor
     - The specification names that cycle, and states that a request answered from the log is not matched again in the PRQ.
     - ``waiting``, ``prq``
   * - V5
     - A stale head and a head whose last install has another key still hold the outputs for a lookup round trip, so after a long stall with 64 flagging installs the rate falls for a while.
     - minor
     - Stands, and is stated in Pending-resolve queue and Performance. Only installs that flag a waiting request take a log entry, so installs of other keys never make an entry stale.
     - ``waiting`` (cases with 70 installs and with a second signature)
   * - V6
     - Tags that had left, or whose last result was not a lookup miss, could be flagged and take log entries, and a new flag had to win over a stale mark.
     - minor
     - Only tags whose request has its result and has not left are flagged, and a new flag clears the stale mark.
     - ``waiting_random``, ``random``
   * - V7
     - The record must be held in a register, since the SRAM's output changes at the next access.
     - minor
     - The read data is taken into a 193-bit record register in the cycle after the read.
     - ``waiting_random``
   * - V8
     - The fifth 64x256 macro did not fit in the request partition's row, and with it the die exceeded the area goal.
     - minor
     - The log's SRAM stands at the top below the partition's south edge, and the partition starts at 66.5%, which keeps its die within the goal. The design holds 73 SRAMs at four ways.
     - floorplan check, sign-off goals
   * - V9
     - The messages model still described the second lookups for every flagged request.
     - minor
     - The messages model answers a flagged miss from an install log of one entry (two in a run without learn traffic) and looks its key up again only when its entry was taken again. Its learn queue has one entry, so that every run ends within five minutes.
     - messages model (faults ``BUG_NO_LOG_ANSWER`` and ``BUG_NO_STALE_LOOKUP``)
