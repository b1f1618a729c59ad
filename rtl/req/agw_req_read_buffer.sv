module agw_req_read_buffer
  import agw_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  input  logic                push,
  input  logic [E_USED-1:1]   push_entry,
  input  logic                pop,
  output logic [E_USED-1:1]   head
);

  // entries of configuration reads in result order; the issue unit keeps at most two in flight
  logic [1:0][E_USED-1:1] entries;
  logic                   write_pointer;
  logic                   read_pointer;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end
    else begin
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic              entry_clock;
    logic [E_USED-1:1] entry;

    agw_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && write_pointer == 1'(i)),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= push_entry;
    end

    assign entries[i] = entry;
  end

  assign head = entries[read_pointer];

endmodule
