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

  // hit and signature of each tag's last result
  input  logic [TAGS-1:0][SIGN_BITS:0]   result_store,

  // install notifications as they arrive
  input  logic                           install,
  input  logic [SIGN_BITS-1:0]           install_sign,

  // the head's flag, read like the other tag files
  input  logic [TAGS-1:0]                read_select,
  output logic                           head_flag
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

  always_ff @(posedge clk) begin
    if (reset)
      install_late <= 1'b0;
    else
      install_late <= install;
  end

  always_ff @(posedge clk) begin
    if (install)
      late_sign <= install_sign;
  end

  // flags
  logic [TAGS-1:0] flags;
  logic [TAGS-1:0] flags_next;
  logic            flag_read;

  for (genvar i = 0; i < TAGS; i++) begin : g_flag
    logic set;
    logic clear;

    // A result clears the flag after an install that reached the partition ahead of it,
    // since that install executed ahead of the lookup in its bank.
    assign set = install_late && !result_store[i][SIGN_BITS] && result_store[i][SIGN_BITS-1:0] == late_sign;
    assign clear = result_valid && result_tag == {1'b1, TAG_BITS'(i)};
    assign flags_next[i] = !clear && (flags[i] || set);
  end

  always_ff @(posedge clk) begin
    if (reset)
      flags <= '0;
    else
      flags <= flags_next;
  end

  // head read, one-hot
  always_comb begin
    flag_read = 1'b0;
    for (int i = 0; i < TAGS; i++) begin
      flag_read = flag_read | (read_select[i] & flags_next[i]);
    end
  end

  always_ff @(posedge clk) begin
    head_flag <= flag_read;
  end

  fifo_never_overflows: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    sent |-> count != COUNT_BITS'(DEPTH) || returned);

  lookups_return_in_order: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    returned |-> count != '0 && fifo_tag[0] == result_tag[TAG_BITS-1:0]);

endmodule
