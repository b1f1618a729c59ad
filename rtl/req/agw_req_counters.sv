module agw_req_counters
  import agw_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic [15:0] increment,
  input  logic [3:0]  read_index,
  output logic [31:0] read_value
);

  // Events are registered first, since they come late from the decisions that make
  // them; each half counts on its own, the upper one on a carry out of the lower.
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
        if (pending[i]) begin
          counts[i][15:0] <= counts[i][15:0] + 16'd1;
          if (&counts[i][15:0])
            counts[i][31:16] <= counts[i][31:16] + 16'd1;
        end
      end
    end
  end

  assign read_value = counts[read_index];

endmodule
