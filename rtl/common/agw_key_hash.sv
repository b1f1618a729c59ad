module agw_key_hash
  import agw_pkg::*;
(
  input  logic [KEY_BITS-1:0] key,
  output logic [31:0]         crc
);

  localparam int MESSAGE_BITS = 152;
  localparam logic [31:0] POLYNOMIAL = 32'h82F63B78;

  // bytes in order of transmission, most significant byte of each field first,
  // and every byte is taken from its least significant bit (reflected input)
  function automatic logic [MESSAGE_BITS-1:0] message_of(input logic [KEY_BITS-1:0] value);
    logic [MESSAGE_BITS-1:0] message;
    message = '0;
    message[0] = value[0];
    for (int i = 0; i < 2; i++) begin
      message[8 + 8 * i +: 8] = value[1 + 8 * (1 - i) +: 8];
    end
    for (int i = 0; i < 16; i++) begin
      message[24 + 8 * i +: 8] = value[17 + 8 * (15 - i) +: 8];
    end
    return message;
  endfunction

  function automatic logic [31:0] crc_of(input logic [KEY_BITS-1:0] value);
    logic [MESSAGE_BITS-1:0] message;
    logic [31:0] remainder;
    message = message_of(value);
    remainder = '1;
    for (int i = 0; i < MESSAGE_BITS; i++) begin
      remainder = (remainder >> 1) ^ ({32{remainder[0] ^ message[i]}} & POLYNOMIAL);
    end
    return ~remainder;
  endfunction

  // each bit of the code is the parity of a fixed set of key bits and a constant.
  // It is built that way because synthesis keeps the serial form as a deep chain.
  function automatic logic [31:0][KEY_BITS-1:0] taps_of();
    logic [31:0][KEY_BITS-1:0] taps;
    logic [31:0] offset;
    logic [31:0] column;
    offset = crc_of('0);
    for (int i = 0; i < KEY_BITS; i++) begin
      column = crc_of(KEY_BITS'(1) << i) ^ offset;
      for (int j = 0; j < 32; j++) begin
        taps[j][i] = column[j];
      end
    end
    return taps;
  endfunction

  localparam logic [31:0] OFFSET = crc_of('0);
  localparam logic [31:0][KEY_BITS-1:0] TAPS = taps_of();

  for (genvar j = 0; j < 32; j++) begin : g_bit
    assign crc[j] = ^(key & TAPS[j]) ^ OFFSET[j];
  end

endmodule
