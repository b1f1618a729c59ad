module agw_req_watch
  import agw_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_en,

  // key signature of each lookup as it is sent
  input  logic                           sent,
  input  logic [TAG_BITS-1:0]            sent_tag,
  input  logic [SIGN_BITS-1:0]           sent_sign,

  // results, and the signature of a lookup result for the result file
  input  logic                           result_valid,
  input  logic [2:0]                     result_kind,
  input  logic [TAG_BITS:0]              result_tag,
  output logic [SIGN_BITS-1:0]           result_sign,

  // hit and signature of each tag's last result, and the tags whose request has its
  // result and has not left
  input  logic [TAGS-1:0][SIGN_BITS:0]   result_store,
  input  logic [TAGS-1:0]                result_done,

  // install notifications as they arrive, with the installed key and MAC
  input  logic                           install,
  input  logic [SIGN_BITS-1:0]           install_sign,
  input  logic [KEY_BITS-1:0]            install_key,
  input  logic [47:0]                    install_mac,

  // The head's flag, read like the other tag files, and the logged install that
  // flagged it last. The log is read in the cycle that loads a new head.
  input  logic [TAGS-1:0]                read_select,
  input  logic [TAG_BITS-1:0]            read_tag,
  input  logic                           head_load,
  output logic                           head_flag,
  output logic                           head_double,
  output logic                           head_stale,
  output logic [KEY_BITS-1:0]            record_key,
  output logic [47:0]                    record_mac,
  output logic                           record_new,
  output logic [47:0]                    record_mac_held,

  // install log, a 64x256 SRAM at the top beside the partition's south edge
  output logic                           log_enable,
  output logic                           log_write,
  output logic [5:0]                     log_address,
  output logic [KEY_BITS+47:0]           log_write_data,
  input  logic [KEY_BITS+47:0]           log_read_data
);

  // Lookups come back in the order they were sent, since the hub grants in queue order
  // and every slice is as far from it. At most ten are on their way: two held in the hub
  // queue, two more crossing the hold, and six granted at one in two cycles.
  localparam int DEPTH = 12;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][TAG_BITS-1:0]  fifo_tag;
  logic [DEPTH-1:0][SIGN_BITS-1:0] fifo_sign;
  logic [COUNT_BITS-1:0]           count;
  logic                            returned;
  logic [COUNT_BITS-1:0]           slot;

  assign returned = result_valid && result_tag[TAG_BITS] && result_kind == OP_LOOKUP;
  assign slot = count - COUNT_BITS'(returned);
  assign result_sign = fifo_sign[0];

  always_ff @(posedge clk) begin
    if (reset)
      count <= '0;
    else
      count <= count + COUNT_BITS'(sent) - COUNT_BITS'(returned);
  end

  // shifting towards entry 0
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic shift;
    logic load;
    logic entry_clock;

    if (i + 1 < DEPTH) begin : g_shift
      assign shift = returned && count > COUNT_BITS'(i + 1);
    end
    else begin : g_last
      assign shift = 1'b0;
    end

    assign load = shift || (sent && slot == COUNT_BITS'(i));

    agw_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    if (i + 1 < DEPTH) begin : g_next
      always_ff @(posedge entry_clock) begin
        fifo_tag[i] <= shift ? fifo_tag[i + 1] : sent_tag;
        fifo_sign[i] <= shift ? fifo_sign[i + 1] : sent_sign;
      end
    end
    else begin : g_tail
      always_ff @(posedge entry_clock) begin
        fifo_tag[i] <= sent_tag;
        fifo_sign[i] <= sent_sign;
      end
    end
  end

  // installs, registered here beside the compares
  logic                  install_late;
  logic [SIGN_BITS-1:0]  late_sign;
  logic [KEY_BITS-1:0]   late_key;
  logic [47:0]           late_mac;
  logic                  late_clock;

  always_ff @(posedge clk) begin
    if (reset)
      install_late <= 1'b0;
    else
      install_late <= install;
  end

  agw_clock_gate u_late_gate (
    .clk       (clk),
    .enable    (install),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (late_clock)
  );

  always_ff @(posedge late_clock) begin
    late_sign <= install_sign;
    late_key <= install_key;
    late_mac <= install_mac;
  end

  // flags, each with the log place of the last install that set it
  logic [TAGS-1:0]       sets;
  logic                  flagging;
  logic [5:0]            log_next;
  logic [5:0]            log_last;
  logic                  last_flagging;
  logic [TAGS-1:0]       flags;
  logic [TAGS-1:0]       flags_next;
  logic [TAGS-1:0]       double;
  logic [TAGS-1:0]       double_next;
  logic [TAGS-1:0]       stale;
  logic [TAGS-1:0]       stale_next;
  logic [TAGS-1:0][5:0]  places;
  logic [TAGS-1:0][5:0]  places_next;
  logic                  flag_read;
  logic                  double_read;
  logic                  stale_read;
  logic [5:0]            place_read;
  logic [5:0]            place_address;

  for (genvar i = 0; i < TAGS; i++) begin : g_flag
    logic clear;
    logic place_clock;

    // A result clears the flag after an install that reached the partition ahead of it,
    // since that install executed ahead of the lookup in its bank.
    assign sets[i] = install_late && result_done[i] && !result_store[i][SIGN_BITS] && result_store[i][SIGN_BITS-1:0] == late_sign;
    assign clear = result_valid && result_tag == {1'b1, TAG_BITS'(i)};
    assign flags_next[i] = !clear && (flags[i] || sets[i]);
    assign double_next[i] = !clear && (double[i] || (sets[i] && flags[i]));

    // only an install that flags a request takes a log entry, the oldest
    assign stale_next[i] = !clear && !sets[i] && (stale[i] || (flagging && flags[i] && places[i] == log_next));
    assign places_next[i] = sets[i] ? log_next : places[i];

    agw_clock_gate u_place_gate (
      .clk       (clk),
      .enable    (sets[i]),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (place_clock)
    );

    always_ff @(posedge place_clock) begin
      places[i] <= log_next;
    end
  end

  assign flagging = |sets;

  always_ff @(posedge clk) begin
    if (reset) begin
      flags <= '0;
      double <= '0;
      stale <= '0;
      log_next <= '0;
      log_last <= '0;
      last_flagging <= 1'b0;
    end
    else begin
      flags <= flags_next;
      double <= double_next;
      stale <= stale_next;
      if (flagging) begin
        log_next <= log_next + 1'b1;
        log_last <= log_next;
      end
      if (install_late)
        last_flagging <= flagging;
    end
  end

  // Head read, one-hot for the flag as for the other tag files. The rest is read by the
  // head's tag, so that the ring's one-hot select, which the tag files across the
  // partition share, does not also reach every register here.
  always_comb begin
    flag_read = 1'b0;
    for (int i = 0; i < TAGS; i++) begin
      flag_read = flag_read | (read_select[i] & flags_next[i]);
    end
  end

  assign double_read = double_next[read_tag];
  assign stale_read = stale_next[read_tag];
  assign place_read = flags_next[read_tag] ? places_next[read_tag] : '0;

  // The log is addressed from the registers alone. A head flagged in the cycle of its
  // load has the newest entry, which it takes from the install's registers.
  assign place_address = flags[read_tag] ? places[read_tag] : '0;

  logic [5:0]            head_place;

  always_ff @(posedge clk) begin
    head_flag <= flag_read;
    head_double <= double_read;
    head_stale <= stale_read;
    head_place <= place_read;
  end

  // Install log. An install that flags a request is written two cycles after its
  // notification, or three when a head is loaded then; loads are never in two cycles
  // running, and installs come at most one a frame.
  logic                  write_waiting;
  logic                  write_now;
  logic                  loaded;
  logic                  forward;
  logic [KEY_BITS-1:0]   held_key;

  assign write_now = write_waiting && !head_load;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_waiting <= 1'b0;
      loaded <= 1'b0;
    end
    else begin
      write_waiting <= flagging || (write_waiting && head_load);
      loaded <= head_load;
    end
  end

  // The log's ports are driven from registers through the address select alone, and its
  // read data goes to the compare and the record register, within the ports' budget.
  assign log_enable = head_load || write_now;
  assign log_write = write_now;
  assign log_address = write_now ? log_last : place_address;
  assign log_write_data = {late_mac, late_key};

  // The newest entry is taken from the install's registers until the next install
  // loads them; otherwise the entry read at the load, held while the head waits.
  assign forward = head_place == log_last && last_flagging && !install_late;

  always_comb begin
    if (forward)
      {record_mac, record_key} = {late_mac, late_key};
    else if (loaded)
      {record_mac, record_key} = log_read_data;
    else
      {record_mac, record_key} = {record_mac_held, held_key};
  end

  logic forward_late;

  always_ff @(posedge clk) begin
    {record_mac_held, held_key} <= {record_mac, record_key};
    forward_late <= forward;
  end

  // the record differs from the one of the last cycle
  assign record_new = loaded || (forward && !forward_late);

  fifo_never_overflows: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    sent |-> count != COUNT_BITS'(DEPTH) || returned);

  lookups_return_in_order: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    returned |-> count != '0 && fifo_tag[0] == result_tag[TAG_BITS-1:0]);

  log_written_before_next_install: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    install |-> !install_late && !write_waiting);

  forwarded_until_written: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    write_waiting |-> last_flagging && !install_late);

  loads_apart: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    head_load |=> !head_load);

endmodule
