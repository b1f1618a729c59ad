module agw_reset
  import agw_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  output logic             early_rst_n,
  output logic             reset,
  output logic [BANKS-1:0] station_reset
);

  // stage 1 drives the partitions, whose own input register is their stage 2
  always_ff @(posedge clk) begin
    early_rst_n <= rst_n;
  end

  // stage 2, once for the hub and learn port and once for each channel's
  // stations, so that the long wires run between registers
  always_ff @(posedge clk) begin
    reset <= !early_rst_n;
  end

  always_ff @(posedge clk) begin
    station_reset <= {BANKS{!early_rst_n}};
  end

endmodule
