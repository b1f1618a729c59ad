module agw_req_reply
  import agw_pkg::*;
(
  // the request at the head of the egress, or the deferred queue head
  input  logic                 build_deferred,
  input  logic [49:0]          item_sideband,
  input  logic                 item_ns,
  input  logic [47:0]          item_mac,
  input  logic [127:0]         item_ip,
  input  logic [127:0]         item_target,
  input  logic [15:0]          item_partial,
  input  logic [47:0]          item_entry_mac,
  input  logic [49:0]          deferred_sideband,
  input  logic                 deferred_ns,
  input  logic [47:0]          deferred_mac,
  input  logic [127:0]         deferred_ip,
  input  logic [127:0]         deferred_target,
  input  logic [15:0]          deferred_partial,
  input  logic [47:0]          deferred_entry_mac,

  // configuration response
  input  logic [50:0]          config_sideband,
  input  logic [7:0]           config_opcode,
  input  logic [7:0]           config_sequence,
  input  logic [7:0]           config_status,
  input  logic [WAY_BITS-1:0]  config_way,
  input  logic                 config_entry_present,
  input  logic [E_USED-1:1]    config_entry,
  input  logic                 config_counter_present,
  input  logic [31:0]          config_counter,

  output logic [511:0]         reply_first,
  output logic [511:0]         reply_second,
  output logic [63:0]          reply_user,
  output logic [511:0]         config_first,
  output logic [63:0]          config_user
);

  localparam logic [7:0] ARP_LENGTH = 8'd42;
  localparam logic [7:0] ADVERT_LENGTH = 8'd86;
  localparam logic [7:0] RESPONSE_LENGTH = 8'd64;

  function automatic logic [511:0] place(input logic [511:0] beat, input int first, input logic [127:0] value, input int count);
    logic [511:0] result;
    result = beat;
    for (int k = 0; k < count; k++) begin
      result[8 * (first + k) +: 8] = value[8 * (count - 1 - k) +: 8];
    end
    return result;
  endfunction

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

  // the mac of the entry is the last part of the checksum
  function automatic logic [15:0] checksum(input logic [15:0] partial, input logic [47:0] mac);
    logic [31:0] a;
    logic [31:0] b;
    a = carry_save(partial, mac[47:32], mac[31:16]);
    b = carry_save(a[15:0], a[31:16], mac[15:0]);
    return ~ones_add(b[15:0], b[31:16]);
  endfunction

  logic [49:0]  sideband;
  logic         ns;
  logic [47:0]  mac;
  logic [127:0] ip;
  logic [127:0] target;
  logic [47:0]  entry_mac;
  logic [15:0]  item_checksum;
  logic [15:0]  deferred_checksum;
  logic [15:0]  advert_checksum;
  logic [511:0] arp_first;
  logic [511:0] advert_first;
  logic [511:0] advert_second;

  assign sideband = build_deferred ? deferred_sideband : item_sideband;
  assign ns = build_deferred ? deferred_ns : item_ns;
  assign mac = build_deferred ? deferred_mac : item_mac;
  assign ip = build_deferred ? deferred_ip : item_ip;
  assign target = build_deferred ? deferred_target : item_target;
  assign entry_mac = build_deferred ? deferred_entry_mac : item_entry_mac;

  // two folds, so that the entry mac of an immediate reply meets no select before its adder
  assign item_checksum = checksum(item_partial, item_entry_mac);
  assign deferred_checksum = checksum(deferred_partial, deferred_entry_mac);
  assign advert_checksum = build_deferred ? deferred_checksum : item_checksum;

  // arp reply
  always_comb begin
    arp_first = '0;
    arp_first = place(arp_first, 0, 128'(mac), 6);
    arp_first = place(arp_first, 6, 128'(entry_mac), 6);
    arp_first = place(arp_first, 12, 128'h0806_0001_0800_0604_0002, 10);
    arp_first = place(arp_first, 22, 128'(entry_mac), 6);
    arp_first = place(arp_first, 28, 128'(target[31:0]), 4);
    arp_first = place(arp_first, 32, 128'(mac), 6);
    arp_first = place(arp_first, 38, 128'(ip[31:0]), 4);
  end

  // neighbor advertisement, solicited and override, with the target link-layer option
  always_comb begin
    advert_first = '0;
    advert_first = place(advert_first, 0, 128'(mac), 6);
    advert_first = place(advert_first, 6, 128'(entry_mac), 6);
    advert_first = place(advert_first, 12, 128'h86DD_6000_0000_0020_3AFF, 10);
    advert_first = place(advert_first, 22, target, 16);
    advert_first = place(advert_first, 38, ip, 16);
    advert_first = place(advert_first, 54, {64'd0, 16'h8800, advert_checksum, 32'h6000_0000}, 8);
    advert_first = place(advert_first, 62, 128'(target[127:112]), 2);
    advert_second = '0;
    advert_second = place(advert_second, 0, 128'(target[111:0]), 14);
    advert_second = place(advert_second, 14, 128'h0201, 2);
    advert_second = place(advert_second, 16, 128'(entry_mac), 6);
  end

  assign reply_first = ns ? advert_first : arp_first;
  assign reply_second = ns ? advert_second : '0;
  assign reply_user = {2'b00, build_deferred, 1'b0, ns, ns ? ADVERT_LENGTH : ARP_LENGTH, 1'b0, sideband};

  // configuration response; bytes 4-31 repeat the request layout
  always_comb begin
    config_first = '0;
    config_first = place(config_first, 0, 128'({config_opcode, config_sequence, config_status, 5'd0, config_way}), 4);
    if (config_entry_present) begin
      config_first = place(config_first, 4, 128'(config_entry[E_VRF +: 16]), 2);
      config_first = place(config_first, 6, config_entry[E_ADDR +: 128], 16);
      config_first = place(config_first, 22, 128'(config_entry[E_MAC +: 48]), 6);
      config_first = place(config_first, 28, 128'(config_entry[E_VTEP +: 16]), 2);
      config_first = place(config_first, 30, 128'(config_entry[E_AGE +: 8]), 1);
      config_first = place(config_first, 31, 128'({config_entry[E_FAMILY], config_entry[E_STATIC]}), 1);
    end
    if (config_counter_present) begin
      config_first = place(config_first, 32, 128'(config_counter), 4);
    end
  end

  assign config_user = {2'b00, 1'b0, 2'd2, RESPONSE_LENGTH, config_sideband};

endmodule
