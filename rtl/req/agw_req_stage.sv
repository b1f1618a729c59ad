module agw_req_stage (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // beats from the egress, at most one a cycle and only while the skid register is empty
  input  logic         push,
  input  logic         push_hint,
  input  logic [511:0] push_data,
  input  logic [63:0]  push_user,
  input  logic         push_last,
  input  logic         push_first,
  input  logic         push_second,
  output logic         skid_valid,
  output logic         has_first,
  output logic         has_second,

  output logic         tvalid,
  input  logic         tready,
  output logic [511:0] tdata,
  output logic [63:0]  tuser,
  output logic         tlast
);

  // tready enables the output register directly; the skid register takes the beat
  // that arrives while the output register is held
  logic         pop;
  logic         out_load;
  logic         skid_load;
  logic         out_first;
  logic         out_second;
  logic         skid_first;
  logic         skid_second;
  logic         skid_last;
  logic [511:0] skid_data;
  logic [63:0]  skid_user;
  logic         out_clock;
  logic         skid_clock;

  assign pop = tvalid && tready;
  assign out_load = skid_valid ? pop : push && (!tvalid || tready);
  assign skid_load = push && tvalid && !tready;

  always_ff @(posedge clk) begin
    if (reset) begin
      tvalid <= 1'b0;
      tlast <= 1'b0;
      out_first <= 1'b0;
      out_second <= 1'b0;
      skid_valid <= 1'b0;
      skid_last <= 1'b0;
      skid_first <= 1'b0;
      skid_second <= 1'b0;
    end
    else begin
      if (out_load) begin
        tvalid <= 1'b1;
        tlast <= skid_valid ? skid_last : push_last;
        out_first <= skid_valid ? skid_first : push_first;
        out_second <= skid_valid ? skid_second : push_second;
      end
      else if (pop) begin
        tvalid <= 1'b0;
        out_first <= 1'b0;
        out_second <= 1'b0;
      end
      if (skid_load) begin
        skid_valid <= 1'b1;
        skid_last <= push_last;
        skid_first <= push_first;
        skid_second <= push_second;
      end
      else if (pop) begin
        skid_valid <= 1'b0;
      end
    end
  end

  // The data registers open on registered state, tready and a hint that covers every
  // push, because a gate enable must settle early; beats loaded beside a push are never valid.
  agw_clock_gate u_out_gate (
    .clk       (clk),
    .enable    ((!tvalid || tready) && (skid_valid || push_hint)),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (out_clock)
  );

  always_ff @(posedge out_clock) begin
    tdata <= skid_valid ? skid_data : push_data;
    tuser <= skid_valid ? skid_user : push_user;
  end

  agw_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (!skid_valid && tvalid && push_hint),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= push_data;
    skid_user <= push_user;
  end

  assign has_first = (tvalid && out_first) || (skid_valid && skid_first);
  assign has_second = (tvalid && out_second) || (skid_valid && skid_second);

  push_only_when_ready: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    push |-> !skid_valid && push_hint);

  held_until_taken: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    (tvalid && !tready) |=> tvalid && $stable(tdata) && $stable(tuser) && $stable(tlast));

endmodule
