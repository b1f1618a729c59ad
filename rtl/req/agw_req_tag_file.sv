module agw_req_tag_file
  import agw_pkg::*;
#(
  parameter int WIDTH = 64
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  input  logic                write,
  input  logic [TAG_BITS-1:0] write_tag,
  input  logic [WIDTH-1:0]    write_data,

  input  logic [TAGS-1:0]     read_select,
  output logic [WIDTH-1:0]    read_data,

  // every entry, for compares across the ring
  output logic [TAGS-1:0][WIDTH-1:0] stored
);

  logic [TAGS-1:0][WIDTH-1:0] entries;

  for (genvar i = 0; i < TAGS; i++) begin : g_entry
    logic             entry_clock;
    logic [WIDTH-1:0] entry;

    agw_clock_gate u_gate (
      .clk       (clk),
      .enable    (write && write_tag == TAG_BITS'(i)),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= write_data;
    end

    assign entries[i] = entry;
  end

  assign stored = entries;

  // one-hot read select, so that no decoder lies between its registers and the entries
  always_comb begin
    read_data = '0;
    for (int i = 0; i < TAGS; i++) begin
      read_data = read_data | ({WIDTH{read_select[i]}} & entries[i]);
    end
  end

endmodule
