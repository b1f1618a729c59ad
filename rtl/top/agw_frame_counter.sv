module agw_frame_counter
  import agw_pkg::*;
(
  input  logic       clk,
  input  logic       reset,
  output logic [1:0] frame,
  output logic       sweep_done
);

  localparam int SWEEP_FRAMES = SWEEP_CYCLES / 4;
  localparam int SWEEP_BITS = $clog2(SWEEP_FRAMES);

  // the top bit of the count marks the end of the sweep
  logic [SWEEP_BITS:0] sweep_frames;

  always_ff @(posedge clk) begin
    if (reset)
      frame <= 2'd0;
    else
      frame <= frame + 2'd1;
  end

  always_ff @(posedge clk) begin
    if (reset)
      sweep_frames <= '0;
    else if (!sweep_done && frame == 2'd3)
      sweep_frames <= sweep_frames + 1'b1;
  end

  assign sweep_done = sweep_frames[SWEEP_BITS];

endmodule
