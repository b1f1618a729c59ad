`timescale 1ns/1ps

package agw_model_pkg;

  import agw_pkg::*;

  typedef logic [1023:0] packet_t;
  typedef bit [144:0] key_t;
  typedef bit [DATA_BITS-1:0] entry_t;
  typedef bit [CODE_BITS-1:0] codeword_t;
  typedef bit [15:0][31:0] counters_t;

  localparam int BUCKETS = 1 << BUCKET_BITS;
  localparam int PRQ_SLOTS = 1 << PRQ_BITS;

  // A miss that leaves 64 installs after the last one that flagged it looks its key up again. The model
  // allows it from 60 on, because it may apply an install a few places earlier than the design does, and
  // counts every install, also one that flags no waiting miss and so takes no log entry.
  localparam int LOOK_AGAIN_INSTALLS = 60;

  // counter indices
  localparam int C_PACKETS = 0;
  localparam int C_BAD_LENGTH = 1;
  localparam int C_BAD_HEADER = 2;
  localparam int C_ARP_REPLIES = 3;
  localparam int C_NA_REPLIES = 4;
  localparam int C_FLOODS = 5;
  localparam int C_PRQ_EVICTED = 6;
  localparam int C_DEFERRED = 7;
  localparam int C_DEFERRED_DROPPED = 8;
  localparam int C_CONFIG = 9;
  localparam int C_INSTALLS = 10;
  localparam int C_UPDATE_DROPPED = 11;
  localparam int C_ECC_CORRECTED = 12;
  localparam int C_ECC_UNCORRECTABLE = 13;
  localparam int C_DELETES = 14;
  localparam int C_LEARN_RECORDS = 15;

  // configuration opcodes and status bits
  localparam bit [7:0] CFG_WRITE = 8'd1;
  localparam bit [7:0] CFG_DELETE = 8'd2;
  localparam bit [7:0] CFG_READ = 8'd3;
  localparam bit [7:0] CFG_COUNTER = 8'd4;
  localparam bit [7:0] CFG_RAW = 8'd5;
  localparam bit [7:0] ST_DONE = 8'h01;
  localparam bit [7:0] ST_CORRECTED = 8'h02;
  localparam bit [7:0] ST_UNCORRECTABLE = 8'h04;
  localparam bit [7:0] ST_FULL = 8'h08;
  localparam bit [7:0] ST_UNKNOWN = 8'h10;

  // output kinds, also used to file latencies
  localparam int OUT_ARP = 0;
  localparam int OUT_NA = 1;
  localparam int OUT_CONFIG_READ = 2;
  localparam int OUT_CONFIG = 3;
  localparam int OUT_FLOOD = 4;

  // codeword states
  localparam byte CW_CLEAN = 0;
  localparam byte CW_CORRECTED = 1;
  localparam byte CW_UNCORRECTABLE = 2;

  // free functions carry the no-inline mark of the simulator, because expanding them at every call
  // multiplies the build time. The stimulus functions, which keep state, are class methods instead.

  function automatic string counter_name(int index);
    /*verilator no_inline_task*/
    case (index)
      C_PACKETS: return "packets";
      C_BAD_LENGTH: return "bad_length";
      C_BAD_HEADER: return "bad_header";
      C_ARP_REPLIES: return "arp_replies";
      C_NA_REPLIES: return "na_replies";
      C_FLOODS: return "floods";
      C_PRQ_EVICTED: return "prq_evicted";
      C_DEFERRED: return "deferred_replies";
      C_DEFERRED_DROPPED: return "deferred_dropped";
      C_CONFIG: return "config_packets";
      C_INSTALLS: return "installs";
      C_UPDATE_DROPPED: return "update_dropped";
      C_ECC_CORRECTED: return "ecc_corrected";
      C_ECC_UNCORRECTABLE: return "ecc_uncorrectable";
      C_DELETES: return "deletes";
      default: return "learn_records";
    endcase
  endfunction

  // xorshift64*, so that every simulator draws the same stimulus from a seed
  class agw_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'h1;
      void'(next());
    endfunction

    function bit [31:0] next();
      bit [63:0] product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int range(int low, int high);
      bit [31:0] span;
      span = 32'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return (next() % 100) < 32'(percent);
    endfunction

    // one draw a statement, because the order of calls inside an expression differs between simulators
    function bit [63:0] bits64();
      bit [63:0] value;
      value[63:32] = next();
      value[31:0] = next();
      return value;
    endfunction

    function bit [127:0] bits128();
      bit [127:0] value;
      value[127:64] = bits64();
      value[63:0] = bits64();
      return value;
    endfunction

    function packet_t fill();
      packet_t value;
      for (int i = 0; i < 32; i++)
        value[32*i +: 32] = next();
      return value;
    endfunction
  endclass

  // packet bytes, most significant byte first within a field

  function automatic bit [7:0] get_byte(packet_t packet, int index);
    /*verilator no_inline_task*/
    return packet[8*index +: 8];
  endfunction

  function automatic bit [127:0] get_field(packet_t packet, int first, int count);
    /*verilator no_inline_task*/
    bit [127:0] value = '0;
    for (int i = 0; i < count; i++)
      value = {value[119:0], packet[8*(first+i) +: 8]};
    return value;
  endfunction

  function automatic packet_t put_field(packet_t packet, int first, int count, bit [127:0] value);
    /*verilator no_inline_task*/
    for (int i = 0; i < count; i++)
      packet[8*(first+i) +: 8] = value[8*(count-1-i) +: 8];
    return packet;
  endfunction

  // key: bit 0 family, 16:1 VRF, 144:17 address, as data bits 146:2

  function automatic key_t make_key(bit family, bit [15:0] vrf, bit [127:0] address);
    /*verilator no_inline_task*/
    return {address, vrf, family};
  endfunction

  function automatic bit key_family(key_t key);
    /*verilator no_inline_task*/
    return key[0];
  endfunction

  function automatic bit [15:0] key_vrf(key_t key);
    /*verilator no_inline_task*/
    return key[16:1];
  endfunction

  function automatic bit [127:0] key_address(key_t key);
    /*verilator no_inline_task*/
    return key[144:17];
  endfunction

  function automatic string key_text(key_t key);
    /*verilator no_inline_task*/
    if (key[0])
      return $sformatf("vrf %0d ip6 %h", key[16:1], key[144:17]);
    return $sformatf("vrf %0d ip4 %0d.%0d.%0d.%0d", key[16:1], key[48:41], key[40:33], key[32:25], key[24:17]);
  endfunction

  // CRC-32C, reflected, over family, VRF and address

  function automatic bit [31:0] crc32c_step(bit [31:0] crc, bit [7:0] value);
    /*verilator no_inline_task*/
    crc = crc ^ {24'b0, value};
    for (int b = 0; b < 8; b++)
      crc = crc[0] ? (crc >> 1) ^ 32'h82F6_3B78 : crc >> 1;
    return crc;
  endfunction

  function automatic bit [31:0] crc32c_bytes(bit [7:0] bytes[], int count);
    /*verilator no_inline_task*/
    bit [31:0] crc = 32'hFFFF_FFFF;
    for (int i = 0; i < count; i++)
      crc = crc32c_step(crc, bytes[i]);
    return ~crc;
  endfunction

  function automatic bit [31:0] key_crc(key_t key);
    /*verilator no_inline_task*/
    bit [31:0] crc = 32'hFFFF_FFFF;
    bit [151:0] message = {7'b0, key[0], key[16:1], key[144:17]};
    for (int i = 18; i >= 0; i--)
      crc = crc32c_step(crc, message[8*i +: 8]);
    return ~crc;
  endfunction

  function automatic int key_bank(key_t key);
    /*verilator no_inline_task*/
    bit [31:0] crc = key_crc(key);
    return int'(crc[1:0]);
  endfunction

  function automatic int key_bucket(key_t key);
    /*verilator no_inline_task*/
    bit [31:0] crc = key_crc(key);
    return int'(crc[10:2]);
  endfunction

  function automatic int key_slot(key_t key);
    /*verilator no_inline_task*/
    bit [31:0] crc = key_crc(key);
    return int'(crc[18:11]);
  endfunction

  function automatic bit [15:0] key_signature(key_t key);
    /*verilator no_inline_task*/
    bit [31:0] crc = key_crc(key);
    return crc[26:11];
  endfunction

  // SEC-DED: data bits at the positions that are not powers of two, in ascending order

  function automatic codeword_t ecc_encode(entry_t data);
    /*verilator no_inline_task*/
    codeword_t code = '0;
    bit [7:0] syndrome = '0;
    int index = 0;
    for (int p = 3; p < CODE_BITS; p++)
      if ((p & (p - 1)) != 0) begin
        if (data[index]) begin
          code[p] = 1'b1;
          syndrome = syndrome ^ 8'(p);
        end
        index++;
      end
    for (int k = 0; k < 8; k++)
      code[1 << k] = syndrome[k];
    code[0] = ^code[255:1];
    return code;
  endfunction

  function automatic void ecc_decode(codeword_t code, output byte state, output entry_t data);
    /*verilator no_inline_task*/
    bit [7:0] syndrome = '0;
    bit parity = ^code;
    int index = 0;
    for (int p = 1; p < CODE_BITS; p++)
      if (code[p])
        syndrome = syndrome ^ 8'(p);
    if (parity) begin
      code[syndrome] = ~code[syndrome];
      state = CW_CORRECTED;
    end else if (syndrome != 0)
      state = CW_UNCORRECTABLE;
    else
      state = CW_CLEAN;
    data = '0;
    for (int p = 3; p < CODE_BITS; p++)
      if ((p & (p - 1)) != 0) begin
        data[index] = code[p];
        index++;
      end
  endfunction

  function automatic entry_t make_entry(bit is_static, key_t key, bit [47:0] mac, bit [15:0] vtep, bit [7:0] age);
    /*verilator no_inline_task*/
    entry_t entry = '0;
    entry[E_VALID] = 1'b1;
    entry[E_STATIC] = is_static;
    entry[E_MAC +: 48] = mac;
    entry[E_VTEP +: 16] = vtep;
    entry[E_AGE +: 8] = age;
    entry[KEY_LSB +: KEY_BITS] = key;
    return entry;
  endfunction

  function automatic key_t entry_key(entry_t entry);
    /*verilator no_inline_task*/
    return entry[KEY_LSB +: KEY_BITS];
  endfunction

  // requests

  function automatic bit is_arp_request(packet_t q);
    /*verilator no_inline_task*/
    return get_field(q, 12, 2) == 16'h0806 && get_field(q, 14, 2) == 16'h0001 &&
           get_field(q, 16, 2) == 16'h0800 && get_byte(q, 18) == 8'd6 && get_byte(q, 19) == 8'd4 &&
           get_field(q, 20, 2) == 16'h0001;
  endfunction

  function automatic bit is_solicitation(packet_t q);
    /*verilator no_inline_task*/
    bit [7:0] version = get_byte(q, 14);
    return get_field(q, 12, 2) == 16'h86DD && version[7:4] == 4'h6 && get_byte(q, 20) == 8'd58 &&
           get_byte(q, 21) == 8'd255 && get_byte(q, 54) == 8'd135 && get_byte(q, 55) == 8'd0;
  endfunction

  function automatic key_t request_key(packet_t q, bit [63:0] sideband, bit ipv6);
    /*verilator no_inline_task*/
    if (ipv6)
      return make_key(1'b1, sideband[49:34], get_field(q, 62, 16));
    return make_key(1'b0, sideband[49:34], get_field(q, 38, 4));
  endfunction

  function automatic bit is_address_check(packet_t q, bit ipv6);
    /*verilator no_inline_task*/
    if (ipv6)
      return get_field(q, 22, 16) == 0;
    return get_field(q, 28, 4) == 0;
  endfunction

  // replies

  function automatic bit [15:0] na_checksum(packet_t reply);
    /*verilator no_inline_task*/
    bit [31:0] sum = 0;
    for (int i = 22; i < 54; i += 2)
      sum += 32'(get_field(reply, i, 2));
    sum += 32'd32 + 32'd58;
    for (int i = 54; i < 86; i += 2)
      if (i != 56)
        sum += 32'(get_field(reply, i, 2));
    while (sum[31:16] != 0)
      sum = {16'b0, sum[15:0]} + {16'b0, sum[31:16]};
    return ~sum[15:0];
  endfunction

  function automatic packet_t arp_reply(packet_t q, bit [47:0] mac);
    /*verilator no_inline_task*/
    packet_t r = '0;
    r = put_field(r, 0, 6, get_field(q, 22, 6));
    r = put_field(r, 6, 6, mac);
    r = put_field(r, 12, 10, 80'h0806_0001_0800_0604_0002);
    r = put_field(r, 22, 6, mac);
    r = put_field(r, 28, 4, get_field(q, 38, 4));
    r = put_field(r, 32, 6, get_field(q, 22, 6));
    r = put_field(r, 38, 4, get_field(q, 28, 4));
    return r;
  endfunction

  function automatic packet_t na_reply(packet_t q, bit [47:0] mac);
    /*verilator no_inline_task*/
    packet_t r = '0;
    r = put_field(r, 0, 6, get_field(q, 6, 6));
    r = put_field(r, 6, 6, mac);
    r = put_field(r, 12, 10, 80'h86DD_6000_0000_0020_3AFF);
    r = put_field(r, 22, 16, get_field(q, 62, 16));
    r = put_field(r, 38, 16, get_field(q, 22, 16));
    r = put_field(r, 54, 2, 16'h8800);
    r = put_field(r, 58, 4, 32'h6000_0000);
    r = put_field(r, 62, 16, get_field(q, 62, 16));
    r = put_field(r, 78, 8, {16'h0201, mac});
    r = put_field(r, 56, 2, na_checksum(r));
    return r;
  endfunction

  function automatic bit [63:0] reply_user(bit [63:0] sideband, int kind, bit deferred);
    /*verilator no_inline_task*/
    bit [7:0] length = kind == OUT_ARP ? 8'd42 : kind == OUT_NA ? 8'd86 : 8'd64;
    bit [1:0] code = kind == OUT_ARP ? 2'd0 : kind == OUT_NA ? 2'd1 : 2'd2;
    return {2'b00, deferred, code, length, sideband[50:0]};
  endfunction

  // one output the model expects, or one deferred reply it may drop
  typedef struct {
    bit flood;
    int kind;
    packet_t data;
    logic [63:0] user;
    bit [127:0] ignore;
    bit checksum_either;
    bit [7:0] status_either;
    int counter;
    longint counter_low;
    longint counter_sent;
    int packet;
    longint taken;
    bit from_learn;
    longint queued_after;
    bit matched;
    bit dropped;
    bit passed;
    bit enters;
    int slot;
    bit ruled_out;
    bit any_order;
    packet_t request;
    bit [63:0] sideband;
    bit ipv6;
    bit [47:0] macs[$];
    string what;
  } expect_t;

  // a request that missed, on its way out or waiting in its PRQ slot, with the installs that flagged it
  // while it was leaving
  typedef struct {
    bit valid;
    key_t key;
    packet_t request;
    bit [63:0] sideband;
    bit ipv6;
    int packet;
    int slot;
    bit [15:0] signature;
    int flags;
    bit own_last;
    int installs_after;
  } waiter_t;

  // one order in which the installs on a slot and the entries of the misses leaving for it may have met.
  // A claimed miss enters and is answered at once, an answered one found its key by a second lookup and
  // never enters.
  typedef struct {
    waiter_t holder;
    int claimed[$];
    int answered[$];
    int floor;
    longint placed;
    int evicted;
    int replies[$];
  } slot_order_t;

  typedef struct {
    packet_t data;
    logic [63:0] user;
    int beats;
    int packet;
    longint taken;
    longint stamp;
  } trap_op_t;

  typedef struct {
    bit [255:0] data;
    int index;
    longint taken;
    longint stamp;
  } learn_op_t;

  // what the bench has seen at the ports, shared by every hypothesis
  class agw_observed;
    int learn_done;
    int learn_accepted;
    longint deferred_ends[$];
    int deferred_seen;
  endclass

  class agw_model;
    agw_observed seen;

    codeword_t code[BANKS][BUCKETS][WAYS];
    byte state[BANKS][BUCKETS][WAYS];
    entry_t data[BANKS][BUCKETS][WAYS];

    // the PRQ: every order still possible for each slot, and the misses whose floods have not left
    slot_order_t orders[PRQ_SLOTS][$];
    waiter_t leaving[$];
    longint now;

    // the request waiting in each slot, as the first order has it
    bit prq_valid[PRQ_SLOTS];
    key_t prq_key[PRQ_SLOTS];

    counters_t trap_count;
    counters_t learn_count;
    counters_t slack;
    counters_t learn_history[$];

    expect_t immediate[$];
    expect_t deferred[$];
    expect_t progress[2];
    bit in_progress[2];
    longint last_start;
    int dropped_total;

    bit have_first;
    trap_op_t first;
    trap_op_t trap_waiting[$];
    learn_op_t learn_waiting[$];
    int learn_before[int];
    int learn_applied;
    int learn_index;
    int last_packet;

    string name;
    int read_counter;
    longint read_value;

    function new(agw_observed seen);
      this.seen = seen;
      name = "model";
      reset();
    endfunction

    function agw_model clone(string suffix);
      agw_model copy = new this;
      copy.name = {name, suffix};
      return copy;
    endfunction

    function void reset();
      for (int b = 0; b < BANKS; b++)
        for (int u = 0; u < BUCKETS; u++)
          for (int w = 0; w < WAYS; w++) begin
            code[b][u][w] = '0;
            state[b][u][w] = CW_CLEAN;
            data[b][u][w] = '0;
          end
      for (int s = 0; s < PRQ_SLOTS; s++) begin
        slot_order_t empty;
        empty.holder.valid = 0;
        empty.floor = -1;
        empty.placed = -1;
        empty.evicted = 0;
        orders[s].delete();
        orders[s].push_back(empty);
        prq_valid[s] = 0;
      end
      leaving.delete();
      now = 0;
      trap_count = '0;
      learn_count = '0;
      slack = '0;
      learn_history.delete();
      learn_history.push_back('0);
      immediate.delete();
      deferred.delete();
      in_progress[0] = 0;
      in_progress[1] = 0;
      last_start = -1;
      dropped_total = 0;
      have_first = 0;
      trap_waiting.delete();
      learn_waiting.delete();
      learn_before.delete();
      learn_applied = 0;
      learn_index = 0;
      last_packet = -1;
    endfunction

    // table access

    function void write_code(int bank, int bucket, int way, codeword_t value);
      byte s;
      entry_t d;
      code[bank][bucket][way] = value;
      ecc_decode(value, s, d);
      state[bank][bucket][way] = s;
      data[bank][bucket][way] = d;
    endfunction

    function bit [1:0] bucket_ecc(int bank, int bucket);
      bit [1:0] flags = '0;
      for (int w = 0; w < WAYS; w++) begin
        if (state[bank][bucket][w] == CW_CORRECTED)
          flags[0] = 1'b1;
        if (state[bank][bucket][w] == CW_UNCORRECTABLE)
          flags[1] = 1'b1;
      end
      return flags;
    endfunction

    function int find_way(key_t key);
      int bank = key_bank(key);
      int bucket = key_bucket(key);
      for (int w = 0; w < WAYS; w++)
        if (state[bank][bucket][w] != CW_UNCORRECTABLE && data[bank][bucket][w][E_VALID] &&
            entry_key(data[bank][bucket][w]) == key)
          return w;
      return -1;
    endfunction

    function bit way_free(int bank, int bucket, int way);
      return state[bank][bucket][way] == CW_UNCORRECTABLE || !data[bank][bucket][way][E_VALID];
    endfunction

    function int free_ways(int bank, int bucket);
      int count = 0;
      for (int w = 0; w < WAYS; w++)
        if (way_free(bank, bucket, w))
          count++;
      return count;
    endfunction

    function bit lookup(key_t key, output entry_t entry);
      int way = find_way(key);
      if (way < 0)
        return 0;
      entry = data[key_bank(key)][key_bucket(key)][way];
      return 1;
    endfunction

    function void count(bit from_learn, int index);
      if (from_learn)
        learn_count[index] = learn_count[index] + 1;
      else
        trap_count[index] = trap_count[index] + 1;
    endfunction

    function void count_ecc(bit from_learn, bit [1:0] flags);
      if (flags[0])
        count(from_learn, C_ECC_CORRECTED);
      if (flags[1])
        count(from_learn, C_ECC_UNCORRECTABLE);
    endfunction

    // write, install and delete, from a learn record or a configuration packet
    function void update(bit remove, key_t key, entry_t entry, bit from_learn, longint taken,
                         output bit [7:0] status, output int way);
      int bank = key_bank(key);
      int bucket = key_bucket(key);
      bit [1:0] flags = bucket_ecc(bank, bucket);
      int match = find_way(key);
      count_ecc(from_learn, flags);
      status = {5'b0, flags, 1'b0};
      way = match;
      if (remove) begin
        if (match >= 0) begin
          write_code(bank, bucket, match, '0);
          count(from_learn, C_DELETES);
          status |= ST_DONE;
          touched(bank, bucket);
        end
        return;
      end
      if (way < 0)
        for (int w = 0; w < WAYS && way < 0; w++)
          if (way_free(bank, bucket, w))
            way = w;
      if (way < 0)
        for (int w = 0; w < WAYS; w++)
          if (!data[bank][bucket][w][E_STATIC] &&
              (way < 0 || data[bank][bucket][w][E_AGE +: 8] > data[bank][bucket][way][E_AGE +: 8]))
            way = w;

      // a dropped write still counts towards the second lookup, which only widens what is allowed
      if (way < 0) begin
        count(from_learn, C_UPDATE_DROPPED);
        status |= ST_FULL;
        flag_leaving(key, 0);
        return;
      end
      write_code(bank, bucket, way, ecc_encode(entry));
      count(from_learn, C_INSTALLS);
      status |= ST_DONE;
      flag_leaving(key, 1);
      touched(bank, bucket);
      install(key, from_learn, taken);
    endfunction

    // PRQ

    // A miss enters its slot only when its flood leaves, and the install may execute before the first miss
    // still leaving or right after any of them leaves. The request in the slot at that point is answered
    // from the PRQ, and every miss of the key that leaves later is answered by its second lookup.
    function void install(key_t key, bit from_learn, longint taken);
      int slot = key_slot(key);
      bit [47:0] mac = data[key_bank(key)][key_bucket(key)][find_way(key)][E_MAC +: 48];
      waiter_t ahead[$];
      slot_order_t grown[$];
      int made[int];
      foreach (leaving[i])
        if (leaving[i].slot == slot)
          ahead.push_back(leaving[i]);
      for (int o = 0; o < orders[slot].size(); o++) begin
        slot_order_t order = orders[slot][o];
        for (int g = -1; g < ahead.size(); g++) begin
          slot_order_t next = order;
          int last;
          if (g < 0 ? order.floor >= 0 : ahead[g].packet < order.floor)
            continue;
          last = -1;
          if (g >= 0)
            next.floor = ahead[g].packet;
          else if (ahead.size() > 0)
            next.placed = now;

          // the request in the slot when the install executes
          for (int j = g; j >= 0 && last < 0; j--)
            if (!listed(order.answered, ahead[j].packet))
              last = j;
          if (last < 0) begin
            if (next.holder.valid && next.holder.key == key) begin
              next.replies.push_back(answer(next.holder, mac, from_learn, taken, 0, made));
              next.holder.valid = 0;
            end
          end else if (ahead[last].key == key && !listed(order.claimed, ahead[last].packet)) begin
            next.claimed.push_back(ahead[last].packet);
            next.replies.push_back(answer(ahead[last], mac, from_learn, taken, 1, made));
          end

          // misses that leave after it
          for (int j = g + 1; j < ahead.size(); j++)
            if (ahead[j].key == key && !listed(order.answered, ahead[j].packet) &&
                !listed(order.claimed, ahead[j].packet)) begin
              next.answered.push_back(ahead[j].packet);
              next.replies.push_back(answer(ahead[j], mac, from_learn, taken, 1, made));
            end
          grown.push_back(next);
        end
      end
      orders[slot] = grown;
      fold(slot);
    endfunction

    function bit listed(int packets[$], int packet);
      foreach (packets[i])
        if (packets[i] == packet)
          return 1;
      return 0;
    endfunction

    function bit still_leaving(int packet);
      foreach (leaving[i])
        if (leaving[i].packet == packet)
          return 1;
      return 0;
    endfunction

    // A miss answered from the install log looks its key up again only when another key's install
    // flagged it last, or when the log may have moved on since its last flag.
    function bit looks_again(waiter_t w);
      return (w.flags >= 2 && !w.own_last) || w.installs_after >= LOOK_AGAIN_INSTALLS;
    endfunction

    // every install flags the misses still leaving that share its key signature
    function void flag_leaving(key_t key, bit written);
      bit [15:0] signature = key_signature(key);
      key_t gone[$];
      foreach (leaving[i]) begin
        bit earlier = looks_again(leaving[i]);
        leaving[i].installs_after++;
        if (written && leaving[i].signature == signature) begin
          leaving[i].flags++;
          leaving[i].own_last = leaving[i].key == key;
          leaving[i].installs_after = 0;
        end
        if (!earlier && looks_again(leaving[i]) && find_way(leaving[i].key) < 0) begin
          bit known = 0;
          foreach (gone[k])
            if (gone[k] == leaving[i].key)
              known = 1;
          if (!known)
            gone.push_back(leaving[i].key);
        end
      end
      foreach (gone[k])
        withdraw(gone[k]);
    endfunction

    // A key that was installed and is gone again before a miss of it leaves may have been missed by that
    // miss's second lookup, which then enters its slot. Only a miss that looks its key up again is
    // affected, since the install log answers the others with the MAC it holds. Second lookups run in the
    // order of leaving, so each order splits into one branch for every point in the misses answered so,
    // after the last whose reply has been seen.
    function void withdraw(key_t key);
      int slot = key_slot(key);
      slot_order_t grown[$];
      for (int o = 0; o < orders[slot].size(); o++) begin
        slot_order_t order = orders[slot][o];
        int found[$];
        int first;
        found.delete();
        first = 0;
        foreach (leaving[i])
          if (leaving[i].slot == slot && leaving[i].key == key && looks_again(leaving[i]) &&
              listed(order.answered, leaving[i].packet))
            found.push_back(leaving[i].packet);
        foreach (found[i])
          foreach (order.replies[r])
            if (deferred[order.replies[r]].packet == found[i] && deferred[order.replies[r]].matched)
              first = i + 1;
        grown.push_back(order);
        for (int cut = first; cut < found.size(); cut++) begin
          slot_order_t next = order;
          for (int i = cut; i < found.size(); i++) begin
            foreach (next.answered[a])
              if (next.answered[a] == found[i]) begin
                next.answered.delete(a);
                break;
              end
            foreach (next.replies[r])
              if (deferred[next.replies[r]].packet == found[i]) begin
                next.replies.delete(r);
                break;
              end
          end
          grown.push_back(next);
        end
      end
      orders[slot] = grown;
      fold(slot);
    endfunction

    // after a write to a bucket: a miss still leaving may read any MAC its key holds from an install on,
    // and loses its answer if the key is gone
    function void touched(int bank, int bucket);
      key_t gone[$];
      foreach (leaving[i])
        if (key_bank(leaving[i].key) == bank && key_bucket(leaving[i].key) == bucket) begin
          int way = find_way(leaving[i].key);
          if (way < 0) begin
            bit known;
            known = 0;
            foreach (gone[k])
              if (gone[k] == leaving[i].key)
                known = 1;
            if (!known)
              gone.push_back(leaving[i].key);
          end else begin
            bit [47:0] mac = data[bank][bucket][way][E_MAC +: 48];
            foreach (deferred[d])
              if (deferred[d].any_order && deferred[d].packet == leaving[i].packet && waiting_reply(d)) begin
                bit known;
                known = 0;
                foreach (deferred[d].macs[m])
                  if (deferred[d].macs[m] == mac)
                    known = 1;
                if (!known)
                  deferred[d].macs.push_back(mac);
              end
          end
        end
      foreach (gone[k])
        withdraw(gone[k]);
    endfunction

    // the deferred reply of the current install to one request, shared by the orders that give it
    function int answer(waiter_t w, bit [47:0] mac, bit from_learn, longint taken, bit leaving_miss,
                        ref int made[int]);
      expect_t e;
      if (made.exists(w.packet))
        return made[w.packet];
      e = reply_expect(w.request, w.sideband, w.ipv6, mac, 1'b1);
      e.from_learn = from_learn;
      e.any_order = leaving_miss;
      e.request = w.request;
      e.sideband = w.sideband;
      e.ipv6 = w.ipv6;
      e.macs.push_back(mac);
      e.queued_after = taken;
      e.slot = w.slot;
      e.packet = w.packet;
      e.what = $sformatf("deferred reply for %s (request %0d)", key_text(w.key), w.packet);
      deferred.push_back(e);
      made[w.packet] = deferred.size() - 1;
      return deferred.size() - 1;
    endfunction

    // a miss enters its slot in the cycle after its flood's first beat enters the output registers
    function string enter(int packet, longint at);
      waiter_t w;
      int found = -1;
      slot_order_t kept[$];
      foreach (leaving[i])
        if (found < 0 && leaving[i].packet == packet)
          found = i;
      if (found < 0)
        return "";
      w = leaving[found];
      leaving.delete(found);
      for (int o = 0; o < orders[w.slot].size(); o++) begin
        slot_order_t order = orders[w.slot][o];
        // an install applied in this cycle or later was taken too late to come before the entry
        if (order.placed >= at)
          continue;
        if (listed(order.answered, w.packet)) begin
          foreach (order.answered[i])
            if (order.answered[i] == w.packet) begin
              order.answered.delete(i);
              break;
            end
        end else begin
          if (order.holder.valid)
            order.evicted++;
          order.holder = w;
          foreach (order.claimed[i])
            if (order.claimed[i] == w.packet) begin
              order.holder.valid = 0;
              order.claimed.delete(i);
              break;
            end
        end
        if (order.floor == w.packet)
          order.floor = -1;
        order.placed = -1;
        kept.push_back(order);
      end
      if (kept.size() == 0)
        return $sformatf("%s: request %0d for %s entered its PRQ slot at cycle %0d, which no order of the installs on that slot allows (Pending-resolve queue)",
                         name, w.packet, key_text(w.key), at);
      orders[w.slot] = kept;
      fold(w.slot);
      return "";
    endfunction

    function bit same_order(slot_order_t a, slot_order_t b);
      if (a.holder.valid != b.holder.valid || (a.holder.valid && a.holder.packet != b.holder.packet))
        return 0;
      if (a.floor != b.floor || a.placed != b.placed || a.evicted != b.evicted)
        return 0;
      if (a.claimed.size() != b.claimed.size() || a.replies.size() != b.replies.size() ||
          a.answered.size() != b.answered.size())
        return 0;
      for (int i = 0; i < a.claimed.size(); i++)
        if (a.claimed[i] != b.claimed[i])
          return 0;
      for (int i = 0; i < a.answered.size(); i++)
        if (a.answered[i] != b.answered[i])
          return 0;
      for (int i = 0; i < a.replies.size(); i++)
        if (a.replies[i] != b.replies[i])
          return 0;
      return 1;
    endfunction

    function bit gives(slot_order_t order, int index);
      foreach (order.replies[i])
        if (order.replies[i] == index)
          return 1;
      return 0;
    endfunction

    // Twin orders are merged. What every order of a slot gives is certain and moves into the counters, and
    // a deferred reply that no order gives any more is ruled out. A reply to a miss still leaving stays
    // open, because a delete can yet take it away.
    function void fold(int slot);
      slot_order_t kept[$];
      int least;
      for (int o = 0; o < orders[slot].size(); o++) begin
        bit twin = 0;
        foreach (kept[k])
          if (!twin && same_order(kept[k], orders[slot][o]))
            twin = 1;
        if (!twin)
          kept.push_back(orders[slot][o]);
      end

      least = kept[0].evicted;
      foreach (kept[k])
        if (kept[k].evicted < least)
          least = kept[k].evicted;
      trap_count[C_PRQ_EVICTED] = trap_count[C_PRQ_EVICTED] + 32'(least);
      foreach (kept[k])
        kept[k].evicted -= least;

      for (int d = 0; d < deferred.size(); d++)
        if (deferred[d].slot == slot && !deferred[d].ruled_out) begin
          int holding = 0;
          foreach (kept[k])
            if (gives(kept[k], d))
              holding++;
          if (holding == 0)
            deferred[d].ruled_out = 1;
          else if (holding == kept.size() && !still_leaving(deferred[d].packet)) begin
            deferred[d].slot = -1;
            count(deferred[d].from_learn, C_DEFERRED);
            foreach (kept[k])
              for (int i = 0; i < kept[k].replies.size(); i++)
                if (kept[k].replies[i] == d) begin
                  kept[k].replies.delete(i);
                  break;
                end
          end
        end
      orders[slot] = kept;

      prq_valid[slot] = orders[slot][0].holder.valid;
      prq_key[slot] = orders[slot][0].holder.key;
    endfunction

    // keep the orders of a slot that give, or do not give, one deferred reply
    function bit keep_orders(int index, bit given);
      int slot = deferred[index].slot;
      slot_order_t kept[$];
      for (int o = 0; o < orders[slot].size(); o++)
        if (gives(orders[slot][o], index) == given)
          kept.push_back(orders[slot][o]);
      if (kept.size() == 0)
        return 0;
      orders[slot] = kept;
      fold(slot);
      return 1;
    endfunction

    // what the orders of the open slots may add to a counter
    function void open_range(int index, output longint low, output longint high);
      low = 0;
      high = 0;
      for (int s = 0; s < PRQ_SLOTS; s++)
        if (orders[s].size() > 1 || orders[s][0].replies.size() > 0) begin
          int least = 1 << 30;
          int most = 0;
          for (int o = 0; o < orders[s].size(); o++) begin
            int value = index == C_PRQ_EVICTED ? orders[s][o].evicted : orders[s][o].replies.size();
            if (value < least)
              least = value;
            if (value > most)
              most = value;
          end
          low += least;
          high += most;
        end
    endfunction

    function expect_t blank_expect();
      expect_t e;
      e.flood = 0;
      e.kind = OUT_CONFIG;
      e.data = '0;
      e.user = '0;
      e.ignore = '0;
      e.checksum_either = 0;
      e.status_either = '0;
      e.counter = -1;
      e.counter_low = 0;
      e.counter_sent = 0;
      e.packet = -1;
      e.taken = 0;
      e.from_learn = 0;
      e.queued_after = 0;
      e.matched = 0;
      e.dropped = 0;
      e.passed = 0;
      e.enters = 0;
      e.slot = -1;
      e.ruled_out = 0;
      e.any_order = 0;
      e.request = '0;
      e.sideband = '0;
      e.ipv6 = 0;
      e.macs.delete();
      e.what = "";
      return e;
    endfunction

    function expect_t reply_expect(packet_t q, bit [63:0] sideband, bit ipv6, bit [47:0] mac, bit is_deferred);
      expect_t e = blank_expect();
      e.kind = ipv6 ? OUT_NA : OUT_ARP;
      e.data = ipv6 ? na_reply(q, mac) : arp_reply(q, mac);
      e.user = reply_user(sideband, e.kind, is_deferred);
      if (ipv6) begin
        bit [15:0] sum = 16'(get_field(e.data, 56, 2));
        e.checksum_either = sum == 16'h0000 || sum == 16'hFFFF;
      end
      return e;
    endfunction

    // requests

    function void apply_request(trap_op_t op);
      packet_t q = op.data;
      bit ipv6;
      key_t key;
      int bank;
      int bucket;
      int way;
      bit check;
      expect_t e;
      if (is_arp_request(q))
        ipv6 = 0;
      else if (is_solicitation(q))
        ipv6 = 1;
      else begin
        count(0, C_BAD_HEADER);
        return;
      end
      key = request_key(q, op.user, ipv6);
      bank = key_bank(key);
      bucket = key_bucket(key);
      count_ecc(0, bucket_ecc(bank, bucket));
      way = find_way(key);
      check = is_address_check(q, ipv6);
      if (way >= 0 && !check) begin
        e = reply_expect(q, op.user, ipv6, data[bank][bucket][way][E_MAC +: 48], 1'b0);
        e.what = {ipv6 ? "Neighbor Advertisement for " : "ARP reply for ", key_text(key)};
        count(0, ipv6 ? C_NA_REPLIES : C_ARP_REPLIES);
      end else begin
        e = blank_expect();
        e.flood = 1;
        e.kind = OUT_FLOOD;
        e.data = q;
        e.user = op.user;
        e.what = {"flood of ", check ? "address check " : "", ipv6 ? "solicitation for " : "ARP request for ",
                  key_text(key)};
        count(0, C_FLOODS);
        if (!check) begin
          waiter_t w;
          w.valid = 1;
          w.key = key;
          w.request = q;
          w.sideband = op.user;
          w.ipv6 = ipv6;
          w.packet = op.packet;
          w.slot = key_slot(key);
          w.signature = key_signature(key);
          w.flags = 0;
          w.own_last = 0;
          w.installs_after = 0;
          leaving.push_back(w);
          e.enters = 1;
        end
      end
      e.packet = op.packet;
      e.taken = op.taken;
      immediate.push_back(e);
    endfunction

    // configuration packets

    function void apply_config(trap_op_t op);
      packet_t q = op.data;
      bit [7:0] opcode = get_byte(q, 0);
      bit [7:0] flags = get_byte(q, 2);
      bit [7:0] index = get_byte(q, 3);
      key_t key = make_key(flags[1], 16'(get_field(q, 4, 2)), get_field(q, 6, 16));
      expect_t e = blank_expect();
      bit [7:0] status = '0;
      int way = -1;
      e.data = put_field(e.data, 0, 2, {opcode, get_byte(q, 1)});
      e.user = reply_user(op.user, OUT_CONFIG, 1'b0);
      e.packet = op.packet;
      e.taken = op.taken;
      e.what = $sformatf("configuration response to opcode %0d sequence %0d", opcode, get_byte(q, 1));
      case (opcode)
        CFG_WRITE: begin
          entry_t entry = make_entry(flags[0], key, 48'(get_field(q, 22, 6)), 16'(get_field(q, 28, 2)),
                                     get_byte(q, 30));
          update(1'b0, key, entry, 1'b0, op.stamp / 2, status, way);
        end
        CFG_DELETE:
          update(1'b1, key, '0, 1'b0, op.taken, status, way);
        CFG_READ: begin
          int bank = key_bank(key);
          int bucket = key_bucket(key);
          bit [1:0] ecc = bucket_ecc(bank, bucket);
          count_ecc(0, ecc);
          status = {5'b0, ecc, 1'b0};
          way = find_way(key);
          e.kind = OUT_CONFIG_READ;
          if (way >= 0) begin
            entry_t entry = data[bank][bucket][way];
            status |= ST_DONE;
            e.data = put_field(e.data, 4, 2, entry[E_VRF +: 16]);
            e.data = put_field(e.data, 6, 16, entry[E_ADDR +: 128]);
            e.data = put_field(e.data, 22, 6, entry[E_MAC +: 48]);
            e.data = put_field(e.data, 28, 2, entry[E_VTEP +: 16]);
            e.data = put_field(e.data, 30, 1, entry[E_AGE +: 8]);
            e.data = put_field(e.data, 31, 1, {6'b0, entry[E_FAMILY], entry[E_STATIC]});
          end
        end
        CFG_COUNTER: begin
          status = ST_DONE;
          e.counter = index;
          e.counter_low = counter_low(index);
          e.counter_sent = seen.deferred_seen;
          e.what = $sformatf("counter read of %s", counter_name(index));
        end
        CFG_RAW: begin
          int bank = get_byte(q, 31) & 3;
          int bucket = int'(get_field(q, 32, 2)) & (BUCKETS - 1);
          bit [1:0] ecc = bucket_ecc(bank, bucket);
          status = {5'b0, ecc, 1'b0};
          if (ecc[0])
            slack[C_ECC_CORRECTED] = slack[C_ECC_CORRECTED] + 1;
          if (ecc[1])
            slack[C_ECC_UNCORRECTABLE] = slack[C_ECC_UNCORRECTABLE] + 1;
          // a way past the last writes nothing, and may or may not read its bucket
          if (index < WAYS) begin
            way = index;
            status |= ST_DONE;
            write_code(bank, bucket, way, {get_field(q, 64, 16), get_field(q, 80, 16)});
            touched(bank, bucket);
          end else
            e.status_either = {5'b0, ecc, 1'b0};
        end
        default:
          status = ST_UNKNOWN;
      endcase
      e.data = put_field(e.data, 2, 1, status);
      if (way >= 0 && (status & ST_DONE) != 0)
        e.data = put_field(e.data, 3, 1, way);
      else
        e.ignore[3] = 1'b1;
      immediate.push_back(e);
    endfunction

    // counters: the low bound holds every event ahead on the trap stream and of the learn records
    // known to be done, the high bound every event of what has been taken so far
    function longint counter_low(int index);
      int done = seen.learn_done < learn_history.size() ? seen.learn_done : learn_history.size() - 1;
      counters_t learned = learn_history[done];
      if (index == C_DEFERRED || index == C_DEFERRED_DROPPED)
        return 0;
      return longint'(trap_count[index]) + longint'(learned[index]);
    endfunction

    function longint counter_high(int index);
      return longint'(trap_count[index]) + longint'(learn_count[index]) + longint'(slack[index]);
    endfunction

    // misses still leaving whose entry would evict a request
    function int may_evict();
      int count = 0;
      foreach (leaving[i]) begin
        bit held = 0;
        for (int o = 0; o < orders[leaving[i].slot].size(); o++)
          if (orders[leaving[i].slot][o].holder.valid)
            held = 1;
        for (int j = 0; j < i; j++)
          if (leaving[j].slot == leaving[i].slot)
            held = 1;
        count += held;
      end
      return count;
    endfunction

    function string check_counter(expect_t e, longint value);
      longint low = e.counter_low;
      longint high = counter_high(e.counter);
      longint open_low;
      longint open_high;
      open_range(e.counter, open_low, open_high);
      if (e.counter == C_PRQ_EVICTED) begin
        // Every miss ahead of the read has entered its slot by now. One behind it may have entered
        // before the counter was read, if its flood was loaded while the response waited.
        low = longint'(trap_count[C_PRQ_EVICTED]) + open_low;
        high = longint'(trap_count[C_PRQ_EVICTED]) + open_high + may_evict();
      end else if (e.counter == C_DEFERRED) begin
        low = e.counter_sent;
        high = counter_high(C_DEFERRED) + open_high;
      end else if (e.counter == C_DEFERRED_DROPPED) begin
        low = 0;
        high = counter_high(C_DEFERRED) + open_high - e.counter_sent;
      end
      if (value >= low && value <= high)
        return "";
      // follow the design from here on, so that each discrepancy is reported once
      if (e.counter != C_DEFERRED && e.counter != C_DEFERRED_DROPPED)
        trap_count[e.counter] = trap_count[e.counter] + 32'(value - (value > high ? high : low));
      return $sformatf("%s: counter %0d (%s) reads %0d, allowed %0d to %0d (Counters; Configuration packets, counter read)",
                       name, e.counter, counter_name(e.counter), value, low, high);
    endfunction

    // port events, applied in one execution order

    function void accept_beat(logic [511:0] beat, logic [63:0] user, logic last, int packet, longint cycle);
      now = cycle;
      if (!have_first) begin
        first.data = '0;
        first.data[511:0] = beat;
        first.user = user;
        first.packet = packet;
        first.taken = cycle;
        if (last === 1'b1) begin
          first.beats = 1;
          first.stamp = 2 * cycle;
          trap_waiting.push_back(first);
          pump();
        end else
          have_first = 1;
        return;
      end
      have_first = 0;
      first.data[1023:512] = beat;
      first.beats = last === 1'b1 ? 2 : 0;
      first.stamp = 2 * cycle;
      trap_waiting.push_back(first);
      pump();
    endfunction

    function void accept_learn(bit [255:0] record, longint cycle);
      learn_op_t op;
      now = cycle;
      op.data = record;
      op.index = learn_index;
      op.taken = cycle;
      op.stamp = 2 * cycle + 1;
      learn_index++;
      learn_waiting.push_back(op);
      pump();
    endfunction

    function bit trap_blocked(int packet);
      foreach (learn_before[index])
        if (index >= learn_applied && learn_before[index] <= packet)
          return 1;
      return 0;
    endfunction

    function void pump();
      forever begin
        if (learn_waiting.size() > 0 && learn_before.exists(learn_waiting[0].index)) begin
          int limit = learn_before[learn_waiting[0].index];
          if (last_packet >= limit - 1 || (trap_waiting.size() > 0 && trap_waiting[0].packet >= limit))
            apply_learn(learn_waiting.pop_front());
          else if (trap_waiting.size() > 0)
            apply_trap(trap_waiting.pop_front());
          else
            break;
        end else if (learn_waiting.size() > 0 && trap_waiting.size() > 0) begin
          if (trap_waiting[0].stamp < learn_waiting[0].stamp && !trap_blocked(trap_waiting[0].packet))
            apply_trap(trap_waiting.pop_front());
          else
            apply_learn(learn_waiting.pop_front());
        end else if (learn_waiting.size() > 0)
          apply_learn(learn_waiting.pop_front());
        else if (trap_waiting.size() > 0 && !trap_blocked(trap_waiting[0].packet))
          apply_trap(trap_waiting.pop_front());
        else
          break;
      end
    endfunction

    function void apply_trap(trap_op_t op);
      last_packet = op.packet;
      if (op.beats != 2) begin
        count(0, C_BAD_LENGTH);
        return;
      end
      count(0, C_PACKETS);
      if (op.user[50] === 1'b1) begin
        count(0, C_CONFIG);
        apply_config(op);
      end else
        apply_request(op);
    endfunction

    function void apply_learn(learn_op_t op);
      key_t key = op.data[146:2];
      bit [7:0] status;
      int way;
      count(1, C_LEARN_RECORDS);
      update(!op.data[0], key, {28'b0, op.data[218:1], 1'b1}, 1'b1, op.taken, status, way);
      learn_applied++;
      learn_history.push_back(learn_count);
    endfunction

    // outputs

    function string describe(string rule, expect_t e, packet_t got, logic [63:0] got_user, int first, int last);
      string text = $sformatf("%s: %s (request %0d taken at cycle %0d) breaks %s:", name, e.what, e.packet, e.taken, rule);
      int shown = 0;
      for (int i = first; i <= last && shown < 4; i++)
        if (!e.ignore[i] && got[8*i +: 8] !== e.data[8*i +: 8]) begin
          text = {text, $sformatf(" byte %0d expected %h got %h;", i, e.data[8*i +: 8], got[8*i +: 8])};
          shown++;
        end
      if (got_user !== e.user)
        text = {text, $sformatf(" tuser expected %h got %h", e.user, got_user)};
      return text;
    endfunction

    function string compare_half(expect_t e, logic [511:0] beat, int half, logic [63:0] user, bit with_user);
      packet_t got = e.data;
      bit bad = 0;
      string rule;
      got[512*half +: 512] = beat;
      for (int i = 64 * half; i < 64 * half + 64; i++) begin
        if (e.ignore[i])
          continue;
        if (e.checksum_either && (i == 56 || i == 57))
          continue;
        if (i == 2 && e.status_either != 0) begin
          if ((got[23:16] & ~e.status_either) !== (e.data[23:16] & ~e.status_either))
            bad = 1;
          continue;
        end
        if (i >= 32 && i < 36 && e.counter >= 0)
          continue;
        if (got[8*i +: 8] !== e.data[8*i +: 8])
          bad = 1;
      end
      if (half == 0 && e.checksum_either && got[56*8 +: 16] !== 16'h0000 && got[56*8 +: 16] !== 16'hFFFF)
        bad = 1;
      if (with_user && user !== e.user)
        bad = 1;
      if (!bad)
        return "";
      rule = e.flood ? "Requests (a miss is sent unchanged with its sideband)" :
             e.kind == OUT_ARP ? "Replies (ARP reply)" :
             e.kind == OUT_NA ? "Replies (Neighbor Advertisement)" : "Configuration packets (response)";
      return describe(rule, e, got, with_user ? user : e.user, 64 * half, 64 * half + 63);
    endfunction

    function string start(bit flood, logic [511:0] beat, logic [63:0] user, longint cycle, output int packet);
      expect_t e;
      string message;
      string entry;
      packet = -1;
      read_counter = -1;
      if (!flood && user[61] === 1'b1)
        return start_deferred(beat, user, cycle);
      if (immediate.size() == 0)
        return $sformatf("%s: unexpected %s packet at cycle %0d, tuser %h, first bytes %h (Order of outputs)",
                         name, flood ? "flood" : "reply", cycle, user, beat[127:0]);
      e = immediate.pop_front();
      last_start = cycle;
      packet = e.packet;
      progress[flood] = e;
      in_progress[flood] = 1;
      entry = e.enters ? enter(e.packet, cycle) : "";
      if (e.flood != flood)
        return $sformatf("%s: %s packet at cycle %0d, but the next output in request order is %s on the %s stream (Order of outputs)",
                         name, flood ? "flood" : "reply", cycle, e.what, e.flood ? "flood" : "reply");
      message = compare_half(e, beat, 0, user, 1);
      if (message != "")
        return message;
      if (entry != "")
        return entry;
      if (e.counter >= 0) begin
        logic [31:0] value = {beat[263:256], beat[271:264], beat[279:272], beat[287:280]};
        if ($isunknown(value))
          return $sformatf("%s: counter %0d reads %h (Counters)", name, e.counter, value);
        read_counter = e.counter;
        read_value = longint'(value);
        return check_counter(e, longint'(value));
      end
      return "";
    endfunction

    // a passed reply can no longer be sent, but still counts as unsent in the orders that give it
    function bit unsent_reply(int index);
      return !deferred[index].matched && !deferred[index].dropped && !deferred[index].ruled_out;
    endfunction

    function bit waiting_reply(int index);
      return unsent_reply(index) && !deferred[index].passed;
    endfunction

    // A miss's flood enters the flood stream's registers no earlier than the edge at which the first beat
    // of the output ahead is taken. At most the last beat of an earlier flood is still there then, so the
    // skid register is free and a stopped flood stream holds the miss back no longer.
    function bit may_have_left(int packet, longint cycle);
      if (!still_leaving(packet))
        return 1;
      return immediate.size() > 0 && immediate[0].packet == packet && last_start < cycle;
    endfunction

    // Deferred replies of one source leave in the order of their installs, so a reply that was passed will
    // never be sent. Where only some orders of its slot give it and the queue may have been full, it may
    // have been dropped as well as never given, and the slot stays open for the counters to decide.
    // Otherwise the orders that give it are given up, and a reply that every order gives goes to the
    // drop rule.
    function string start_deferred(logic [511:0] beat, logic [63:0] user, longint cycle);
      int found = -1;
      int early = -1;
      foreach (deferred[i])
        if (waiting_reply(i) && found < 0 && user === deferred[i].user && choose_mac(i, beat, user)) begin
          if (may_have_left(deferred[i].packet, cycle))
            found = i;
          else
            early = i;
        end
      if (found < 0 && early >= 0)
        return $sformatf("%s: %s left at cycle %0d, before the flood of its request could leave, so the request was not yet in its PRQ slot (Pending-resolve queue)",
                         name, deferred[early].what, cycle);
      if (found < 0) begin
        string text = $sformatf("%s: deferred reply at cycle %0d matches no waiting request whose key was installed, tuser %h, bytes 0-41 %h (Pending-resolve queue)",
                                name, cycle, user, beat[335:0]);
        foreach (deferred[i])
          if (waiting_reply(i)) begin
            text = {text, "; nearest: ", compare_half(deferred[i], beat, 0, user, 1)};
            break;
          end
        return text;
      end
      if (deferred[found].slot >= 0)
        void'(keep_orders(found, 1));
      for (int i = 0; i < found; i++)
        if (waiting_reply(i) && deferred[i].from_learn == deferred[found].from_learn &&
            !deferred[i].any_order && !deferred[found].any_order) begin
          if (deferred[i].slot >= 0 && sent_after(i) >= 4 && !every_order_gives(i))
            deferred[i].passed = 1;
          else if (!(deferred[i].slot >= 0 && keep_orders(i, 0))) begin
            string message = drop(i);
            if (message != "")
              return message;
          end
        end
      deferred[found].matched = 1;
      progress[0] = deferred[found];
      in_progress[0] = 1;
      return "";
    endfunction

    // A reply to a miss that was still leaving may carry any MAC its key held until the miss left. The
    // MAC that matches is kept, so that the second beat is judged against the same reply.
    function bit choose_mac(int index, logic [511:0] beat, logic [63:0] user);
      if (compare_half(deferred[index], beat, 0, user, 1) == "")
        return 1;
      foreach (deferred[index].macs[m]) begin
        expect_t e = reply_expect(deferred[index].request, deferred[index].sideband, deferred[index].ipv6,
                                  deferred[index].macs[m], 1'b1);
        if (compare_half(e, beat, 0, user, 1) == "") begin
          deferred[index].data = e.data;
          deferred[index].checksum_either = e.checksum_either;
          return 1;
        end
      end
      return 0;
    endfunction

    function int sent_after(int index);
      int later = 0;
      foreach (seen.deferred_ends[i])
        if (seen.deferred_ends[i] >= deferred[index].queued_after)
          later++;
      return later;
    endfunction

    function bit every_order_gives(int index);
      int slot = deferred[index].slot;
      for (int o = 0; o < orders[slot].size(); o++)
        if (!gives(orders[slot][o], index))
          return 0;
      return 1;
    endfunction

    // a deferred reply may only be lost while four others wait in the queue
    function string drop(int index);
      int later = sent_after(index);
      deferred[index].dropped = 1;
      dropped_total++;
      if (later < 4)
        return $sformatf("%s: %s (install taken at cycle %0d) was never sent, but only %0d deferred replies left after it was queued, so the queue of four was not full (Pending-resolve queue)",
                         name, deferred[index].what, deferred[index].queued_after, later);
      return "";
    endfunction

    function bit immediate_output(expect_t e);
      return e.flood || !e.user[61];
    endfunction

    // Immediate outputs also finish in request order across the two streams, judged on their last beats.
    // Last beats taken in the same cycle pass in either order.
    function string finish(bit flood, logic [511:0] beat, longint cycle, bit other_ends, output int kind,
                           output longint taken);
      expect_t e;
      expect_t other;
      kind = -1;
      taken = 0;
      if (!in_progress[flood])
        return "";
      e = progress[flood];
      other = progress[!flood];
      in_progress[flood] = 0;
      kind = e.kind;
      taken = e.taken;
      if (e.user[61])
        kind = -1;
      if (in_progress[!flood] && !other_ends && immediate_output(e) && immediate_output(other) && other.packet < e.packet)
        return $sformatf("%s: the last beat of %s (request %0d) left at cycle %0d while the %s stream still held the last beat of %s (request %0d) (Order of outputs)",
                         name, e.what, e.packet, cycle, flood ? "reply" : "flood", other.what, other.packet);
      return compare_half(e, beat, 1, e.user, 0);
    endfunction

    function bit orders_open();
      for (int s = 0; s < PRQ_SLOTS; s++)
        if (orders[s].size() > 1)
          return 1;
      return 0;
    endfunction

    function int unsent(slot_order_t order);
      int count = 0;
      foreach (order.replies[i])
        if (unsent_reply(order.replies[i]))
          count++;
      return count;
    endfunction

    // Every deferred reply not seen by now was dropped. One order is kept for each open slot, so that the
    // replies never sent and the evictions of all slots add up to deferred_dropped and prq_evicted. Where
    // no choice does, or prq_evicted was not read, each slot keeps an order that gives every reply it
    // owns, else the one that leaves the fewest unsent.
    function string settle_deferred(longint dropped_counter, longint evicted_counter);
      string message = "";
      int open[$];
      bit solved = 0;
      for (int s = 0; s < PRQ_SLOTS; s++)
        if (orders[s].size() > 1)
          open.push_back(s);

      if (open.size() > 0 && evicted_counter >= 0) begin
        // reachable sums of evictions and unsent replies, slot by slot, with the order taken to get there
        longint from[longint];
        int choice[longint];
        int target_evicted = int'(evicted_counter) - int'(trap_count[C_PRQ_EVICTED]);
        int target_unsent = int'(dropped_counter) - dropped_total;
        longint total;
        foreach (deferred[i])
          if (unsent_reply(i) && deferred[i].slot < 0)
            target_unsent--;
        from[0] = -1;
        foreach (open[n]) begin
          longint base = longint'(n) << 32;
          longint next = longint'(n + 1) << 32;
          longint layer[$];
          layer.delete();
          foreach (from[state])
            if ((state >> 32) == n)
              layer.push_back(state);
          foreach (layer[l])
            for (int o = 0; o < orders[open[n]].size(); o++) begin
              longint grown = next + (layer[l] - base) + (longint'(orders[open[n]][o].evicted) << 16) +
                              longint'(unsent(orders[open[n]][o]));
              if (!from.exists(grown)) begin
                from[grown] = layer[l];
                choice[grown] = o;
              end
            end
        end
        total = (longint'(open.size()) << 32) + (longint'(target_evicted) << 16) + longint'(target_unsent);
        if (target_evicted >= 0 && target_unsent >= 0 && from.exists(total)) begin
          for (int n = open.size() - 1; n >= 0; n--) begin
            slot_order_t kept = orders[open[n]][choice[total]];
            longint previous = from[total];
            orders[open[n]].delete();
            orders[open[n]].push_back(kept);
            fold(open[n]);
            total = previous;
          end
          solved = 1;
        end
      end

      if (!solved)
        foreach (open[n]) begin
          int s = open[n];
          slot_order_t kept[$];
          int fewest = 1 << 30;
          for (int o = 0; o < orders[s].size(); o++) begin
            int left = unsent(orders[s][o]);
            if (left < fewest) begin
              fewest = left;
              kept.delete();
            end
            if (left == fewest && (fewest == 0 || kept.size() == 0))
              kept.push_back(orders[s][o]);
          end
          orders[s] = kept;
          fold(s);
        end
      foreach (deferred[i])
        if (unsent_reply(i)) begin
          string text = drop(i);
          if (message == "")
            message = text;
        end
      if (message == "" && longint'(dropped_total) != dropped_counter)
        message = $sformatf("%s: %0d deferred replies were never sent, but deferred_dropped reads %0d (Pending-resolve queue; Counters)",
                            name, dropped_total, dropped_counter);
      dropped_total = int'(dropped_counter);
      deferred.delete();
      for (int s = 0; s < PRQ_SLOTS; s++)
        for (int o = 0; o < orders[s].size(); o++)
          orders[s][o].replies.delete();
      return message;
    endfunction

    // a learn record may still wait for its place among trap packets
    function bit idle();
      return immediate.size() == 0 && !in_progress[0] && !in_progress[1] && trap_waiting.size() == 0;
    endfunction

    function bit same_state(agw_model other);
      if (trap_count != other.trap_count || learn_count != other.learn_count || slack != other.slack)
        return 0;
      if (learn_applied != other.learn_applied || immediate.size() != other.immediate.size())
        return 0;
      if (leaving.size() != other.leaving.size())
        return 0;
      for (int s = 0; s < PRQ_SLOTS; s++) begin
        if (orders[s].size() != other.orders[s].size())
          return 0;
        for (int o = 0; o < orders[s].size(); o++)
          if (!same_order(orders[s][o], other.orders[s][o]))
            return 0;
      end
      for (int b = 0; b < BANKS; b++)
        for (int u = 0; u < BUCKETS; u++)
          for (int w = 0; w < WAYS; w++)
            if (code[b][u][w] != other.code[b][u][w])
              return 0;
      return 1;
    endfunction
  endclass

endpackage
