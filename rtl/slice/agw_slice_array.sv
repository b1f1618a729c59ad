module agw_slice_array
  import agw_pkg::*;
(
  input  logic                                clk,
  input  logic [1:0][WAYS-1:0]                enable,
  input  logic                                write,
  input  logic [BUCKET_BITS-2:0]              address,
  input  logic [CODE_BITS-1:0]                write_data,
  output logic [1:0][WAYS-1:0][CODE_BITS-1:0] read_data
);

  localparam int HALF_BITS = CODE_BITS / 2;

  for (genvar group = 0; group < 2; group++) begin : g_group
    for (genvar way = 0; way < WAYS; way++) begin : g_way
      for (genvar half = 0; half < 2; half++) begin : g_half
        agw_sram_256x128 u_sram (
          .clk   (clk),
          .ce    (enable[group][way]),
          .we    (write),
          .addr  (address),
          .wdata (write_data[half*HALF_BITS +: HALF_BITS]),
          .rdata (read_data[group][way][half*HALF_BITS +: HALF_BITS])
        );
      end
    end
  end

endmodule
