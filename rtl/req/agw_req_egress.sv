module agw_req_egress
  import agw_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // ring of tags in use
  input  logic [TAG_BITS-1:0]   head_tag,
  input  logic [TAGS-1:0]       head_select,
  input  logic [TAG_BITS:0]     tags_used,
  output logic                  release_head,

  // sideband file
  output logic [TAGS-1:0]       file_select,
  input  logic [63:0]           file_sideband,
  input  logic [18:0]           file_note,

  // results
  input  logic                  fetch_valid,
  input  logic                  result_valid,
  input  logic [2:0]            result_kind,
  input  logic [TAG_BITS:0]     result_tag,
  input  logic                  result_hit,
  input  logic [WAY_BITS-1:0]   result_way,
  input  logic [E_USED-1:1]     result_data,
  input  logic [1:0]            result_ecc,
  input  logic [SIGN_BITS-1:0]  result_sign,

  // header buffer
  input  logic                  header_ok,
  input  logic [1023:0]         header,
  output logic                  head_ready,

  // The request that left in the last cycle, for the prq: a miss, with the fields of its
  // header and tag files, which stay in their registers for that cycle.
  output logic                  landed_miss,
  output logic                  landed_answered,
  output logic [47:0]           landed_entry_mac,
  output logic                  landed_ns,
  output logic [49:0]           landed_sideband,
  output logic [47:0]           landed_mac,
  output logic [127:0]          landed_ip,
  output logic [31:0]           landed_arp_target,
  output logic [127:0]          landed_ns_target,
  output logic [15:0]           landed_partial,

  // A head request that missed and is flagged by an install of a key with its
  // signature is answered from the install log, or looks its key up again before it
  // leaves where the log cannot tell.
  input  logic                  watch_flag,
  input  logic                  watch_double,
  input  logic                  watch_stale,
  input  logic [KEY_BITS-1:0]   record_key,
  input  logic                  record_new,
  input  logic [47:0]           record_mac_held,
  output logic                  head_load,
  output logic [TAGS-1:0][SIGN_BITS:0] result_store,
  output logic [TAGS-1:0]       result_done,
  output logic                  second_request,
  output logic [TAG_BITS-1:0]   second_tag,
  output logic [KEY_BITS-1:0]   second_key,
  input  logic                  second_taken,
  output logic                  second_result,

  // deferred replies
  input  logic                  deferred_ready,
  input  logic [49:0]           deferred_sideband,
  input  logic                  deferred_ns,
  input  logic [47:0]           deferred_mac,
  input  logic [127:0]          deferred_ip,
  input  logic [127:0]          deferred_target,
  input  logic [15:0]           deferred_partial,
  input  logic [47:0]           deferred_entry_mac,
  output logic                  deferred_pop,

  // counters
  input  logic                  prq_busy,
  output logic [3:0]            counter_index,
  input  logic [31:0]           counter_value,
  output logic                  arp_reply,
  output logic                  advert_reply,
  output logic                  flooded,
  output logic                  read_done,

  output logic                  reply_tvalid,
  input  logic                  reply_tready,
  output logic [511:0]          reply_tdata,
  output logic [63:0]           reply_tuser,
  output logic                  reply_tlast,

  output logic                  flood_tvalid,
  input  logic                  flood_tready,
  output logic [511:0]          flood_tdata,
  output logic [63:0]           flood_tuser,
  output logic                  flood_tlast
);

  localparam logic [1:0] TYPE_ARP = 2'd0;
  localparam logic [1:0] TYPE_CONFIG = 2'd2;
  localparam logic [1:0] TYPE_LOCAL = 2'd3;

  function automatic logic [127:0] field(input logic [1023:0] bytes, input int first, input int count);
    logic [127:0] value;
    value = '0;
    for (int k = 0; k < count; k++) begin
      value[8 * (count - 1 - k) +: 8] = bytes[8 * (first + k) +: 8];
    end
    return value;
  endfunction

  // Result as kept per tag: the mac of a lookup hit, the key signature of a lookup miss,
  // the ecc and way of a configuration operation.
  logic [47:0]          result_word;
  logic [47:0]          stored_word;
  logic [TAGS-1:0][48:0] result_entries;
  logic                 result_file_write;
  logic [48:0]          file_result;
  logic                 file_result_bypass;
  logic [TAGS-1:0]      done;

  assign result_word = result_kind == OP_LOOKUP ? result_data[E_MAC +: 48] : {43'd0, result_ecc, result_way};
  assign stored_word = result_kind == OP_LOOKUP && !result_hit ? 48'(result_sign) : result_word;
  assign result_file_write = result_valid && result_tag[TAG_BITS];

  agw_req_tag_file #(
    .WIDTH (49)
  ) u_result_file (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .write      (result_file_write),
    .write_tag  (result_tag[TAG_BITS-1:0]),
    .write_data ({result_hit, stored_word}),
    .read_select (file_select),
    .read_data   (file_result),
    .stored      (result_entries)
  );

  for (genvar i = 0; i < TAGS; i++) begin : g_store
    assign result_store[i] = {result_entries[i][48], result_entries[i][SIGN_BITS-1:0]};
  end

  assign result_done = done;

  // tag files are read for the head
  logic [TAG_BITS-1:0]  file_tag;
  logic                 info_head;
  logic [63:0]          info_sideband;
  logic [18:0]          info_note;
  logic                 info_done;
  logic                 info_hit;
  logic [47:0]          info_word;

  assign file_tag = head_tag;
  assign file_select = head_select;
  assign file_result_bypass = result_valid && result_tag == {1'b1, file_tag};

  // the registers hold the head item unless it left in the cycle that read them
  always_ff @(posedge clk) begin
    if (reset)
      info_head <= 1'b0;
    else
      info_head <= !release_head && tags_used != '0;
  end

  always_ff @(posedge clk) begin
    info_sideband <= file_sideband;
    info_note <= file_note;
    info_done <= |(done & file_select) || file_result_bypass;
    {info_hit, info_word} <= file_result_bypass ? {result_hit, stored_word} : file_result;
  end

  // item at the head of the ring
  logic                 item_info;
  logic                 result_head;
  logic                 hit;
  logic [47:0]          word;
  logic                 result_ok;
  logic [1:0]           item_type;
  logic                 item_acd;
  logic [15:0]          item_word;
  logic                 request;
  logic [7:0]           opcode;
  logic                 counter_read;
  logic                 to_flood;
  logic                 ready;
  logic                 missed;
  logic                 flagged;
  logic                 second_needed;
  logic                 checking;
  logic                 second_sent;
  logic                 answered;
  logic [KEY_BITS-1:0]  head_key;
  logic                 record_match;
  logic                 record_answer;
  logic                 match_held;
  logic                 head_held;
  logic                 double_known;
  logic                 double_wait;

  assign item_info = info_head;
  assign result_head = result_valid && result_tag == {1'b1, head_tag};
  assign hit = result_head ? result_hit : info_hit;
  assign word = result_head ? result_word : info_word;
  assign result_ok = result_head || info_done;
  assign {item_type, item_acd, item_word} = info_note;
  assign request = !item_type[1];
  assign opcode = item_word[15:8];
  assign counter_read = opcode == 8'd4;
  assign to_flood = request && (!hit || item_acd || answered);

  // A counter read waits for the prq pipeline, so that it counts the evictions and
  // deferred replies of the packets ahead of it.
  assign ready = item_info && (item_type == TYPE_LOCAL ? !counter_read || !prq_busy : result_ok && (!request || header_ok))
              && !second_needed && !checking && !double_wait;

  // A flagged miss is answered by the logged install that flagged it last if that install
  // has its key. It looks its key up again only if the log entry was overwritten, or if
  // an earlier install that flagged it may have had its key. The compare feeds only the
  // landing registers; a head flagged twice waits a cycle for the registered compare,
  // which counts only once the head's header is in its register.
  assign missed = item_info && request && !item_acd && result_ok && !hit && header_ok;
  assign flagged = watch_flag && !result_head;
  assign head_key = landed_ns ? {landed_ns_target, info_sideband[49:34], 1'b1}
                              : {96'd0, landed_arp_target, info_sideband[49:34], 1'b0};
  assign record_match = record_key == head_key;
  assign record_answer = missed && flagged && !watch_stale && !checking && record_match;
  assign double_known = head_held && !record_new;
  assign double_wait = missed && flagged && watch_double && !watch_stale && !checking && !double_known;
  assign second_needed = missed && flagged && !checking && (watch_stale || (watch_double && double_known && !match_held));
  assign second_request = checking && !second_sent;
  assign second_tag = head_tag;
  assign second_key = head_key;
  assign second_result = second_sent && result_head;
  assign head_load = !info_head && tags_used != '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      match_held <= 1'b0;
      head_held <= 1'b0;
    end
    else begin
      match_held <= record_match;
      head_held <= item_info && !release_head && header_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || release_head) begin
      checking <= 1'b0;
      second_sent <= 1'b0;
      answered <= 1'b0;
    end
    else begin
      if (second_needed)
        checking <= 1'b1;
      if (second_request && second_taken)
        second_sent <= 1'b1;
      if (second_result) begin
        checking <= 1'b0;
        second_sent <= 1'b0;
        answered <= result_hit;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < TAGS; i++) begin
      if (reset)
        done[i] <= 1'b0;
      else if (release_head && head_tag == TAG_BITS'(i))
        done[i] <= 1'b0;
      else if (result_valid && result_tag == {1'b1, TAG_BITS'(i)})
        done[i] <= 1'b1;
    end
  end

  // header fields of the head request, also the descriptor of an immediate reply
  logic [127:0]         landed_target;

  assign landed_ns = item_type[0];
  assign landed_sideband = info_sideband[49:0];
  assign landed_partial = item_word;
  assign landed_mac = landed_ns ? 48'(field(header, 6, 6)) : 48'(field(header, 22, 6));
  assign landed_ip = landed_ns ? field(header, 22, 16) : field(header, 28, 4);
  assign landed_arp_target = 32'(field(header, 38, 4));
  assign landed_ns_target = field(header, 62, 16);
  assign landed_target = landed_ns ? landed_ns_target : 128'(landed_arp_target);

  // output stages and the second beat waiting to follow its first
  logic                 reply_skid;
  logic                 reply_has_first;
  logic                 reply_has_second;
  logic                 flood_skid;
  logic                 flood_has_first;
  logic                 flood_has_second;
  logic                 pend_valid;
  logic                 pend_flood;
  logic [511:0]         pend_data;
  logic [63:0]          pend_user;
  logic                 pend_clock;
  logic                 deferred_busy;

  logic                 push_item;
  logic                 pend_push;
  logic                 block_deferred;
  logic                 head_floods;
  logic                 deferred_start;
  logic                 deferred_second;
  logic                 build_deferred;

  // An item goes when its second beat can wait and the other stream holds no first
  // beat of an earlier item; a second beat waits for the earlier second beats, so
  // first and last beats both leave in request order.
  assign push_item = ready && !pend_valid && (to_flood ? !flood_skid && !reply_has_first : !reply_skid && !deferred_busy && !flood_has_first);
  assign pend_push = pend_valid && (pend_flood ? !flood_skid && !reply_has_second : !reply_skid && !flood_has_second);

  // the next header is read while the head could leave
  assign head_ready = item_info && (result_ok || item_type == TYPE_LOCAL) && !pend_valid && !checking;

  // A deferred reply takes the reply stream only while no immediate reply can need it
  // in the next two cycles: no head item that goes there, and no announced result unless
  // the head is a request known to go to the flood stream, since the item behind it
  // leaves two cycles after it at the earliest.
  assign block_deferred = tags_used != '0 && (!item_info || item_type[1] || (result_ok && !to_flood));
  assign head_floods = item_info && request && result_ok && to_flood;
  assign deferred_start = deferred_ready && !deferred_busy && !reply_skid && !(pend_valid && !pend_flood)
                       && (!fetch_valid || head_floods) && !block_deferred;
  assign deferred_second = deferred_busy && !reply_skid;
  assign deferred_pop = deferred_second;
  assign build_deferred = deferred_busy || !(item_info && request && result_ok && !to_flood);

  always_ff @(posedge clk) begin
    if (reset) begin
      pend_valid <= 1'b0;
      pend_flood <= 1'b0;
      deferred_busy <= 1'b0;
    end
    else begin
      if (push_item) begin
        pend_valid <= 1'b1;
        pend_flood <= to_flood;
      end
      else if (pend_push) begin
        pend_valid <= 1'b0;
      end
      if (deferred_start)
        deferred_busy <= 1'b1;
      else if (deferred_second)
        deferred_busy <= 1'b0;
    end
  end

  // builders
  logic [E_USED-1:1]    read_head;
  logic [E_USED-1:1]    config_entry;
  logic [7:0]           config_status;
  logic [WAY_BITS-1:0]  config_way;
  logic                 config_entry_present;
  logic                 config_counter_present;
  logic                 read_pop;
  logic [511:0]         reply_first;
  logic [511:0]         reply_second;
  logic [63:0]          reply_user;
  logic [511:0]         config_first;
  logic [63:0]          config_user;
  logic [511:0]         flood_first;
  logic [511:0]         flood_second;
  logic [63:0]          flood_user;

  assign read_pop = push_item && item_type == TYPE_CONFIG && opcode == 8'd3;
  assign read_done = read_pop;

  agw_req_read_buffer u_read_buffer (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .push       (result_valid && result_tag[TAG_BITS] && result_kind == OP_READ),
    .push_entry (result_data[E_USED-1:1]),
    .pop        (read_pop),
    .head       (read_head)
  );

  // status: done, corrected, uncorrectable, dropped as full of static entries, unknown opcode
  always_comb begin
    if (item_type == TYPE_LOCAL)
      config_status = {3'd0, !counter_read && opcode != 8'd5, 3'd0, counter_read};
    else
      config_status = {4'd0, opcode == 8'd1 && !hit, word[WAY_BITS + 1], word[WAY_BITS], hit};
  end

  assign config_way = item_type == TYPE_CONFIG ? word[WAY_BITS-1:0] : '0;
  assign config_entry_present = item_type == TYPE_CONFIG && opcode == 8'd3 && hit;
  assign config_entry = result_head ? result_data[E_USED-1:1] : read_head;
  assign config_counter_present = item_type == TYPE_LOCAL && counter_read;
  assign counter_index = info_sideband[54:51];

  agw_req_reply u_reply (
    .build_deferred         (build_deferred),
    .item_sideband          (landed_sideband),
    .item_ns                (landed_ns),
    .item_mac               (landed_mac),
    .item_ip                (landed_ip),
    .item_target            (landed_target),
    .item_partial           (landed_partial),
    .item_entry_mac         (word),
    .deferred_sideband      (deferred_sideband),
    .deferred_ns            (deferred_ns),
    .deferred_mac           (deferred_mac),
    .deferred_ip            (deferred_ip),
    .deferred_target        (deferred_target),
    .deferred_partial       (deferred_partial),
    .deferred_entry_mac     (deferred_entry_mac),
    .config_sideband        (info_sideband[50:0]),
    .config_opcode          (opcode),
    .config_sequence        (item_word[7:0]),
    .config_status          (config_status),
    .config_way             (config_way),
    .config_entry_present   (config_entry_present),
    .config_entry           (config_entry),
    .config_counter_present (config_counter_present),
    .config_counter         (counter_value),
    .reply_first            (reply_first),
    .reply_second           (reply_second),
    .reply_user             (reply_user),
    .config_first           (config_first),
    .config_user            (config_user)
  );

  agw_req_flood u_flood (
    .header       (header),
    .sideband     (info_sideband),
    .flood_first  (flood_first),
    .flood_second (flood_second),
    .flood_user   (flood_user)
  );

  // second beat of the item, sent once the first has gone ahead
  agw_clock_gate u_pend_gate (
    .clk       (clk),
    .enable    (!pend_valid && item_info),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (pend_clock)
  );

  always_ff @(posedge pend_clock) begin
    if (to_flood) begin
      pend_data <= flood_second;
      pend_user <= flood_user;
    end
    else if (item_type[1]) begin
      pend_data <= '0;
      pend_user <= config_user;
    end
    else begin
      pend_data <= reply_second;
      pend_user <= reply_user;
    end
  end

  // reply stream: second beat of an item, first beat of an item, deferred reply
  logic                 reply_push;
  logic [511:0]         reply_push_data;
  logic [63:0]          reply_push_user;
  logic                 reply_pend;
  logic                 reply_item;

  assign reply_pend = pend_push && !pend_flood;
  assign reply_item = push_item && !to_flood;
  assign reply_push = reply_pend || reply_item || deferred_start || deferred_second;

  always_comb begin
    if (reply_pend) begin
      reply_push_data = pend_data;
      reply_push_user = pend_user;
    end
    else if (reply_item && item_type[1]) begin
      reply_push_data = config_first;
      reply_push_user = config_user;
    end
    else if (deferred_second) begin
      reply_push_data = reply_second;
      reply_push_user = reply_user;
    end
    else begin
      reply_push_data = reply_first;
      reply_push_user = reply_user;
    end
  end

  agw_req_stage u_reply_stage (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .push        (reply_push),
    .push_hint   (pend_valid || item_info || deferred_ready),
    .push_data   (reply_push_data),
    .push_user   (reply_push_user),
    .push_last   (reply_pend || deferred_second),
    .push_first  (reply_item),
    .push_second (reply_pend),
    .skid_valid  (reply_skid),
    .has_first   (reply_has_first),
    .has_second  (reply_has_second),
    .tvalid      (reply_tvalid),
    .tready      (reply_tready),
    .tdata       (reply_tdata),
    .tuser       (reply_tuser),
    .tlast       (reply_tlast)
  );

  // flood stream
  logic                 flood_pend;
  logic                 flood_item;

  assign flood_pend = pend_push && pend_flood;
  assign flood_item = push_item && to_flood;

  agw_req_stage u_flood_stage (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .push        (flood_pend || flood_item),
    .push_hint   (pend_valid || item_info),
    .push_data   (flood_pend ? pend_data : flood_first),
    .push_user   (flood_pend ? pend_user : flood_user),
    .push_last   (flood_pend),
    .push_first  (flood_item),
    .push_second (flood_pend),
    .skid_valid  (flood_skid),
    .has_first   (flood_has_first),
    .has_second  (flood_has_second),
    .tvalid      (flood_tvalid),
    .tready      (flood_tready),
    .tdata       (flood_tdata),
    .tuser       (flood_tuser),
    .tlast       (flood_tlast)
  );

  // ring, prq and counters
  assign release_head = push_item;

  logic                 landed_record;

  always_ff @(posedge clk) begin
    if (reset) begin
      landed_miss <= 1'b0;
      landed_answered <= 1'b0;
      landed_record <= 1'b0;
    end
    else begin
      landed_miss <= push_item && to_flood && !item_acd && !answered && !record_answer;
      landed_answered <= push_item && (answered || record_answer);
      landed_record <= push_item && !answered && record_answer;
    end
  end

  // the head's result registers still hold the request that left in the last cycle
  assign landed_entry_mac = landed_record ? record_mac_held : info_word;

  assign arp_reply = push_item && request && !to_flood && item_type == TYPE_ARP;
  assign advert_reply = push_item && request && !to_flood && item_type[0];
  assign flooded = push_item && to_flood;

  one_reply_source: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    $onehot0({reply_pend, reply_item, deferred_start, deferred_second}));

  deferred_never_splits_a_reply: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(deferred_busy && pend_valid && !pend_flood));

  answered_only_after_miss: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    answered |-> request && !item_acd && hit);

  flagged_twice_leaves_on_known_compare: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    (push_item && missed && flagged && watch_double && !watch_stale && !checking) |-> double_known && match_held == record_match);

  request_leaves_with_header: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    (push_item && request) |-> header_ok);

endmodule
