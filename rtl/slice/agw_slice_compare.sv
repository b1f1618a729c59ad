module agw_slice_compare
  import agw_pkg::*;
(
  input  logic [KEY_BITS-1:0]            corrected_key,
  input  logic [WAYS-1:0][FIELD_BITS-1:0] corrected_data,
  input  logic [WAYS-1:0]                corrected_single,
  input  logic [WAYS-1:0]                corrected_double,

  input  logic [WAYS-1:0]                late_way,
  input  logic [DATA_BITS-1:0]           pending_data,

  output logic [WAYS-1:0]                found,
  output logic [WAYS-1:0]                free,
  output logic [WAYS-1:0]                static_entry,
  output logic [WAYS-1:0][7:0]           age,
  output logic [FIELD_BITS-1:0]          found_data,
  output logic [1:0]                     ecc
);

  logic                 late_match;
  logic [WAYS-1:0]      match;
  logic [WAYS-1:0]      single;
  logic [WAYS-1:0]      double;
  logic [FIELD_BITS-1:0] read_data;

  // the update that chose its way at this edge is missing from the merged
  // bucket. its entry is compared apart and replaces the results of its way.
  // only a lookup or read can follow an update this closely, so the way choice
  // needs no late correction.
  assign late_match = pending_data[E_VALID] && pending_data[KEY_LSB +: KEY_BITS] == corrected_key;

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    logic [FIELD_BITS-1:0] entry;
    logic                 entry_match;

    assign entry = corrected_data[way];
    assign free[way] = !entry[E_VALID] || corrected_double[way];
    assign static_entry[way] = entry[E_STATIC];
    assign age[way] = entry[E_USED-1:E_AGE];
    assign entry_match = !free[way] && entry[KEY_LSB +: KEY_BITS] == corrected_key;

    assign match[way] = late_way[way] ? late_match : entry_match;
    assign single[way] = corrected_single[way] && !late_way[way];
    assign double[way] = corrected_double[way] && !late_way[way];
  end

  // lowest matching way
  assign found = match & ~(match - 1'b1);

  always_comb begin
    read_data = '0;
    for (int way = 0; way < WAYS; way++)
      read_data = read_data | ({FIELD_BITS{found[way]}} & corrected_data[way]);
  end

  assign found_data = |(found & late_way) ? pending_data[FIELD_BITS-1:0] : read_data;

  assign ecc = {|double, |single};

endmodule
