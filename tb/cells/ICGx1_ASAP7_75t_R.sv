`timescale 1ns/1ps

module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open_latch;

  always_latch
    if (!CLK)
      open_latch <= ENA | SE;

  assign GCLK = CLK & open_latch;

endmodule
