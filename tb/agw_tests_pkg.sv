`timescale 1ns/1ps

package agw_tests_pkg;

  import agw_pkg::*;
  import agw_model_pkg::*;
  import agw_scoreboard_pkg::*;
  import agw_stimulus_pkg::*;

  // what the rate checks offer on the trap stream and on the learn port
  typedef enum {STREAM_OFF, STREAM_MISSES, STREAM_HITS, STREAM_REQUESTS, STREAM_MIXED, STREAM_WANTED} stream_t;
  typedef enum {LEARN_OFF, LEARN_MIXED, LEARN_INSTALLS} learn_feed_t;

  // a mean interval passes while it rounds to the specification's figure at two decimals
  localparam real REQUEST_INTERVAL_LIMIT = 2.005;
  localparam real UPDATE_INTERVAL_LIMIT = 4.005;
  localparam int RATE_INTERVALS = 1000;

  // installs of waiting requests: the requests offered, and the interval allowed from request 600 to 1,100
  localparam int INSTALL_REQUESTS = 1200;
  localparam real INSTALL_INTERVAL_LIMIT = 2.01;

  class agw_tests extends agw_stimulus;

    // waits, reads and quiet points

    task tick(int count = 1);
      repeat (count) @(step);
    endtask

    task wait_until_ready();
      int limit = 400;
      tick();
      while (!(trap_ready_now === 1'b1 && learn_ready_now === 1'b1) && limit > 0) begin
        tick();
        limit--;
      end
      tick();
    endtask

    // rst_n follows reset_hold at the next falling edge
    task apply_reset(int low_cycles);
      reset_hold = 1;
      tick(low_cycles);
      reset_hold = 0;
    endtask

    task wait_taken(int packet);
      int limit = 2000;
      while (last_taken_packet < packet && limit > 0) begin
        tick();
        limit--;
      end
      if (limit == 0)
        fail($sformatf("bench: packet %0d was never taken", packet));
    endtask

    // until every queue is empty and every expected output has been seen
    task drain(int limit = 20000);
      while (limit > 0 && !(trap_queue.size() == 0 && !trap_busy && learn_queue.size() == 0 && !learn_busy &&
                            sb.idle())) begin
        tick();
        limit--;
      end
      if (limit == 0) begin
        if (trap_queue.size() > 0 || trap_busy)
          fail($sformatf("the trap stream stopped taking packets, %0d beats still offered (Backpressure)",
                         trap_queue.size() + trap_busy));
        else if (learn_queue.size() > 0 || learn_busy)
          fail($sformatf("the learn port stopped taking records, %0d still offered (Backpressure)",
                         learn_queue.size() + learn_busy));
        else if (sb.model().immediate.size() > 0)
          fail($sformatf("%0d expected outputs never left, the next is %s (request %0d taken at cycle %0d)",
                         sb.waiting_outputs(), sb.model().immediate[0].what, sb.model().immediate[0].packet,
                         sb.model().immediate[0].taken));
        else if (sb.model().in_progress[0] || sb.model().in_progress[1])
          fail("the second beat of an output packet never left (Replies: every reply is two beats)");
        else
          fail("bench: a packet waits for a learn record that never came");
        finish_run();
      end
      tick(2);
    endtask

    task read_counter(int index, output longint value);
      int reads = sb.counter_reads;
      void'(send(counter_read(index), config_sideband()));
      drain();
      if (sb.counter_reads == reads)
        value = -1;
      else
        value = sb.counter_value[index];
    endtask

    // until the learn_records counter shows every learn record taken
    task settle_learns();
      longint value = -1;
      for (int tries = 0; tries < 40 && value != sb.seen.learn_accepted; tries++) begin
        read_counter(C_LEARN_RECORDS, value);
        if (value != sb.seen.learn_accepted)
          tick(8);
      end
      if (value != sb.seen.learn_accepted)
        fail($sformatf("learn records lost: %0d taken, learn_records reads %0d (Learn records; Backpressure)",
                       sb.seen.learn_accepted, value));
    endtask

    // quiet point: learn records done, deferred replies out, dropped ones accounted for
    task sync();
      longint queued;
      longint dropped;
      longint evicted;
      int limit = 2000;
      drain();
      settle_learns();
      read_counter(C_DEFERRED, queued);
      while (sb.seen.deferred_seen < queued && limit > 0) begin
        tick();
        limit--;
      end
      if (limit == 0)
        fail($sformatf("deferred_replies reads %0d but only %0d deferred replies left (Pending-resolve queue)",
                       queued, sb.seen.deferred_seen));
      read_counter(C_DEFERRED_DROPPED, dropped);

      // orders of a slot still open are told apart by the evictions they count
      evicted = -1;
      if (sb.orders_open())
        read_counter(C_PRQ_EVICTED, evicted);
      sb.settle_deferred(dropped, evicted);
      sb.merge();
    endtask

    task read_all_counters();
      longint value;
      for (int i = 0; i < 16; i++)
        read_counter(i, value);
    endtask

    task finish_run();
      tick(4);
      if (sb.models.size() > 1)
        $display("note: %0d orders of execution still explain every output", sb.models.size());
      if (errors == 0)
        $display("BENCH PASS");
      else begin
        $display("%0d errors", errors);
        $display("BENCH FAIL");
      end
      $finish;
    endtask

    // stimulus shorthands

    function void learn_key(key_t key, bit is_static = 0, bit [7:0] age = 8'd0, int gap = 0);
      bit [47:0] mac = random_mac();
      send_learn(learn_install(key, is_static, mac, 16'(rng.next()), age), gap);
    endfunction

    function void write_key(key_t key, bit is_static = 0, bit [7:0] age = 8'd0);
      void'(send_config(CFG_WRITE, key, is_static, age));
    endfunction

    function void clear_stalls();
      trap_gap_percent = 0;
      learn_gap_percent = 0;
      reply_stall_percent = 0;
      flood_stall_percent = 0;
      reply_block = 0;
      flood_block = 0;
      long_stall_rate = 0;
      flood_split_stall = 0;
      trap_split_percent = 0;
    endfunction

    // explicit checks of a configuration response, beside the model's

    task expect_response(bit [7:0] opcode, key_t key, bit [7:0] status, int way, string rule, bit is_static = 0);
      logic [511:0] response;
      void'(send_config(opcode, key, is_static));
      drain();
      response = sb.last_response;
      if (response[23:16] !== status || (way >= 0 && response[31:24] !== 8'(way)))
        fail($sformatf("%s of %s: status %h way %0d, expected status %h way %0d (%s)", opcode == CFG_READ ? "read" :
                       opcode == CFG_DELETE ? "delete" : "write", key_text(key), response[23:16], response[31:24],
                       status, way, rule));
    endtask

    task expect_counter(int index, longint expected, string rule);
      longint value;
      read_counter(index, value);
      if (value != expected)
        fail($sformatf("counter %s reads %0d, expected %0d (%s)", counter_name(index), value, expected, rule));
    endtask

    task expect_deferred(int count, string rule);
      if (sb.seen.deferred_seen != count)
        fail($sformatf("%0d deferred replies left, expected %0d (%s)", sb.seen.deferred_seen, count, rule));
    endtask

    // a response already seen, by the packet that asked for it
    function void check_response(int packet, bit [7:0] status, int way, string what, string rule);
      logic [511:0] response;
      if (!sb.response_of.exists(packet)) begin
        fail($sformatf("%s: no response to request %0d (%s)", what, packet, rule));
        return;
      end
      response = sb.response_of[packet];
      if (response[23:16] !== status || (way >= 0 && response[31:24] !== 8'(way)))
        fail($sformatf("%s: status %h way %0d, expected status %h way %0d (%s)", what, response[23:16],
                       response[31:24], status, way, rule));
    endfunction

    // streams for the rate checks

    stream_t stream = STREAM_OFF;
    learn_feed_t learn_feed = LEARN_OFF;
    agw_traffic stream_traffic;
    key_t hit_keys[$];
    int hit_next = 0;
    int seen_packet = -1;
    int seen_learns = 0;
    int window_from = -1;
    longint window_requests[$];
    longint window_learns[$];
    real worst_after_stalls = 0.0;

    // misses whose keys the learn port installs once their floods have left
    int slot_hold[PRQ_SLOTS];
    key_t wanted_keys[$];
    int wanted_packets[$];
    int install_slots[$];
    int installs_confirmed;
    int deferred_base;
    int retired_index = 0;
    int retired_upto = -1;
    int misses_sent;

    // A later miss on the slot of a wanted key could be granted before or after the install, so the slot
    // is held until a deferred reply shows that the install has been executed. Deferred replies leave in
    // the order of their installs, so the n-th one seen proves the first n installs.
    function void offer_wanted_miss();
      key_t key = fresh_key(0);
      int packet;
      for (int tries = 0; tries < 64 && slot_hold[key_slot(key)] > 0; tries++)
        key = fresh_key(0);
      if (slot_hold[key_slot(key)] > 0)
        return;
      packet = send_request(key);
      misses_sent++;
      if (misses_sent % 2 == 0) begin
        slot_hold[key_slot(key)]++;
        wanted_keys.push_back(key);
        wanted_packets.push_back(packet);
      end
    endfunction

    // an install of the oldest wanted key whose flood has left, else of a key nobody asks for
    function void offer_install();
      while (retired_index < sb.retired.size()) begin
        if (sb.retired[retired_index] > retired_upto)
          retired_upto = sb.retired[retired_index];
        retired_index++;
      end
      if (wanted_keys.size() > 0 && wanted_packets[0] <= retired_upto) begin
        key_t key = wanted_keys.pop_front();
        void'(wanted_packets.pop_front());
        install_slots.push_back(key_slot(key));
        learn_key(key);
      end else
        learn_key(fresh_key(rng.chance(50)));
    endfunction

    function void confirm_installs();
      while (installs_confirmed < install_slots.size() && sb.seen.deferred_seen - deferred_base > installs_confirmed) begin
        slot_hold[install_slots[installs_confirmed]]--;
        installs_confirmed++;
      end
    endfunction

    function void stream_offer();
      case (stream)
        STREAM_MISSES: void'(send_request(fresh_key(0)));
        STREAM_HITS: begin
          void'(send_request(hit_keys[hit_next]));
          hit_next = (hit_next + 1) % hit_keys.size();
        end
        STREAM_REQUESTS: stream_traffic.request_mixed();
        STREAM_MIXED: stream_traffic.trap_mixed();
        STREAM_WANTED: offer_wanted_miss();
        default: ;
      endcase
    endfunction

    // cycles with the trap stream offered back to back, noting the first beats and learn records taken
    task stream_step(int cycles = 1);
      repeat (cycles) begin
        for (int tries = 0; tries < 64 && trap_queue.size() < 6; tries++)
          stream_offer();
        if (stream != STREAM_OFF && trap_queue.size() < 2)
          fail("bench: the request stream ran dry");
        if (learn_feed == LEARN_MIXED && learn_queue.size() == 0)
          stream_traffic.learn_mixed();
        if (learn_feed == LEARN_INSTALLS)
          while (learn_queue.size() < 2)
            offer_install();
        tick();
        if (last_taken_packet > seen_packet) begin
          seen_packet = last_taken_packet;
          if (window_from >= 0 && seen_packet >= window_from)
            window_requests.push_back(cycle);
        end
        if (sb.seen.learn_accepted > seen_learns) begin
          seen_learns = sb.seen.learn_accepted;
          if (window_requests.size() > 0)
            window_learns.push_back(cycle);
        end
        confirm_installs();
      end
    endtask

    task stream_start(stream_t kind, learn_feed_t feed);
      stream = kind;
      learn_feed = feed;
      seen_packet = last_taken_packet;
      seen_learns = sb.seen.learn_accepted;
      window_from = -1;
      foreach (slot_hold[s])
        slot_hold[s] = 0;
      wanted_keys.delete();
      wanted_packets.delete();
      install_slots.delete();
      installs_confirmed = 0;
      deferred_base = sb.seen.deferred_seen;
      misses_sent = 0;
    endtask

    // Counts intervals between the first beats of packets from from_packet on, with the stream kept full,
    // then stops the stream. The counting starts at the first of these beats taken, so the wait for a free
    // tag after a long stall is not counted.
    task measure_stream(int from_packet, int intervals, output real requests, output real updates,
                        output int owed_before, output int owed_after);
      int limit = intervals * 12;
      window_from = from_packet;
      window_requests.delete();
      window_learns.delete();
      owed_before = sb.waiting_outputs();
      while (window_requests.size() <= intervals && limit > 0) begin
        stream_step();
        limit--;
      end
      owed_after = sb.waiting_outputs();
      if (limit == 0)
        fail($sformatf("only %0d requests taken in %0d cycles with both readies high (Performance)",
                       window_requests.size(), intervals * 12));
      if (window_requests.size() > 0)
        while (window_learns.size() > 0 && window_learns[window_learns.size() - 1] > window_requests[window_requests.size() - 1])
          void'(window_learns.pop_back());
      requests = interval(window_requests);
      updates = interval(window_learns);
      stream = STREAM_OFF;
      learn_feed = LEARN_OFF;
      window_from = -1;
    endtask

    function void judge_requests(real requests, string after);
      if (requests > REQUEST_INTERVAL_LIMIT)
        fail($sformatf("request interval %0.3f cycles over %0d requests with both readies high after %s, more than 2 (Performance)",
                       requests, RATE_INTERVALS, after));
    endfunction

    // after a stall phase: requests back to back with both readies high, counted from the first taken
    // while the outputs left by the phase are still owed
    task expect_full_rate(agw_traffic traffic, string after);
      real requests;
      real updates;
      int owed_before;
      int owed_after;
      stream_traffic = traffic;
      stream_start(STREAM_REQUESTS, LEARN_OFF);
      measure_stream(last_taken_packet + 1, RATE_INTERVALS, requests, updates, owed_before, owed_after);
      $display("%0.3f cycles a request with both readies high after %s, %0d outputs owed at the start, %0d at the end",
               requests, after, owed_before, owed_after);
      if (requests > worst_after_stalls)
        worst_after_stalls = requests;
      judge_requests(requests, after);
      drain();
    endtask

    function void clear_patterns();
      pattern_length = 0;
      reply_pattern = '0;
      flood_pattern = '0;
    endfunction

    function real interval(longint times[$]);
      if (times.size() < 2)
        return 1.0e9;
      return real'(times[times.size() - 1] - times[0]) / real'(times.size() - 1);
    endfunction

    // runs

    task run_workload();
      agw_traffic traffic = new();
      int requests = 4000;
      bit feeding = 1;
      real request_interval;
      real update_interval;
      traffic.start();
      traffic.wanted_limit = 32;
      traffic.any_bucket = 1;
      traffic.preload(1000);
      drain();
      settle_learns();
      traffic.refresh();
      fork
        begin
          for (int i = 0; i < requests; i++) begin
            while (trap_queue.size() >= 6)
              tick();
            if (i == 200)
              record_activity = 1;
            if (i == requests - 100)
              record_activity = 0;
            traffic.request_mixed();
          end
          feeding = 0;
        end
        begin
          while (feeding) begin
            if (learn_queue.size() < 2)
              traffic.learn_new(1);
            tick();
          end
        end
      join
      request_interval = interval(trap_first_beats);
      update_interval = interval(learn_taken);
      drain();
      sync();
      read_all_counters();
      $display("workload: %0d requests and %0d learn records measured, %0d deferred replies", trap_first_beats.size(),
               learn_taken.size(), sb.seen.deferred_seen);
      $display("FIGURE request_interval_cycles %0.2f", request_interval);
      $display("FIGURE update_interval_cycles %0.2f", update_interval);
      if (request_interval > 2.0)
        fail($sformatf("request interval %0.2f cycles, more than 2 (Performance)", request_interval));
      if (update_interval > 4.0)
        fail($sformatf("update interval %0.2f cycles, more than 4 (Performance)", update_interval));
    endtask

    task run_latency();
      key_t arp[4];
      key_t ns[4];
      key_t read[4];
      int worst = 0;
      for (int b = 0; b < 4; b++) begin
        arp[b] = search_key(0, b, -1, -1);
        ns[b] = search_key(1, b, -1, -1);
        read[b] = search_key(b % 2, b, -1, -1);
        learn_key(arp[b]);
        learn_key(ns[b]);
        write_key(read[b]);
      end
      sync();
      for (int phase = 0; phase < 4; phase++)
        for (int b = 0; b < 4; b++) begin
          tick(phase);
          void'(send_request(arp[b]));
          drain();
          tick(phase);
          void'(send_request(ns[b]));
          drain();
          tick(phase);
          void'(send_config(CFG_READ, read[b]));
          drain();
        end
      for (int k = 0; k < 3; k++) begin
        if (sb.latency[k] == 0)
          fail("latency: a kind of reply was never measured");
        if (sb.latency[k] > worst)
          worst = sb.latency[k];
      end
      $display("reply latency: ARP reply %0d, Neighbor Advertisement %0d, configuration read %0d cycles",
               sb.latency[OUT_ARP], sb.latency[OUT_NA], sb.latency[OUT_CONFIG_READ]);
      $display("FIGURE reply_latency_cycles %0d", worst);
      if (worst > 20)
        fail($sformatf("reply latency %0d cycles, more than 20 (Performance)", worst));
    endtask

    // the held beats and records must be taken in the first cycle the readies are high
    task check_first_transfers(bit trap_offered, bit learn_offered);
      if (trap_offered && trap_first_taken != trap_ready_edge)
        fail($sformatf("first trap transfer after reset at cycle %0d, trap_tready rose at %0d (Reset)", trap_first_taken,
                       trap_ready_edge));
      if (learn_offered && learn_first_taken != learn_ready_edge)
        fail($sformatf("first learn transfer after reset at cycle %0d, learn_ready rose at %0d (Reset)",
                       learn_first_taken, learn_ready_edge));
    endtask

    // each kind waits for the one before, because the learn records install keys that wait in the
    // PRQ and must not race a configuration write or a miss on their slot
    task fill_before_reset(ref key_t old[$], output key_t waiting_key);
      foreach (old[i])
        if (i % 3 == 0)
          write_key(old[i]);
      drain();
      foreach (old[i])
        if (i % 3 != 0)
          learn_key(old[i]);
      sync();
      waiting_key = fresh_key(0);
      void'(send_request(waiting_key));
      sync();
    endtask

    task check_after_reset(ref key_t old[$], input key_t waiting_key);
      foreach (old[i])
        void'(send_request(old[i]));
      void'(send_config(CFG_READ, old[0]));
      learn_key(waiting_key);
      sync();
      expect_deferred(0, "Reset: the PRQ is cleared");
      read_all_counters();
    endtask

    task run_reset();
      key_t old[$];
      key_t waiting_key;
      packet_t p;
      bit [63:0] user;
      trap_beat_t beat;
      longint asked;
      for (int i = 0; i < 12; i++)
        old.push_back(fresh_key(i % 2));

      // in mid-traffic, with offers held through the reset
      for (int round = 0; round < 3; round++) begin
        fill_before_reset(old, waiting_key);
        for (int i = 0; i < 24; i++) begin
          if (i % 3 == 2)
            void'(send_request(fresh_key(i % 2)));
          else
            void'(send_request(old[rng.range(0, old.size() - 1)]));
          learn_key(fresh_key(i % 2));
        end
        tick(rng.range(14, 30));
        for (int i = 0; i < 8; i++)
          learn_key(fresh_key(i % 2));
        $display("reset %0d at cycle %0d, %0d cycles low", round, cycle, round == 1 ? 1 : round + 2);
        apply_reset(round == 1 ? 1 : round + 2);
        wait_until_ready();
        check_first_transfers(1, 1);
        drain();
        check_after_reset(old, waiting_key);
      end

      // between the two beats of a packet
      fill_before_reset(old, waiting_key);
      p = request_for(old[1], 0);
      user = sideband_for(old[1]);
      beat.data = p[511:0];
      beat.user = user;
      beat.last = 0;
      beat.packet = next_packet;
      beat.gap = 0;
      next_packet++;
      trap_queue.push_back(beat);
      wait_taken(beat.packet);
      asked = cycle;
      reset_hold = 1;
      tick();
      while (!(reset_first > asked && cycle >= reset_first + 3))
        tick();
      beat.data = p[1023:512];
      beat.last = 1;
      trap_queue.push_back(beat);
      void'(send_request(old[2]));
      learn_key(old[3]);
      tick(2);
      reset_hold = 0;
      wait_until_ready();
      check_first_transfers(1, 1);
      drain();
      sync();
      expect_counter(C_BAD_LENGTH, 1, "Reset: a packet cut by reset arrives as one beat");
      check_after_reset(old, waiting_key);

      // again while the table is being emptied
      fill_before_reset(old, waiting_key);
      apply_reset(3);
      tick(120);
      void'(send_request(old[0]));
      learn_key(old[1]);
      apply_reset(2);
      wait_until_ready();
      check_first_transfers(1, 1);
      drain();
      check_after_reset(old, waiting_key);
    endtask

    // requests waiting at the end of the last fill
    int filled;

    // one output stream stopped, the trap stream full behind it, mixes listed in the run
    task stall_fill(agw_traffic traffic, int mix, bit stop_flood);
      int stalled = 0;
      int sent = 0;
      int waiting;
      int reads;
      bit fell = 0;
      string stream = stop_flood ? "flood" : "reply";
      reply_block = !stop_flood;
      flood_block = stop_flood;
      for (int i = 0; i < 90 && stalled < 100; i++) begin
        stalled = 0;
        while (trap_queue.size() >= 4 && stalled < 100) begin
          tick();
          stalled++;
          if (trap_ready_now === 1'b0)
            fell = 1;
          if (mix == 2 && learn_queue.size() == 0)
            traffic.learn_new(1);
        end
        case (mix)
          0: traffic.lookup_hit();
          1: traffic.lookup_miss();
          2:
            if (rng.chance(15))
              traffic.config_read();
            else if (rng.chance(10))
              traffic.config_write();
            else
              traffic.request_mixed();
          3:
            if (sent < 2)
              traffic.config_read();
            else
              traffic.lookup_hit();
          4: traffic.config_read();
          6: begin
            traffic.lookup_hit();
            traffic.one_beat();
          end
          default:
            if (sent < 2 || sent == 22)
              traffic.config_read();
            else
              traffic.lookup_hit();
        endcase
        sent++;
      end
      tick(200);
      waiting = sb.waiting_outputs();
      reads = sb.reads_waiting();
      filled = waiting;
      $display("%s stream stopped, mix %0d: %0d requests wait, %0d of them configuration reads", stream, mix,
               waiting, reads);
      if (!fell)
        fail($sformatf("trap_tready never fell while the %s stream was stopped (Backpressure)", stream));
      else if (waiting > TAGS + 2)
        fail($sformatf("%0d requests taken behind the stopped %s stream, more than the %0d tags (Backpressure)",
                       waiting, stream, TAGS));
      else if (waiting < TAGS && reads < 3)
        fail($sformatf("trap_tready fell with %0d requests waiting behind the stopped %s stream, %0d of them configuration reads, neither when all %0d tags were in use nor behind a third configuration read while two waited (Backpressure)",
                       waiting, stream, reads, TAGS));
      clear_stalls();
      drain();
      sync();
      traffic.refresh();
    endtask

    task run_backpressure();
      agw_traffic traffic = new();
      key_t cycled[12];
      int peak;
      int alone;
      bit fell;
      traffic.start();
      traffic.preload(300);
      drain();
      sync();
      traffic.refresh();

      // hits, misses, every kind, two reads then hits, reads alone, a third read among hits
      stall_fill(traffic, 0, 0);
      alone = filled;
      stall_fill(traffic, 1, 1);
      stall_fill(traffic, 2, 0);
      stall_fill(traffic, 3, 0);
      stall_fill(traffic, 4, 0);
      stall_fill(traffic, 5, 0);

      // hits with a one-beat packet behind each, which takes no tag
      stall_fill(traffic, 6, 0);
      if (filled < alone)
        fail($sformatf("%0d requests wait behind the stopped reply stream with a one-beat packet behind every hit, %0d behind hits alone; a packet dropped for its length holds no tag (Backpressure; Requests)",
                       filled, alone));

      // write behind a waiting third read
      for (int round = 0; round < 2; round++) begin
        key_t held = key_alone(round, round + 1);
        int packets[3];
        write_key(held, 0, 8'd1);
        sync();
        reply_block = 1;
        for (int i = 0; i < 2 + round; i++)
          traffic.config_read();
        packets[0] = send_config(CFG_READ, held);
        packets[1] = send_config(CFG_WRITE, held, 1, 8'd2);
        void'(send_request(held));
        packets[2] = send_config(CFG_READ, held);
        void'(send_request(held));
        tick(150);
        reply_block = 0;
        sync();
        traffic.refresh();
        check_response(packets[0], ST_DONE, 0, "read waiting behind two reads, a write of its key behind it",
                       "Order and outcomes: a configuration write is executed after every packet ahead of it");
        check_response(packets[2], ST_DONE, 0, "read behind that write",
                       "Order and outcomes: configuration write, then a lookup behind it");
      end

      // ready toggling and patterns at full rate
      for (int pattern = 0; pattern < 5; pattern++) begin
        case (pattern)
          0: begin pattern_length = 2; reply_pattern = 16'h0001; flood_pattern = 16'h0001; end
          1: begin pattern_length = 2; reply_pattern = 16'h0001; flood_pattern = 16'h0002; end
          2: begin pattern_length = 3; reply_pattern = 16'h0003; flood_pattern = 16'h0005; end
          3: begin pattern_length = 16; reply_pattern = 16'hB4D2; flood_pattern = 16'h4B2D; end
          default: begin reply_stall_percent = 50; flood_stall_percent = 50; end
        endcase
        for (int i = 0; i < 120; i++) begin
          while (trap_queue.size() >= 6)
            tick();
          if (learn_queue.size() < 2)
            traffic.learn_new(1);
          traffic.request_mixed();
        end
        drain();
        clear_patterns();
        clear_stalls();
        sync();
        traffic.refresh();
      end

      // flood_tready low right after each flood's first beat, with hits going out on the reply stream
      for (int hold = 0; hold < 6; hold++) begin
        flood_split_stall = hold < 3 ? hold + 1 : 4;
        if (hold == 4)
          reply_stall_percent = 30;
        if (hold == 5) begin
          pattern_length = 3;
          reply_pattern = 16'h0007;
          flood_pattern = 16'h0006;
        end
        for (int i = 0; i < 100; i++) begin
          while (trap_queue.size() >= 6)
            tick();
          if (learn_queue.size() < 2 && hold % 2 == 1)
            traffic.learn_new(1);
          if (i % 3 == 0)
            traffic.lookup_miss();
          else if (i % 3 == 1 || hold > 2)
            traffic.request_mixed();
          else
            traffic.lookup_hit();
        end
        clear_patterns();
        clear_stalls();
        expect_full_rate(traffic, "flood stalls after the first beat");
        sync();
        traffic.refresh();
      end

      // a flood ahead of a hit leaves whole while the reply stream is stopped
      for (int trial = 0; trial < 16; trial++) begin
        int limit = 400;
        flood_split_stall = trial % 4;
        reply_block = 1;
        tick(trial % 3);
        for (int m = 0; m <= trial % 2; m++)
          traffic.lookup_miss();
        traffic.lookup_hit();
        if (trial >= 8)
          traffic.lookup_hit();
        while (limit > 0 && !(trap_queue.size() == 0 && !trap_busy && sb.waiting_outputs() <= 1 + (trial >= 8))) begin
          tick();
          limit--;
        end
        if (limit == 0)
          fail($sformatf("%0d outputs wait behind a stopped reply stream, the floods ahead of the hits among them (Order of outputs)",
                         sb.waiting_outputs()));
        clear_stalls();
        drain();
        sync();
        traffic.refresh();
      end

      // misses alone, then misses each followed by hits, with the second flood beat held
      for (int hold = 1; hold <= 3; hold++) begin
        flood_split_stall = hold;
        for (int i = 0; i < 60; i++) begin
          while (trap_queue.size() >= 6)
            tick();
          traffic.lookup_miss();
          if (i >= 30)
            for (int h = 0; h < i % 3 + 1; h++)
              traffic.lookup_hit();
        end
        clear_stalls();
        expect_full_rate(traffic, "floods alone with stalls after the first beat");
        sync();
        traffic.refresh();
      end

      // delete, miss, write and hit with streams nearly stopped
      foreach (cycled[i]) begin
        cycled[i] = fresh_key(i % 2);
        write_key(cycled[i], 0, 8'(i));
      end
      sync();
      pattern_length = 16;
      reply_pattern = 16'h0001;
      flood_pattern = 16'h0100;
      peak = 0;
      fell = 0;
      for (int round = 0; round < 2; round++)
        foreach (cycled[i]) begin
          void'(send_config(CFG_DELETE, cycled[i]));
          void'(send_request(cycled[i]));
          void'(send_request(cycled[i]));
          write_key(cycled[i], 0, 8'(round));
          void'(send_request(cycled[i]));
          void'(send_request(cycled[i]));
        end
      while (trap_queue.size() > 0) begin
        tick();
        if (trap_ready_now === 1'b0)
          fell = 1;
        if (sb.waiting_outputs() > peak)
          peak = sb.waiting_outputs();
      end
      drain();
      clear_patterns();
      $display("delete, miss, write and hit behind nearly stopped streams: %0d requests waited at most", peak);
      if (!fell || peak < TAGS)
        fail($sformatf("trap_tready %s with at most %0d requests waiting behind nearly stopped streams, not when all %0d tags were in use (Backpressure)",
                       fell ? "fell" : "never fell", peak, TAGS));
      sync();

      // random and long stalls everywhere
      trap_gap_percent = 20;
      trap_split_percent = 20;
      learn_gap_percent = 40;
      reply_stall_percent = 40;
      flood_stall_percent = 40;
      long_stall_rate = 4;
      for (int i = 0; i < 300; i++) begin
        while (trap_queue.size() >= 4)
          tick();
        if (learn_queue.size() == 0)
          traffic.learn_mixed();
        traffic.trap_mixed();
      end
      clear_stalls();
      drain();
      sync();
      traffic.refresh();

      // learn queue full behind configuration writes, which go ahead of learn records
      fell = 0;
      for (int i = 0; i < 80; i++) begin
        while (trap_queue.size() >= 4) begin
          tick();
          if (learn_ready_now === 1'b0)
            fell = 1;
          if (learn_queue.size() < 2)
            traffic.learn_new(0);
        end
        traffic.config_write();
      end
      drain();
      if (!fell)
        $display("note: learn_ready stayed high behind 80 configuration writes");
      sync();
      traffic.refresh();

      // bursts of writes and lookups back to back with the learn port full, so that lookups wait while the hub holds
      for (int i = 0; i < 160; i++) begin
        while (trap_queue.size() >= 6) begin
          tick();
          if (learn_queue.size() < 2)
            traffic.learn_new(0);
        end
        if (i % 8 < 3)
          traffic.config_write();
        else if (i % 8 == 7)
          traffic.config_read();
        else
          traffic.request_mixed();
      end
      drain();
      sync();
      traffic.refresh();

      // no tag lost to the stalls above
      stall_fill(traffic, 0, 0);
      stall_fill(traffic, 1, 1);

      // nothing lost: every learned key hits
      foreach (traffic.present[i])
        if (traffic.is_present(traffic.present[i]))
          void'(send_config(CFG_READ, traffic.keys[traffic.present[i]]));
      sync();
      read_all_counters();
      $display("FIGURE request_interval_after_stalls_cycles %0.3f", worst_after_stalls);
    endtask

    // one stream, an output stream stopped for some cycles once 100 requests are taken, then the rate while
    // the outputs are still owed
    task rate_case(string name, stream_t kind, learn_feed_t feed, bit stop_flood, int stall);
      real requests;
      real updates;
      int owed_before;
      int owed_after;
      int first;
      string after = stall == 0 ? "no stall" : $sformatf("%s_tready low for %0d cycles", stop_flood ? "flood" : "reply", stall);

      // first beats offered for even cycles
      if (cycle % 2 == 0)
        tick();
      stream_start(kind, feed);
      first = next_packet;
      while (last_taken_packet < first + 100)
        stream_step();

      if (stall > 0) begin
        if (stop_flood)
          flood_block = 1;
        else
          reply_block = 1;
        stream_step(stall);
        clear_stalls();
      end

      measure_stream(last_taken_packet + 1, RATE_INTERVALS, requests, updates, owed_before, owed_after);
      $display("rate %s: %0.3f cycles a request after %s, %0d outputs owed at the start, %0d at the end",
               name, requests, after, owed_before, owed_after);
      $display("FIGURE request_interval_%s_cycles %0.3f", name, requests);
      judge_requests(requests, after);
      if (feed == LEARN_INSTALLS) begin
        $display("rate %s: %0.3f cycles a learn record over %0d records, %0d deferred replies", name, updates,
                 window_learns.size(), sb.seen.deferred_seen - deferred_base);
        $display("FIGURE update_interval_%s_cycles %0.3f", name, updates);
        if (window_learns.size() < RATE_INTERVALS / 4)
          fail($sformatf("bench: only %0d learn records taken beside %0d requests", window_learns.size(), RATE_INTERVALS));
        if (updates > UPDATE_INTERVAL_LIMIT)
          fail($sformatf("update interval %0.3f cycles beside requests at full rate after %s, more than 4 (Performance)",
                         updates, after));
      end
      drain();
      sync();
    endtask

    task run_rate();
      agw_traffic traffic = new();
      real requests;
      real updates;
      int owed_before;
      int owed_after;
      longint mixed_end;

      for (int i = 0; i < 256; i++) begin
        hit_keys.push_back(fresh_key(i % 2));
        learn_key(hit_keys[i]);
      end
      sync();

      // short and long stops of each stream, and deferred replies racing the floods
      rate_case("misses", STREAM_MISSES, LEARN_OFF, 1, 0);
      rate_case("flood_one", STREAM_MISSES, LEARN_OFF, 1, 1);
      rate_case("reply_one", STREAM_HITS, LEARN_OFF, 0, 1);
      rate_case("flood_short", STREAM_MISSES, LEARN_OFF, 1, 2);
      rate_case("reply_short", STREAM_HITS, LEARN_OFF, 0, 2);
      rate_case("flood_long", STREAM_MISSES, LEARN_OFF, 1, 100);
      rate_case("reply_long", STREAM_HITS, LEARN_OFF, 0, 100);
      rate_case("flood_short_learning", STREAM_WANTED, LEARN_INSTALLS, 1, 2);

      // every kind of packet and learn record with both readies high, then requests alone
      traffic.start();
      traffic.preload(200);
      drain();
      sync();
      traffic.refresh();
      stream_traffic = traffic;
      stream_start(STREAM_MIXED, LEARN_MIXED);
      mixed_end = cycle + 1500;
      while (cycle < mixed_end)
        stream_step();
      stream = STREAM_REQUESTS;
      learn_feed = LEARN_OFF;
      measure_stream(next_packet, RATE_INTERVALS, requests, updates, owed_before, owed_after);
      $display("rate after_mixed: %0.3f cycles a request after 1500 cycles of mixed traffic, %0d outputs owed at the start, %0d at the end",
               requests, owed_before, owed_after);
      $display("FIGURE request_interval_after_mixed_cycles %0.3f", requests);
      judge_requests(requests, "1500 cycles of mixed traffic");
      drain();
      sync();
      read_all_counters();
    endtask

    // Misses behind a flood stall while learn records install the keys of some of them as they wait to
    // leave. Share 1 installs every request once, 8 one request in eight, 0 none.
    task rate_installs_case(string name, int share);
      longint taken[];
      key_t keys[$];
      key_t key;
      bit family;
      int first;
      int polled;
      int newest;
      int installed;
      int records;
      int installs;
      int waiting_installs;
      bit used[bit [15:0]];
      int deferred_before;
      int deferred;
      longint dropped;
      int offset;
      agw_model model;
      real requests;
      string verdict;

      clear_stalls();
      clear_patterns();
      apply_reset(4);
      wait_until_ready();
      drain();
      deferred_before = sb.deferred_beats.size();
      taken = new[INSTALL_REQUESTS];
      foreach (taken[i])
        taken[i] = -1;

      // Every request is offered from cycle 0, each for a new key. Keys of requests and learn records
      // never share a signature, because an install that flags a request of another key can make that
      // request look its key up again, which the specification lets hold the outputs.
      case_start = cycle + 1;
      first = next_packet;
      for (int i = 0; i < INSTALL_REQUESTS; i++) begin
        family = rng.chance(50);
        key = fresh_key(family);
        while (used.exists(key_signature(key)))
          key = fresh_key(family);
        used[key_signature(key)] = 1;
        keys.push_back(key);
        void'(send_request(key));
      end

      polled = 0;
      newest = -1;
      installed = -1;
      records = 0;
      installs = 0;
      waiting_installs = 0;
      while (cycle < case_start + 40000) begin
        while (polled < INSTALL_REQUESTS && first + polled <= last_taken_packet) begin
          taken[polled] = cycle;
          polled++;
        end
        offset = int'(cycle + 1 - case_start);

        // flood stall of cycles 20 to 119
        if (offset == 20)
          flood_block = 1;
        if (offset == 120)
          flood_block = 0;

        // a learn record every fourth cycle while the port is free
        if (offset % 4 == 0 && learn_queue.size() == 0 && !learn_busy) begin
          while (newest + 1 < polled && taken[newest + 1] - case_start <= offset - 40)
            newest++;
          if (newest >= 0 && newest > installed && (share == 1 || (share == 8 && (installed < 0 || newest >= installed + 8)))) begin
            model = sb.model();
            foreach (model.leaving[i])
              if (model.leaving[i].key == keys[newest])
                waiting_installs++;
            learn_key(keys[newest]);
            installed = newest;
            installs++;
            records++;
          end else if (share != 1) begin
            family = rng.chance(50);
            key = fresh_key(family);
            while (used.exists(key_signature(key)))
              key = fresh_key(family);
            learn_key(key);
            records++;
          end
        end
        if (polled == INSTALL_REQUESTS && offset - 40 >= taken[INSTALL_REQUESTS - 1] - case_start)
          break;
        tick();
      end
      flood_block = 0;
      if (polled < INSTALL_REQUESTS)
        fail($sformatf("rate_installs %s: only %0d of %0d requests taken in 40000 cycles (Performance)", name, polled,
                       INSTALL_REQUESTS));
      drain();
      sync();
      read_counter(C_DEFERRED_DROPPED, dropped);

      // first beats of requests 600 and 1,100
      requests = 1.0e9;
      if (polled > 1100)
        requests = real'(taken[1100] - taken[600]) / 500.0;
      deferred = sb.deferred_beats.size() - deferred_before;
      verdict = requests <= INSTALL_INTERVAL_LIMIT && dropped == 0 && deferred >= waiting_installs ? "pass" : "FAIL";
      $display("rate_installs %s: %0.3f cycles a request from request 600 to 1100, %0d learn records, %0d installs of requests still waiting to leave, %0d installs in all, %0d deferred replies, deferred_dropped %0d: %s",
               name, requests, records, waiting_installs, installs, deferred, dropped, verdict);
      if (requests > INSTALL_INTERVAL_LIMIT)
        fail($sformatf("rate_installs %s: request interval %0.3f cycles with both readies high and %0d installs of waiting requests, more than 2 (Performance)",
                       name, requests, waiting_installs));

      // The reply stream carries nothing but deferred replies and is never stopped, and a reply comes at
      // most every fourth cycle, so the queue of four never fills and no reply may be dropped.
      if (dropped != 0 || deferred < waiting_installs)
        fail($sformatf("rate_installs %s: %0d deferred replies for %0d installs of requests still waiting to leave, deferred_dropped %0d, with the reply stream never stopped (Pending-resolve queue)",
                       name, deferred, waiting_installs, dropped));
    endtask

    task run_rate_installs();
      rate_installs_case("every_request", 1);
      rate_installs_case("one_in_eight", 8);
      rate_installs_case("other_keys", 0);
      read_all_counters();
    endtask

    task run_config();
      key_t a = search_key(0, 0, -1, -1);
      key_t b = search_key(1, 1, -1, -1);
      key_t same[WAYS + 1];
      key_t statics[WAYS + 1];
      key_t k;
      codeword_t code;
      bit [47:0] mac;
      bit [15:0] vtep;
      int flips[49] = '{0, 1, 2, 4, 8, 16, 32, 64, 128,
                        3, 5, 6, 7, 9, 12, 19, 31, 33, 45, 63,
                        65, 66, 68, 72, 80, 96, 97, 100, 111, 119, 126, 127,
                        129, 130, 136, 144, 160, 170, 191,
                        192, 193, 200, 208, 213, 224, 227, 240, 250, 255};
      int unknown[5] = '{0, 6, 7, 128, 255};
      int past[4] = '{WAYS, 7, 8, 255};

      // write, read, delete
      write_key(a, 0, 8'd7);
      expect_response(CFG_READ, a, ST_DONE, 0, "Configuration packets: read");
      expect_response(CFG_DELETE, a, ST_DONE, 0, "Configuration packets: delete");
      expect_response(CFG_READ, a, 8'h00, -1, "Configuration packets: read of a deleted key");
      expect_response(CFG_DELETE, a, 8'h00, -1, "Configuration packets: delete of a missing key");
      write_key(b, 1, 8'd200);
      expect_response(CFG_READ, b, ST_DONE, 0, "Configuration packets: read");
      void'(send_request(b));
      write_key(b, 0, 8'd3);
      void'(send_config(CFG_READ, b));
      for (int bank = 0; bank < 4; bank++) begin
        k = search_key(bank % 2, bank, -1, -1);
        write_key(k, bank == 3, 8'(bank));
        void'(send_config(CFG_READ, k));
        void'(send_request(k));
      end
      sync();
      read_all_counters();

      // beats one to three cycles apart
      for (int split = 1; split <= 3; split++) begin
        int packets[6];
        k = key_alone(split % 2, split);
        packets[0] = send_config(CFG_WRITE, k, 0, 8'(split), 0, split);
        packets[1] = send_config(CFG_READ, k, 0, 8'd0, 0, split);
        void'(send_request(k, 0, 0, split));
        packets[2] = send(config_for(8'd9, k, 0, 48'h0, 16'h0, 8'h0), config_sideband(), 0, split);
        packets[3] = send(raw_write(key_bank(k), key_bucket(k), WAYS - 1, '0), config_sideband(), 0, split);
        void'(send(counter_read(C_CONFIG), config_sideband(), 0, split));
        packets[4] = send_config(CFG_DELETE, k, 0, 8'd0, 0, split);
        packets[5] = send_config(CFG_READ, k, 0, 8'd0, 0, split);
        void'(send_request(k, 0, 0, split));
        sync();
        check_response(packets[0], ST_DONE, 0, $sformatf("write with its beats %0d cycles apart", split),
                       "Configuration packets: write");
        check_response(packets[1], ST_DONE, 0, $sformatf("read with its beats %0d cycles apart", split),
                       "Configuration packets: read");
        check_response(packets[2], ST_UNKNOWN, -1, $sformatf("unknown opcode with its beats %0d cycles apart", split),
                       "Configuration packets: unknown opcode");
        check_response(packets[3], ST_DONE, WAYS - 1, $sformatf("raw write with its beats %0d cycles apart", split),
                       "Configuration packets: raw write");
        check_response(packets[4], ST_DONE, 0, $sformatf("delete with its beats %0d cycles apart", split),
                       "Configuration packets: delete");
        check_response(packets[5], 8'h00, -1, $sformatf("read after the delete, beats %0d cycles apart", split),
                       "Configuration packets: read of a deleted key");
      end

      // unknown opcodes change nothing
      foreach (unknown[i])
        void'(send(config_for(8'(unknown[i]), b, 1, 48'h1, 16'h1, 8'h1), config_sideband()));
      void'(send_config(CFG_READ, b));
      drain();
      if (sb.last_response[23:16] !== ST_DONE)
        fail("an unknown opcode changed the table (Configuration packets)");
      sync();

      // one flipped bit is corrected on every read and counted, never written back. The positions set
      // every syndrome bit alone and in combination, in every way and bank.
      foreach (flips[i]) begin
        longint earlier;
        read_counter(C_ECC_CORRECTED, earlier);
        k = key_alone(i % 2, i % 4);
        mac = random_mac();
        vtep = 16'(rng.next());
        code = ecc_encode(make_entry(i % 3 == 0, k, mac, vtep, 8'(rng.next())));
        code[flips[i]] ^= 1'b1;
        void'(send(raw_write(key_bank(k), key_bucket(k), i % WAYS, code), config_sideband()));
        expect_response(CFG_READ, k, ST_DONE | ST_CORRECTED, i % WAYS, "Entries: a single flipped bit is corrected");
        tick(i % 4);
        void'(send_request(k));
        expect_response(CFG_READ, k, ST_DONE | ST_CORRECTED, i % WAYS, "Entries: a corrected codeword is not written back");
        expect_counter(C_ECC_CORRECTED, earlier + 3, "Counters: ecc_corrected counts per read operation");
      end

      // every codeword position in every bank and way, each raw write followed directly by a read and a lookup
      for (int bank = 0; bank < 4; bank++) begin
        key_t owners[WAYS];
        bit [47:0] macs[WAYS];
        for (int way = 0; way < WAYS; way++) begin
          owners[way] = key_alone(way % 2, bank);
          macs[way] = random_mac();
        end
        for (int position = 0; position < 256; position++) begin
          int way = (position + bank) % WAYS;
          code = ecc_encode(make_entry(position % 5 == 0, owners[way], macs[way], 16'(position), 8'(position)));
          code[position] ^= 1'b1;
          void'(send(raw_write(bank, key_bucket(owners[way]), way, code), config_sideband()));
          void'(send_config(CFG_READ, owners[way]));
          void'(send_request(owners[way]));
        end
        sync();
        for (int way = 0; way < WAYS; way++)
          void'(send(raw_write(bank, key_bucket(owners[way]), way, '0), config_sideband()));
        sync();
      end

      // two flipped bits never hit and leave a free way
      same[0] = key_alone(0, 2);
      for (int i = 1; i <= WAYS; i++)
        same[i] = key_beside(same[0], i % 2, 1, 0);
      for (int i = 0; i < WAYS; i++)
        write_key(same[i], 0, 8'(10 + i));
      drain();
      code = ecc_encode(make_entry(0, same[0], random_mac(), 16'h5, 8'd10));
      code[17] ^= 1'b1;
      code[130] ^= 1'b1;
      void'(send(raw_write(key_bank(same[0]), key_bucket(same[0]), 0, code), config_sideband()));
      expect_response(CFG_READ, same[0], ST_UNCORRECTABLE, -1, "Entries: two flipped bits never hit");
      void'(send_request(same[0]));
      expect_response(CFG_WRITE, same[WAYS], ST_DONE | ST_UNCORRECTABLE, 0,
                      "Entries: an uncorrectable codeword counts as a free way");
      expect_response(CFG_READ, same[WAYS], ST_DONE, 0, "Configuration packets: read");
      for (int i = 1; i < WAYS; i++)
        expect_response(CFG_READ, same[i], ST_DONE, i, "Configuration packets: write keeps the other ways");
      sync();
      read_all_counters();

      // a bucket full of static entries drops a write of another key
      statics[0] = key_alone(1, 3);
      for (int i = 1; i <= WAYS; i++)
        statics[i] = key_beside(statics[0], i % 2, 1, 0);
      for (int i = 0; i < WAYS; i++)
        write_key(statics[i], 1, 8'(250 - i));
      drain();
      expect_response(CFG_WRITE, statics[WAYS], ST_FULL, -1, "Configuration packets: write into a bucket of static entries");
      expect_response(CFG_READ, statics[WAYS], 8'h00, -1, "Configuration packets: a dropped write installs nothing");
      expect_response(CFG_WRITE, statics[2], ST_DONE, 2, "Configuration packets: a write replaces its own key, even static",
                      1);
      learn_key(statics[WAYS], 0, 8'd9);
      sync();
      expect_response(CFG_READ, statics[WAYS], 8'h00, -1, "Learn records: a learn record into a bucket of static entries is dropped");
      expect_counter(C_UPDATE_DROPPED, 2, "Counters: update_dropped");

      // raw writes: a zero codeword clears a way, a valid one installs without freeing the PRQ
      void'(send(raw_write(key_bank(statics[1]), key_bucket(statics[1]), 1, '0), config_sideband()));
      expect_response(CFG_READ, statics[1], 8'h00, -1, "Entries: all-zero is an invalid entry");
      k = search_key(0, 1, -1, -1);
      void'(send_request(k));
      drain();
      code = ecc_encode(make_entry(0, k, random_mac(), 16'h7, 8'd7));
      void'(send(raw_write(key_bank(k), key_bucket(k), WAYS - 1, code), config_sideband()));
      void'(send_request(k));
      sync();
      expect_deferred(0, "Configuration packets: a raw write frees no PRQ slot");

      // raw write past the last way
      foreach (past[i]) begin
        int way = past[i];
        int packet;
        k = key_alone(i % 2, i % 4);
        packet = send(raw_write(key_bank(k), key_bucket(k), way, ecc_encode(make_entry(0, k, 48'h6, 16'h6, 8'h6))),
                      config_sideband());
        void'(send_config(CFG_READ, k));
        drain();
        check_response(packet, 8'h00, -1, $sformatf("raw write to way %0d", way),
                       "Configuration packets: a way of WAYS or more writes nothing");
      end
      sync();

      // one key in two ways, below and above
      for (int below = 1; below >= 0; below--) begin
        key_t fill[3];
        key_t dup = key_alone(below, below + 1);
        int raw_way = below ? 1 : WAYS - 1;
        int low_way = below ? 1 : 3;
        int high_way = below ? 3 : WAYS - 1;
        int packets[6];
        int flip;
        longint corrected;
        for (int i = 0; i < 3; i++) begin
          fill[i] = key_beside(dup, i % 2, 1, 0);
          write_key(fill[i], 0, 8'(i));
        end
        write_key(dup, 0, 8'd20);
        sync();
        read_counter(C_ECC_CORRECTED, corrected);
        code = ecc_encode(make_entry(0, dup, random_mac(), 16'h99, 8'd30));
        flip = rng.range(0, 255);
        code[flip] ^= 1'b1;
        void'(send(raw_write(key_bank(dup), key_bucket(dup), raw_way, code), config_sideband()));
        packets[0] = send_config(CFG_READ, dup);
        void'(send_request(dup));
        packets[1] = send_config(CFG_WRITE, dup, 0, 8'd40);
        packets[2] = send_config(CFG_READ, dup);
        packets[3] = send_config(CFG_DELETE, dup);
        packets[4] = send_config(CFG_READ, dup);
        void'(send_request(dup));
        packets[5] = send_config(CFG_DELETE, dup);
        sync();
        check_response(packets[0], ST_DONE | ST_CORRECTED, low_way, "read of a key held in two ways",
                       "Configuration packets: the lowest way holding a key is used");
        check_response(packets[1], ST_DONE | ST_CORRECTED, low_way, "write of a key held in two ways",
                       "Configuration packets: the lowest way holding a key is used");
        check_response(packets[2], ST_DONE | (below ? 8'h00 : ST_CORRECTED), low_way, "read after the write",
                       "Configuration packets: the lowest way holding a key is used");
        check_response(packets[3], ST_DONE | (below ? 8'h00 : ST_CORRECTED), low_way, "delete of a key held in two ways",
                       "Configuration packets: the lowest way holding a key is used");
        check_response(packets[4], ST_DONE | (below ? 8'h00 : ST_CORRECTED), high_way, "read after the delete",
                       "Configuration packets: the other way still holds the key");
        check_response(packets[5], ST_DONE | (below ? 8'h00 : ST_CORRECTED), high_way, "second delete",
                       "Configuration packets: the other way still holds the key");
        expect_counter(C_ECC_CORRECTED, corrected + (below ? 3 : 8),
                       "Counters: ecc_corrected counts lookups, reads and updates that met a corrected codeword");
      end

      // lookups right behind an uncorrectable raw write
      for (int way = 0; way < 2; way++) begin
        key_t pair[2];
        int packets[2];
        longint uncorrectable;
        pair[0] = key_alone(way, 2 - way);
        pair[1] = key_beside(pair[0], 1 - way, 1, 0);
        write_key(pair[0]);
        write_key(pair[1]);
        sync();
        read_counter(C_ECC_UNCORRECTABLE, uncorrectable);
        code = ecc_encode(make_entry(0, pair[way], random_mac(), 16'h42, 8'd1));
        code[3 + way] ^= 1'b1;
        code[200 - way] ^= 1'b1;
        void'(send(raw_write(key_bank(pair[0]), key_bucket(pair[0]), way, code), config_sideband()));
        void'(send_request(pair[0]));
        void'(send_request(pair[1]));
        packets[0] = send_config(CFG_READ, pair[0]);
        packets[1] = send_config(CFG_READ, pair[1]);
        sync();
        check_response(packets[0], way == 0 ? ST_UNCORRECTABLE : ST_DONE | ST_UNCORRECTABLE, way == 0 ? -1 : 0,
                       "read behind an uncorrectable raw write", "Entries: an uncorrectable codeword never hits");
        check_response(packets[1], way == 1 ? ST_UNCORRECTABLE : ST_DONE | ST_UNCORRECTABLE, way == 1 ? -1 : 1,
                       "read behind an uncorrectable raw write", "Entries: an uncorrectable codeword never hits");
        expect_counter(C_ECC_UNCORRECTABLE, uncorrectable + 4,
                       "Counters: ecc_uncorrectable counts every lookup and read of the bucket");
      end
      read_all_counters();
    endtask

    // a request for one key and a learn record of another offered at an offset from each other, with
    // both orders of execution allowed
    task race_learn(int offset, key_t asked, key_t learned, bit [15:0] vtep);
      packet_t p = request_for(asked, 0);
      bit [63:0] user = sideband_for(asked);
      bit [47:0] mac = random_mac();
      bit [255:0] record = learn_install(learned, 0, mac, vtep, 8'h3);
      int packet = next_packet;
      sb.fork_learn(packet, packet);
      if (offset < 0) begin
        send_learn(record);
        tick(-offset);
        void'(send(p, user));
      end else begin
        void'(send(p, user));
        wait_taken(packet);
        tick(offset);
        send_learn(record);
      end
    endtask

    // a negative offset puts the learn record behind the request
    task race_together(int offset, key_t asked, key_t learned, bit [15:0] vtep, output int packet);
      packet_t p = request_for(asked, 0);
      bit [63:0] user = sideband_for(asked);
      bit [47:0] mac = random_mac();
      bit [255:0] record = learn_install(learned, 0, mac, vtep, 8'h3);
      packet = next_packet;
      sb.fork_learn(packet, packet);
      send_learn(record, offset < 0 ? -offset : 0);
      void'(send(p, user, offset > 0 ? offset : 0));
    endtask

    task run_prq();
      key_t k;
      key_t k2;
      key_t pending[$];
      string outcomes;
      int expected;
      longint value;

      // miss, then learn: the deferred reply
      for (int family = 0; family < 2; family++) begin
        k = fresh_key(family);
        void'(send_request(k));
        drain();
        learn_key(k);
        sync();
      end
      expect_deferred(2, "Pending-resolve queue: miss then install");
      k = fresh_key(1);
      void'(send_request(k));
      drain();
      write_key(k);
      sync();
      expect_deferred(3, "Pending-resolve queue: miss then configuration write");

      // the same key missed twice keeps the newer request
      k = fresh_key(0);
      void'(send_request(k));
      void'(send_request(k));
      drain();
      learn_key(k);
      sync();
      expect_deferred(4, "Pending-resolve queue: the newer miss owns the slot");

      // two keys on one slot
      k = fresh_key(0);
      k2 = search_key(1, -1, -1, key_slot(k));
      void'(send_request(k));
      void'(send_request(k2));
      drain();
      learn_key(k);
      sync();
      learn_key(k2);
      sync();
      expect_deferred(5, "Pending-resolve queue: two keys on one slot");

      // address checks and raw writes never resolve
      k = fresh_key(1);
      void'(send_request(k, 1));
      drain();
      learn_key(k);
      k = fresh_key(0);
      void'(send_request(k));
      drain();
      void'(send(raw_write(key_bank(k), key_bucket(k), 0, ecc_encode(make_entry(0, k, 48'h2, 16'h2, 8'h2))),
                 config_sideband()));
      sync();
      expect_deferred(5, "Requests: an address check never enters the PRQ");

      // install of K1 and a miss of K2 on the same slot, back to back on the trap stream
      expected = 5;
      for (int variant = 0; variant < 4; variant++) begin
        k = fresh_key(variant % 2);
        k2 = search_key(variant / 2, variant < 2 ? key_bank(k) : (key_bank(k) + 1) % 4, -1, key_slot(k));
        void'(send_request(k));
        drain();
        write_key(k);
        void'(send_request(k2, 0, variant % 2));
        drain();
        learn_key(k2);
        sync();
        expected += 2;
        expect_deferred(expected, "Pending-resolve queue: a slot is owned by the newest miss");
        read_counter(C_PRQ_EVICTED, value);
      end

      // a miss and a learn record of its key, at every offset around each other
      for (int offset = -6; offset <= 10; offset++) begin
        k = fresh_key(offset % 2 != 0);
        race_learn(offset, k, k, 16'h3);
        sync();
      end

      // install of K1 racing a miss of K2 on K1's slot
      for (int offset = -6; offset <= 10; offset++) begin
        k = fresh_key(0);
        k2 = search_key(1, -1, -1, key_slot(k));
        void'(send_request(k));
        drain();
        race_learn(offset, k2, k, 16'h5);
        sync();
        learn_key(k2);
        sync();
        read_counter(C_PRQ_EVICTED, value);
      end

      // learn of a waiting key against a miss on its slot. Either order of execution is allowed, so K1
      // gets its deferred reply or is counted as evicted, but not both.
      outcomes = "";
      for (int offset = -7; offset <= 7; offset++)
        for (int phase = 0; phase < 2; phase++) begin
          longint evicted_before;
          longint evicted_after;
          int deferred_before;
          int floods_before;
          int packet;
          k = fresh_key(phase);
          k2 = search_key(offset & 1, -1, -1, key_slot(k));
          void'(send_request(k));
          sync();
          read_counter(C_PRQ_EVICTED, evicted_before);
          deferred_before = sb.seen.deferred_seen;
          floods_before = sb.floods_seen;
          tick(phase * 2 + (offset & 1));
          race_together(offset, k2, k, 16'h6, packet);
          sync();
          read_counter(C_PRQ_EVICTED, evicted_after);
          if (sb.seen.deferred_seen - deferred_before + evicted_after - evicted_before != 1 ||
              sb.floods_seen != floods_before + 1)
            fail($sformatf("learn record of a waiting key and a miss of another key on its slot at offset %0d: %0d deferred replies, prq_evicted up by %0d, %0d floods; expected one deferred reply or one eviction, and one flood (Pending-resolve queue)",
                           offset, sb.seen.deferred_seen - deferred_before, evicted_after - evicted_before,
                           sb.floods_seen - floods_before));
          outcomes = {outcomes, evicted_after > evicted_before ? "e" : "r"};
          deferred_before = sb.seen.deferred_seen;
          learn_key(k2);
          sync();
          expect_deferred(deferred_before + 1, "Pending-resolve queue: the newer miss keeps the slot");
          expect_counter(C_PRQ_EVICTED, evicted_after, "Pending-resolve queue: an install evicts nothing");
        end
      $display("prq: learn of a waiting key and a miss on its slot, offsets -7 to 7 at two phases: %s (r reply, e evicted)",
               outcomes);

      // learn, then a request of its key behind it
      outcomes = "";
      for (int offset = 0; offset <= 7; offset++)
        for (int phase = 0; phase < 4; phase++) begin
          int deferred_before = sb.seen.deferred_seen;
          int floods_before = sb.floods_seen;
          int replies_before = sb.replies_seen;
          int hits;
          int floods;
          int deferred;
          int packet;
          k = fresh_key((offset + phase) % 2);
          tick(phase);
          race_together(offset, k, k, 16'h7, packet);
          sync();
          hits = sb.replies_seen - replies_before;
          floods = sb.floods_seen - floods_before;
          deferred = sb.seen.deferred_seen - deferred_before;
          if (!(hits == 1 && floods == 0 && deferred == 0) && !(hits == 0 && floods == 1 && deferred == 1))
            fail($sformatf("learn record and a request of its key %0d cycles behind: %0d hits, %0d floods, %0d deferred replies; expected a hit, or a flood and exactly one deferred reply (Order and outcomes: a miss and an install of the same key)",
                           offset, hits, floods, deferred));
          outcomes = {outcomes, hits > 0 ? "h" : deferred > 0 ? "d" : "f"};
        end
      $display("prq: learn and a request of its key behind it, offsets 0 to 7 at four phases: %s (h hit, d deferred, f flood alone)",
               outcomes);

      // the deferred queue overflows while the reply stream is stopped
      for (int i = 0; i < 10; i++) begin
        k = fresh_key(i % 2);
        pending.push_back(k);
        void'(send_request(k));
      end
      drain();
      reply_block = 1;
      foreach (pending[i])
        learn_key(pending[i]);
      tick(100);
      reply_block = 0;
      sync();
      read_all_counters();
    endtask

    task run_malformed();
      key_t hit4 = fresh_key(0);
      key_t hit6 = fresh_key(1);
      key_t miss4 = fresh_key(0);
      key_t miss6 = fresh_key(1);
      packet_t p;
      packet_t junk;
      int bad_header = 0;
      trap_beat_t beat;
      learn_key(hit4);
      learn_key(hit6);
      sync();

      // lengths: one beat, three beats, four beats whose last two are a request, tlast on both beats
      p = request_for(hit4, 0);
      void'(send_beats(p, sideband_for(hit4), 1, 1'b1, 0));
      void'(send_request(hit6));
      p = request_for(hit4, 0);
      void'(send_beats(p, sideband_for(hit4), 3, 1'b1, 0));
      void'(send_request(hit4));
      junk = rng.fill();
      p = request_for(hit6, 0);
      beat.user = sideband_for(hit6);
      beat.gap = 0;
      beat.packet = next_packet;
      next_packet++;
      for (int i = 0; i < 4; i++) begin
        beat.data = i < 2 ? junk[512*i +: 512] : p[512*(i-2) +: 512];
        beat.last = i == 3;
        trap_queue.push_back(beat);
      end
      p = request_for(hit4, 0);
      for (int i = 0; i < 2; i++) begin
        beat.data = p[512*i +: 512];
        beat.last = 1;
        beat.packet = next_packet;
        next_packet++;
        trap_queue.push_back(beat);
      end
      void'(send_request(hit6));
      sync();
      expect_counter(C_BAD_LENGTH, 6, "Requests: packets not of two beats");

      // bad_length through 65,535 and past it, one-beat packets back to back
      p = request_for(miss4, 0);
      beat.data = p[511:0];
      beat.user = sideband_for(miss4);
      beat.last = 1;
      beat.gap = 0;
      for (int target = 65535; target <= 65537; target += 2) begin
        longint counted;
        read_counter(C_BAD_LENGTH, counted);
        for (longint i = counted; i < target; i++) begin
          while (trap_queue.size() >= 4)
            tick();
          beat.packet = next_packet;
          next_packet++;
          trap_queue.push_back(beat);
        end
        drain();
        expect_counter(C_BAD_LENGTH, target, "Counters: 32-bit counters");
      end

      // headers that are neither ARP request nor Neighbor Solicitation
      p = request_for(hit4, 0);
      void'(send(put_field(p, 12, 2, 16'h0800), sideband_for(hit4)));
      void'(send(put_field(p, 20, 2, 16'h0002), sideband_for(hit4)));
      void'(send(put_field(p, 14, 2, 16'h0006), sideband_for(hit4)));
      void'(send(put_field(p, 16, 2, 16'h86DD), sideband_for(hit4)));
      void'(send(put_field(p, 18, 1, 8'd8), sideband_for(hit4)));
      void'(send(put_field(p, 19, 1, 8'd16), sideband_for(hit4)));
      p = request_for(hit6, 0);
      void'(send(put_field(p, 21, 1, 8'd64), sideband_for(hit6)));
      void'(send(put_field(p, 20, 1, 8'd17), sideband_for(hit6)));
      void'(send(put_field(p, 54, 1, 8'd136), sideband_for(hit6)));
      void'(send(put_field(p, 55, 1, 8'd1), sideband_for(hit6)));
      void'(send(put_field(p, 14, 1, 8'h45), sideband_for(hit6)));
      void'(send(put_field(p, 12, 2, 16'h86DE), sideband_for(hit6)));
      bad_header = 12;
      void'(send_request(hit4));
      void'(send_request(hit6));
      sync();
      expect_counter(C_BAD_HEADER, bad_header, "Requests: bad_header");

      // address checks: looked up, always flooded, never deferred
      void'(send_request(hit4, 1));
      void'(send_request(hit6, 1));
      void'(send_request(miss4, 1));
      void'(send_request(miss6, 1));
      drain();
      learn_key(miss4);
      learn_key(miss6);
      sync();
      expect_deferred(0, "Requests: an address check never enters the PRQ");
      void'(send_request(miss4));
      void'(send_request(miss6));
      sync();
      read_all_counters();
    endtask

    task run_ordering();
      key_t same[WAYS + 3];
      key_t grow[WAYS + 2];
      key_t bank_keys[24];
      key_t x;
      key_t y;
      int packet;

      // replacement by age, with the largest age in ways 1 and 2, and a lookup right behind the
      // write that evicts
      same[0] = key_alone(0, 1);
      for (int i = 1; i < WAYS + 3; i++)
        same[i] = key_beside(same[0], i % 2, 1, 0);
      for (int i = 0; i < WAYS; i++)
        write_key(same[i], 0, i == 1 || i == 2 ? 8'd50 : 8'(10 + i));
      sync();
      write_key(same[WAYS], 0, 8'd1);
      void'(send_request(same[1]));
      void'(send_request(same[WAYS]));
      void'(send_request(same[2]));
      sync();
      expect_response(CFG_READ, same[WAYS], ST_DONE, 1, "Configuration packets: the oldest entry, lowest way on a tie");
      expect_response(CFG_READ, same[1], 8'h00, -1, "Configuration packets: the evicted entry is gone");

      // static entries are never replaced by another key
      for (int i = 0; i < WAYS; i++)
        if (i != 1)
          write_key(same[i], 1, 8'(60 + i));
      write_key(same[WAYS + 1], 0, 8'd0);
      void'(send_request(same[WAYS]));
      void'(send_request(same[WAYS + 1]));
      sync();
      expect_response(CFG_READ, same[WAYS + 1], ST_DONE, 1, "Configuration packets: only a non-static entry is replaced");
      write_key(same[WAYS + 1], 1, 8'd0);
      expect_response(CFG_WRITE, same[WAYS + 2], ST_FULL, -1, "Order and outcomes: write into a full bucket");
      sync();

      // the same through the learn port, and updates of one bucket back to back
      grow[0] = key_alone(1, 2);
      for (int i = 1; i < WAYS + 2; i++)
        grow[i] = key_beside(grow[0], i % 2, 1, 0);
      for (int i = 0; i < WAYS; i++)
        learn_key(grow[i], 0, i == 1 || i == 2 ? 8'd9 : 8'(i % 4));
      sync();
      for (int i = 0; i < WAYS; i++)
        expect_response(CFG_READ, grow[i], ST_DONE, i, "Order and outcomes: two updates to one bucket back to back");
      learn_key(grow[WAYS], 0, 8'd2);
      sync();
      expect_response(CFG_READ, grow[WAYS], ST_DONE, 1, "Learn records: the oldest entry is replaced");
      write_key(grow[WAYS + 1], 0, 8'd3);
      write_key(grow[1], 0, 8'd3);
      void'(send_request(grow[WAYS + 1]));
      void'(send_request(grow[1]));
      sync();

      // writes and lookups back to back to one bank, more than one update a frame
      for (int i = 0; i < 24; i++) begin
        bank_keys[i] = search_key(i % 2, 2, -1, -1);
        write_key(bank_keys[i], 0, 8'(i));
        void'(send_request(bank_keys[i]));
        if (i > 2)
          void'(send_config(CFG_READ, bank_keys[i - 3]));
      end
      for (int i = 0; i < 24; i += 2) begin
        void'(send_config(CFG_DELETE, bank_keys[i]));
        void'(send_request(bank_keys[i]));
        void'(send_request(bank_keys[i + 1]));
      end
      sync();

      // an update and a lookup of one bucket in adjacent slots
      x = key_alone(0, 3);
      y = key_beside(x, 1, 1, 0);
      write_key(y);
      sync();
      write_key(x);
      void'(send_request(y));
      void'(send_request(x));
      void'(send_config(CFG_DELETE, x));
      void'(send_request(x));
      void'(send_request(y));
      sync();
      for (int offset = -6; offset <= 10; offset++) begin
        x = key_beside(y, offset % 2 != 0, 1, 0);
        race_learn(offset, x, x, 16'h4);
        void'(send_request(y));
        sync();
        learn_key(x);
        send_learn(learn_delete(x));
        sync();
      end

      // a learn record and a configuration write of one key, and of one bucket
      for (int offset = -4; offset <= 8; offset += 2) begin
        x = key_beside(y, 0, 1, 0);
        packet = next_packet;
        sb.fork_learn(packet, packet);
        if (offset < 0) begin
          learn_key(x, 0, 8'd1);
          tick(-offset);
          write_key(x, 0, 8'd2);
        end else begin
          write_key(x, 0, 8'd2);
          wait_taken(packet);
          tick(offset);
          learn_key(x, 0, 8'd1);
        end
        sync();
        void'(send_config(CFG_READ, x));
        void'(send_config(CFG_DELETE, x));
        sync();
      end
      write_key(x, 0, 8'd2);
      drain();
      learn_key(x, 0, 8'd1);
      sync();
      void'(send_config(CFG_READ, x));
      sync();

      // long runs of lookups among configuration operations, behind writes to one bank that make the hub hold
      for (int round = 0; round < 12; round++) begin
        int bank = round % 4;
        key_t burst[$];
        reply_stall_percent = round % 3 == 2 ? 30 : 0;
        flood_stall_percent = round % 4 == 3 ? 30 : 0;
        for (int i = 0; i < 3 + round % 4; i++) begin
          burst.push_back(search_key(i % 2, bank, -1, -1));
          write_key(burst[i], 0, 8'(i));
        end
        for (int i = 0; i < 16; i++)
          if (i % 4 == 3)
            void'(send_request(fresh_key(i % 2)));
          else
            void'(send_request(burst[(i * 5) % burst.size()]));
        for (int i = 0; i < 48; i++) begin
          int draw = rng.range(0, 99);
          int pick = rng.range(0, burst.size() - 1);
          key_t k = burst[pick];
          if (draw < 35)
            void'(send_request(k));
          else if (draw < 50) begin
            bit family = rng.chance(50);
            void'(send_request(fresh_key(family)));
          end else if (draw < 58)
            void'(send_config(CFG_READ, k));
          else if (draw < 68) begin
            bit family = rng.chance(50);
            key_t added = search_key(family, bank, -1, -1);
            burst.push_back(added);
            write_key(added, 0, 8'(i));
            write_key(search_key(!family, bank, -1, -1), 0, 8'(i));
          end else if (draw < 74)
            void'(send_config(CFG_DELETE, k));
          else if (draw < 80) begin
            int index = rng.range(0, 15);
            void'(send(counter_read(index), config_sideband()));
          end else if (draw < 85) begin
            bit [47:0] mac = random_mac();
            int way = rng.range(0, WAYS - 1);
            key_t added = search_key(draw % 2, bank, -1, -1);
            burst.push_back(added);
            void'(send(raw_write(key_bank(added), key_bucket(added), way,
                                 ecc_encode(make_entry(0, added, mac, 16'h33, 8'h3))), config_sideband()));
          end else if (draw < 88)
            void'(send(config_for(8'd9, k, 0, 48'h0, 16'h0, 8'h0), config_sideband()));
          else
            void'(send_request(k, draw % 2 == 0));
        end
        sync();
      end
      clear_stalls();

      // write, then a request and a read right behind
      for (int bank = 0; bank < 4; bank++)
        for (int variant = 0; variant < 3; variant++)
          for (int phase = 0; phase < 4; phase++) begin
            int packets[2];
            int expected_way = 0;
            x = key_alone((bank + phase) % 2, bank);
            if (variant == 1) begin
              for (int i = 0; i < 2; i++)
                write_key(key_beside(x, i, 1, 0));
              expected_way = 2;
            end
            if (variant == 2)
              write_key(x, 1, 8'd5);
            sync();
            tick(phase);
            packets[0] = send_config(CFG_WRITE, x, 0, 8'(phase));
            if (phase % 2 == 0)
              void'(send_request(x));
            packets[1] = send_config(CFG_READ, x);
            if (phase % 2 != 0)
              void'(send_request(x));
            sync();
            check_response(packets[0], ST_DONE, expected_way, "write of a key looked up right behind",
                           "Configuration packets: write");
            check_response(packets[1], ST_DONE, expected_way, "read right behind a write of its key",
                           "Order and outcomes: configuration write, then a lookup behind it");
          end
      read_all_counters();
    endtask

    task run_random();
      agw_traffic traffic = new();
      int operations = 3000;
      traffic.start();
      traffic.preload(200);
      drain();
      sync();
      traffic.refresh();
      trap_gap_percent = rng.range(0, 20);
      learn_gap_percent = rng.range(0, 60);
      reply_stall_percent = rng.range(0, 40);
      flood_stall_percent = rng.range(0, 40);
      long_stall_rate = rng.range(0, 4);
      flood_split_stall = rng.range(0, 3);
      trap_split_percent = 10;
      $display("random: stalls %0d%% trap, %0d%% learn, %0d%% reply, %0d%% flood, %0d long stalls a thousand cycles, flood second beat held up to %0d, %0d%% of trap packets split",
               trap_gap_percent, learn_gap_percent, reply_stall_percent, flood_stall_percent, long_stall_rate,
               flood_split_stall, trap_split_percent);
      for (int i = 0; i < operations; i++) begin
        while (trap_queue.size() >= 6)
          tick();
        if (learn_queue.size() == 0 && rng.chance(40))
          traffic.learn_mixed();
        // now and then, writes back to back and then lookups back to back
        if (rng.chance(2)) begin
          int writes = rng.range(2, 5);
          for (int w = 0; w < writes; w++)
            traffic.config_write();
          for (int r = 0; r < 12; r++)
            if (r % 5 == 4)
              traffic.config_read();
            else
              traffic.request_mixed();
          i += writes + 12;
        end
        traffic.trap_mixed();
      end
      clear_stalls();
      drain();
      sync();
      traffic.refresh();
      stall_fill(traffic, 1, 1);
      stall_fill(traffic, 0, 0);
      read_all_counters();
      for (int i = 0; i < 60 && i < traffic.present.size(); i++)
        void'(send_config(CFG_READ, traffic.keys[traffic.present[rng.range(0, traffic.present.size() - 1)]]));
      sync();
      $display("random: %0d packets, %0d learn records, %0d deferred replies, %0d outputs", next_packet,
               sb.seen.learn_accepted, sb.seen.deferred_seen, sb.outputs_seen);
    endtask

    // misses that wait to leave while their keys are installed

    // edge of the first beat of a case, and the step before edge n of the case, whose changes that edge sees
    longint case_start;

    task until_case_cycle(int n);
      while (cycle < case_start + n - 1)
        tick();
    endtask

    // a key of the same signature, from bits 26:11 of the hash
    function key_t signature_twin(key_t key);
      key_t twin;
      for (int tries = 0; tries < (1 << 22); tries++) begin
        twin = fresh_key(key_family(key));
        if (key_signature(twin) == key_signature(key) && twin != key)
          return twin;
      end
      fail("bench: no key found with the same signature");
      return twin;
    endfunction

    // The request of the installed key misses behind an output that waits on a stopped stream. Kinds:
    // a learn record behind a miss in the flood register, the same behind a hit in the reply register,
    // a configuration write behind the miss, a learn record with both misses on one PRQ slot, and a
    // learn record that installs the key and a second one that deletes it behind two misses. Kinds 5 and
    // 6 add 70 installs of the key of the second miss ahead, or an install of another key with the same
    // signature, after the delete, so that the request looks its key up again, misses, and enters its
    // slot. In kind 5 the second miss ahead then gets the one deferred reply, with the last MAC. Kinds 7
    // and 8 are kinds 5 and 6 without the delete, so the second lookup finds the key and answers the
    // request, which then never enters its slot.
    task waiting_case(string name, int kind, bit family);
      key_t ahead_key;
      key_t second_key;
      key_t twin_key;
      key_t key;
      packet_t second_request;
      bit [63:0] second_user;
      bit [47:0] second_mac;
      bit [63:0] want_user;
      bit [47:0] want_mac;
      int slot;
      packet_t request;
      bit [63:0] user;
      packet_t reply;
      bit [47:0] mac;
      int floods_before;
      int replies_before;
      int deferred_before;
      int floods;
      int replies;
      int deferred;
      int learns_before;
      longint learn_at;
      longint delete_at;
      int open_at;
      int expected_deferred;
      int own_deferred;
      int second_deferred;
      int own_seen;
      int second_seen;
      longint queued;
      longint evicted;
      longint dropped;
      string problems;
      string mac_text;
      string updates;

      mac = random_mac();
      learn_at = -1;
      delete_at = -1;
      problems = "";
      mac_text = "none";
      apply_reset(4);
      wait_until_ready();
      drain();
      ahead_key = fresh_key(family);
      slot = key_slot(ahead_key);
      if (kind != 3)
        slot = (slot + rng.range(1, PRQ_SLOTS - 1)) % PRQ_SLOTS;
      key = search_key(family, -1, -1, slot);
      second_key = ahead_key;
      if (kind >= 4)
        while (key_slot(second_key) == slot || second_key == ahead_key)
          second_key = fresh_key(family);
      twin_key = key;
      if (kind == 6 || kind == 8)
        twin_key = signature_twin(key);
      open_at = kind == 5 || kind == 7 ? 520 : 260;
      own_deferred = kind == 5 || kind == 6 ? 0 : 1;
      second_deferred = kind == 5 || kind == 7 ? 1 : 0;
      expected_deferred = own_deferred + second_deferred;
      second_mac = '0;
      if (kind == 1) begin
        learn_key(ahead_key);
        drain();
        settle_learns();
      end
      if (kind >= 4) begin
        second_request = request_for(second_key, 0);
        second_user = sideband_for(second_key);
      end
      request = request_for(key, 0);
      user = sideband_for(key);
      floods_before = sb.floods_seen;
      replies_before = sb.replies_seen;
      deferred_before = sb.deferred_beats.size();
      learns_before = sb.seen.learn_accepted;

      // requests in cycles 0 to 3, the configuration write or the second miss ahead in 4 and 5
      if (kind == 1)
        reply_block = 1;
      else
        flood_block = 1;
      case_start = cycle + 1;
      void'(send_request(ahead_key));
      if (kind >= 4)
        void'(send(second_request, second_user));
      void'(send(request, user));
      if (kind == 2)
        void'(send(config_for(CFG_WRITE, key, 0, mac, 16'h0102, 8'h05), config_sideband()));
      until_case_cycle(kind == 2 || kind >= 4 ? 6 : 4);
      if (trap_queue.size() > 0 || trap_busy)
        fail($sformatf("bench: waiting %s: the requests were not taken in cycles 0 to %0d", name,
                       kind == 2 || kind >= 4 ? 5 : 3));

      if (kind != 2) begin
        until_case_cycle(60);
        send_learn(learn_install(key, 0, mac, 16'h0102, 8'h05));
        while (sb.seen.learn_accepted == learns_before && cycle < case_start + 250)
          tick();
        learn_at = cycle - case_start;
      end

      // the key is gone again while the request still waits two places behind the stopped flood, except
      // in kinds 7 and 8. The 70 installs of kinds 5 and 7 take up to 290 cycles to execute, one every
      // four, so their stream opens later.
      if (kind >= 4) begin
        until_case_cycle(100);
        if (kind <= 6) begin
          send_learn(learn_delete(key));
          while (sb.seen.learn_accepted == learns_before + 1 && cycle < case_start + 250)
            tick();
          delete_at = cycle - case_start;
        end
        if (kind == 5 || kind == 7)
          for (int i = 0; i < 70; i++) begin
            second_mac = random_mac();
            send_learn(learn_install(second_key, 0, second_mac, 16'h0104, 8'h07));
          end
        if (kind == 6 || kind == 8)
          learn_key(twin_key);
      end
      until_case_cycle(open_at);
      if (sb.floods_seen != floods_before || sb.replies_seen != replies_before)
        fail($sformatf("bench: waiting %s: an output left while the %s stream was stopped", name,
                       kind == 1 ? "reply" : "flood"));
      reply_block = 0;
      flood_block = 0;
      tick(300);

      // floods and deferred replies, B's with the installed MAC and A2's with the last MAC
      floods = sb.floods_seen - floods_before;
      replies = sb.replies_seen - replies_before;
      deferred = sb.deferred_beats.size() - deferred_before;
      own_seen = 0;
      second_seen = 0;
      if (floods != (kind == 1 ? 1 : kind >= 4 ? 3 : 2))
        problems = {problems, $sformatf(" %0d floods, expected %0d;", floods, kind == 1 ? 1 : kind >= 4 ? 3 : 2)};
      if (kind == 1 && replies != 1)
        problems = {problems, $sformatf(" %0d immediate replies, expected 1;", replies)};
      if (deferred != expected_deferred)
        problems = {problems, $sformatf(" %0d deferred replies, expected %0d;", deferred, expected_deferred)};
      for (int i = deferred_before; i < sb.deferred_beats.size(); i++) begin
        bit for_second;
        reply = '0;
        reply[511:0] = sb.deferred_beats[i];
        for_second = second_deferred > 0 && sb.deferred_users[i][49:0] === second_user[49:0];
        want_user = for_second ? second_user : user;
        want_mac = for_second ? second_mac : mac;
        if (for_second)
          second_seen++;
        else
          own_seen++;
        mac_text = $sformatf("%h", 48'(get_field(reply, 6, 6)));
        if (sb.deferred_users[i][49:0] !== want_user[49:0] || sb.deferred_users[i][61] !== 1'b1)
          problems = {problems, $sformatf(" deferred reply tuser %h, not the request's sideband with bit 61;",
                                          sb.deferred_users[i])};
        if (get_field(reply, 6, 6) != 128'(want_mac))
          problems = {problems, $sformatf(" deferred reply MAC %s, expected %h;", mac_text, want_mac)};
      end
      if (own_seen != own_deferred || second_seen != second_deferred)
        problems = {problems, $sformatf(" deferred replies for B %0d and for A2 %0d, expected %0d and %0d;",
                                        own_seen, second_seen, own_deferred, second_deferred)};
      want_mac = own_deferred == 0 && second_deferred > 0 ? second_mac : mac;
      read_counter(C_DEFERRED, queued);
      read_counter(C_PRQ_EVICTED, evicted);
      read_counter(C_DEFERRED_DROPPED, dropped);
      if (queued != expected_deferred || evicted != 0 || dropped != 0)
        problems = {problems, $sformatf(" deferred_replies %0d, prq_evicted %0d, deferred_dropped %0d, expected %0d, 0, 0;",
                                        queued, evicted, dropped, expected_deferred)};

      // on a shared slot the answered miss never entered, so A still holds the slot
      if (kind == 3) begin
        int replies_earlier;
        replies_earlier = sb.deferred_beats.size();
        learn_key(ahead_key);
        drain();
        settle_learns();
        tick(100);
        read_counter(C_PRQ_EVICTED, evicted);
        if (sb.deferred_beats.size() - replies_earlier != 1 || evicted != 0)
          problems = {problems, $sformatf(" after A's key was learned: %0d deferred replies, prq_evicted %0d, expected 1 and 0;",
                                          sb.deferred_beats.size() - replies_earlier, evicted)};
      end

      // A request whose second lookup missed waits in its slot, so a new install of the key answers it.
      // One that the lookup answered never entered, and the install finds the slot empty.
      if (kind >= 5) begin
        int replies_earlier;
        bit [47:0] later_mac;
        replies_earlier = sb.deferred_beats.size();
        later_mac = random_mac();
        send_learn(learn_install(key, 0, later_mac, 16'h0103, 8'h06));
        drain();
        settle_learns();
        tick(100);
        if (sb.deferred_beats.size() - replies_earlier != 1 - own_deferred)
          problems = {problems, $sformatf(" after the key was learned again: %0d deferred replies, expected %0d;",
                                          sb.deferred_beats.size() - replies_earlier, 1 - own_deferred)};
        for (int i = replies_earlier; i < sb.deferred_beats.size(); i++) begin
          reply = '0;
          reply[511:0] = sb.deferred_beats[i];
          if (get_field(reply, 6, 6) != 128'(later_mac) || sb.deferred_users[i][49:0] !== user[49:0])
            problems = {problems, $sformatf(" after the key was learned again: MAC %h, tuser %h, expected MAC %h;",
                                            48'(get_field(reply, 6, 6)), sb.deferred_users[i], later_mac)};
        end
      end
      sync();

      updates = "";
      if (kind >= 4 && kind <= 6)
        updates = $sformatf(", delete taken in cycle %0d", delete_at);
      if (kind == 5 || kind == 7)
        updates = {updates, ", 70 installs of the key ahead"};
      if (kind == 6 || kind == 8)
        updates = {updates, ", an install of a key with the same signature"};
      $display("waiting: %s: %s%s, %0d floods, %0d immediate replies, %0d deferred replies (MAC %s, installed %h), deferred_replies %0d, prq_evicted %0d: %s",
               name, kind == 2 ? "configuration write in cycles 4 and 5" : $sformatf("learn record taken in cycle %0d", learn_at),
               updates, floods, replies, deferred, mac_text, want_mac, queued, evicted, problems == "" ? "pass" : "FAIL");
      if (problems != "")
        fail($sformatf("waiting %s:%s (Pending-resolve queue: a request that waits to leave while its key is installed)",
                       name, problems));
    endtask

    // Misses behind a stopped flood stream fill all 64 tags, and the key of every request taken is
    // installed while it waits. Group -1 deletes every key again afterwards, so each request is answered
    // from the install log alone. Groups 0 and 1 install only the keys of every second request, each
    // followed by a key with the same signature, so that each of them looks its key up again and finds
    // it. At most 64 installs flag waiting requests, so no log entry is overwritten. Keys use distinct
    // PRQ slots, which keeps the misses that enter the PRQ apart.
    task waiting_tags_case(string name, int group);
      key_t keys[$];
      bit [63:0] users[$];
      bit [47:0] macs[$];
      bit installed[$];
      int owner[bit [49:0]];
      int counts[$];
      bit used_slot[int];
      key_t key;
      key_t twin;
      bit family;
      int first;
      int taken;
      int installs;
      int floods_before;
      int deferred_before;
      int floods;
      int answered;
      longint queued;
      longint dropped;
      longint evicted;
      packet_t reply;
      string problems;

      problems = "";
      clear_stalls();
      clear_patterns();
      apply_reset(4);
      wait_until_ready();
      drain();
      floods_before = sb.floods_seen;
      deferred_before = sb.deferred_beats.size();

      // two more requests than tags, back to back
      flood_block = 1;
      case_start = cycle + 1;
      first = next_packet;
      for (int i = 0; i < TAGS + 2; i++) begin
        family = rng.chance(50);
        key = fresh_key(family);
        while (used_slot.exists(key_slot(key)))
          key = fresh_key(family);
        used_slot[key_slot(key)] = 1;
        keys.push_back(key);
        users.push_back(sideband_for(key));
        macs.push_back('0);
        installed.push_back(0);
        counts.push_back(0);
        owner[users[i][49:0]] = i;
        void'(send(request_for(key, 0), users[i]));
      end
      until_case_cycle(200);
      taken = last_taken_packet - first + 1;
      if (taken < TAGS)
        problems = {problems, $sformatf(" only %0d requests taken behind the stopped flood stream;", taken)};

      // installs of the taken requests only, since a later one would hit
      installs = 0;
      for (int i = 0; i < taken; i++) begin
        if (group >= 0 && i % 2 != group)
          continue;
        macs[i] = random_mac();
        installed[i] = 1;
        send_learn(learn_install(keys[i], 0, macs[i], 16'h0105, 8'h08));
        installs++;
        if (group >= 0) begin
          twin = signature_twin(keys[i]);
          learn_key(twin);
          installs++;
        end
      end
      if (group < 0)
        for (int i = 0; i < taken; i++)
          send_learn(learn_delete(keys[i]));

      // up to 65 records wait inside after the last is taken, one executed every four cycles
      while ((learn_queue.size() > 0 || learn_busy) && cycle < case_start + 2000)
        tick();
      tick(300);
      if (sb.floods_seen != floods_before)
        problems = {problems, $sformatf(" %0d floods left while the flood stream was stopped;",
                                        sb.floods_seen - floods_before)};
      flood_block = 0;
      drain();
      tick(100);

      floods = sb.floods_seen - floods_before;
      if (floods != TAGS + 2)
        problems = {problems, $sformatf(" %0d floods, expected %0d;", floods, TAGS + 2)};
      for (int i = deferred_before; i < sb.deferred_beats.size(); i++) begin
        int k;
        reply = '0;
        reply[511:0] = sb.deferred_beats[i];
        if (!owner.exists(sb.deferred_users[i][49:0])) begin
          problems = {problems, $sformatf(" deferred reply with tuser %h, no request's sideband;", sb.deferred_users[i])};
          continue;
        end
        k = owner[sb.deferred_users[i][49:0]];
        counts[k]++;
        if (!installed[k] || get_field(reply, 6, 6) != 128'(macs[k]))
          problems = {problems, $sformatf(" request %0d: deferred reply MAC %h, expected %s;", k,
                                          48'(get_field(reply, 6, 6)),
                                          installed[k] ? $sformatf("%h", macs[k]) : "no reply")};
      end
      answered = 0;
      foreach (counts[i]) begin
        if (counts[i] != int'(installed[i]))
          problems = {problems, $sformatf(" request %0d: %0d deferred replies, expected %0d;", i, counts[i],
                                          installed[i])};
        answered += counts[i];
      end
      read_counter(C_DEFERRED, queued);
      read_counter(C_DEFERRED_DROPPED, dropped);
      read_counter(C_PRQ_EVICTED, evicted);
      if (dropped != 0 || evicted != 0)
        problems = {problems, $sformatf(" deferred_dropped %0d, prq_evicted %0d, expected 0 and 0;", dropped, evicted)};
      sync();

      $display("waiting: %s: %0d requests taken behind the stopped flood stream, %0d installs, %0d floods, %0d deferred replies, deferred_replies %0d: %s",
               name, taken, installs, floods, answered, queued, problems == "" ? "pass" : "FAIL");
      if (problems != "")
        fail($sformatf("waiting %s:%s (Pending-resolve queue: a request in every tag that waits to leave while its key is installed)",
                       name, problems));
    endtask

    // the names come from a case, because an initialized array of seven names was freed twice in Verilator
    function string waiting_kind(int kind);
      case (kind)
        0: return "flood_stall_learn";
        1: return "reply_stall_learn";
        2: return "flood_stall_write";
        3: return "shared_slot_learn";
        4: return "flood_stall_learn_delete";
        5: return "flood_stall_delete_installs";
        6: return "flood_stall_delete_signature";
        7: return "flood_stall_installs";
        default: return "flood_stall_signature";
      endcase
    endfunction

    task run_waiting();
      for (int kind = 0; kind < 9; kind++)
        for (int family = 0; family < 2; family++)
          waiting_case({waiting_kind(kind), family ? "_ns" : "_arp"}, kind, family);
      waiting_tags_case("every_tag_delete", -1);
      waiting_tags_case("every_tag_signature_even", 0);
      waiting_tags_case("every_tag_signature_odd", 1);
    endtask

    // installs of keys whose misses wait to leave, under random stalls of both output streams. Learn
    // records use even buckets and the lower half of the PRQ, configuration writes the rest, so that no
    // learn record and trap packet that may pass each other meet on a key, a bucket or a slot.
    key_t race_keys[$];
    bit race_learned[$];
    int race_last_packet[$];
    longint race_trap_free[$];
    longint race_slot_free[PRQ_SLOTS];
    longint race_taken[int];
    int race_polled = 0;

    // The key is returned from inside the loop, because Verilator carried its initial zero past the loop.
    // One call serves both sides, because Verilator makes both calls of an if/else of wide assignments.
    function int race_key(bit learned, int slot);
      key_t key;
      bit family;
      for (int tries = 0; tries < 1000; tries++) begin
        family = rng.chance(50);
        key = search_key(family, -1, -1, slot);
        if (key_bucket(key) % 2 == (learned ? 0 : 1) && (key_slot(key) < PRQ_SLOTS / 2) == learned)
          return race_add(key, learned);
      end
      fail("bench: no key found for the learn or configuration side");
      return race_add(key, learned);
    endfunction

    function int race_add(key_t key, bit learned);
      race_keys.push_back(key);
      race_learned.push_back(learned);
      race_last_packet.push_back(-1);
      race_trap_free.push_back(0);
      return race_keys.size() - 1;
    endfunction

    function bit race_leaving(int k);
      agw_model m = sb.model();
      foreach (m.leaving[i])
        if (m.leaving[i].key == race_keys[k])
          return 1;
      return 0;
    endfunction

    function bit race_present(int k);
      return sb.model().find_way(race_keys[k]) >= 0;
    endfunction

    // every request of the key granted, by the specification's bound with room to spare
    function bit race_settled(int k);
      int packet = race_last_packet[k];
      return packet < 0 || (race_taken.exists(packet) && race_taken[packet] + 100 <= cycle);
    endfunction

    function bit race_may_ask(int k);
      return race_trap_free[k] <= cycle && (!race_learned[k] || race_slot_free[key_slot(race_keys[k])] <= cycle);
    endfunction

    function void race_request(int k, bit check = 0);
      race_last_packet[k] = send_request(race_keys[k], check);
    endfunction

    task race_tick();
      tick();
      while (race_polled <= last_taken_packet && !(race_polled == last_taken_packet && trap_busy)) begin
        race_taken[race_polled] = cycle;
        race_polled++;
      end
    endtask

    task run_waiting_random();
      int operations = 1500;
      int installs_waiting = 0;
      int deletes_waiting = 0;
      int learn_records = 0;
      for (int s = 0; s < PRQ_SLOTS; s++)
        race_slot_free[s] = 0;
      for (int i = 0; i < 24; i++) begin
        int k;
        key_t key;
        k = race_key(i % 2 == 0, -1);
        key = race_keys[k];
        if (race_learned[k])
          learn_key(key);
        else
          write_key(key);
      end
      drain();
      sync();
      race_polled = next_packet;

      reply_stall_percent = rng.range(10, 40);
      flood_stall_percent = rng.range(10, 40);
      long_stall_rate = rng.range(1, 4);
      flood_split_stall = rng.range(0, 3);
      $display("waiting_random: stalls %0d%% reply, %0d%% flood, %0d long stalls a thousand cycles, flood second beat held up to %0d",
               reply_stall_percent, flood_stall_percent, long_stall_rate, flood_split_stall);

      for (int i = 0; i < operations; i++) begin
        int draw;
        int k;
        k = -1;
        while (trap_queue.size() >= 4)
          race_tick();

        // learn records, one at a time
        if (learn_queue.size() == 0 && !learn_busy && rng.chance(35)) begin
          for (int tries = 0; tries < 12 && k < 0; tries++) begin
            int pick;
            pick = rng.range(0, race_keys.size() - 1);
            if (race_learned[pick] && race_settled(pick) && race_trap_free[pick] <= cycle &&
                (race_leaving(pick) || tries >= 8))
              k = pick;
          end
          if (k >= 0) begin
            key_t key;
            bit remove;
            key = race_keys[k];
            remove = rng.chance(30);
            remove = remove && race_present(k);
            if (remove || race_present(k) || sb.model().free_ways(key_bank(key), key_bucket(key)) > 0) begin
              if (race_leaving(k)) begin
                if (remove)
                  deletes_waiting++;
                else
                  installs_waiting++;
              end
              if (remove)
                send_learn(learn_delete(key));
              else
                learn_key(key);
              learn_records++;
              race_trap_free[k] = cycle + 150;
              race_slot_free[key_slot(key)] = cycle + 150;
            end
          end
          k = -1;
        end

        draw = rng.range(0, 99);
        if (draw < 30) begin
          bit learned;
          int slot;
          learned = rng.chance(50);
          slot = -1;
          if (rng.chance(30)) begin
            int other;
            other = rng.range(0, race_keys.size() - 1);
            if (race_learned[other] == learned)
              slot = key_slot(race_keys[other]);
          end
          k = race_key(learned, slot);
          if (race_may_ask(k))
            race_request(k);
        end else if (draw < 40) begin
          for (int tries = 0; tries < 8 && k < 0; tries++) begin
            int pick;
            pick = rng.range(0, race_keys.size() - 1);
            if (race_leaving(pick) && race_may_ask(pick))
              k = pick;
          end
          if (k >= 0)
            race_request(k);
        end else if (draw < 60) begin
          for (int tries = 0; tries < 8 && k < 0; tries++) begin
            int pick;
            pick = rng.range(0, race_keys.size() - 1);
            if (race_present(pick) && race_may_ask(pick))
              k = pick;
          end
          if (k >= 0)
            race_request(k);
        end else if (draw < 78) begin
          for (int tries = 0; tries < 8 && k < 0; tries++) begin
            int pick;
            pick = rng.range(0, race_keys.size() - 1);
            if (!race_learned[pick] && (race_leaving(pick) || tries >= 6))
              k = pick;
          end
          if (k >= 0) begin
            bit is_static;
            bit [7:0] age;
            is_static = rng.chance(10);
            age = 8'(rng.range(0, 255));
            if (race_leaving(k))
              installs_waiting++;
            write_key(race_keys[k], is_static, age);
          end
        end else if (draw < 84) begin
          for (int tries = 0; tries < 8 && k < 0; tries++) begin
            int pick;
            pick = rng.range(0, race_keys.size() - 1);
            if (!race_learned[pick] && race_present(pick) && (race_leaving(pick) || tries >= 6))
              k = pick;
          end
          if (k >= 0) begin
            if (race_leaving(k))
              deletes_waiting++;
            void'(send_config(CFG_DELETE, race_keys[k]));
          end
        end else if (draw < 92) begin
          int counters[4] = '{C_DEFERRED, C_PRQ_EVICTED, C_DEFERRED_DROPPED, C_LEARN_RECORDS};
          int index;
          index = counters[rng.range(0, 3)];
          void'(send(counter_read(index), config_sideband()));
        end else begin
          k = race_key(rng.chance(50), -1);
          if (race_may_ask(k))
            race_request(k, 1);
        end
        race_tick();
      end

      clear_stalls();
      drain();
      sync();
      read_all_counters();
      $display("waiting_random: %0d packets, %0d learn records, %0d installs and %0d deletes of keys whose misses waited to leave, %0d deferred replies, %0d outputs",
               next_packet, learn_records, installs_waiting, deletes_waiting, sb.seen.deferred_seen, sb.outputs_seen);
      if (installs_waiting < 50)
        fail($sformatf("bench: waiting_random installed the keys of waiting misses only %0d times", installs_waiting));
    endtask

    task run(string test);
      reset_hold = 1;
      tick(8);
      reset_hold = 0;
      wait_until_ready();
      case (test)
        "workload": run_workload();
        "latency": run_latency();
        "reset": run_reset();
        "backpressure": run_backpressure();
        "rate": run_rate();
        "rate_installs": run_rate_installs();
        "config": run_config();
        "prq": run_prq();
        "malformed": run_malformed();
        "ordering": run_ordering();
        "random": run_random();
        "waiting": run_waiting();
        "waiting_random": run_waiting_random();
        default: fail({"bench: unknown test ", test});
      endcase
      finish_run();
    endtask
  endclass

endpackage
