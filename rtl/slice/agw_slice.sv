module agw_slice
  import agw_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out,

  // slot command from the hub
  input  logic                    cmd_valid,
  input  logic [2:0]              cmd_kind,
  input  logic [TAG_BITS:0]       cmd_tag,
  input  logic [BUCKET_BITS-1:0]  cmd_bucket,
  input  logic [KEY_BITS-1:0]     cmd_key,
  input  logic [WAY_BITS-1:0]     cmd_way,
  input  logic [CODE_BITS-1:0]    cmd_data,

  // result to the hub
  output logic                    res_valid,
  output logic [2:0]              res_kind,
  output logic [TAG_BITS:0]       res_tag,
  output logic                    res_hit,
  output logic [WAY_BITS-1:0]     res_way,
  output logic [E_USED-1:1]       res_data,
  output logic [1:0]              res_ecc
);

  logic                           reset;

  logic [1:0][WAYS-1:0]           sram_enable;
  logic                           sram_write;
  logic [BUCKET_BITS-2:0]         sram_address;
  logic [1:0][WAYS-1:0][CODE_BITS-1:0] read_data;
  logic [CODE_BITS-1:0]           update_data;
  logic [BUCKET_BITS-1:0]         input_bucket;

  logic                           access_valid;
  logic [2:0]                     access_kind;
  logic [TAG_BITS:0]              access_tag;
  logic [BUCKET_BITS-1:0]         access_bucket;
  logic [KEY_BITS-1:0]            access_key;
  logic [WAY_BITS-1:0]            access_way;

  logic                           merged_valid;
  logic [2:0]                     merged_kind;
  logic [TAG_BITS:0]              merged_tag;
  logic [BUCKET_BITS-1:0]         merged_bucket;
  logic [KEY_BITS-1:0]            merged_key;
  logic [WAY_BITS-1:0]            merged_way;
  logic [WAYS-1:0][FIELD_BITS-1:0] merged_data;
  logic [WAYS-1:0][1:0][6:0]      merged_syndrome;
  logic [WAYS-1:0][1:0]           merged_parity;

  logic                           corrected_valid;
  logic [2:0]                     corrected_kind;
  logic [TAG_BITS:0]              corrected_tag;
  logic [BUCKET_BITS-1:0]         corrected_bucket;
  logic [KEY_BITS-1:0]            corrected_key;
  logic [WAY_BITS-1:0]            corrected_way;
  logic [WAYS-1:0][FIELD_BITS-1:0] corrected_data;
  logic [WAYS-1:0]                corrected_single;
  logic [WAYS-1:0]                corrected_double;

  logic [WAYS-1:0]                found;
  logic [WAYS-1:0]                free;
  logic [WAYS-1:0]                static_entry;
  logic [WAYS-1:0][7:0]           age;
  logic [FIELD_BITS-1:0]          found_data;
  logic [1:0]                     ecc;

  logic [WAYS-1:0]                way_select;

  logic                           pending_valid;
  logic [BUCKET_BITS-1:0]         pending_bucket;
  logic [WAYS-1:0]                pending_select;
  logic [CODE_BITS-1:0]           pending_code;
  logic [DATA_BITS-1:0]           pending_data;
  logic                           pending_issue;
  logic                           pending_load;
  logic [WAYS-1:0]                late_way;

  // level reset
  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // scan chains are stitched after placement
  assign scan_out = '0;

  agw_slice_control u_control (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .cmd_valid      (cmd_valid),
    .cmd_kind       (cmd_kind),
    .cmd_tag        (cmd_tag),
    .cmd_bucket     (cmd_bucket),
    .cmd_key        (cmd_key),
    .cmd_way        (cmd_way),
    .cmd_data       (cmd_data),
    .pending_valid  (pending_valid),
    .pending_bucket (pending_bucket),
    .pending_select (pending_select),
    .pending_issue  (pending_issue),
    .sram_enable    (sram_enable),
    .sram_write     (sram_write),
    .sram_address   (sram_address),
    .update_data    (update_data),
    .input_bucket   (input_bucket),
    .access_valid   (access_valid),
    .access_kind    (access_kind),
    .access_tag     (access_tag),
    .access_bucket  (access_bucket),
    .access_key     (access_key),
    .access_way     (access_way)
  );

  agw_slice_array u_array (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (pending_code),
    .read_data  (read_data)
  );

  agw_slice_merge u_merge (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .input_bucket     (input_bucket),
    .corrected_bucket (corrected_bucket),
    .pending_load     (pending_load),
    .access_valid     (access_valid),
    .access_kind      (access_kind),
    .access_tag       (access_tag),
    .access_bucket    (access_bucket),
    .access_key       (access_key),
    .access_way       (access_way),
    .read_data        (read_data),
    .pending_valid    (pending_valid),
    .pending_bucket   (pending_bucket),
    .pending_select   (pending_select),
    .pending_code     (pending_code),
    .update_data      (update_data),
    .merged_valid     (merged_valid),
    .merged_kind      (merged_kind),
    .merged_tag       (merged_tag),
    .merged_bucket    (merged_bucket),
    .merged_key       (merged_key),
    .merged_way       (merged_way),
    .merged_data      (merged_data),
    .merged_syndrome  (merged_syndrome),
    .merged_parity    (merged_parity)
  );

  agw_slice_decode u_decode (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .merged_valid     (merged_valid),
    .merged_kind      (merged_kind),
    .merged_tag       (merged_tag),
    .merged_bucket    (merged_bucket),
    .merged_key       (merged_key),
    .merged_way       (merged_way),
    .merged_data      (merged_data),
    .merged_syndrome  (merged_syndrome),
    .merged_parity    (merged_parity),
    .corrected_valid  (corrected_valid),
    .corrected_kind   (corrected_kind),
    .corrected_tag    (corrected_tag),
    .corrected_bucket (corrected_bucket),
    .corrected_key    (corrected_key),
    .corrected_way    (corrected_way),
    .corrected_data   (corrected_data),
    .corrected_single (corrected_single),
    .corrected_double (corrected_double)
  );

  agw_slice_compare u_compare (
    .corrected_key    (corrected_key),
    .corrected_data   (corrected_data),
    .corrected_single (corrected_single),
    .corrected_double (corrected_double),
    .late_way         (late_way),
    .pending_data     (pending_data),
    .found            (found),
    .free             (free),
    .static_entry     (static_entry),
    .age              (age),
    .found_data       (found_data),
    .ecc              (ecc)
  );

  agw_slice_update u_update (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .corrected_valid  (corrected_valid),
    .corrected_kind   (corrected_kind),
    .corrected_bucket (corrected_bucket),
    .merged_bucket    (merged_bucket),
    .corrected_way    (corrected_way),
    .found            (found),
    .free             (free),
    .static_entry     (static_entry),
    .age              (age),
    .update_data      (update_data),
    .pending_issue    (pending_issue),
    .way_select       (way_select),
    .pending_valid    (pending_valid),
    .pending_bucket   (pending_bucket),
    .pending_select   (pending_select),
    .pending_code     (pending_code),
    .pending_data     (pending_data),
    .pending_load     (pending_load),
    .late_way         (late_way)
  );

  agw_slice_result u_result (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .corrected_valid (corrected_valid),
    .corrected_kind  (corrected_kind),
    .corrected_tag   (corrected_tag),
    .way_select      (way_select),
    .ecc             (ecc),
    .found_data      (found_data),
    .pending_data    (pending_data),
    .res_valid       (res_valid),
    .res_kind        (res_kind),
    .res_tag         (res_tag),
    .res_hit         (res_hit),
    .res_way         (res_way),
    .res_data        (res_data),
    .res_ecc         (res_ecc)
  );

endmodule
