module agw_slice_merge
  import agw_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                scan_en,

  input  logic [BUCKET_BITS-1:0]              input_bucket,
  input  logic [BUCKET_BITS-1:0]              corrected_bucket,
  input  logic                                pending_load,

  input  logic                                access_valid,
  input  logic [2:0]                          access_kind,
  input  logic [TAG_BITS:0]                   access_tag,
  input  logic [BUCKET_BITS-1:0]              access_bucket,
  input  logic [KEY_BITS-1:0]                 access_key,
  input  logic [WAY_BITS-1:0]                 access_way,
  input  logic [1:0][WAYS-1:0][CODE_BITS-1:0] read_data,

  input  logic                                pending_valid,
  input  logic [BUCKET_BITS-1:0]              pending_bucket,
  input  logic [WAYS-1:0]                     pending_select,
  input  logic [CODE_BITS-1:0]                pending_code,
  input  logic [CODE_BITS-1:0]                update_data,

  output logic                                merged_valid,
  output logic [2:0]                          merged_kind,
  output logic [TAG_BITS:0]                   merged_tag,
  output logic [BUCKET_BITS-1:0]              merged_bucket,
  output logic [KEY_BITS-1:0]                 merged_key,
  output logic [WAY_BITS-1:0]                 merged_way,
  output logic [WAYS-1:0][FIELD_BITS-1:0]     merged_data,
  output logic [WAYS-1:0][1:0][6:0]           merged_syndrome,
  output logic [WAYS-1:0][1:0]                merged_parity
);

  localparam int HALF_BITS = CODE_BITS / 2;

  logic                              group;
  logic [BUCKET_BITS-1:0]            pending_bucket_next;
  logic                              raw_ahead;
  logic                              pending_near;
  logic [WAYS-1:0]                   raw_near;
  logic [WAYS-1:0]                   pending_match;
  logic [WAYS-1:0][CODE_BITS-1:0]    bucket_code;
  logic [WAYS-1:0][FIELD_BITS-1:0]   bucket_data;
  logic [WAYS-1:0][1:0][6:0]         bucket_syndrome;
  logic [WAYS-1:0][1:0]              bucket_parity;
  logic                              merged_clock;

  assign group = access_bucket[BUCKET_BITS-1];

  // bucket matches are taken a cycle early, against the pending bucket as it
  // will be after the access edge, to keep them off the read path.
  assign pending_bucket_next = pending_load ? corrected_bucket : pending_bucket;
  assign raw_ahead = access_valid && access_kind == OP_RAW && access_bucket == input_bucket;

  always_ff @(posedge clk) begin
    pending_near <= pending_bucket_next == input_bucket;
  end

  always_ff @(posedge clk) begin
    if (reset)
      raw_near <= '0;
    else
      for (int way = 0; way < WAYS; way++)
        raw_near[way] <= raw_ahead && access_way == WAY_BITS'(way);
  end

  // a raw write one cycle ahead reaches the pending table only at its compare
  // edge, so its codeword is forwarded here, ahead of any pending codeword.
  for (genvar way = 0; way < WAYS; way++) begin : g_way
    logic [CODE_BITS-1:0] forward_code;

    assign pending_match[way] = pending_valid && pending_near && pending_select[way];
    assign forward_code = raw_near[way] ? update_data : pending_code;

    always_comb begin
      if (pending_match[way] || raw_near[way])
        bucket_code[way] = forward_code;
      else if (group)
        bucket_code[way] = read_data[1][way];
      else
        bucket_code[way] = read_data[0][way];
    end

    // data bits between check positions 2^level and 2^(level+1)
    for (genvar level = 1; level < 8; level++) begin : g_level
      for (genvar position = (1 << level) + 1; position < (2 << level); position++) begin : g_position
        if (position - level - 2 < FIELD_BITS) begin : g_entry
          assign bucket_data[way][position - level - 2] = bucket_code[way][position];
        end
      end
    end

    // the syndromes of the halves are formed here, in time left after the
    // macro read, and the decoder only adds them
    for (genvar half = 0; half < 2; half++) begin : g_half
      agw_slice_syndrome #(
        .FIRST  (half * HALF_BITS),
        .WIDTH  (HALF_BITS),
        .CHECKS (7)
      ) u_syndrome (
        .code     (bucket_code[way][half*HALF_BITS +: HALF_BITS]),
        .syndrome (bucket_syndrome[way][half]),
        .parity   (bucket_parity[way][half])
      );
    end
  end

  // merged bucket register
  always_ff @(posedge clk) begin
    if (reset)
      merged_valid <= 1'b0;
    else
      merged_valid <= access_valid;
  end

  agw_clock_gate u_merged_gate (
    .clk       (clk),
    .enable    (access_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (merged_clock)
  );

  always_ff @(posedge merged_clock) begin
    merged_kind <= access_kind;
    merged_tag <= access_tag;
    merged_bucket <= access_bucket;
    merged_key <= access_key;
    merged_way <= access_way;
    merged_data <= bucket_data;
    merged_syndrome <= bucket_syndrome;
    merged_parity <= bucket_parity;
  end

endmodule
