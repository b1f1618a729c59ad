module agw_slice_syndrome
  import agw_pkg::*;
#(
  parameter int FIRST = 0,
  parameter int WIDTH = CODE_BITS,
  parameter int CHECKS = 8
)
(
  input  logic [WIDTH-1:0]  code,
  output logic [CHECKS-1:0] syndrome,
  output logic              parity
);

  // bits of this part whose codeword position has the check bit set
  function automatic logic [WIDTH-1:0] check_mask(int check);
    for (int index = 0; index < WIDTH; index++)
      check_mask[index] = ((FIRST + index) & (1 << check)) != 0;
  endfunction

  for (genvar check = 0; check < CHECKS; check++) begin : g_check
    localparam logic [WIDTH-1:0] MASK = check_mask(check);

    assign syndrome[check] = ^(code & MASK);
  end

  assign parity = ^code;

endmodule
