module agw_req_result
  import agw_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  input  logic                   rsp_early_valid,
  input  logic                   rsp_valid,
  input  logic [2:0]             rsp_kind,
  input  logic [TAG_BITS:0]      rsp_tag,
  input  logic                   rsp_hit,
  input  logic [WAY_BITS-1:0]    rsp_way,
  input  logic [E_USED-1:1]      rsp_data,
  input  logic [1:0]             rsp_ecc,

  // a lookup or read result follows fetch_valid by one cycle
  output logic                   fetch_valid,

  output logic                   result_valid,
  output logic [2:0]             result_kind,
  output logic [TAG_BITS:0]      result_tag,
  output logic                   result_hit,
  output logic [WAY_BITS-1:0]    result_way,
  output logic [E_USED-1:1]      result_data,
  output logic [1:0]             result_ecc
);

  logic                          early_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      early_valid <= 1'b0;
      fetch_valid <= 1'b0;
      result_valid <= 1'b0;
    end
    else begin
      early_valid <= rsp_early_valid;
      fetch_valid <= early_valid;
      result_valid <= rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_kind <= rsp_kind;
    result_tag <= rsp_tag;
    result_hit <= rsp_hit;
    result_way <= rsp_way;
    result_data <= rsp_data;
    result_ecc <= rsp_ecc;
  end

  announced_apart: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(early_valid && fetch_valid));

endmodule
