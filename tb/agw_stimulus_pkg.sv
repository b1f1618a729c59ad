`timescale 1ns/1ps

package agw_stimulus_pkg;

  import agw_pkg::*;
  import agw_model_pkg::*;
  import agw_scoreboard_pkg::*;

  agw_random rng;
  int sequence_number = 0;

  function automatic void seed(bit [63:0] value);
    rng = new(value);
  endfunction

  // keys, packets and learn records
  class agw_stimulus;

    // keys

    function key_t fresh_key(bit family);
      bit [127:0] address = rng.bits128();
      bit [15:0] vrf = 16'(rng.range(1, 40));
      if (!family)
        address = {96'b0, 8'(rng.range(1, 223)), address[23:0]};
      return make_key(family, vrf, address);
    endfunction

    // a key whose hash lands on the given bank, bucket and PRQ slot (-1 for any)
    function key_t search_key(bit family, int bank, int bucket, int slot);
      for (int tries = 0; tries < (1 << 24); tries++) begin
        key_t key = fresh_key(family);
        bit [31:0] crc = key_crc(key);
        if ((bank < 0 || int'(crc[1:0]) == bank) && (bucket < 0 || int'(crc[10:2]) == bucket) &&
            (slot < 0 || int'(crc[18:11]) == slot))
          return key;
      end
      fail($sformatf("bench: no key found for bank %0d bucket %0d slot %0d", bank, bucket, slot));
      return fresh_key(family);
    endfunction

    // a key in a bucket that the model holds empty
    function key_t key_alone(bit family, int bank);
      key_t key = search_key(family, bank, -1, -1);
      for (int tries = 0; tries < 1000 && sb.model().free_ways(key_bank(key), key_bucket(key)) != WAYS; tries++)
        key = search_key(family, bank, -1, -1);
      return key;
    endfunction

    function key_t key_beside(key_t other, bit family, bit same_bucket, bit same_slot);
      return search_key(family, same_bucket ? key_bank(other) : -1, same_bucket ? key_bucket(other) : -1,
                        same_slot ? key_slot(other) : -1);
    endfunction

    function bit [47:0] random_mac();
      bit [47:0] mac = 48'(rng.bits64());
      mac[40] = 1'b0;
      return mac;
    endfunction

    // requests

    function bit [63:0] sideband_for(key_t key);
      bit [63:0] user = rng.bits64();
      user[49:34] = key_vrf(key);
      user[50] = 1'b0;
      return user;
    endfunction

    // every draw is made whether it is used or not, so that the stimulus is the same in every simulator
    function packet_t arp_for(key_t key, bit check);
      packet_t p = rng.fill();
      bit [47:0] source = random_mac();
      bit [47:0] destination = random_mac();
      bit [47:0] sender = random_mac();
      bit [47:0] target = random_mac();
      bit [31:0] address = {8'(rng.range(1, 223)), 24'h000001 | 24'(source)};
      bit broadcast = rng.chance(70);
      bit same = rng.chance(60);
      bit unknown = rng.chance(50);
      p = put_field(p, 0, 6, broadcast ? 48'hFFFF_FFFF_FFFF : destination);
      p = put_field(p, 6, 6, source);
      p = put_field(p, 12, 10, 80'h0806_0001_0800_0604_0001);
      p = put_field(p, 22, 6, same ? source : sender);
      p = put_field(p, 28, 4, check ? 32'h0 : address);
      p = put_field(p, 32, 6, unknown ? 48'h0 : target);
      p = put_field(p, 38, 4, key_address(key));
      return p;
    endfunction

    function packet_t ns_for(key_t key, bit check);
      packet_t p = rng.fill();
      bit [127:0] target = key_address(key);
      bit [47:0] source = random_mac();
      bit [3:0] traffic_class = 4'(rng.next());
      bit [63:0] interface_id = rng.bits64();
      p = put_field(p, 0, 6, {24'h3333FF, target[23:0]});
      p = put_field(p, 6, 6, source);
      p = put_field(p, 12, 2, 16'h86DD);
      p = put_field(p, 14, 1, {4'h6, traffic_class});
      p = put_field(p, 18, 4, 32'h0020_3AFF);
      p = put_field(p, 22, 16, check ? 128'h0 : {16'hFE80, 48'h0, interface_id});
      p = put_field(p, 38, 16, {104'hFF02_0000_0000_0000_0000_0001_FF, target[23:0]});
      p = put_field(p, 54, 2, 16'h8700);
      p = put_field(p, 58, 4, 32'h0);
      p = put_field(p, 62, 16, target);
      if (!check)
        p = put_field(p, 78, 8, {16'h0101, source});
      return p;
    endfunction

    function packet_t request_for(key_t key, bit check);
      if (key_family(key))
        return ns_for(key, check);
      return arp_for(key, check);
    endfunction

    // configuration packets

    function bit [63:0] config_sideband();
      bit [63:0] user = rng.bits64();
      user[50] = 1'b1;
      return user;
    endfunction

    function packet_t config_for(bit [7:0] opcode, key_t key, bit is_static, bit [47:0] mac,
                                           bit [15:0] vtep, bit [7:0] age);
      packet_t p = '0;
      sequence_number++;
      p = put_field(p, 0, 4, {opcode, 8'(sequence_number), 6'b0, key_family(key), is_static, 8'h00});
      p = put_field(p, 4, 2, key_vrf(key));
      p = put_field(p, 6, 16, key_address(key));
      p = put_field(p, 22, 6, mac);
      p = put_field(p, 28, 2, vtep);
      p = put_field(p, 30, 1, age);
      return p;
    endfunction

    function packet_t counter_read(int index);
      packet_t p = '0;
      sequence_number++;
      p = put_field(p, 0, 4, {CFG_COUNTER, 8'(sequence_number), 8'h00, 8'(index)});
      return p;
    endfunction

    function packet_t raw_write(int bank, int bucket, int way, codeword_t code);
      packet_t p = '0;
      sequence_number++;
      p = put_field(p, 0, 4, {CFG_RAW, 8'(sequence_number), 8'h00, 8'(way)});
      p = put_field(p, 31, 3, {6'b0, 2'(bank), 7'b0, 9'(bucket)});
      p = put_field(p, 64, 16, code[255:128]);
      p = put_field(p, 80, 16, code[127:0]);
      return p;
    endfunction

    // learn records, with noise in the bits that the design ignores

    function bit [255:0] learn_install(key_t key, bit is_static, bit [47:0] mac, bit [15:0] vtep,
                                                 bit [7:0] age);
      entry_t entry = make_entry(is_static, key, mac, vtep, age);
      bit [36:0] noise = 37'(rng.bits64());
      return {noise, entry[218:1], 1'b1};
    endfunction

    function bit [255:0] learn_delete(key_t key);
      bit [255:0] record;
      record[255:128] = rng.bits128();
      record[127:0] = rng.bits128();
      record[0] = 1'b0;
      record[146:2] = key;
      return record;
    endfunction

    // sending

    // gap cycles before the first beat, split cycles before each later one
    function int send_beats(packet_t p, bit [63:0] user, int beats, bit last_on_end, int gap, int split = 0);
      trap_beat_t beat;
      int packet = next_packet;
      next_packet++;
      for (int i = 0; i < beats; i++) begin
        bit [63:0] noise = rng.bits64();
        beat.data = p[512*(i%2) +: 512];
        beat.user = i == 0 ? user : noise;
        beat.last = last_on_end && i == beats - 1;
        beat.packet = packet;
        beat.gap = i == 0 ? gap : split;
        trap_queue.push_back(beat);
      end
      return packet;
    endfunction

    function int send(packet_t p, bit [63:0] user, int gap = 0, int split = 0);
      return send_beats(p, user, 2, 1'b1, gap, split);
    endfunction

    function int send_request(key_t key, bit check = 0, int gap = 0, int split = 0);
      packet_t p = request_for(key, check);
      bit [63:0] user = sideband_for(key);
      return send(p, user, gap, split);
    endfunction

    function int send_config(bit [7:0] opcode, key_t key, bit is_static = 0, bit [7:0] age = 8'd0,
                                       int gap = 0, int split = 0);
      bit [47:0] mac = random_mac();
      bit [15:0] vtep = 16'(rng.next());
      packet_t p = config_for(opcode, key, is_static, mac, vtep, age);
      bit [63:0] user = config_sideband();
      return send(p, user, gap, split);
    endfunction

    function void send_learn(bit [255:0] record, int gap = 0);
      learn_item_t item;
      item.data = record;
      item.gap = gap;
      learn_queue.push_back(item);
    endfunction
  endclass

  // constrained random traffic, in which learn records and trap operations that may pass each other
  // never touch the same key, and a learn record of a key that waits in the PRQ keeps lookups off its slot
  class agw_traffic extends agw_stimulus;
    key_t keys[$];
    bit learn_side[$];
    int trap_key[int];
    int trap_slot[PRQ_SLOTS];
    int learn_key[int];
    int learn_slot[PRQ_SLOTS];
    int learn_bucket[int];
    int packet_key[int];
    int packet_slot[int];
    int pending_index[$];
    int pending_key[$];
    int pending_slot[$];
    int present[$];
    int config_present[$];
    int waiting[$];
    int retired_seen;
    int learned;
    int wanted_limit;
    int wanted_used;
    bit any_bucket;

    function new();
      for (int s = 0; s < PRQ_SLOTS; s++) begin
        trap_slot[s] = 0;
        learn_slot[s] = 0;
      end
      retired_seen = 0;
      learned = 0;
      wanted_limit = 1 << 30;
      wanted_used = 0;
      any_bucket = 0;
    endfunction

    function agw_model model();
      return sb.model();
    endfunction

    // learn records taken before this point are known to the bench as done
    function void start();
      learned = sb.seen.learn_accepted + learn_queue.size();
    endfunction

    // learn records go to buckets with an even index, configuration writes to odd ones, unless a run has
    // no configuration writes
    function int new_key(bit on_learn_side, bit family);
      key_t key = fresh_key(family);
      while (!any_bucket && key_bucket(key) % 2 != (on_learn_side ? 0 : 1))
        key = fresh_key(family);
      keys.push_back(key);
      learn_side.push_back(on_learn_side);
      return keys.size() - 1;
    endfunction

    function int bucket_of(int k);
      return key_bank(keys[k]) * 512 + key_bucket(keys[k]);
    endfunction

    function void refresh();
      while (retired_seen < sb.retired.size()) begin
        int packet = sb.retired[retired_seen];
        retired_seen++;
        if (packet_key.exists(packet)) begin
          trap_key[packet_key[packet]]--;
          trap_slot[packet_slot[packet]]--;
          packet_key.delete(packet);
          packet_slot.delete(packet);
        end
      end
      while (pending_index.size() > 0 && pending_index[0] < sb.seen.learn_done) begin
        int k = pending_key.pop_front();
        int slot = pending_slot.pop_front();
        void'(pending_index.pop_front());
        learn_key[k]--;
        learn_bucket[bucket_of(k)]--;
        if (slot >= 0)
          learn_slot[slot]--;
      end
    endfunction

    function bit key_busy_for_trap(int k);
      return learn_key.exists(k) && learn_key[k] > 0;
    endfunction

    function bit key_busy_for_learn(int k);
      return trap_key.exists(k) && trap_key[k] > 0;
    endfunction

    function bit in_prq(int k);
      int slot = key_slot(keys[k]);
      return model().prq_valid[slot] && model().prq_key[slot] == keys[k];
    endfunction

    function bit is_present(int k);
      return model().find_way(keys[k]) >= 0;
    endfunction

    function void track(int packet, int k);
      int slot = key_slot(keys[k]);
      packet_key[packet] = k;
      packet_slot[packet] = slot;
      if (!trap_key.exists(k))
        trap_key[k] = 0;
      trap_key[k]++;
      trap_slot[slot]++;
    endfunction

    function int pick(ref int pool[$]);
      for (int tries = 0; tries < 8 && pool.size() > 0; tries++) begin
        int index = rng.range(0, pool.size() - 1);
        int k = pool[index];
        if (!key_busy_for_trap(k) && learn_slot[key_slot(keys[k])] == 0)
          return k;
      end
      return -1;
    endfunction

    // trap operations

    function void lookup_hit(bit check = 0);
      int k = pick(present);
      if (k < 0)
        k = pick(config_present);
      if (k < 0) begin
        lookup_miss(check);
        return;
      end
      track(send_request(keys[k], check), k);
    endfunction

    function void lookup_miss(bit check = 0);
      int k = -1;
      if (waiting.size() > 0 && rng.chance(20)) begin
        k = pick(waiting);
        if (k >= 0 && is_present(k))
          k = -1;
      end
      if (k < 0) begin
        for (int tries = 0; tries < 16 && k < 0; tries++) begin
          bit side = rng.chance(70);
          k = new_key(side, rng.chance(50));
          if (learn_slot[key_slot(keys[k])] != 0)
            k = -1;
        end
        if (k < 0)
          return;
        if (!check)
          waiting.push_back(k);
      end
      track(send_request(keys[k], check), k);
    endfunction

    function void config_read();
      int k = -1;
      if (rng.chance(70))
        k = pick(present);
      if (k < 0 && rng.chance(50))
        k = pick(config_present);
      if (k < 0) begin
        bit side = rng.chance(50);
        k = new_key(side, rng.chance(50));
      end
      if (key_busy_for_trap(k))
        return;
      track(send_config(CFG_READ, keys[k], 0), k);
    endfunction

    function void config_write();
      int k;
      bit is_static;
      if (config_present.size() > 0 && rng.chance(25))
        k = config_present[rng.range(0, config_present.size() - 1)];
      else begin
        k = -1;
        foreach (waiting[i])
          if (k < 0 && !learn_side[waiting[i]] && rng.chance(30))
            k = waiting[i];
        if (k < 0)
          k = new_key(0, rng.chance(50));
        config_present.push_back(k);
      end
      is_static = rng.chance(15);
      void'(send_config(CFG_WRITE, keys[k], is_static, 8'(rng.range(0, 255))));
    endfunction

    function void config_delete();
      int k;
      if (config_present.size() > 0 && rng.chance(80))
        k = config_present[rng.range(0, config_present.size() - 1)];
      else
        k = new_key(0, rng.chance(50));
      void'(send_config(CFG_DELETE, keys[k]));
    endfunction

    function void config_raw();
      int k = new_key(0, rng.chance(50));
      key_t key = keys[k];
      bit is_static = rng.chance(20);
      bit [47:0] mac = random_mac();
      bit [15:0] vtep = 16'(rng.next());
      codeword_t code = ecc_encode(make_entry(is_static, key, mac, vtep, 8'(rng.next())));
      int flips = rng.range(0, 2);
      packet_t p;
      for (int f = 0; f < flips; f++) begin
        int position = rng.range(0, 255);
        code[position] = ~code[position];
      end
      if (rng.chance(20))
        code = '0;
      p = raw_write(key_bank(key), key_bucket(key), rng.range(0, WAYS - 1), code);
      void'(send(p, config_sideband()));
    endfunction

    function void config_counter();
      int index = C_LEARN_RECORDS;
      packet_t p;
      if (!rng.chance(40))
        index = rng.range(0, 15);
      p = counter_read(index);
      void'(send(p, config_sideband()));
    endfunction

    function void config_unknown();
      bit [7:0] opcode = 8'd0;
      packet_t p;
      if (rng.chance(50))
        opcode = 8'(rng.range(6, 255));
      p = config_for(opcode, fresh_key(0), 0, 48'h0, 16'h0, 8'h0);
      void'(send(p, config_sideband()));
    endfunction

    function void one_beat();
      key_t key = fresh_key(rng.chance(50));
      packet_t p = request_for(key, 0);
      bit [63:0] user = sideband_for(key);
      void'(send_beats(p, user, 1, 1'b1, 0));
    endfunction

    function void malformed();
      key_t key = fresh_key(rng.chance(50));
      packet_t p = request_for(key, 0);
      bit [63:0] user = sideband_for(key);
      case (rng.range(0, 3))
        0: void'(send_beats(p, user, 1, 1'b1, 0));
        1: void'(send_beats(p, user, 3, 1'b1, 0));
        2: void'(send(put_field(p, 12, 2, 16'h0800), user));
        default: void'(send(put_field(p, 20, 2, 16'h0002), user));
      endcase
    endfunction

    // learn records

    function bit learn_offer(int k, bit remove, bit is_static);
      key_t key = keys[k];
      int slot = -1;
      int bucket = bucket_of(k);
      if (key_busy_for_learn(k))
        return 0;
      // the model applies a miss when it is taken, the design some cycles later, so a learn record
      // must not meet a miss in flight on its slot
      if (!remove && trap_slot[key_slot(key)] != 0)
        return 0;
      if (!remove && in_prq(k)) begin
        if (wanted_used >= wanted_limit)
          return 0;
        slot = key_slot(key);
        wanted_used++;
      end
      if (!remove && !is_present(k)) begin
        int busy = learn_bucket.exists(bucket) ? learn_bucket[bucket] : 0;
        if (model().free_ways(key_bank(key), key_bucket(key)) - busy < 1)
          return 0;
      end
      if (!learn_key.exists(k))
        learn_key[k] = 0;
      learn_key[k]++;
      if (!learn_bucket.exists(bucket))
        learn_bucket[bucket] = 0;
      learn_bucket[bucket]++;
      if (slot >= 0)
        learn_slot[slot]++;
      pending_index.push_back(learned);
      pending_key.push_back(k);
      pending_slot.push_back(slot);
      learned++;
      if (remove)
        send_learn(learn_delete(key));
      else begin
        bit [47:0] mac = random_mac();
        bit [15:0] vtep = 16'(rng.next());
        send_learn(learn_install(key, is_static, mac, vtep, 8'(rng.next())));
        present.push_back(k);
      end
      return 1;
    endfunction

    function void learn_new(bit allow_wanted);
      int k = -1;
      if (allow_wanted && waiting.size() > 0 && rng.chance(25)) begin
        int index = rng.range(0, waiting.size() - 1);
        if (learn_side[waiting[index]] && !is_present(waiting[index])) begin
          k = waiting[index];
          waiting.delete(index);
          if (learn_offer(k, 0, rng.chance(10)))
            return;
        end
      end
      for (int tries = 0; tries < 64; tries++) begin
        k = new_key(!any_bucket, rng.chance(50));
        if (learn_offer(k, 0, rng.chance(10)))
          return;
      end
    endfunction

    function void learn_change();
      if (present.size() == 0) begin
        learn_new(1);
        return;
      end
      for (int tries = 0; tries < 4; tries++) begin
        int index = rng.range(0, present.size() - 1);
        int k = present[index];
        if (!learn_side[k])
          continue;
        if (rng.chance(50)) begin
          if (learn_offer(k, 1, 0)) begin
            present.delete(index);
            return;
          end
        end else if (learn_offer(k, 0, rng.chance(10)))
          return;
      end
    endfunction

    function void learn_absent();
      void'(learn_offer(new_key(1, rng.chance(50)), 1, 0));
    endfunction

    // one trap operation of the random mix
    function void trap_mixed();
      int draw = rng.range(0, 99);
      refresh();
      if (draw < 30)
        lookup_hit();
      else if (draw < 50)
        lookup_miss();
      else if (draw < 53)
        lookup_hit(1);
      else if (draw < 55)
        lookup_miss(1);
      else if (draw < 64)
        config_read();
      else if (draw < 73)
        config_write();
      else if (draw < 78)
        config_delete();
      else if (draw < 81)
        config_raw();
      else if (draw < 91)
        config_counter();
      else if (draw < 93)
        config_unknown();
      else
        malformed();
    endfunction

    function void learn_mixed();
      int draw = rng.range(0, 99);
      refresh();
      if (draw < 60)
        learn_new(1);
      else if (draw < 90)
        learn_change();
      else
        learn_absent();
    endfunction

    function void request_mixed();
      refresh();
      if (rng.chance(50))
        lookup_hit();
      else
        lookup_miss();
    endfunction

    // preload through the learn port
    function void preload(int count);
      for (int i = 0; i < count; i++)
        learn_new(0);
    endfunction
  endclass

endpackage
