module agw_top
  import agw_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // trap stream
  input  logic                   trap_tvalid,
  output logic                   trap_tready,
  input  logic [511:0]           trap_tdata,
  input  logic [63:0]            trap_tuser,
  input  logic                   trap_tlast,

  // reply stream
  output logic                   reply_tvalid,
  input  logic                   reply_tready,
  output logic [511:0]           reply_tdata,
  output logic [63:0]            reply_tuser,
  output logic                   reply_tlast,

  // flood stream
  output logic                   flood_tvalid,
  input  logic                   flood_tready,
  output logic [511:0]           flood_tdata,
  output logic [63:0]            flood_tuser,
  output logic                   flood_tlast,

  // learn port
  input  logic                   learn_valid,
  output logic                   learn_ready,
  input  logic [255:0]           learn_data
);

endmodule
