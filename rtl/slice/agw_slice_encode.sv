module agw_slice_encode
  import agw_pkg::*;
(
  input  logic [DATA_BITS-1:0] data,
  output logic [CODE_BITS-1:0] code
);

  logic [CODE_BITS-1:0] placed;
  logic [7:0]           check_bits;
  logic                 data_parity;

  // data bits between check positions 2^level and 2^(level+1)
  assign placed[0] = 1'b0;

  for (genvar level = 1; level < 8; level++) begin : g_level
    for (genvar position = (1 << level) + 1; position < (2 << level); position++) begin : g_position
      assign placed[position] = data[position - level - 2];
    end
  end

  for (genvar check = 0; check < 8; check++) begin : g_check
    assign placed[1 << check] = 1'b0;
  end

  // check bits make the xor of the positions of all ones zero
  agw_slice_syndrome u_syndrome (
    .code     (placed),
    .syndrome (check_bits),
    .parity   (data_parity)
  );

  always_comb begin
    code = placed;
    for (int check = 0; check < 8; check++)
      code[1 << check] = check_bits[check];
    code[0] = data_parity ^ (^check_bits);
  end

endmodule
