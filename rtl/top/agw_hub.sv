module agw_hub
  import agw_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               scan_en,
  input  logic [1:0]                         frame,

  // operations from the request partition
  input  logic                               lkp_valid,
  input  logic [2:0]                         lkp_kind,
  input  logic [TAG_BITS-1:0]                lkp_tag,
  input  logic [1:0]                         lkp_bank,
  input  logic [BUCKET_BITS-1:0]             lkp_bucket,
  input  logic [KEY_BITS-1:0]                lkp_key,
  output logic                               lkp_hold,

  input  logic                               cfg_valid,
  input  logic [2:0]                         cfg_kind,
  input  logic [TAG_BITS-1:0]                cfg_tag,
  input  logic [1:0]                         cfg_bank,
  input  logic [BUCKET_BITS-1:0]             cfg_bucket,
  input  logic [KEY_BITS-1:0]                cfg_key,
  input  logic [WAY_BITS-1:0]                cfg_way,
  input  logic [CODE_BITS-1:0]               cfg_data,

  // results to the request partition
  output logic                               rsp_early_valid,
  output logic                               rsp_valid,
  output logic [2:0]                         rsp_kind,
  output logic [TAG_BITS:0]                  rsp_tag,
  output logic                               rsp_hit,
  output logic [WAY_BITS-1:0]                rsp_way,
  output logic [E_USED-1:1]                  rsp_data,
  output logic [1:0]                         rsp_ecc,

  // learn queue head
  input  logic                               learn_valid,
  input  logic [E_USED-1:0]                  learn_record,
  input  logic [1:0]                         learn_bank,
  input  logic [BUCKET_BITS-1:0]             learn_bucket,
  output logic                               learn_take,

  // crossbar to the command stations
  output logic [BANKS-1:0]                   command_valid,
  output logic [BANKS-1:0][2:0]              command_kind,
  output logic [BANKS-1:0][TAG_BITS:0]       command_tag,
  output logic [BANKS-1:0][BUCKET_BITS-1:0]  command_bucket,
  output logic [BANKS-1:0][KEY_BITS-1:0]     command_key,
  output logic [BANKS-1:0][WAY_BITS-1:0]     command_way,
  output logic [BANKS-1:0][CODE_BITS-1:0]    command_data,

  // results from the result stations
  input  logic [BANKS-1:0]                   result_valid,
  input  logic [BANKS-1:0][2:0]              result_kind,
  input  logic [BANKS-1:0][TAG_BITS:0]       result_tag,
  input  logic [BANKS-1:0]                   result_hit,
  input  logic [BANKS-1:0][WAY_BITS-1:0]     result_way,
  input  logic [BANKS-1:0][E_USED-1:1]       result_data,
  input  logic [BANKS-1:0][1:0]              result_ecc
);

  logic                   operation_valid;
  logic [2:0]             operation_kind;
  logic [TAG_BITS-1:0]    operation_tag;
  logic [1:0]             operation_bank;
  logic [BUCKET_BITS-1:0] operation_bucket;
  logic [KEY_BITS-1:0]    operation_key;
  logic [WAY_BITS-1:0]    operation_way;
  logic [CODE_BITS-1:0]   operation_data;
  logic                   operation_pop;

  logic [BANKS-1:0]       grant;
  logic                   grant_early;

  agw_operation_queue u_operation_queue (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .lkp_valid   (lkp_valid),
    .lkp_kind    (lkp_kind),
    .lkp_tag     (lkp_tag),
    .lkp_bank    (lkp_bank),
    .lkp_bucket  (lkp_bucket),
    .lkp_key     (lkp_key),
    .lkp_hold    (lkp_hold),
    .cfg_valid   (cfg_valid),
    .cfg_kind    (cfg_kind),
    .cfg_tag     (cfg_tag),
    .cfg_bank    (cfg_bank),
    .cfg_bucket  (cfg_bucket),
    .cfg_key     (cfg_key),
    .cfg_way     (cfg_way),
    .cfg_data    (cfg_data),
    .head_valid  (operation_valid),
    .head_kind   (operation_kind),
    .head_tag    (operation_tag),
    .head_bank   (operation_bank),
    .head_bucket (operation_bucket),
    .head_key    (operation_key),
    .head_way    (operation_way),
    .head_data   (operation_data),
    .pop         (operation_pop)
  );

  agw_dispatch u_dispatch (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .frame            (frame),
    .operation_valid  (operation_valid),
    .operation_kind   (operation_kind),
    .operation_tag    (operation_tag),
    .operation_bank   (operation_bank),
    .operation_bucket (operation_bucket),
    .operation_key    (operation_key),
    .operation_way    (operation_way),
    .operation_data   (operation_data),
    .operation_pop    (operation_pop),
    .learn_valid      (learn_valid),
    .learn_record     (learn_record),
    .learn_bank       (learn_bank),
    .learn_bucket     (learn_bucket),
    .learn_take       (learn_take),
    .grant            (grant),
    .grant_early      (grant_early),
    .command_valid    (command_valid),
    .command_kind     (command_kind),
    .command_tag      (command_tag),
    .command_bucket   (command_bucket),
    .command_key      (command_key),
    .command_way      (command_way),
    .command_data     (command_data)
  );

  agw_response_merge u_response_merge (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .grant           (grant),
    .grant_early     (grant_early),
    .result_valid    (result_valid),
    .result_kind     (result_kind),
    .result_tag      (result_tag),
    .result_hit      (result_hit),
    .result_way      (result_way),
    .result_data     (result_data),
    .result_ecc      (result_ecc),
    .rsp_early_valid (rsp_early_valid),
    .rsp_valid       (rsp_valid),
    .rsp_kind        (rsp_kind),
    .rsp_tag         (rsp_tag),
    .rsp_hit         (rsp_hit),
    .rsp_way         (rsp_way),
    .rsp_data        (rsp_data),
    .rsp_ecc         (rsp_ecc)
  );

endmodule
