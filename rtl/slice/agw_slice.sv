module agw_slice
  import agw_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out,

  // slot command from the hub
  input  logic                    cmd_valid,
  input  logic [2:0]              cmd_kind,
  input  logic [TAG_BITS:0]       cmd_tag,
  input  logic [BUCKET_BITS-1:0]  cmd_bucket,
  input  logic [KEY_BITS-1:0]     cmd_key,
  input  logic [WAY_BITS-1:0]     cmd_way,
  input  logic [CODE_BITS-1:0]    cmd_data,

  // result to the hub
  output logic                    res_valid,
  output logic [2:0]              res_kind,
  output logic [TAG_BITS:0]       res_tag,
  output logic                    res_hit,
  output logic [WAY_BITS-1:0]     res_way,
  output logic [DATA_BITS-1:0]    res_data,
  output logic [1:0]              res_ecc
);

endmodule
