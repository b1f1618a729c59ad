module agw_slice_decode
  import agw_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,

  input  logic                              merged_valid,
  input  logic [2:0]                        merged_kind,
  input  logic [TAG_BITS:0]                 merged_tag,
  input  logic [BUCKET_BITS-1:0]            merged_bucket,
  input  logic [KEY_BITS-1:0]               merged_key,
  input  logic [WAY_BITS-1:0]               merged_way,
  input  logic [WAYS-1:0][FIELD_BITS-1:0]   merged_data,
  input  logic [WAYS-1:0][1:0][6:0]         merged_syndrome,
  input  logic [WAYS-1:0][1:0]              merged_parity,

  output logic                              corrected_valid,
  output logic [2:0]                        corrected_kind,
  output logic [TAG_BITS:0]                 corrected_tag,
  output logic [BUCKET_BITS-1:0]            corrected_bucket,
  output logic [KEY_BITS-1:0]               corrected_key,
  output logic [WAY_BITS-1:0]               corrected_way,
  output logic [WAYS-1:0][FIELD_BITS-1:0]   corrected_data,
  output logic [WAYS-1:0]                   corrected_single,
  output logic [WAYS-1:0]                   corrected_double
);

  logic [WAYS-1:0][FIELD_BITS-1:0] data;
  logic [WAYS-1:0]                single;
  logic [WAYS-1:0]                double;
  logic                           corrected_clock;

  // single error: odd parity, and the syndrome is its position. a double error
  // flips a bit too, but its way never hits and counts as free.
  for (genvar way = 0; way < WAYS; way++) begin : g_way
    logic [7:0] syndrome;
    logic       parity;

    // every position of the high half has bit 7 set
    assign syndrome = {merged_parity[way][1], merged_syndrome[way][0] ^ merged_syndrome[way][1]};
    assign parity = merged_parity[way][0] ^ merged_parity[way][1];
    assign single[way] = parity;
    assign double[way] = !parity && syndrome != '0;

    // data bits between check positions 2^level and 2^(level+1)
    for (genvar level = 1; level < 8; level++) begin : g_level
      for (genvar position = (1 << level) + 1; position < (2 << level); position++) begin : g_position
        localparam int INDEX = position - level - 2;

        if (INDEX < FIELD_BITS) begin : g_entry
          assign data[way][INDEX] = merged_data[way][INDEX] ^ (syndrome == 8'(position));
        end
      end
    end
  end

  // corrected bucket register
  always_ff @(posedge clk) begin
    if (reset)
      corrected_valid <= 1'b0;
    else
      corrected_valid <= merged_valid;
  end

  agw_clock_gate u_corrected_gate (
    .clk       (clk),
    .enable    (merged_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (corrected_clock)
  );

  always_ff @(posedge corrected_clock) begin
    corrected_kind <= merged_kind;
    corrected_tag <= merged_tag;
    corrected_bucket <= merged_bucket;
    corrected_key <= merged_key;
    corrected_way <= merged_way;
    corrected_data <= data;
    corrected_single <= single;
    corrected_double <= double;
  end

endmodule
