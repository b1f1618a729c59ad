module agw_req_parser
  import agw_pkg::*;
(
  input  logic                   clk,

  input  logic                   first_beat,
  input  logic                   complete,
  input  logic [511:0]           beat_data,
  input  logic [511:0]           first_data,
  input  logic [63:0]            first_user,

  output logic                   good,
  output logic                   hub_operation,
  output logic                   config_packet,
  output logic                   bad_header,

  output logic [2:0]             op_kind,
  output logic [CODE_BITS-1:0]   op_data,
  output logic [1:0]             op_bank,
  output logic [BUCKET_BITS-1:0] op_bucket,
  output logic [WAY_BITS-1:0]    op_way,

  output logic [18:0]            note,
  output logic [63:0]            sideband
);

  // constant words of the neighbor advertisement checksum: upper-layer length 32,
  // next header 58, type 136, flags 0x60 and the option header 0x0201
  localparam logic [15:0] ADVERT_CONSTANT = 16'hEA5B;

  localparam logic [1:0] TYPE_ARP = 2'd0;
  localparam logic [1:0] TYPE_NS = 2'd1;
  localparam logic [1:0] TYPE_CONFIG = 2'd2;
  localparam logic [1:0] TYPE_LOCAL = 2'd3;

  function automatic logic [255:0] field(input logic [511:0] beat, input int first, input int count);
    logic [255:0] value;
    value = '0;
    for (int k = 0; k < count; k++) begin
      value[8 * (count - 1 - k) +: 8] = beat[8 * (first + k) +: 8];
    end
    return value;
  endfunction

  // a raw write to a way that does not exist goes no further than an unknown opcode
  function automatic logic opcode_known(input logic [7:0] code, input logic [7:0] way);
    return code == 8'd1 || code == 8'd2 || code == 8'd3 || (code == 8'd5 && way < 8'(WAYS));
  endfunction

  function automatic logic [15:0] rotated(input logic [15:0] word);
    return {word[14:0], word[15]};
  endfunction

  // ones' complement carry-save step: the carry out of bit 15 wraps to bit 0
  function automatic logic [31:0] carry_save(input logic [15:0] a, input logic [15:0] b, input logic [15:0] c);
    logic [15:0] carry;
    carry = (a & b) | (a & c) | (b & c);
    return {carry[14:0], carry[15], a ^ b ^ c};
  endfunction

  function automatic logic [15:0] ones_add(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] plain;
    logic [15:0] incremented;
    plain = {1'b0, a} + {1'b0, b};
    incremented = a + b + 16'd1;
    return plain[16] ? incremented : plain[15:0];
  endfunction

  // ten words to a carry-save pair; the adder waits for the second beat
  function automatic logic [31:0] carry_save10(input logic [9:0][15:0] w);
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    logic [31:0] e;
    logic [31:0] f;
    logic [31:0] g;
    logic [31:0] h;
    a = carry_save(w[0], w[1], w[2]);
    b = carry_save(w[3], w[4], w[5]);
    c = carry_save(w[6], w[7], w[8]);
    d = carry_save(a[15:0], a[31:16], b[15:0]);
    e = carry_save(b[31:16], c[15:0], c[31:16]);
    f = carry_save(d[15:0], d[31:16], w[9]);
    g = carry_save(f[15:0], f[31:16], e[15:0]);
    h = carry_save(g[15:0], g[31:16], e[31:16]);
    return h;
  endfunction

  function automatic logic [15:0] ones_sum9(input logic [8:0][15:0] w);
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    logic [31:0] e;
    logic [31:0] f;
    logic [31:0] g;
    a = carry_save(w[0], w[1], w[2]);
    b = carry_save(w[3], w[4], w[5]);
    c = carry_save(w[6], w[7], w[8]);
    d = carry_save(a[15:0], a[31:16], b[15:0]);
    e = carry_save(b[31:16], c[15:0], c[31:16]);
    f = carry_save(d[15:0], d[31:16], e[15:0]);
    g = carry_save(f[15:0], f[31:16], e[31:16]);
    return ones_add(g[15:0], g[31:16]);
  endfunction

  // checks and partial sum of the first beat
  logic                  arp_match;
  logic                  ns_match;
  logic                  arp_unspecified;
  logic                  ns_unspecified;
  logic [9:0][15:0]      first_words;

  logic                  header_arp;
  logic                  header_ns;
  logic                  acd_arp;
  logic                  acd_ns;
  logic [31:0]           partial_first;
  logic                  first_known;

  assign arp_match = 80'(field(beat_data, 12, 10)) == 80'h0806_0001_0800_0604_0001;
  assign ns_match = 16'(field(beat_data, 12, 2)) == 16'h86DD && beat_data[8 * 14 + 4 +: 4] == 4'h6
                    && 16'(field(beat_data, 20, 2)) == 16'h3AFF && 16'(field(beat_data, 54, 2)) == 16'h8700;
  assign arp_unspecified = beat_data[8 * 28 +: 32] == '0;
  assign ns_unspecified = beat_data[8 * 22 +: 128] == '0;

  // twice the target (bytes 62-77) and once the source (bytes 22-37)
  always_comb begin
    first_words[0] = ADVERT_CONSTANT;
    first_words[1] = rotated(16'(field(beat_data, 62, 2)));
    for (int i = 0; i < 8; i++) begin
      first_words[2 + i] = 16'(field(beat_data, 22 + 2 * i, 2));
    end
  end

  always_ff @(posedge clk) begin
    if (first_beat) begin
      header_arp <= arp_match;
      header_ns <= ns_match;
      acd_arp <= arp_unspecified;
      acd_ns <= ns_unspecified;
      partial_first <= carry_save10(first_words);
      first_known <= opcode_known(beat_data[7:0], beat_data[31:24]);
    end
  end

  // whole packet, with the second beat in the port register
  logic                  config_flag;
  logic [7:0]            opcode;
  logic                  static_flag;
  logic                  ipv6_flag;
  logic                  known;
  logic                  raw;
  logic [127:0]          target;
  logic                  family;
  logic [15:0]           vrf;
  logic [127:0]          address;
  logic [KEY_BITS-1:0]   key;
  logic [8:0][15:0]      second_words;
  logic [15:0]           partial;

  assign config_flag = first_user[50];
  assign opcode = first_data[7:0];
  assign static_flag = first_data[16];
  assign ipv6_flag = first_data[17];
  assign known = first_known;
  assign raw = opcode == 8'd5;

  assign good = config_flag || header_arp || header_ns;
  assign hub_operation = good && (!config_flag || known);
  assign config_packet = complete && config_flag;
  assign bad_header = complete && !good;

  // key: family, vrf and address
  logic [47:0]           mac;
  logic [15:0]           vtep;
  logic [7:0]            age;

  assign mac = 48'(field(first_data, 22, 6));
  assign vtep = 16'(field(first_data, 28, 2));
  assign age = first_data[8 * 30 +: 8];
  assign target = header_ns ? {16'(field(first_data, 62, 2)), 112'(field(beat_data, 0, 14))} : 128'(field(first_data, 38, 4));
  assign family = config_flag ? ipv6_flag : header_ns;
  assign vrf = config_flag ? 16'(field(first_data, 4, 2)) : first_user[49:34];
  assign address = config_flag ? 128'(field(first_data, 6, 16)) : target;
  assign key = {address, vrf, family};

  // operation for the hub
  always_comb begin
    if (!config_flag)
      op_kind = OP_LOOKUP;
    else if (opcode == 8'd1)
      op_kind = OP_WRITE;
    else if (opcode == 8'd2)
      op_kind = OP_DELETE;
    else if (opcode == 8'd3)
      op_kind = OP_READ;
    else
      op_kind = OP_RAW;
  end

  // a raw write carries the codeword of bytes 64-95; otherwise the entry of a write,
  // whose key also serves the lookups, reads and deletes
  assign op_data = raw ? field(beat_data, 0, 32) : {37'd0, age, vtep, mac, key, static_flag, 1'b1};
  assign op_bank = first_data[8 * 31 +: 2];
  assign op_bucket = {first_data[8 * 32], first_data[8 * 33 +: 8]};
  assign op_way = first_data[8 * 3 +: WAY_BITS];

  // checksum partial sum finished with the target bytes 64-77
  always_comb begin
    second_words[0] = partial_first[15:0];
    second_words[1] = partial_first[31:16];
    for (int i = 0; i < 7; i++) begin
      second_words[2 + i] = rotated(16'(field(beat_data, 2 * i, 2)));
    end
  end

  assign partial = ones_sum9(second_words);

  // per-tag note: kind, address-conflict detection, and the checksum or the opcode and sequence
  always_comb begin
    if (config_flag)
      note = {known ? TYPE_CONFIG : TYPE_LOCAL, 1'b0, opcode, first_data[15:8]};
    else
      note = {header_ns ? TYPE_NS : TYPE_ARP, header_ns ? acd_ns : acd_arp, partial};
  end

  // The reserved sideband bits of a configuration packet never reach an output,
  // so they carry its counter index.
  assign sideband = config_flag ? {first_user[63:55], first_data[8 * 3 +: 4], first_user[50:0]} : first_user;

endmodule
