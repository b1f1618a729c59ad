module agw_response_merge
  import agw_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,

  input  logic [BANKS-1:0]                  grant,
  input  logic                              grant_early,

  input  logic [BANKS-1:0]                  result_valid,
  input  logic [BANKS-1:0][2:0]             result_kind,
  input  logic [BANKS-1:0][TAG_BITS:0]      result_tag,
  input  logic [BANKS-1:0]                  result_hit,
  input  logic [BANKS-1:0][WAY_BITS-1:0]    result_way,
  input  logic [BANKS-1:0][E_USED-1:1]      result_data,
  input  logic [BANKS-1:0][1:0]             result_ecc,

  output logic                              rsp_early_valid,
  output logic                              rsp_valid,
  output logic [2:0]                        rsp_kind,
  output logic [TAG_BITS:0]                 rsp_tag,
  output logic                              rsp_hit,
  output logic [WAY_BITS-1:0]               rsp_way,
  output logic [E_USED-1:1]                 rsp_data,
  output logic [1:0]                        rsp_ecc
);

  // edges from the crossbar output register to the slice output register
  localparam int RECORD_STAGES = 2 + SLICE_LATENCY;

  logic [RECORD_STAGES-1:0][BANKS-1:0]    record_bank;
  logic [RECORD_STAGES-1:0]               record_early;
  logic [BANKS-1:0]                       announced_bank;
  logic [BANKS-1:0]                       merge_select;

  logic                                   merged_valid;
  logic [2:0]                             merged_kind;
  logic [TAG_BITS:0]                      merged_tag;
  logic                                   merged_hit;
  logic [WAY_BITS-1:0]                    merged_way;
  logic [E_USED-1:1]                      merged_data;
  logic [1:0]                             merged_ecc;
  logic                                   response_clock;

  // grant record, one stage per edge of the command and slice pipeline
  always_ff @(posedge clk) begin
    if (reset) begin
      record_bank <= '0;
      record_early <= '0;
    end
    else begin
      record_bank <= {record_bank[RECORD_STAGES-2:0], grant};
      record_early <= {record_early[RECORD_STAGES-2:0], grant_early};
    end
  end

  // announcement, at the edge of the slice output register
  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_early_valid <= 1'b0;
      announced_bank <= '0;
      merge_select <= '0;
    end
    else begin
      rsp_early_valid <= record_early[RECORD_STAGES-1];
      announced_bank <= record_bank[RECORD_STAGES-1];
      merge_select <= announced_bank;
    end
  end

  // merge, selected by the record so that the wide select starts at a local register
  always_comb begin
    merged_valid = 1'b0;
    merged_kind = '0;
    merged_tag = '0;
    merged_hit = 1'b0;
    merged_way = '0;
    merged_data = '0;
    merged_ecc = '0;
    for (int i = 0; i < BANKS; i++) begin
      merged_valid = merged_valid | (merge_select[i] & result_valid[i]);
      merged_kind = merged_kind | ({3{merge_select[i]}} & result_kind[i]);
      merged_tag = merged_tag | ({(TAG_BITS + 1){merge_select[i]}} & result_tag[i]);
      merged_hit = merged_hit | (merge_select[i] & result_hit[i]);
      merged_way = merged_way | ({WAY_BITS{merge_select[i]}} & result_way[i]);
      merged_data = merged_data | ({(E_USED - 1){merge_select[i]}} & result_data[i]);
      merged_ecc = merged_ecc | ({2{merge_select[i]}} & result_ecc[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      rsp_valid <= 1'b0;
    else
      rsp_valid <= merged_valid;
  end

  agw_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (|merge_select),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (response_clock)
  );

  always_ff @(posedge response_clock) begin
    rsp_kind <= merged_kind;
    rsp_tag <= merged_tag;
    rsp_hit <= merged_hit;
    rsp_way <= merged_way;
    rsp_data <= merged_data;
    rsp_ecc <= merged_ecc;
  end

  // result checks, off until reset is known
  results_never_collide: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    $onehot0(result_valid));

  result_matches_grant: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    result_valid == merge_select);

  announcement_kept: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    (rsp_early_valid && !reset) |=> merged_valid && merged_tag[TAG_BITS]
                        && (merged_kind == OP_LOOKUP || merged_kind == OP_READ));

  lookup_result_announced: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    (merged_valid && (merged_kind == OP_LOOKUP || merged_kind == OP_READ)) |-> $past(rsp_early_valid));

endmodule
