module agw_req_header
  import agw_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  // writes from the ingress; a held write goes first, a new one may wait a cycle
  input  logic                write_request,
  input  logic                write_held,
  input  logic [TAG_BITS-1:0] write_tag,
  input  logic [1023:0]       write_data,
  output logic                write_grant,

  // ring of tags in use
  input  logic [TAG_BITS-1:0] head_tag,
  input  logic [TAG_BITS:0]   tags_used,
  input  logic                head_ready,
  input  logic                release_head,

  // header of the head of the ring
  output logic                header_ok,
  output logic [1023:0]       header
);

  logic                select;
  logic                write_enable;
  logic                read_request;
  logic                read_grant;
  logic [TAG_BITS-1:0] read_tag;
  logic [TAG_BITS-1:0] address;
  logic [1023:0]       read_data;
  logic                reading;
  logic [TAG_BITS-1:0] reading_tag;
  logic                capture;
  logic                header_valid;
  logic [TAG_BITS-1:0] header_tag;
  logic                header_clock;

  // The register holds the head's header until the head leaves. While it does, the next
  // tag is read in every free cycle that the head could leave in, and the data is taken
  // only if the head has left by then, so the next header follows two cycles behind the
  // last without waiting on the late release.
  assign header_ok = header_valid && header_tag == head_tag;
  assign read_tag = header_ok ? head_tag + 1'b1 : head_tag;
  assign read_request = header_ok ? tags_used > (TAG_BITS + 1)'(1) && head_ready
                                  : tags_used != '0 && !(reading && reading_tag == head_tag);
  assign read_grant = read_request && !write_held;
  assign write_grant = write_request && !read_grant;
  assign select = read_grant || write_grant;
  assign write_enable = write_grant;
  assign address = read_grant ? read_tag : write_tag;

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
      reading <= read_grant;
  end

  always_ff @(posedge clk) begin
    if (read_grant)
      reading_tag <= read_tag;
  end

  // read data register
  assign capture = reading && !header_ok && reading_tag == head_tag;

  agw_clock_gate u_header_gate (
    .clk       (clk),
    .enable    (capture),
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
    else if (capture)
      header_valid <= 1'b1;
    else if (release_head && header_ok)
      header_valid <= 1'b0;
  end

endmodule
