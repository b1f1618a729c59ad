module agw_req_ingress
  import agw_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                reset,
  input  logic                scan_en,

  input  logic                trap_tvalid,
  output logic                trap_tready,
  input  logic [511:0]        trap_tdata,
  input  logic [63:0]         trap_tuser,
  input  logic                trap_tlast,

  // room downstream
  input  logic [TAG_BITS:0]   tags_used,
  input  logic [1:0]          queue_used,

  // beats to the parser
  output logic                first_beat,
  output logic                complete,
  output logic                bad_length,
  output logic [511:0]        beat_data,
  output logic [511:0]        first_data,
  output logic [63:0]         first_user,

  // header write
  input  logic [TAG_BITS-1:0] alloc_tag,
  output logic                write_request,
  output logic                write_held,
  output logic [TAG_BITS-1:0] write_tag,
  output logic [1023:0]       write_data,
  input  logic                write_grant
);

  logic                tvalid_q;
  logic                tlast_q;
  logic                ready_q;
  logic [63:0]         beat_user;
  logic                beat;
  logic                second;
  logic                beat_clock;
  logic                first_clock;

  logic                defer;
  logic [TAG_BITS-1:0] held_tag;
  logic [511:0]        held_data;
  logic                held_clock;

  logic [8:0]          sweep;
  logic                pending;
  logic [TAG_BITS:0]   tags_needed;
  logic [2:0]          queue_needed;
  logic                ready_next;

  // port registers; the data only loads while the port is ready
  always_ff @(posedge clk) begin
    tvalid_q <= trap_tvalid;
    tlast_q <= trap_tlast;
  end

  always_ff @(posedge clk) begin
    if (reset)
      ready_q <= 1'b0;
    else
      ready_q <= trap_tready;
  end

  agw_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (trap_tready),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_data <= trap_tdata;
    beat_user <= trap_tuser;
  end

  // framing by tlast: a pair of beats ending in tlast is a packet, anything else is dropped
  assign beat = tvalid_q && ready_q;
  assign first_beat = beat && !second && !tlast_q;
  assign complete = beat && second && tlast_q;
  assign bad_length = beat && (second != tlast_q);

  always_ff @(posedge clk) begin
    if (reset)
      second <= 1'b0;
    else if (beat)
      second <= !second && !tlast_q;
  end

  // first beat and its sideband, kept until the packet is written
  agw_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (first_beat),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (first_clock)
  );

  always_ff @(posedge first_clock) begin
    first_data <= beat_data;
    first_user <= beat_user;
  end

  // Header write; a read takes the buffer first, and the second beat then waits one
  // cycle. A packet with a bad header is written too, to a row that no tag holds, so
  // that the parse result stays off the macro inputs.
  assign defer = complete && !write_grant;

  always_ff @(posedge clk) begin
    if (reset)
      write_held <= 1'b0;
    else
      write_held <= defer;
  end

  agw_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (defer),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_data <= beat_data;
    held_tag <= alloc_tag;
  end

  assign write_request = write_held || complete;
  assign write_tag = write_held ? held_tag : alloc_tag;
  assign write_data = {write_held ? held_data : beat_data, first_data};

  // slice sweep after reset
  always_ff @(posedge clk) begin
    if (reset)
      sweep <= '0;
    else if (!sweep[8])
      sweep <= sweep + 9'd1;
  end

  // Ready is decided a cycle ahead, so it allows for the packet under way and for
  // one more packet begun in either of the next two beats.
  assign pending = (second && !beat) || first_beat || complete;
  assign tags_needed = tags_used + (TAG_BITS + 1)'(pending);
  assign queue_needed = {1'b0, queue_used} + 3'(pending);
  assign ready_next = !reset && sweep[8] && tags_needed < (TAG_BITS + 1)'(TAGS) && queue_needed < 3'd3;

  // the ready register takes the reset a stage ahead of the logic behind it
  always_ff @(posedge clk) begin
    if (!rst_n)
      trap_tready <= 1'b0;
    else
      trap_tready <= ready_next;
  end

  held_write_goes: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    write_held |-> write_grant);

  held_write_alone: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    write_held |-> !complete);

endmodule
