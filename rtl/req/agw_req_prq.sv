module agw_req_prq
  import agw_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  // results in grant order
  input  logic                    result_valid,
  input  logic [2:0]              result_kind,
  input  logic                    result_hit,
  input  logic [E_MAC+47:KEY_LSB] result_data,

  // missed request that left the egress in the last cycle, and one that leaves
  // answered by its second lookup, with the MAC that lookup read
  input  logic                    landed_miss,
  input  logic                    landed_answered,
  input  logic [47:0]             landed_entry_mac,
  input  logic                    landed_ns,
  input  logic [49:0]             landed_sideband,
  input  logic [47:0]             landed_mac,
  input  logic [127:0]            landed_ip,
  input  logic [31:0]             landed_arp_target,
  input  logic [127:0]            landed_ns_target,
  input  logic [15:0]             landed_partial,

  // deferred replies
  input  logic                    deferred_full,
  output logic                    deferred_push,
  output logic                    deferred_check,
  output logic [49:0]             deferred_sideband,
  output logic                    deferred_ns,
  output logic [47:0]             deferred_mac,
  output logic [127:0]            deferred_ip,
  output logic [127:0]            deferred_target,
  output logic [15:0]             deferred_partial,
  output logic [47:0]             deferred_entry_mac,

  // install notifications as they arrive, for the requests still in the ring
  output logic                    install,
  output logic [SIGN_BITS-1:0]    install_sign,

  output logic                    evicted,
  output logic                    dropped,
  output logic                    busy
);

  localparam int SLOTS = 1 << PRQ_BITS;
  localparam int DESCRIPTOR_BITS = 50 + 1 + 48 + 128 + 128 + 16;

  // stage 0: hash of the missed or installed key
  logic                          miss;
  logic                          answer;
  logic                          notify;
  logic [KEY_BITS-1:0]           key;
  logic [KEY_BITS-1:0]           arp_key;
  logic [KEY_BITS-1:0]           ns_key;
  logic [31:0]                   arp_crc;
  logic [31:0]                   ns_crc;
  logic [31:0]                   install_crc;
  logic [PRQ_BITS-1:0]           slot;

  // A leaving request goes first, and an install notification that meets it waits a
  // cycle with its slot. Requests leave the egress at most one in two cycles and updates
  // come one a frame, so the waiting notification always goes in the next cycle.
  logic                          waiting;
  logic [PRQ_BITS-1:0]           waiting_slot;
  logic [KEY_BITS-1:0]           waiting_key;
  logic [47:0]                   waiting_mac;
  logic                          waiting_clock;

  assign miss = landed_miss;
  assign answer = landed_answered;
  assign install = result_valid && result_kind == OP_WRITE && result_hit;
  assign notify = !miss && !answer && (waiting || install);

  assign install_sign = install_crc[11 +: SIGN_BITS];

  always_ff @(posedge clk) begin
    if (reset)
      waiting <= 1'b0;
    else
      waiting <= (miss || answer) && install;
  end

  agw_clock_gate u_waiting_gate (
    .clk       (clk),
    .enable    ((miss || answer) && install),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (waiting_clock)
  );

  always_ff @(posedge waiting_clock) begin
    waiting_slot <= install_crc[18:11];
    waiting_key <= result_data[KEY_LSB +: KEY_BITS];
    waiting_mac <= result_data[E_MAC +: 48];
  end

  // Each candidate key is hashed on its own and the slot is chosen after, so that the
  // wide selects of the request fields stay off the hash.
  assign arp_key = {96'd0, landed_arp_target, landed_sideband[49:34], 1'b0};
  assign ns_key = {landed_ns_target, landed_sideband[49:34], 1'b1};

  always_comb begin
    if (!notify)
      key = landed_ns ? ns_key : arp_key;
    else if (waiting)
      key = waiting_key;
    else
      key = result_data[KEY_LSB +: KEY_BITS];
  end

  agw_key_hash u_arp_hash (
    .key (arp_key),
    .crc (arp_crc)
  );

  agw_key_hash u_ns_hash (
    .key (ns_key),
    .crc (ns_crc)
  );

  agw_key_hash u_install_hash (
    .key (result_data[KEY_LSB +: KEY_BITS]),
    .crc (install_crc)
  );

  always_comb begin
    if (waiting)
      slot = waiting_slot;
    else if (notify)
      slot = install_crc[18:11];
    else if (landed_ns)
      slot = ns_crc[18:11];
    else
      slot = arp_crc[18:11];
  end

  // Stage 1: a blind write, or a read for an install. The descriptor holds the whole
  // key, and with one update a frame the macros see at most three accesses in four
  // cycles, so a valid flag per slot is all that is kept in flops. An answered request
  // touches no macro and queues its deferred reply from these registers.
  logic                          p1_miss;
  logic                          p1_answer;
  logic                          p1_notify;
  logic [PRQ_BITS-1:0]           p1_slot;
  logic [SLOTS-1:0]              p1_select;
  logic [KEY_BITS-1:0]           p1_key;
  logic [33:0]                   p1_sideband;
  logic [47:0]                   p1_mac;
  logic [127:0]                  p1_ip;
  logic [15:0]                   p1_partial;
  logic [47:0]                   p1_entry_mac;
  logic                          p1_clock;
  logic                          p2_valid;
  logic                          match;
  logic                          p2_notify;
  logic [KEY_BITS-1:0]           p2_key;
  logic [47:0]                   p2_mac;
  logic                          meet_read;
  logic                          meet_check;
  logic                          meet;
  logic                          answer_go;
  logic                          answer_wait;

  // A miss that enters one or two cycles after the slot read of an install of its own
  // key is answered from that install, since the read comes too early to see its write
  // and the install's flag too late to stop it.
  assign meet_read = miss && p1_notify && p1_key == key;
  assign meet_check = miss && p2_notify && p2_key == key;
  assign meet = meet_read || meet_check;

  // An answer waits a cycle behind a key check in stage 2, which only an install two
  // cycles earlier starts, so no new request or install reaches stage 1 meanwhile.
  // The select is a register of its own, since it steers the whole queue entry.
  logic                          answer_next;

  assign answer_next = answer || meet || answer_wait;
  assign answer_wait = p1_answer && p2_valid;

  always_ff @(posedge clk) begin
    if (reset)
      answer_go <= 1'b0;
    else
      answer_go <= answer_next && !match;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      p1_miss <= 1'b0;
      p1_answer <= 1'b0;
      p1_notify <= 1'b0;
    end
    else begin
      p1_miss <= miss && !meet;
      p1_answer <= answer_next;
      p1_notify <= notify;
    end
  end

  agw_clock_gate u_p1_gate (
    .clk       (clk),
    .enable    (miss || answer || notify),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (p1_clock)
  );

  always_ff @(posedge p1_clock) begin
    p1_slot <= slot;
    p1_select <= SLOTS'(1) << slot;
    p1_key <= key;
    p1_sideband <= landed_sideband[33:0];
    if (!notify)
      p1_mac <= landed_mac;
    else if (waiting)
      p1_mac <= waiting_mac;
    else
      p1_mac <= result_data[E_MAC +: 48];
    p1_ip <= landed_ip;
    p1_partial <= landed_partial;
    if (meet_read)
      p1_entry_mac <= p1_mac;
    else if (meet_check)
      p1_entry_mac <= p2_mac;
    else
      p1_entry_mac <= landed_entry_mac;
  end

  logic [SLOTS-1:0]                     valid;
  logic                                 slot_valid;
  logic [DESCRIPTOR_BITS-1:0]           descriptor;
  logic [383:0]                         write_data;
  logic [383:0]                         read_data;

  assign slot_valid = |(valid & p1_select);
  assign match = p1_notify && slot_valid;

  // descriptor: sideband, kind, sender mac and address, target, checksum partial sum
  assign descriptor = {p1_partial, p1_key[144:17], p1_ip, p1_mac, p1_key[0], p1_key[16:1], p1_sideband};
  assign write_data = 384'(descriptor);

  for (genvar i = 0; i < 3; i++) begin : g_macro
    agw_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (p1_miss || p1_notify),
      .we    (p1_miss),
      .addr  (p1_slot),
      .wdata (write_data[128 * i +: 128]),
      .rdata (read_data[128 * i +: 128])
    );
  end

  // stage 2: key check of the read descriptor
  logic [PRQ_BITS-1:0]           p2_slot;
  logic                          key_match;
  logic                          cancel;
  logic                          release_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      p2_valid <= 1'b0;
      p2_notify <= 1'b0;
    end
    else begin
      p2_valid <= match;
      p2_notify <= p1_notify;
    end
  end

  always_ff @(posedge clk) begin
    if (p1_notify) begin
      p2_slot <= p1_slot;
      p2_key <= p1_key;
      p2_mac <= p1_mac;
    end
  end

  logic [DESCRIPTOR_BITS-1:0]    stored;

  assign stored = read_data[DESCRIPTOR_BITS-1:0];
  assign {deferred_partial, deferred_target, deferred_ip, deferred_mac, deferred_ns, deferred_sideband} = answer_go ? descriptor : stored;
  assign deferred_entry_mac = answer_go ? p1_entry_mac : p2_mac;
  assign key_match = p2_valid && {stored[354:227], stored[49:34], stored[50]} == p2_key;

  // A miss written to the slot between the read and the release owns the slot, but the
  // descriptor that was read still gets its reply.
  assign cancel = p1_miss && p1_slot == p2_slot;
  assign release_slot = key_match && !cancel;

  // the request that the install answers in this cycle is not evicted, though its flag is still set
  assign evicted = p1_miss && slot_valid && !(key_match && cancel);
  assign deferred_check = p2_valid || answer_go;
  assign deferred_push = (key_match || answer_go) && !deferred_full;
  assign dropped = (key_match || answer_go) && deferred_full;

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (reset)
        valid[i] <= 1'b0;
      else if (p1_miss && p1_select[i])
        valid[i] <= 1'b1;
      else if (release_slot && p2_slot == PRQ_BITS'(i))
        valid[i] <= 1'b0;
    end
  end

  // busy until the counters have taken the events of every result already received
  logic                          p1_late;
  logic                          p2_late;

  always_ff @(posedge clk) begin
    if (reset) begin
      p1_late <= 1'b0;
      p2_late <= 1'b0;
    end
    else begin
      p1_late <= p1_miss || p1_answer || p1_notify;
      p2_late <= p2_valid;
    end
  end

  assign busy = waiting || p1_miss || p1_answer || p1_notify || p1_late || p2_valid || p2_late;

  // updates reach the hub at most one a frame, so two notifications never overlap here
  notifications_apart: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    p1_notify |-> !p2_valid);

  waiting_goes: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    waiting |-> !miss && !answer && !install);

  answer_waits_alone: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    answer_wait |-> !miss && !answer && !notify);

  answer_select: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    answer_go == (p1_answer && !p2_valid));

endmodule
