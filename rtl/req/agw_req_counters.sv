module agw_req_counters
  import agw_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic [15:0] increment,
  input  logic [3:0]  read_index,
  output logic [31:0] read_value
);

  // events are registered first, since they come late from the decisions that make them
  logic [15:0]       pending;
  logic [15:0][31:0] counts;

  always_ff @(posedge clk) begin
    if (reset)
      pending <= '0;
    else
      pending <= increment;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      counts <= '0;
    end
    else begin
      for (int i = 0; i < 16; i++) begin
        if (pending[i])
          counts[i] <= counts[i] + 32'd1;
      end
    end
  end

  assign read_value = counts[read_index];

endmodule
