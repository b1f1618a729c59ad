module agw_req
  import agw_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [REQ_CHAINS-1:0]  scan_in,
  output logic [REQ_CHAINS-1:0]  scan_out,

  // trap stream
  input  logic                   trap_tvalid,
  output logic                   trap_tready,
  input  logic [511:0]           trap_tdata,
  input  logic [63:0]            trap_tuser,
  input  logic                   trap_tlast,

  // reply stream
  output logic                   reply_tvalid,
  input  logic                   reply_tready,
  output logic [511:0]           reply_tdata,
  output logic [63:0]            reply_tuser,
  output logic                   reply_tlast,

  // flood stream
  output logic                   flood_tvalid,
  input  logic                   flood_tready,
  output logic [511:0]           flood_tdata,
  output logic [63:0]            flood_tuser,
  output logic                   flood_tlast,

  // lookups and configuration reads to the hub
  output logic                   lkp_valid,
  output logic [2:0]             lkp_kind,
  output logic [TAG_BITS-1:0]    lkp_tag,
  output logic [1:0]             lkp_bank,
  output logic [BUCKET_BITS-1:0] lkp_bucket,
  output logic [KEY_BITS-1:0]    lkp_key,
  input  logic                   lkp_hold,

  // configuration updates to the hub
  output logic                   cfg_valid,
  output logic [2:0]             cfg_kind,
  output logic [TAG_BITS-1:0]    cfg_tag,
  output logic [1:0]             cfg_bank,
  output logic [BUCKET_BITS-1:0] cfg_bucket,
  output logic [KEY_BITS-1:0]    cfg_key,
  output logic [WAY_BITS-1:0]    cfg_way,
  output logic [CODE_BITS-1:0]   cfg_data,

  // results and update notifications from the hub
  input  logic                   rsp_early_valid,
  input  logic [TAG_BITS-1:0]    rsp_early_tag,
  input  logic                   rsp_valid,
  input  logic [2:0]             rsp_kind,
  input  logic [TAG_BITS:0]      rsp_tag,
  input  logic                   rsp_hit,
  input  logic [WAY_BITS-1:0]    rsp_way,
  input  logic [DATA_BITS-1:0]   rsp_data,
  input  logic [1:0]             rsp_ecc
);

endmodule
