module agw_slice_update
  import agw_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,

  input  logic                      corrected_valid,
  input  logic [2:0]                corrected_kind,
  input  logic [BUCKET_BITS-1:0]    corrected_bucket,
  input  logic [BUCKET_BITS-1:0]    merged_bucket,
  input  logic [WAY_BITS-1:0]       corrected_way,
  input  logic [WAYS-1:0]           found,
  input  logic [WAYS-1:0]           free,
  input  logic [WAYS-1:0]           static_entry,
  input  logic [WAYS-1:0][7:0]      age,
  input  logic [CODE_BITS-1:0]      update_data,
  input  logic                      pending_issue,

  output logic [WAYS-1:0]           way_select,

  output logic                      pending_valid,
  output logic [BUCKET_BITS-1:0]    pending_bucket,
  output logic [WAYS-1:0]           pending_select,
  output logic [CODE_BITS-1:0]      pending_code,
  output logic [DATA_BITS-1:0]      pending_data,
  output logic                      pending_load,
  output logic [WAYS-1:0]           late_way
);

  logic [WAYS-1:0]           free_first;
  logic [WAYS-1:0][WAYS-1:0] beats;
  logic [WAYS-1:0]           victim;
  logic [WAYS-1:0]           raw_way;
  logic                      update;
  logic                      commit;
  logic                      late_bucket;
  logic [CODE_BITS-1:0]      write_code;
  logic                      pending_clock;

  // replacement: lowest free way, else the oldest entry that is not static
  assign free_first = free & ~(free - 1'b1);

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    for (genvar other = 0; other < WAYS; other++) begin : g_other
      if (other > way) begin : g_above
        assign beats[way][other] = age[way] >= age[other];
      end
      else if (other < way) begin : g_below
        assign beats[way][other] = !beats[other][way];
      end
      else begin : g_self
        assign beats[way][other] = 1'b1;
      end
    end

    assign victim[way] = !static_entry[way] && &(beats[way] | static_entry);
    assign raw_way[way] = corrected_way == WAY_BITS'(way);
  end

  // way choice
  always_comb begin
    case (corrected_kind)
      OP_WRITE: begin
        if (|found)
          way_select = found;
        else if (|free)
          way_select = free_first;
        else
          way_select = victim;
      end
      OP_RAW:
        way_select = raw_way;
      default:
        way_select = found;
    endcase
  end

  // pending table
  assign update = corrected_kind == OP_WRITE || corrected_kind == OP_DELETE || corrected_kind == OP_RAW;
  assign pending_load = corrected_valid && update;
  assign commit = pending_load && |way_select;

  agw_slice_encode u_encode (
    .data (update_data[DATA_BITS-1:0]),
    .code (write_code)
  );

  always_ff @(posedge clk) begin
    if (reset)
      pending_valid <= 1'b0;
    else if (commit)
      pending_valid <= 1'b1;
    else if (pending_issue)
      pending_valid <= 1'b0;
  end

  // late correction for the operation one stage behind in the same bucket
  always_ff @(posedge clk) begin
    if (reset)
      late_bucket <= 1'b0;
    else
      late_bucket <= pending_load && corrected_kind != OP_RAW && corrected_bucket == merged_bucket;
  end

  assign late_way = pending_select & {WAYS{late_bucket}};

  // every update loads the table, so that the gate enable does not wait for
  // the way choice. only a commit sets the valid bit.
  agw_clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (pending_load),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    pending_bucket <= corrected_bucket;
    pending_select <= way_select;
  end

  // the reset sweep writes this codeword into every word, so reset clears it
  always_ff @(posedge pending_clock) begin
    if (reset)
      pending_code <= '0;
    else if (corrected_kind == OP_WRITE)
      pending_code <= write_code;
    else if (corrected_kind == OP_RAW)
      pending_code <= update_data;
    else
      pending_code <= '0;
  end

  // entry data of the pending codeword
  for (genvar level = 1; level < 8; level++) begin : g_level
    for (genvar position = (1 << level) + 1; position < (2 << level); position++) begin : g_position
      assign pending_data[position - level - 2] = pending_code[position];
    end
  end

  // one update per frame leaves at most one codeword pending
  single_pending: assert property (@(posedge clk) disable iff (reset)
    pending_load |-> !pending_valid);

  no_late_update: assert property (@(posedge clk) disable iff (reset)
    pending_load |-> late_way == '0);

endmodule
