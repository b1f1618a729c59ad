module agw_top
  import agw_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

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

  // learn port
  input  logic                   learn_valid,
  output logic                   learn_ready,
  input  logic [255:0]           learn_data
);

  localparam int REQ_SCAN = TOP_CHAINS;
  localparam int SLICE_SCAN = TOP_CHAINS + REQ_CHAINS;

  logic                              early_rst_n;
  logic                              reset;
  logic [BANKS-1:0]                  station_reset;
  logic [1:0]                        frame;
  logic                              sweep_done;

  logic                              record_valid;
  logic [E_USED-1:0]                 record;
  logic                              admit;
  logic                              learn_head_valid;
  logic [E_USED-1:0]                 learn_head_record;
  logic [1:0]                        learn_head_bank;
  logic [BUCKET_BITS-1:0]            learn_head_bucket;
  logic                              learn_take;

  logic                              lkp_valid;
  logic [2:0]                        lkp_kind;
  logic [TAG_BITS-1:0]               lkp_tag;
  logic [1:0]                        lkp_bank;
  logic [BUCKET_BITS-1:0]            lkp_bucket;
  logic [KEY_BITS-1:0]               lkp_key;
  logic                              lkp_hold;
  logic                              cfg_valid;
  logic [2:0]                        cfg_kind;
  logic [TAG_BITS-1:0]               cfg_tag;
  logic [1:0]                        cfg_bank;
  logic [BUCKET_BITS-1:0]            cfg_bucket;
  logic [KEY_BITS-1:0]               cfg_key;
  logic [WAY_BITS-1:0]               cfg_way;
  logic [CODE_BITS-1:0]              cfg_data;
  logic                              rsp_early_valid;
  logic                              rsp_valid;
  logic [2:0]                        rsp_kind;
  logic [TAG_BITS:0]                 rsp_tag;
  logic                              rsp_hit;
  logic [WAY_BITS-1:0]               rsp_way;
  logic [E_USED-1:1]                 rsp_data;
  logic [1:0]                        rsp_ecc;

  // hub side of the bus stations
  logic [BANKS-1:0]                  command_valid;
  logic [BANKS-1:0][2:0]             command_kind;
  logic [BANKS-1:0][TAG_BITS:0]      command_tag;
  logic [BANKS-1:0][BUCKET_BITS-1:0] command_bucket;
  logic [BANKS-1:0][KEY_BITS-1:0]    command_key;
  logic [BANKS-1:0][WAY_BITS-1:0]    command_way;
  logic [BANKS-1:0][CODE_BITS-1:0]   command_data;
  logic [BANKS-1:0]                  result_valid;
  logic [BANKS-1:0][2:0]             result_kind;
  logic [BANKS-1:0][TAG_BITS:0]      result_tag;
  logic [BANKS-1:0]                  result_hit;
  logic [BANKS-1:0][WAY_BITS-1:0]    result_way;
  logic [BANKS-1:0][E_USED-1:1]      result_data;
  logic [BANKS-1:0][1:0]             result_ecc;

  // slice side of the bus stations
  logic [BANKS-1:0]                  cmd_valid;
  logic [BANKS-1:0][2:0]             cmd_kind;
  logic [BANKS-1:0][TAG_BITS:0]      cmd_tag;
  logic [BANKS-1:0][BUCKET_BITS-1:0] cmd_bucket;
  logic [BANKS-1:0][KEY_BITS-1:0]    cmd_key;
  logic [BANKS-1:0][WAY_BITS-1:0]    cmd_way;
  logic [BANKS-1:0][CODE_BITS-1:0]   cmd_data;
  logic [BANKS-1:0]                  res_valid;
  logic [BANKS-1:0][2:0]             res_kind;
  logic [BANKS-1:0][TAG_BITS:0]      res_tag;
  logic [BANKS-1:0]                  res_hit;
  logic [BANKS-1:0][WAY_BITS-1:0]    res_way;
  logic [BANKS-1:0][E_USED-1:1]      res_data;
  logic [BANKS-1:0][1:0]             res_ecc;

  // reset and frame
  agw_reset u_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .early_rst_n   (early_rst_n),
    .reset         (reset),
    .station_reset (station_reset)
  );

  agw_frame_counter u_frame_counter (
    .clk        (clk),
    .reset      (reset),
    .frame      (frame),
    .sweep_done (sweep_done)
  );

  // scan chains of the top are stitched after placement
  assign scan_out[TOP_CHAINS-1:0] = '0;

  // learn port and queue
  agw_learn_port u_learn_port (
    .clk          (clk),
    .early_rst_n  (early_rst_n),
    .reset        (reset),
    .scan_en      (scan_en),
    .learn_valid  (learn_valid),
    .learn_ready  (learn_ready),
    .learn_data   (learn_data[E_USED-1:0]),
    .sweep_done   (sweep_done),
    .admit        (admit),
    .record_valid (record_valid),
    .record       (record)
  );

  agw_learn_queue u_learn_queue (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .frame        (frame),
    .record_valid (record_valid),
    .record       (record),
    .admit        (admit),
    .head_valid   (learn_head_valid),
    .head_record  (learn_head_record),
    .head_bank    (learn_head_bank),
    .head_bucket  (learn_head_bucket),
    .take         (learn_take)
  );

  // request partition
  logic                   log_enable;
  logic                   log_write;
  logic [5:0]             log_address;
  logic [KEY_BITS+47:0]   log_write_data;
  logic [KEY_BITS+47:0]   log_read_data;

  agw_req u_req (
    .clk             (clk),
    .rst_n           (early_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[REQ_SCAN +: REQ_CHAINS]),
    .scan_out        (scan_out[REQ_SCAN +: REQ_CHAINS]),
    .trap_tvalid     (trap_tvalid),
    .trap_tready     (trap_tready),
    .trap_tdata      (trap_tdata),
    .trap_tuser      (trap_tuser),
    .trap_tlast      (trap_tlast),
    .reply_tvalid    (reply_tvalid),
    .reply_tready    (reply_tready),
    .reply_tdata     (reply_tdata),
    .reply_tuser     (reply_tuser),
    .reply_tlast     (reply_tlast),
    .flood_tvalid    (flood_tvalid),
    .flood_tready    (flood_tready),
    .flood_tdata     (flood_tdata),
    .flood_tuser     (flood_tuser),
    .flood_tlast     (flood_tlast),
    .lkp_valid       (lkp_valid),
    .lkp_kind        (lkp_kind),
    .lkp_tag         (lkp_tag),
    .lkp_bank        (lkp_bank),
    .lkp_bucket      (lkp_bucket),
    .lkp_key         (lkp_key),
    .lkp_hold        (lkp_hold),
    .cfg_valid       (cfg_valid),
    .cfg_kind        (cfg_kind),
    .cfg_tag         (cfg_tag),
    .cfg_bank        (cfg_bank),
    .cfg_bucket      (cfg_bucket),
    .cfg_key         (cfg_key),
    .cfg_way         (cfg_way),
    .cfg_data        (cfg_data),
    .rsp_early_valid (rsp_early_valid),
    .rsp_valid       (rsp_valid),
    .rsp_kind        (rsp_kind),
    .rsp_tag         (rsp_tag),
    .rsp_hit         (rsp_hit),
    .rsp_way         (rsp_way),
    .rsp_data        (rsp_data),
    .rsp_ecc         (rsp_ecc),
    .log_enable      (log_enable),
    .log_write       (log_write),
    .log_address     (log_address),
    .log_write_data  (log_write_data),
    .log_read_data   (log_read_data)
  );

  // the request partition's install log, beside its south edge, where the partition has no room
  logic [255:0]           log_read_word;

  agw_sram_64x256 u_log (
    .clk   (clk),
    .ce    (log_enable),
    .we    (log_write),
    .addr  (log_address),
    .wdata (256'(log_write_data)),
    .rdata (log_read_word)
  );

  assign log_read_data = log_read_word[KEY_BITS + 47:0];

  // hub
  agw_hub u_hub (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .frame           (frame),
    .lkp_valid       (lkp_valid),
    .lkp_kind        (lkp_kind),
    .lkp_tag         (lkp_tag),
    .lkp_bank        (lkp_bank),
    .lkp_bucket      (lkp_bucket),
    .lkp_key         (lkp_key),
    .lkp_hold        (lkp_hold),
    .cfg_valid       (cfg_valid),
    .cfg_kind        (cfg_kind),
    .cfg_tag         (cfg_tag),
    .cfg_bank        (cfg_bank),
    .cfg_bucket      (cfg_bucket),
    .cfg_key         (cfg_key),
    .cfg_way         (cfg_way),
    .cfg_data        (cfg_data),
    .rsp_early_valid (rsp_early_valid),
    .rsp_valid       (rsp_valid),
    .rsp_kind        (rsp_kind),
    .rsp_tag         (rsp_tag),
    .rsp_hit         (rsp_hit),
    .rsp_way         (rsp_way),
    .rsp_data        (rsp_data),
    .rsp_ecc         (rsp_ecc),
    .learn_valid     (learn_head_valid),
    .learn_record    (learn_head_record),
    .learn_bank      (learn_head_bank),
    .learn_bucket    (learn_head_bucket),
    .learn_take      (learn_take),
    .command_valid   (command_valid),
    .command_kind    (command_kind),
    .command_tag     (command_tag),
    .command_bucket  (command_bucket),
    .command_key     (command_key),
    .command_way     (command_way),
    .command_data    (command_data),
    .result_valid    (result_valid),
    .result_kind     (result_kind),
    .result_tag      (result_tag),
    .result_hit      (result_hit),
    .result_way      (result_way),
    .result_data     (result_data),
    .result_ecc      (result_ecc)
  );

  // bus stations, one each way per slice
  for (genvar i = 0; i < BANKS; i++) begin : g_station
    agw_command_station u_command_station (
      .clk        (clk),
      .reset      (station_reset[i]),
      .scan_en    (scan_en),
      .in_valid   (command_valid[i]),
      .in_kind    (command_kind[i]),
      .in_tag     (command_tag[i]),
      .in_bucket  (command_bucket[i]),
      .in_key     (command_key[i]),
      .in_way     (command_way[i]),
      .in_data    (command_data[i]),
      .out_valid  (cmd_valid[i]),
      .out_kind   (cmd_kind[i]),
      .out_tag    (cmd_tag[i]),
      .out_bucket (cmd_bucket[i]),
      .out_key    (cmd_key[i]),
      .out_way    (cmd_way[i]),
      .out_data   (cmd_data[i])
    );

    agw_result_station u_result_station (
      .clk       (clk),
      .reset     (station_reset[i]),
      .scan_en   (scan_en),
      .in_valid  (res_valid[i]),
      .in_kind   (res_kind[i]),
      .in_tag    (res_tag[i]),
      .in_hit    (res_hit[i]),
      .in_way    (res_way[i]),
      .in_data   (res_data[i]),
      .in_ecc    (res_ecc[i]),
      .out_valid (result_valid[i]),
      .out_kind  (result_kind[i]),
      .out_tag   (result_tag[i]),
      .out_hit   (result_hit[i]),
      .out_way   (result_way[i]),
      .out_data  (result_data[i]),
      .out_ecc   (result_ecc[i])
    );
  end

  // bank slices
  agw_slice u_slice0 (
    .clk        (clk),
    .rst_n      (early_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[SLICE_SCAN + 0 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out   (scan_out[SLICE_SCAN + 0 * SLICE_CHAINS +: SLICE_CHAINS]),
    .cmd_valid  (cmd_valid[0]),
    .cmd_kind   (cmd_kind[0]),
    .cmd_tag    (cmd_tag[0]),
    .cmd_bucket (cmd_bucket[0]),
    .cmd_key    (cmd_key[0]),
    .cmd_way    (cmd_way[0]),
    .cmd_data   (cmd_data[0]),
    .res_valid  (res_valid[0]),
    .res_kind   (res_kind[0]),
    .res_tag    (res_tag[0]),
    .res_hit    (res_hit[0]),
    .res_way    (res_way[0]),
    .res_data   (res_data[0]),
    .res_ecc    (res_ecc[0])
  );

  agw_slice u_slice1 (
    .clk        (clk),
    .rst_n      (early_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[SLICE_SCAN + 1 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out   (scan_out[SLICE_SCAN + 1 * SLICE_CHAINS +: SLICE_CHAINS]),
    .cmd_valid  (cmd_valid[1]),
    .cmd_kind   (cmd_kind[1]),
    .cmd_tag    (cmd_tag[1]),
    .cmd_bucket (cmd_bucket[1]),
    .cmd_key    (cmd_key[1]),
    .cmd_way    (cmd_way[1]),
    .cmd_data   (cmd_data[1]),
    .res_valid  (res_valid[1]),
    .res_kind   (res_kind[1]),
    .res_tag    (res_tag[1]),
    .res_hit    (res_hit[1]),
    .res_way    (res_way[1]),
    .res_data   (res_data[1]),
    .res_ecc    (res_ecc[1])
  );

  agw_slice u_slice2 (
    .clk        (clk),
    .rst_n      (early_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[SLICE_SCAN + 2 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out   (scan_out[SLICE_SCAN + 2 * SLICE_CHAINS +: SLICE_CHAINS]),
    .cmd_valid  (cmd_valid[2]),
    .cmd_kind   (cmd_kind[2]),
    .cmd_tag    (cmd_tag[2]),
    .cmd_bucket (cmd_bucket[2]),
    .cmd_key    (cmd_key[2]),
    .cmd_way    (cmd_way[2]),
    .cmd_data   (cmd_data[2]),
    .res_valid  (res_valid[2]),
    .res_kind   (res_kind[2]),
    .res_tag    (res_tag[2]),
    .res_hit    (res_hit[2]),
    .res_way    (res_way[2]),
    .res_data   (res_data[2]),
    .res_ecc    (res_ecc[2])
  );

  agw_slice u_slice3 (
    .clk        (clk),
    .rst_n      (early_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[SLICE_SCAN + 3 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out   (scan_out[SLICE_SCAN + 3 * SLICE_CHAINS +: SLICE_CHAINS]),
    .cmd_valid  (cmd_valid[3]),
    .cmd_kind   (cmd_kind[3]),
    .cmd_tag    (cmd_tag[3]),
    .cmd_bucket (cmd_bucket[3]),
    .cmd_key    (cmd_key[3]),
    .cmd_way    (cmd_way[3]),
    .cmd_data   (cmd_data[3]),
    .res_valid  (res_valid[3]),
    .res_kind   (res_kind[3]),
    .res_tag    (res_tag[3]),
    .res_hit    (res_hit[3]),
    .res_way    (res_way[3]),
    .res_data   (res_data[3]),
    .res_ecc    (res_ecc[3])
  );

  // nothing reaches a slice while it clears its buckets
  quiet_in_sweep: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !sweep_done |-> command_valid == '0);

endmodule
