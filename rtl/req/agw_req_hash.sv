module agw_req_hash
  import agw_pkg::*;
(
  input  logic [KEY_BITS-1:0] key,
  output logic [31:0]         crc
);

  localparam int MESSAGE_BITS = 152;

  typedef logic [31:0][MESSAGE_BITS-1:0] matrix_t;

  // crc-32c, reflected, run on each single message bit from a zero state: the crc is
  // linear in the message, so each result bit is the parity of its column
  function automatic matrix_t crc_matrix();
    matrix_t     matrix;
    logic [31:0] state;
    logic        feedback;
    for (int j = 0; j < MESSAGE_BITS; j++) begin
      state = '0;
      for (int index = 0; index < 19; index++) begin
        for (int position = 0; position < 8; position++) begin
          feedback = state[0] ^ (j == 8 * (18 - index) + position);
          state = {1'b0, state[31:1]} ^ ({32{feedback}} & 32'h82F6_3B78);
        end
      end
      for (int i = 0; i < 32; i++) begin
        matrix[i][j] = state[i];
      end
    end
    return matrix;
  endfunction

  // the part that the initial value and the final inversion add
  function automatic logic [31:0] crc_constant();
    logic [31:0] state;
    state = 32'hFFFF_FFFF;
    for (int step = 0; step < MESSAGE_BITS; step++) begin
      state = {1'b0, state[31:1]} ^ ({32{state[0]}} & 32'h82F6_3B78);
    end
    return ~state;
  endfunction

  localparam matrix_t CRC_MATRIX = crc_matrix();
  localparam logic [31:0] CRC_CONSTANT = crc_constant();

  // the 19 message bytes in order: family, vrf and address, most significant byte first
  logic [MESSAGE_BITS-1:0] message;

  assign message = {7'd0, key[0], key[16:1], key[144:17]};

  for (genvar i = 0; i < 32; i++) begin : g_bit
    assign crc[i] = ^(message & CRC_MATRIX[i]) ^ CRC_CONSTANT[i];
  end

endmodule
