module agw_operation_queue
  import agw_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  input  logic                   lkp_valid,
  input  logic [2:0]             lkp_kind,
  input  logic [TAG_BITS-1:0]    lkp_tag,
  input  logic [1:0]             lkp_bank,
  input  logic [BUCKET_BITS-1:0] lkp_bucket,
  input  logic [KEY_BITS-1:0]    lkp_key,
  output logic                   lkp_hold,

  input  logic                   cfg_valid,
  input  logic [2:0]             cfg_kind,
  input  logic [TAG_BITS-1:0]    cfg_tag,
  input  logic [1:0]             cfg_bank,
  input  logic [BUCKET_BITS-1:0] cfg_bucket,
  input  logic [KEY_BITS-1:0]    cfg_key,
  input  logic [WAY_BITS-1:0]    cfg_way,
  input  logic [CODE_BITS-1:0]   cfg_data,

  output logic                   head_valid,
  output logic [2:0]             head_kind,
  output logic [TAG_BITS-1:0]    head_tag,
  output logic [1:0]             head_bank,
  output logic [BUCKET_BITS-1:0] head_bucket,
  output logic [KEY_BITS-1:0]    head_key,
  output logic [WAY_BITS-1:0]    head_way,
  output logic [CODE_BITS-1:0]   head_data,
  input  logic                   pop
);

  // lkp_hold rises with two operations held. The head leaves within four cycles,
  // in which at most two more can arrive, so two entries behind the input
  // registers are enough.
  localparam int DEPTH = 2;
  localparam int COUNT_BITS = $clog2(DEPTH + 2);

  // input registers, fed straight by the partition ports
  logic                   lookup_valid;
  logic [2:0]             lookup_kind;
  logic [TAG_BITS-1:0]    lookup_tag;
  logic [1:0]             lookup_bank;
  logic [BUCKET_BITS-1:0] lookup_bucket;
  logic [KEY_BITS-1:0]    lookup_key;
  logic                   update_valid;
  logic [2:0]             update_kind;
  logic [TAG_BITS-1:0]    update_tag;
  logic [1:0]             update_bank;
  logic [BUCKET_BITS-1:0] update_bucket;
  logic [KEY_BITS-1:0]    update_key;
  logic [WAY_BITS-1:0]    update_way;
  logic [CODE_BITS-1:0]   update_data;
  logic                   lookup_clock;
  logic                   update_clock;

  logic                   input_valid;
  logic [2:0]             input_kind;
  logic [TAG_BITS-1:0]    input_tag;
  logic [1:0]             input_bank;
  logic [BUCKET_BITS-1:0] input_bucket;
  logic [KEY_BITS-1:0]    input_key;

  // queue entries behind the input registers, valid bits as a thermometer code
  logic                              push;
  logic                              queue_pop;
  logic [DEPTH-1:0]                  valid;
  logic [DEPTH-1:0]                  valid_after_pop;
  logic [DEPTH-1:0]                  occupied_below;
  logic [DEPTH-1:0]                  valid_next;
  logic [COUNT_BITS-1:0]            occupancy;
  logic [DEPTH-1:0][2:0]             kind;
  logic [DEPTH-1:0][TAG_BITS-1:0]    tag;
  logic [DEPTH-1:0][1:0]             bank;
  logic [DEPTH-1:0][BUCKET_BITS-1:0] bucket;
  logic [DEPTH-1:0][KEY_BITS-1:0]    key;
  logic [DEPTH-1:0][WAY_BITS-1:0]    way;
  logic [DEPTH-1:0][CODE_BITS-1:0]   data;

  // input registers
  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
      update_valid <= 1'b0;
    end
    else begin
      lookup_valid <= lkp_valid;
      update_valid <= cfg_valid;
    end
  end

  agw_clock_gate u_lookup_gate (
    .clk       (clk),
    .enable    (lkp_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (lookup_clock)
  );

  always_ff @(posedge lookup_clock) begin
    lookup_kind <= lkp_kind;
    lookup_tag <= lkp_tag;
    lookup_bank <= lkp_bank;
    lookup_bucket <= lkp_bucket;
    lookup_key <= lkp_key;
  end

  agw_clock_gate u_update_gate (
    .clk       (clk),
    .enable    (cfg_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (update_clock)
  );

  always_ff @(posedge update_clock) begin
    update_kind <= cfg_kind;
    update_tag <= cfg_tag;
    update_bank <= cfg_bank;
    update_bucket <= cfg_bucket;
    update_key <= cfg_key;
    update_way <= cfg_way;
    update_data <= cfg_data;
  end

  // configuration decoder. The update kinds of cfg_kind are the slice's command
  // kinds, and a raw write brings its own bank, bucket and way, so decoding is
  // the choice of source.
  assign input_valid = lookup_valid || update_valid;
  assign input_kind = update_valid ? update_kind : lookup_kind;
  assign input_tag = update_valid ? update_tag : lookup_tag;
  assign input_bank = update_valid ? update_bank : lookup_bank;
  assign input_bucket = update_valid ? update_bucket : lookup_bucket;
  assign input_key = update_valid ? update_key : lookup_key;

  // the input goes straight to the slot when nothing waits ahead of it
  assign queue_pop = pop && valid[0];
  assign push = input_valid && !(pop && !valid[0]);

  assign valid_after_pop = queue_pop ? valid >> 1 : valid;
  assign occupied_below = {valid_after_pop[DEPTH-2:0], 1'b1};
  assign valid_next = push ? occupied_below : valid_after_pop;

  always_ff @(posedge clk) begin
    if (reset)
      valid <= '0;
    else
      valid <= valid_next;
  end

  always_comb begin
    occupancy = COUNT_BITS'(input_valid);
    for (int i = 0; i < DEPTH; i++) begin
      occupancy = occupancy + COUNT_BITS'(valid[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      lkp_hold <= 1'b0;
    else
      lkp_hold <= occupancy >= COUNT_BITS'(DEPTH);
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                   shift;
    logic                   load;
    logic                   payload_load;
    logic                   entry_clock;
    logic                   payload_clock;
    logic [2:0]             next_kind;
    logic [TAG_BITS-1:0]    next_tag;
    logic [1:0]             next_bank;
    logic [BUCKET_BITS-1:0] next_bucket;
    logic [KEY_BITS-1:0]    next_key;
    logic [WAY_BITS-1:0]    next_way;
    logic [CODE_BITS-1:0]   next_data;
    logic [2:0]             entry_kind;
    logic [TAG_BITS-1:0]    entry_tag;
    logic [1:0]             entry_bank;
    logic [BUCKET_BITS-1:0] entry_bucket;
    logic [KEY_BITS-1:0]    entry_key;
    logic [WAY_BITS-1:0]    entry_way;
    logic [CODE_BITS-1:0]   entry_data;

    // an entry takes the one above it on a pop, else the input
    if (i < DEPTH - 1) begin : g_shift
      assign shift = queue_pop && valid[i + 1];
      assign next_kind = shift ? kind[i + 1] : input_kind;
      assign next_tag = shift ? tag[i + 1] : input_tag;
      assign next_bank = shift ? bank[i + 1] : input_bank;
      assign next_bucket = shift ? bucket[i + 1] : input_bucket;
      assign next_key = shift ? key[i + 1] : input_key;
      assign next_way = shift ? way[i + 1] : update_way;
      assign next_data = shift ? data[i + 1] : update_data;
    end
    else begin : g_last
      assign shift = 1'b0;
      assign next_kind = input_kind;
      assign next_tag = input_tag;
      assign next_bank = input_bank;
      assign next_bucket = input_bucket;
      assign next_key = input_key;
      assign next_way = update_way;
      assign next_data = update_data;
    end

    assign load = shift || (push && occupied_below[i] && !valid_after_pop[i]);
    assign payload_load = load && next_kind[2:1] != 2'b00;

    agw_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (load),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_kind <= next_kind;
      entry_tag <= next_tag;
      entry_bank <= next_bank;
      entry_bucket <= next_bucket;
      entry_key <= next_key;
    end

    // way and data of updates only
    agw_clock_gate u_payload_gate (
      .clk       (clk),
      .enable    (payload_load),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (payload_clock)
    );

    always_ff @(posedge payload_clock) begin
      entry_way <= next_way;
      entry_data <= next_data;
    end

    assign kind[i] = entry_kind;
    assign tag[i] = entry_tag;
    assign bank[i] = entry_bank;
    assign bucket[i] = entry_bucket;
    assign key[i] = entry_key;
    assign way[i] = entry_way;
    assign data[i] = entry_data;
  end

  // head of the queue, or the input when the queue is empty
  assign head_valid = valid[0] || input_valid;
  assign head_kind = valid[0] ? kind[0] : input_kind;
  assign head_tag = valid[0] ? tag[0] : input_tag;
  assign head_bank = valid[0] ? bank[0] : input_bank;
  assign head_bucket = valid[0] ? bucket[0] : input_bucket;
  assign head_key = valid[0] ? key[0] : input_key;
  assign head_way = valid[0] ? way[0] : update_way;
  assign head_data = valid[0] ? data[0] : update_data;

  // request partition protocol and queue bounds, off until reset is known
  one_source: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(lkp_valid && cfg_valid));

  one_in_two_cycles: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    ((lkp_valid || cfg_valid) && !reset) |=> !(lkp_valid || cfg_valid));

  stops_on_hold: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    (lkp_valid || cfg_valid) |-> !$past(lkp_hold, 2));

  lookup_kinds: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    lkp_valid |-> (lkp_kind == OP_LOOKUP || lkp_kind == OP_READ));

  update_kinds: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    cfg_valid |-> (cfg_kind == OP_WRITE || cfg_kind == OP_DELETE || cfg_kind == OP_RAW));

  no_overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    push |-> !valid_after_pop[DEPTH-1]);

  pop_from_head: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    pop |-> head_valid);

endmodule
