module agw_req_issue
  import agw_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  // parsed operations in request order
  input  logic                   push,
  input  logic [2:0]             push_kind,
  input  logic [TAG_BITS-1:0]    push_tag,
  input  logic [CODE_BITS-1:0]   push_data,
  input  logic [1:0]             push_bank,
  input  logic [BUCKET_BITS-1:0] push_bucket,
  input  logic [WAY_BITS-1:0]    push_way,
  output logic [1:0]             queue_used,

  // configuration reads whose response has left
  input  logic                   read_done,

  // second lookup of the head request, ahead of the queue
  input  logic                   second_request,
  input  logic [TAG_BITS-1:0]    second_tag,
  input  logic [KEY_BITS-1:0]    second_key,
  output logic                   second_taken,

  output logic                   lkp_valid,
  output logic [2:0]             lkp_kind,
  output logic [TAG_BITS-1:0]    lkp_tag,
  output logic [1:0]             lkp_bank,
  output logic [BUCKET_BITS-1:0] lkp_bucket,
  output logic [KEY_BITS-1:0]    lkp_key,
  output logic [SIGN_BITS-1:0]   lkp_sign,
  input  logic                   lkp_hold,

  output logic                   cfg_valid,
  output logic [2:0]             cfg_kind,
  output logic [TAG_BITS-1:0]    cfg_tag,
  output logic [1:0]             cfg_bank,
  output logic [BUCKET_BITS-1:0] cfg_bucket,
  output logic [KEY_BITS-1:0]    cfg_key,
  output logic [WAY_BITS-1:0]    cfg_way,
  output logic [CODE_BITS-1:0]   cfg_data
);

  localparam int DEPTH = 3;
  localparam int ENTRY_BITS = 3 + TAG_BITS + CODE_BITS + 2 + BUCKET_BITS + WAY_BITS;

  // configuration reads in flight, each with its place in the read buffer
  localparam logic [1:0] READ_SLOTS = 2'd2;

  logic [1:0]                        count;
  logic [DEPTH-1:0][ENTRY_BITS-1:0]  entries;
  logic [ENTRY_BITS-1:0]             push_entry;
  logic [1:0]                        slot;
  logic                              pop;

  logic [2:0]                        head_kind;
  logic [TAG_BITS-1:0]               head_tag;
  logic [CODE_BITS-1:0]              head_data;
  logic [1:0]                        head_bank;
  logic [BUCKET_BITS-1:0]            head_bucket;
  logic [WAY_BITS-1:0]               head_way;
  logic                              head_lookup;
  logic                              head_read;
  logic                              head_raw;
  logic [KEY_BITS-1:0]               hash_key;
  logic [31:0]                       crc;

  logic                              hold_q;
  logic [1:0]                        reads_open;
  logic                              issue;
  logic                              second;
  logic [2:0]                        op_kind;
  logic [TAG_BITS-1:0]               op_tag;
  logic [1:0]                        op_bank;
  logic [BUCKET_BITS-1:0]            op_bucket;
  logic [KEY_BITS-1:0]               op_key;
  logic [SIGN_BITS-1:0]              op_sign;
  logic                              key_clock;
  logic                              data_clock;

  // queue, shifting towards entry 0 so that the head is a register
  assign push_entry = {push_kind, push_tag, push_data, push_bank, push_bucket, push_way};
  assign slot = count - 2'(pop);

  always_ff @(posedge clk) begin
    if (reset)
      count <= '0;
    else
      count <= count + 2'(push) - 2'(pop);
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                  shift;
    logic                  load;
    logic                  entry_clock;
    logic [ENTRY_BITS-1:0] entry;

    if (i + 1 < DEPTH) begin : g_shift
      assign shift = pop && count > 2'(i + 1);
    end
    else begin : g_last
      assign shift = 1'b0;
    end

    assign load = shift || (push && slot == 2'(i));

    agw_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    if (i + 1 < DEPTH) begin : g_next
      always_ff @(posedge entry_clock) begin
        entry <= shift ? entries[i + 1] : push_entry;
      end
    end
    else begin : g_tail
      always_ff @(posedge entry_clock) begin
        entry <= push_entry;
      end
    end

    assign entries[i] = entry;
  end

  assign queue_used = count;
  assign {head_kind, head_tag, head_data, head_bank, head_bucket, head_way} = entries[0];
  assign head_lookup = head_kind == OP_LOOKUP || head_kind == OP_READ;
  assign head_read = head_kind == OP_READ;
  assign head_raw = head_kind == OP_RAW;

  // at most one operation in two cycles, none in the cycle after a registered hold,
  // and a configuration read only with room for its entry
  always_ff @(posedge clk) begin
    hold_q <= lkp_hold;
  end

  assign second = second_request && !hold_q && !lkp_valid && !cfg_valid;
  assign issue = count != '0 && !second_request && !hold_q && !lkp_valid && !cfg_valid && !(head_read && reads_open == READ_SLOTS);
  assign pop = issue;
  assign second_taken = second;

  assign hash_key = second_request ? second_key : head_data[KEY_LSB +: KEY_BITS];

  agw_key_hash u_hash (
    .key (hash_key),
    .crc (crc)
  );

  always_ff @(posedge clk) begin
    if (reset)
      reads_open <= '0;
    else
      reads_open <= reads_open + 2'(issue && head_read) - 2'(read_done);
  end

  // output registers, shared by the two ports
  always_ff @(posedge clk) begin
    if (reset) begin
      lkp_valid <= 1'b0;
      cfg_valid <= 1'b0;
      op_kind <= '0;
      op_tag <= '0;
    end
    else begin
      lkp_valid <= second || (issue && head_lookup);
      cfg_valid <= issue && !head_lookup;
      if (second) begin
        op_kind <= OP_LOOKUP;
        op_tag <= second_tag;
      end
      else if (issue) begin
        op_kind <= head_kind;
        op_tag <= head_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (second || issue) begin
      op_bank <= head_raw && !second_request ? head_bank : crc[1:0];
      op_bucket <= head_raw && !second_request ? head_bucket : crc[10:2];
      op_sign <= crc[11 +: SIGN_BITS];
    end
  end

  agw_clock_gate u_key_gate (
    .clk       (clk),
    .enable    (second || issue),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (key_clock)
  );

  always_ff @(posedge key_clock) begin
    op_key <= hash_key;
  end

  agw_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (issue && !head_lookup),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (data_clock)
  );

  always_ff @(posedge data_clock) begin
    cfg_data <= head_data;
    cfg_way <= head_way;
  end

  assign lkp_kind = op_kind;
  assign lkp_tag = op_tag;
  assign lkp_bank = op_bank;
  assign lkp_bucket = op_bucket;
  assign lkp_key = op_key;
  assign lkp_sign = op_sign;
  assign cfg_kind = op_kind;
  assign cfg_tag = op_tag;
  assign cfg_bank = op_bank;
  assign cfg_bucket = op_bucket;
  assign cfg_key = op_key;

  queue_never_overflows: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    push |-> count != 2'(DEPTH) || pop);

  second_waits_for_its_result: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    second_taken |=> !second_request);

  read_slot_returned: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    read_done |-> reads_open != '0);

endmodule
