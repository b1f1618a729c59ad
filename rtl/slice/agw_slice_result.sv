module agw_slice_result
  import agw_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  input  logic                   corrected_valid,
  input  logic [2:0]             corrected_kind,
  input  logic [TAG_BITS:0]      corrected_tag,
  input  logic [WAYS-1:0]        way_select,
  input  logic [1:0]             ecc,
  input  logic [FIELD_BITS-1:0]  found_data,
  input  logic [DATA_BITS-1:0]   pending_data,

  output logic                   res_valid,
  output logic [2:0]             res_kind,
  output logic [TAG_BITS:0]      res_tag,
  output logic                   res_hit,
  output logic [WAY_BITS-1:0]    res_way,
  output logic [E_USED-1:1]      res_data,
  output logic [1:0]             res_ecc
);

  // way bits that can be nonzero at this size
  localparam int INDEX_BITS = WAYS > 4 ? 3 : WAYS > 2 ? 2 : 1;

  logic                  compare_valid;
  logic [2:0]            compare_kind;
  logic [TAG_BITS:0]     compare_tag;
  logic                  compare_hit;
  logic [INDEX_BITS-1:0] compare_way;
  logic [1:0]            compare_ecc;
  logic [E_USED-1:1]     compare_data;
  logic                  compare_clock;

  logic                  lookup;
  logic                  written;
  logic [E_USED-1:1]     data;
  logic                  result_clock;
  logic [INDEX_BITS-1:0] index;
  logic [INDEX_BITS-1:0] res_index;

  // way found or written
  always_comb begin
    index = '0;
    for (int way = 0; way < WAYS; way++)
      index = index | ({INDEX_BITS{way_select[way]}} & INDEX_BITS'(way));
  end

  // compare register
  always_ff @(posedge clk) begin
    if (reset)
      compare_valid <= 1'b0;
    else
      compare_valid <= corrected_valid;
  end

  agw_clock_gate u_compare_gate (
    .clk       (clk),
    .enable    (corrected_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (compare_clock)
  );

  always_ff @(posedge compare_clock) begin
    compare_kind <= corrected_kind;
    compare_tag <= corrected_tag;
    compare_hit <= |way_select;
    compare_way <= index;
    compare_ecc <= ecc;
    compare_data <= found_data[E_USED-1:1];
  end

  // entry returned: found by a lookup or read, or installed by a write
  assign lookup = compare_kind == OP_LOOKUP || compare_kind == OP_READ;
  assign written = compare_kind == OP_WRITE && compare_hit;
  assign data = ({(E_USED - 1){lookup}} & compare_data) | ({(E_USED - 1){written}} & pending_data[E_USED-1:1]);

  // output register
  always_ff @(posedge clk) begin
    if (reset)
      res_valid <= 1'b0;
    else
      res_valid <= compare_valid;
  end

  agw_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (compare_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (result_clock)
  );

  always_ff @(posedge result_clock) begin
    if (reset) begin
      res_kind <= '0;
      res_tag <= '0;
      res_hit <= 1'b0;
      res_index <= '0;
      res_ecc <= '0;
    end
    else begin
      res_kind <= compare_kind;
      res_tag <= compare_tag;
      res_hit <= compare_hit;
      res_index <= compare_way;
      res_ecc <= compare_ecc;
    end
  end

  always_ff @(posedge result_clock) begin
    res_data <= data;
  end

  assign res_way = WAY_BITS'(res_index);

endmodule
