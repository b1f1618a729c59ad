module agw_slice_control
  import agw_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,

  input  logic                         cmd_valid,
  input  logic [2:0]                   cmd_kind,
  input  logic [TAG_BITS:0]            cmd_tag,
  input  logic [BUCKET_BITS-1:0]       cmd_bucket,
  input  logic [KEY_BITS-1:0]          cmd_key,
  input  logic [WAY_BITS-1:0]          cmd_way,
  input  logic [CODE_BITS-1:0]         cmd_data,

  input  logic                         pending_valid,
  input  logic [BUCKET_BITS-1:0]       pending_bucket,
  input  logic [WAYS-1:0]              pending_select,
  output logic                         pending_issue,

  output logic [1:0][WAYS-1:0]         sram_enable,
  output logic                         sram_write,
  output logic [BUCKET_BITS-2:0]       sram_address,

  output logic [CODE_BITS-1:0]         update_data,
  output logic [BUCKET_BITS-1:0]       input_bucket,

  output logic                         access_valid,
  output logic [2:0]                   access_kind,
  output logic [TAG_BITS:0]            access_tag,
  output logic [BUCKET_BITS-1:0]       access_bucket,
  output logic [KEY_BITS-1:0]          access_key,
  output logic [WAY_BITS-1:0]          access_way
);

  logic [1:0]             frame;
  logic [BUCKET_BITS-1:0] sweep_count;
  logic                   sweeping;

  logic                   input_valid;
  logic [2:0]             input_kind;
  logic [TAG_BITS:0]      input_tag;
  logic [KEY_BITS-1:0]    input_key;
  logic [WAY_BITS-1:0]    input_way;

  logic                   update_slot_next;
  logic                   lookup_slot;
  logic                   lookup_kind;
  logic                   update_kind;
  logic                   update_clock;
  logic                   access_clock;

  // frame and sweep
  always_ff @(posedge clk) begin
    if (reset)
      frame <= FRAME_LOOKUP_A;
    else
      frame <= frame + 2'd1;
  end

  // the top count bit ends the sweep after every word of both groups was cleared
  assign sweeping = !sweep_count[BUCKET_BITS-1];

  always_ff @(posedge clk) begin
    if (reset)
      sweep_count <= '0;
    else if (sweeping)
      sweep_count <= sweep_count + 1'b1;
  end

  // input register
  always_ff @(posedge clk) begin
    if (reset)
      input_valid <= 1'b0;
    else
      input_valid <= cmd_valid;
  end

  always_ff @(posedge clk) begin
    input_kind <= cmd_kind;
    input_tag <= cmd_tag;
    input_bucket <= cmd_bucket;
    input_key <= cmd_key;
    input_way <= cmd_way;
  end

  // update data, held for the four cycles until the next update slot
  assign update_slot_next = frame + 2'd1 == FRAME_UPDATE_READ;

  agw_clock_gate u_update_gate (
    .clk       (clk),
    .enable    (update_slot_next),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (update_clock)
  );

  always_ff @(posedge update_clock) begin
    update_data <= cmd_data;
  end

  // macro access
  assign pending_issue = pending_valid && frame == FRAME_UPDATE_WRITE;
  assign sram_write = sweeping || pending_issue;

  always_comb begin
    if (sweeping)
      sram_address = sweep_count[BUCKET_BITS-2:0];
    else if (frame == FRAME_UPDATE_WRITE)
      sram_address = pending_bucket[BUCKET_BITS-2:0];
    else
      sram_address = input_bucket[BUCKET_BITS-2:0];
  end

  for (genvar group = 0; group < 2; group++) begin : g_group
    for (genvar way = 0; way < WAYS; way++) begin : g_way
      logic read;
      logic write;

      assign read = input_valid && input_bucket[BUCKET_BITS-1] == group;
      assign write = pending_issue && pending_bucket[BUCKET_BITS-1] == group && pending_select[way];
      assign sram_enable[group][way] = sweeping || read || write;
    end
  end

  // access register, the command while the macros read
  always_ff @(posedge clk) begin
    if (reset)
      access_valid <= 1'b0;
    else
      access_valid <= input_valid;
  end

  agw_clock_gate u_access_gate (
    .clk       (clk),
    .enable    (input_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (access_clock)
  );

  always_ff @(posedge access_clock) begin
    access_kind <= input_kind;
    access_tag <= input_tag;
    access_bucket <= input_bucket;
    access_key <= input_key;
    access_way <= input_way;
  end

  // slot rules kept by the hub
  assign lookup_slot = frame == FRAME_LOOKUP_A || frame == FRAME_LOOKUP_B;
  assign lookup_kind = input_kind == OP_LOOKUP || input_kind == OP_READ;
  assign update_kind = input_kind == OP_WRITE || input_kind == OP_DELETE || input_kind == OP_RAW;

  slot_kind: assert property (@(posedge clk) disable iff (reset)
    input_valid |-> (lookup_slot && lookup_kind) || (frame == FRAME_UPDATE_READ && update_kind));

  no_command_in_sweep: assert property (@(posedge clk) disable iff (reset)
    input_valid |-> !sweeping);

endmodule
