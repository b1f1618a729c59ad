module agw_result_station
  import agw_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  input  logic                   in_valid,
  input  logic [2:0]             in_kind,
  input  logic [TAG_BITS:0]      in_tag,
  input  logic                   in_hit,
  input  logic [WAY_BITS-1:0]    in_way,
  input  logic [E_USED-1:1]      in_data,
  input  logic [1:0]             in_ecc,

  output logic                   out_valid,
  output logic [2:0]             out_kind,
  output logic [TAG_BITS:0]      out_tag,
  output logic                   out_hit,
  output logic [WAY_BITS-1:0]    out_way,
  output logic [E_USED-1:1]      out_data,
  output logic [1:0]             out_ecc
);

  logic result_clock;

  always_ff @(posedge clk) begin
    if (reset)
      out_valid <= 1'b0;
    else
      out_valid <= in_valid;
  end

  agw_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (in_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (result_clock)
  );

  always_ff @(posedge result_clock) begin
    out_kind <= in_kind;
    out_tag <= in_tag;
    out_hit <= in_hit;
    out_way <= in_way;
    out_data <= in_data;
    out_ecc <= in_ecc;
  end

endmodule
