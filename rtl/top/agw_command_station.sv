module agw_command_station
  import agw_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  input  logic                   in_valid,
  input  logic [2:0]             in_kind,
  input  logic [TAG_BITS:0]      in_tag,
  input  logic [BUCKET_BITS-1:0] in_bucket,
  input  logic [KEY_BITS-1:0]    in_key,
  input  logic [WAY_BITS-1:0]    in_way,
  input  logic [CODE_BITS-1:0]   in_data,

  output logic                   out_valid,
  output logic [2:0]             out_kind,
  output logic [TAG_BITS:0]      out_tag,
  output logic [BUCKET_BITS-1:0] out_bucket,
  output logic [KEY_BITS-1:0]    out_key,
  output logic [WAY_BITS-1:0]    out_way,
  output logic [CODE_BITS-1:0]   out_data
);

  logic command_clock;
  logic payload_clock;

  always_ff @(posedge clk) begin
    if (reset)
      out_valid <= 1'b0;
    else
      out_valid <= in_valid;
  end

  agw_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (in_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (command_clock)
  );

  always_ff @(posedge command_clock) begin
    out_kind <= in_kind;
    out_tag <= in_tag;
    out_bucket <= in_bucket;
    out_key <= in_key;
  end

  // way and data matter to updates only
  agw_clock_gate u_payload_gate (
    .clk       (clk),
    .enable    (in_valid && in_kind[2:1] != 2'b00),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (payload_clock)
  );

  always_ff @(posedge payload_clock) begin
    out_way <= in_way;
    out_data <= in_data;
  end

endmodule
