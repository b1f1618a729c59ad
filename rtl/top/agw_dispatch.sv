module agw_dispatch
  import agw_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               scan_en,
  input  logic [1:0]                         frame,

  input  logic                               operation_valid,
  input  logic [2:0]                         operation_kind,
  input  logic [TAG_BITS-1:0]                operation_tag,
  input  logic [1:0]                         operation_bank,
  input  logic [BUCKET_BITS-1:0]             operation_bucket,
  input  logic [KEY_BITS-1:0]                operation_key,
  input  logic [WAY_BITS-1:0]                operation_way,
  input  logic [CODE_BITS-1:0]               operation_data,
  output logic                               operation_pop,

  input  logic                               learn_valid,
  input  logic [E_USED-1:0]                  learn_record,
  input  logic [1:0]                         learn_bank,
  input  logic [BUCKET_BITS-1:0]             learn_bucket,
  output logic                               learn_take,

  output logic [BANKS-1:0]                   grant,
  output logic                               grant_early,

  output logic [BANKS-1:0]                   command_valid,
  output logic [BANKS-1:0][2:0]              command_kind,
  output logic [BANKS-1:0][TAG_BITS:0]       command_tag,
  output logic [BANKS-1:0][BUCKET_BITS-1:0]  command_bucket,
  output logic [BANKS-1:0][KEY_BITS-1:0]     command_key,
  output logic [BANKS-1:0][WAY_BITS-1:0]     command_way,
  output logic [BANKS-1:0][CODE_BITS-1:0]    command_data
);

  // edges from this decision to the slice input register (crossbar, station, slice)
  localparam logic [1:0] COMMAND_STAGES = 2'd3;

  logic [1:0]             slot;
  logic                   lookup_slot;
  logic                   update_slot;
  logic                   head_lookup;
  logic                   head_update;
  logic                   select_learn;
  logic                   any_grant;
  logic [1:0]             bank;

  logic [2:0]             bus_kind;
  logic [TAG_BITS:0]      bus_tag;
  logic [BUCKET_BITS-1:0] bus_bucket;
  logic [KEY_BITS-1:0]    bus_key;
  logic [CODE_BITS-1:0]   bus_data;

  // slot that a command chosen now will take in the slices
  assign slot = frame + COMMAND_STAGES;
  assign lookup_slot = slot == FRAME_LOOKUP_A || slot == FRAME_LOOKUP_B;
  assign update_slot = slot == FRAME_UPDATE_READ;

  // lookup dispatch and update arbiter. The operation queue is served in order,
  // and a configuration update at its head takes the update slot ahead of learn records.
  assign head_lookup = operation_valid && operation_kind[2:1] == 2'b00;
  assign head_update = operation_valid && operation_kind[2:1] != 2'b00;
  assign operation_pop = (head_lookup && lookup_slot) || (head_update && update_slot);
  assign select_learn = update_slot && !head_update;
  assign learn_take = select_learn && learn_valid;
  assign any_grant = operation_pop || learn_take;
  assign bank = select_learn ? learn_bank : operation_bank;

  for (genvar i = 0; i < BANKS; i++) begin : g_grant
    assign grant[i] = any_grant && bank == i;
  end

  assign grant_early = head_lookup && lookup_slot;

  // command bus, tag zero for learn records
  assign bus_kind = select_learn ? (learn_record[E_VALID] ? OP_WRITE : OP_DELETE) : operation_kind;
  assign bus_tag = select_learn ? '0 : {1'b1, operation_tag};
  assign bus_bucket = select_learn ? learn_bucket : operation_bucket;
  assign bus_key = select_learn ? learn_record[KEY_LSB +: KEY_BITS] : operation_key;
  assign bus_data[E_USED-1:0] = select_learn ? learn_record : operation_data[E_USED-1:0];
  assign bus_data[DATA_BITS-1:E_USED] = select_learn ? '0 : operation_data[DATA_BITS-1:E_USED];
  assign bus_data[CODE_BITS-1:DATA_BITS] = operation_data[CODE_BITS-1:DATA_BITS];

  // crossbar output registers, way and data for updates only
  for (genvar i = 0; i < BANKS; i++) begin : g_crossbar
    logic                   command_clock;
    logic                   payload_clock;
    logic [2:0]             crossbar_kind;
    logic [TAG_BITS:0]      crossbar_tag;
    logic [BUCKET_BITS-1:0] crossbar_bucket;
    logic [KEY_BITS-1:0]    crossbar_key;
    logic [WAY_BITS-1:0]    crossbar_way;
    logic [CODE_BITS-1:0]   crossbar_data;

    always_ff @(posedge clk) begin
      if (reset)
        command_valid[i] <= 1'b0;
      else
        command_valid[i] <= grant[i];
    end

    agw_clock_gate u_command_gate (
      .clk       (clk),
      .enable    (grant[i]),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (command_clock)
    );

    always_ff @(posedge command_clock) begin
      crossbar_kind <= bus_kind;
      crossbar_tag <= bus_tag;
      crossbar_bucket <= bus_bucket;
      crossbar_key <= bus_key;
    end

    agw_clock_gate u_payload_gate (
      .clk       (clk),
      .enable    (grant[i] && update_slot),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (payload_clock)
    );

    always_ff @(posedge payload_clock) begin
      crossbar_way <= operation_way;
      crossbar_data <= bus_data;
    end

    assign command_kind[i] = crossbar_kind;
    assign command_tag[i] = crossbar_tag;
    assign command_bucket[i] = crossbar_bucket;
    assign command_key[i] = crossbar_key;
    assign command_way[i] = crossbar_way;
    assign command_data[i] = crossbar_data;
  end

  // slot checks, off until reset is known
  one_grant: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    $onehot0(grant) && !(operation_pop && learn_take));

  updates_in_update_slot: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    (any_grant && bus_kind[2:1] != 2'b00) |-> update_slot);

  one_update_per_frame: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    (any_grant && update_slot) |-> !$past(any_grant && update_slot, 1)
                                && !$past(any_grant && update_slot, 2)
                                && !$past(any_grant && update_slot, 3));

  lookups_in_lookup_slot: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    (any_grant && bus_kind[2:1] == 2'b00) |-> lookup_slot);

endmodule
