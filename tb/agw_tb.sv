`timescale 1ns/1ps

module agw_tb;

  import agw_pkg::*;
  import agw_model_pkg::*;
  import agw_scoreboard_pkg::*;
  import agw_stimulus_pkg::*;
  import agw_tests_pkg::*;

  logic clk = 0;
  logic rst_n = 0;
  logic scan_en = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  logic         trap_tvalid;
  logic         trap_tready;
  logic [511:0] trap_tdata;
  logic [63:0]  trap_tuser;
  logic         trap_tlast;
  logic         reply_tvalid;
  logic         reply_tready;
  logic [511:0] reply_tdata;
  logic [63:0]  reply_tuser;
  logic         reply_tlast;
  logic         flood_tvalid;
  logic         flood_tready;
  logic [511:0] flood_tdata;
  logic [63:0]  flood_tuser;
  logic         flood_tlast;
  logic         learn_valid;
  logic         learn_ready;
  logic [255:0] learn_data;

  agw_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .trap_tvalid  (trap_tvalid),
    .trap_tready  (trap_tready),
    .trap_tdata   (trap_tdata),
    .trap_tuser   (trap_tuser),
    .trap_tlast   (trap_tlast),
    .reply_tvalid (reply_tvalid),
    .reply_tready (reply_tready),
    .reply_tdata  (reply_tdata),
    .reply_tuser  (reply_tuser),
    .reply_tlast  (reply_tlast),
    .flood_tvalid (flood_tvalid),
    .flood_tready (flood_tready),
    .flood_tdata  (flood_tdata),
    .flood_tuser  (flood_tuser),
    .flood_tlast  (flood_tlast),
    .learn_valid  (learn_valid),
    .learn_ready  (learn_ready),
    .learn_data   (learn_data)
  );

  agw_trap_source u_trap (
    .clk         (clk),
    .rst_n       (rst_n),
    .trap_tvalid (trap_tvalid),
    .trap_tready (trap_tready),
    .trap_tdata  (trap_tdata),
    .trap_tuser  (trap_tuser),
    .trap_tlast  (trap_tlast)
  );

  agw_learn_source u_learn (
    .clk         (clk),
    .rst_n       (rst_n),
    .learn_valid (learn_valid),
    .learn_ready (learn_ready),
    .learn_data  (learn_data)
  );

  agw_output_sink u_sink (
    .clk          (clk),
    .rst_n        (rst_n),
    .reply_tvalid (reply_tvalid),
    .reply_tready (reply_tready),
    .reply_tdata  (reply_tdata),
    .reply_tuser  (reply_tuser),
    .reply_tlast  (reply_tlast),
    .flood_tvalid (flood_tvalid),
    .flood_tready (flood_tready),
    .flood_tdata  (flood_tdata),
    .flood_tuser  (flood_tuser),
    .flood_tlast  (flood_tlast)
  );

  // clock

  int half_low;
  int half_high;
  longint watchdog = 200000;

  initial begin
    real period;
    int period_ps;
    period = 0.833;
    void'($value$plusargs("period_ns=%f", period));
    period_ps = $rtoi(period * 1000.0 + 0.5);
    half_high = period_ps / 2;
    half_low = period_ps - half_high;
    forever begin
      #(half_low * 1ps) clk = 1;
      #(1ps) -> step;
      #((half_high - 1) * 1ps) clk = 0;
    end
  end

  always @(negedge clk) begin
    rst_n <= !reset_hold;
    cycle++;
    if (cycle > watchdog) begin
      fail($sformatf("watchdog: the run passed %0d cycles", watchdog));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // reset, readies and unknowns as seen at each edge

  logic last_rst_n = 1;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      if (last_rst_n) begin
        reset_first = cycle;
        if (judge_from < 0)
          judge_from = cycle + 3;
        sb.reset();
        release_edge = -1;
        trap_ready_edge = -1;
        learn_ready_edge = -1;
        trap_first_taken = -1;
        learn_first_taken = -1;
      end
      reset_last = cycle;
    end else if (!last_rst_n)
      release_edge = cycle;
    last_rst_n = rst_n === 1'b0 ? 0 : 1;
    trap_ready_now = trap_tready;
    learn_ready_now = learn_ready;

    if (judge_from >= 0 && cycle >= judge_from) begin
      if ($isunknown(trap_tready) || $isunknown(learn_ready))
        fail($sformatf("trap_tready or learn_ready unknown (%b %b)", trap_tready, learn_ready));
      if (cycle >= reset_first + 3 && cycle <= reset_last + 2 && (trap_tready !== 1'b0 || learn_ready !== 1'b0))
        fail("trap_tready or learn_ready high from the second edge after rst_n was sampled low (Reset)");
    end

    if (release_edge >= 0 && !in_reset(cycle)) begin
      if (trap_ready_edge < 0 && trap_tready === 1'b1)
        trap_ready_edge = cycle;
      if (learn_ready_edge < 0 && learn_ready === 1'b1)
        learn_ready_edge = cycle;
      if (trap_first_taken < 0 && trap_tvalid && trap_tready === 1'b1)
        trap_first_taken = cycle;
      if (learn_first_taken < 0 && learn_valid && learn_ready === 1'b1)
        learn_first_taken = cycle;
      if ((trap_ready_edge < 0 || learn_ready_edge < 0) && cycle == release_edge + 300)
        fail("trap_tready or learn_ready still low 300 cycles after rst_n was sampled high (Reset)");
    end
  end

  // a two-state start leaves each level's reset register random for the first two edges, with
  // the state it guards random too, so the design's assertions wait until the bench judges
  initial $assertoff;

  always @(posedge clk)
    if (cycle == judge_from)
      $asserton;

  // run selection

  initial begin
    string test;
    longint seed_value;
    agw_tests tests;
    test = "random";
    seed_value = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed_value));
    seed(64'(seed_value));
    sb = new();
    tests = new();
    begin
      bit [7:0] check[];
      check = new[9];
      foreach (check[i])
        check[i] = 8'h31 + 8'(i);
      if (crc32c_bytes(check, 9) != 32'hE306_9283)
        fail("bench: CRC-32C check value wrong");
    end
    tests.run(test);
  end

endmodule
