module agw_req_header
  import agw_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  // requests for the single port, highest priority first
  input  logic                early_valid,
  input  logic [TAG_BITS-1:0] early_tag,
  input  logic                write_request,
  input  logic [TAG_BITS-1:0] write_tag,
  input  logic [1023:0]       write_data,
  output logic                write_grant,
  input  logic                refetch_request,
  input  logic [TAG_BITS-1:0] refetch_tag,
  output logic                reading,

  // header of the last read, until the egress consumes it
  input  logic                consume,
  output logic                header_valid,
  output logic [TAG_BITS-1:0] header_tag,
  output logic [1023:0]       header
);

  logic                select;
  logic                write_enable;
  logic                refetch_grant;
  logic [TAG_BITS-1:0] address;
  logic [1023:0]       read_data;
  logic [TAG_BITS-1:0] reading_tag;
  logic                header_clock;

  assign write_grant = write_request && !early_valid;
  assign refetch_grant = refetch_request && !early_valid && !write_request;
  assign select = early_valid || write_request || refetch_request;
  assign write_enable = write_grant;
  assign address = early_valid ? early_tag : (write_request ? write_tag : refetch_tag);

  // one 1024-bit row per tag over four macros, byte 0 in the low bits of the first
  for (genvar i = 0; i < 4; i++) begin : g_macro
    agw_sram_64x256 u_sram (
      .clk   (clk),
      .ce    (select),
      .we    (write_enable),
      .addr  (address),
      .wdata (write_data[256 * i +: 256]),
      .rdata (read_data[256 * i +: 256])
    );
  end

  always_ff @(posedge clk) begin
    if (reset)
      reading <= 1'b0;
    else
      reading <= early_valid || refetch_grant;
  end

  always_ff @(posedge clk) begin
    if (early_valid || refetch_grant)
      reading_tag <= address;
  end

  // read data register
  agw_clock_gate u_header_gate (
    .clk       (clk),
    .enable    (reading),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (header_clock)
  );

  always_ff @(posedge header_clock) begin
    header <= read_data;
    header_tag <= reading_tag;
  end

  always_ff @(posedge clk) begin
    if (reset)
      header_valid <= 1'b0;
    else if (reading)
      header_valid <= 1'b1;
    else if (consume)
      header_valid <= 1'b0;
  end

endmodule
