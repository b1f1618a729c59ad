module agw_req_flood (
  input  logic [1023:0] header,
  input  logic [63:0]   sideband,

  output logic [511:0]  flood_first,
  output logic [511:0]  flood_second,
  output logic [63:0]   flood_user
);

  // a request that misses leaves as it came, with its whole sideband
  assign flood_first = header[511:0];
  assign flood_second = header[1023:512];
  assign flood_user = sideband;

endmodule
