module agw_learn_port
  import agw_pkg::*;
(
  input  logic               clk,
  input  logic               early_rst_n,
  input  logic               reset,
  input  logic               scan_en,

  input  logic               learn_valid,
  output logic               learn_ready,
  input  logic [E_USED-1:0]  learn_data,

  input  logic               sweep_done,
  input  logic               admit,

  output logic               record_valid,
  output logic [E_USED-1:0]  record
);

  logic transfer;
  logic record_clock;

  // ready falls one edge ahead of the logic behind it, and stays low while that
  // logic is in reset, so that a short reset pulse cannot leave a stale ready
  always_ff @(posedge clk) begin
    if (!early_rst_n || reset)
      learn_ready <= 1'b0;
    else
      learn_ready <= sweep_done && admit;
  end

  assign transfer = learn_valid && learn_ready;

  always_ff @(posedge clk) begin
    if (reset)
      record_valid <= 1'b0;
    else
      record_valid <= transfer;
  end

  agw_clock_gate u_record_gate (
    .clk       (clk),
    .enable    (transfer),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (record_clock)
  );

  always_ff @(posedge record_clock) begin
    record <= learn_data;
  end

endmodule
