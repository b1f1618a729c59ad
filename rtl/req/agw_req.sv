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
  input  logic                   rsp_valid,
  input  logic [2:0]             rsp_kind,
  input  logic [TAG_BITS:0]      rsp_tag,
  input  logic                   rsp_hit,
  input  logic [WAY_BITS-1:0]    rsp_way,
  input  logic [E_USED-1:1]      rsp_data,
  input  logic [1:0]             rsp_ecc,

  // install log SRAM at the top
  output logic                   log_enable,
  output logic                   log_write,
  output logic [5:0]             log_address,
  output logic [KEY_BITS+47:0]   log_write_data,
  input  logic [KEY_BITS+47:0]   log_read_data
);

  logic                   reset;

  // internal reset, a stage behind the trap ready register
  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  assign scan_out = '0;

  // ingress and parser
  logic                   first_beat;
  logic                   complete;
  logic                   bad_length;
  logic [511:0]           beat_data;
  logic [511:0]           first_data;
  logic [63:0]            first_user;
  logic                   good;
  logic                   hub_operation;
  logic                   config_packet;
  logic                   bad_header;
  logic [2:0]             op_kind;
  logic [CODE_BITS-1:0]   op_data;
  logic [1:0]             op_bank;
  logic [BUCKET_BITS-1:0] op_bucket;
  logic [WAY_BITS-1:0]    op_way;
  logic [18:0]            note;
  logic [63:0]            sideband;
  logic                   allocate;

  logic                   write_request;
  logic                   write_held;
  logic [TAG_BITS-1:0]    write_tag;
  logic [1023:0]          write_data;
  logic                   write_grant;

  logic [TAG_BITS-1:0]    alloc_tag;
  logic [TAG_BITS-1:0]    head_tag;
  logic [TAGS-1:0]        head_select;
  logic [TAG_BITS:0]      tags_used;
  logic                   release_head;
  logic [1:0]             queue_used;
  logic                   read_done;

  agw_req_ingress u_ingress (
    .clk           (clk),
    .rst_n         (rst_n),
    .reset         (reset),
    .scan_en       (scan_en),
    .trap_tvalid   (trap_tvalid),
    .trap_tready   (trap_tready),
    .trap_tdata    (trap_tdata),
    .trap_tuser    (trap_tuser),
    .trap_tlast    (trap_tlast),
    .tags_used     (tags_used),
    .queue_used    (queue_used),
    .first_beat    (first_beat),
    .complete      (complete),
    .bad_length    (bad_length),
    .beat_data     (beat_data),
    .first_data    (first_data),
    .first_user    (first_user),
    .alloc_tag     (alloc_tag),
    .write_request (write_request),
    .write_held    (write_held),
    .write_tag     (write_tag),
    .write_data    (write_data),
    .write_grant   (write_grant)
  );

  agw_req_parser u_parser (
    .clk             (clk),
    .first_beat      (first_beat),
    .complete        (complete),
    .beat_data       (beat_data),
    .first_data      (first_data),
    .first_user      (first_user),
    .good            (good),
    .hub_operation   (hub_operation),
    .config_packet   (config_packet),
    .bad_header      (bad_header),
    .op_kind         (op_kind),
    .op_data         (op_data),
    .op_bank         (op_bank),
    .op_bucket       (op_bucket),
    .op_way          (op_way),
    .note            (note),
    .sideband        (sideband)
  );

  assign allocate = complete && good;

  agw_req_tags u_tags (
    .clk          (clk),
    .reset        (reset),
    .allocate     (allocate),
    .release_head (release_head),
    .alloc_tag    (alloc_tag),
    .head_tag     (head_tag),
    .head_select  (head_select),
    .used         (tags_used)
  );

  // sideband file, with the note of each request
  logic [TAGS-1:0]        file_select;
  logic [63:0]            file_sideband;
  logic [18:0]            file_note;

  agw_req_tag_file #(
    .WIDTH (64 + 19)
  ) u_sideband_file (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .write      (allocate),
    .write_tag  (alloc_tag),
    .write_data ({sideband, note}),
    .read_select (file_select),
    .read_data   ({file_sideband, file_note}),
    .stored      ()
  );

  // operations to the hub
  logic                   second_request;
  logic [TAG_BITS-1:0]    second_tag;
  logic [KEY_BITS-1:0]    second_key;
  logic                   second_taken;
  logic                   second_result;
  logic [SIGN_BITS-1:0]   lkp_sign;

  agw_req_issue u_issue (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .push        (complete && hub_operation),
    .push_kind   (op_kind),
    .push_tag    (alloc_tag),
    .push_data   (op_data),
    .push_bank   (op_bank),
    .push_bucket (op_bucket),
    .push_way    (op_way),
    .queue_used  (queue_used),
    .read_done   (read_done),
    .second_request (second_request),
    .second_tag  (second_tag),
    .second_key  (second_key),
    .second_taken (second_taken),
    .lkp_valid   (lkp_valid),
    .lkp_kind    (lkp_kind),
    .lkp_tag     (lkp_tag),
    .lkp_bank    (lkp_bank),
    .lkp_bucket  (lkp_bucket),
    .lkp_key     (lkp_key),
    .lkp_sign    (lkp_sign),
    .lkp_hold    (lkp_hold),
    .cfg_valid   (cfg_valid),
    .cfg_kind    (cfg_kind),
    .cfg_tag     (cfg_tag),
    .cfg_bank    (cfg_bank),
    .cfg_bucket  (cfg_bucket),
    .cfg_key     (cfg_key),
    .cfg_way     (cfg_way),
    .cfg_data    (cfg_data)
  );

  // results
  logic                   fetch_valid;
  logic                   result_valid;
  logic [2:0]             result_kind;
  logic [TAG_BITS:0]      result_tag;
  logic                   result_hit;
  logic [WAY_BITS-1:0]    result_way;
  logic [E_USED-1:1]      result_data;
  logic [1:0]             result_ecc;

  agw_req_result u_result (
    .clk             (clk),
    .reset           (reset),
    .rsp_early_valid (rsp_early_valid),
    .rsp_valid       (rsp_valid),
    .rsp_kind        (rsp_kind),
    .rsp_tag         (rsp_tag),
    .rsp_hit         (rsp_hit),
    .rsp_way         (rsp_way),
    .rsp_data        (rsp_data),
    .rsp_ecc         (rsp_ecc),
    .fetch_valid     (fetch_valid),
    .result_valid    (result_valid),
    .result_kind     (result_kind),
    .result_tag      (result_tag),
    .result_hit      (result_hit),
    .result_way      (result_way),
    .result_data     (result_data),
    .result_ecc      (result_ecc)
  );

  // header buffer
  logic                   head_ready;
  logic                   header_ok;
  logic [1023:0]          header;

  agw_req_header u_header (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .write_request (write_request),
    .write_held    (write_held),
    .write_tag     (write_tag),
    .write_data    (write_data),
    .write_grant   (write_grant),
    .head_tag      (head_tag),
    .tags_used     (tags_used),
    .head_ready    (head_ready),
    .release_head  (release_head),
    .header_ok     (header_ok),
    .header        (header)
  );

  // pending-resolve queue and deferred replies
  logic                   landed_miss;
  logic                   landed_answered;
  logic [47:0]            landed_entry_mac;
  logic                   landed_ns;
  logic [49:0]            landed_sideband;
  logic [47:0]            landed_mac;
  logic [127:0]           landed_ip;
  logic [31:0]            landed_arp_target;
  logic [127:0]           landed_ns_target;
  logic [15:0]            landed_partial;
  logic                   deferred_full;
  logic                   deferred_push;
  logic                   deferred_check;
  logic [49:0]            push_sideband;
  logic                   push_ns;
  logic [47:0]            push_mac;
  logic [127:0]           push_ip;
  logic [127:0]           push_target;
  logic [15:0]            push_partial;
  logic [47:0]            push_entry_mac;
  logic                   evicted;
  logic                   dropped;
  logic                   prq_busy;
  logic                   install;
  logic [SIGN_BITS-1:0]   install_sign;

  agw_req_prq u_prq (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .result_valid       (result_valid),
    .result_kind        (result_kind),
    .result_hit         (result_hit),
    .result_data        (result_data[E_MAC+47:KEY_LSB]),
    .landed_miss        (landed_miss),
    .landed_answered    (landed_answered),
    .landed_entry_mac   (landed_entry_mac),
    .landed_ns          (landed_ns),
    .landed_sideband    (landed_sideband),
    .landed_mac         (landed_mac),
    .landed_ip          (landed_ip),
    .landed_arp_target  (landed_arp_target),
    .landed_ns_target   (landed_ns_target),
    .landed_partial     (landed_partial),
    .deferred_full      (deferred_full),
    .deferred_push      (deferred_push),
    .deferred_check     (deferred_check),
    .deferred_sideband  (push_sideband),
    .deferred_ns        (push_ns),
    .deferred_mac       (push_mac),
    .deferred_ip        (push_ip),
    .deferred_target    (push_target),
    .deferred_partial   (push_partial),
    .deferred_entry_mac (push_entry_mac),
    .install            (install),
    .install_sign       (install_sign),
    .evicted            (evicted),
    .dropped            (dropped),
    .busy               (prq_busy)
  );

  logic                   deferred_pop;
  logic                   deferred_ready;
  logic [49:0]            deferred_sideband;
  logic                   deferred_ns;
  logic [47:0]            deferred_mac;
  logic [127:0]           deferred_ip;
  logic [127:0]           deferred_target;
  logic [15:0]            deferred_partial;
  logic [47:0]            deferred_entry_mac;

  agw_req_deferred u_deferred (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .push           (deferred_push),
    .push_hint      (deferred_check),
    .push_sideband  (push_sideband),
    .push_ns        (push_ns),
    .push_mac       (push_mac),
    .push_ip        (push_ip),
    .push_target    (push_target),
    .push_partial   (push_partial),
    .push_entry_mac (push_entry_mac),
    .full           (deferred_full),
    .pop            (deferred_pop),
    .ready          (deferred_ready),
    .head_sideband  (deferred_sideband),
    .head_ns        (deferred_ns),
    .head_mac       (deferred_mac),
    .head_ip        (deferred_ip),
    .head_target    (deferred_target),
    .head_partial   (deferred_partial),
    .head_entry_mac (deferred_entry_mac)
  );

  // install flags of the requests still in the ring
  logic                          watch_flag;
  logic                          watch_double;
  logic                          watch_stale;
  logic [KEY_BITS-1:0]           record_key;
  logic [47:0]                   record_mac;
  logic                          record_new;
  logic [47:0]                   record_mac_held;
  logic                          head_load;
  logic [SIGN_BITS-1:0]          result_sign;
  logic [TAGS-1:0][SIGN_BITS:0]  result_store;
  logic [TAGS-1:0]               result_done;

  agw_req_watch u_watch (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .sent         (lkp_valid && lkp_kind == OP_LOOKUP),
    .sent_tag     (lkp_tag),
    .sent_sign    (lkp_sign),
    .result_valid (result_valid),
    .result_kind  (result_kind),
    .result_tag   (result_tag),
    .result_sign  (result_sign),
    .result_store (result_store),
    .result_done  (result_done),
    .install      (install),
    .install_sign (install_sign),
    .install_key  (result_data[KEY_LSB +: KEY_BITS]),
    .install_mac  (result_data[E_MAC +: 48]),
    .read_select  (file_select),
    .read_tag     (head_tag),
    .head_load    (head_load),
    .head_flag    (watch_flag),
    .head_double  (watch_double),
    .head_stale   (watch_stale),
    .record_key   (record_key),
    .record_mac   (record_mac),
    .record_new   (record_new),
    .record_mac_held (record_mac_held),
    .log_enable   (log_enable),
    .log_write    (log_write),
    .log_address  (log_address),
    .log_write_data (log_write_data),
    .log_read_data  (log_read_data)
  );

  // egress
  logic [3:0]             counter_index;
  logic [31:0]            counter_value;
  logic                   arp_reply;
  logic                   advert_reply;
  logic                   flooded;

  agw_req_egress u_egress (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .head_tag           (head_tag),
    .head_select        (head_select),
    .tags_used          (tags_used),
    .release_head       (release_head),
    .file_select        (file_select),
    .file_sideband      (file_sideband),
    .file_note          (file_note),
    .fetch_valid        (fetch_valid),
    .result_valid       (result_valid),
    .result_kind        (result_kind),
    .result_tag         (result_tag),
    .result_hit         (result_hit),
    .result_way         (result_way),
    .result_data        (result_data),
    .result_ecc         (result_ecc),
    .result_sign        (result_sign),
    .header_ok          (header_ok),
    .header             (header),
    .head_ready         (head_ready),
    .landed_miss        (landed_miss),
    .landed_answered    (landed_answered),
    .landed_entry_mac   (landed_entry_mac),
    .landed_ns          (landed_ns),
    .landed_sideband    (landed_sideband),
    .landed_mac         (landed_mac),
    .landed_ip          (landed_ip),
    .landed_arp_target  (landed_arp_target),
    .landed_ns_target   (landed_ns_target),
    .landed_partial     (landed_partial),
    .watch_flag         (watch_flag),
    .watch_double       (watch_double),
    .watch_stale        (watch_stale),
    .record_key         (record_key),
    .record_new         (record_new),
    .record_mac_held    (record_mac_held),
    .head_load          (head_load),
    .result_store       (result_store),
    .result_done        (result_done),
    .second_request     (second_request),
    .second_tag         (second_tag),
    .second_key         (second_key),
    .second_taken       (second_taken),
    .second_result      (second_result),
    .deferred_ready     (deferred_ready),
    .deferred_sideband  (deferred_sideband),
    .deferred_ns        (deferred_ns),
    .deferred_mac       (deferred_mac),
    .deferred_ip        (deferred_ip),
    .deferred_target    (deferred_target),
    .deferred_partial   (deferred_partial),
    .deferred_entry_mac (deferred_entry_mac),
    .deferred_pop       (deferred_pop),
    .prq_busy           (prq_busy),
    .counter_index      (counter_index),
    .counter_value      (counter_value),
    .arp_reply          (arp_reply),
    .advert_reply       (advert_reply),
    .flooded            (flooded),
    .read_done          (read_done),
    .reply_tvalid       (reply_tvalid),
    .reply_tready       (reply_tready),
    .reply_tdata        (reply_tdata),
    .reply_tuser        (reply_tuser),
    .reply_tlast        (reply_tlast),
    .flood_tvalid       (flood_tvalid),
    .flood_tready       (flood_tready),
    .flood_tdata        (flood_tdata),
    .flood_tuser        (flood_tuser),
    .flood_tlast        (flood_tlast)
  );

  // counters, in the order of their indexes
  logic [15:0]            increment;

  assign increment = {
    result_valid && !result_tag[TAG_BITS],
    result_valid && result_kind == OP_DELETE && result_hit,
    result_valid && !second_result && result_ecc[1],
    result_valid && !second_result && result_ecc[0],
    result_valid && result_kind == OP_WRITE && !result_hit,
    result_valid && result_kind == OP_WRITE && result_hit,
    config_packet,
    dropped,
    deferred_push,
    evicted,
    flooded,
    advert_reply,
    arp_reply,
    bad_header,
    bad_length,
    complete
  };

  agw_req_counters u_counters (
    .clk        (clk),
    .reset      (reset),
    .increment  (increment),
    .read_index (counter_index),
    .read_value (counter_value)
  );

endmodule
