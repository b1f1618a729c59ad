module agw_req_tags
  import agw_pkg::*;
(
  input  logic                clk,
  input  logic                reset,

  input  logic                allocate,
  input  logic                release_head,

  output logic [TAG_BITS-1:0] alloc_tag,
  output logic [TAG_BITS-1:0] head_tag,
  output logic [TAGS-1:0]     head_select,
  output logic [TAG_BITS:0]   used
);

  // tags are given out and freed in request order, so the ring of tags in use
  // is also the order in which the outputs leave
  logic [TAG_BITS-1:0] alloc_pointer;
  logic [TAG_BITS-1:0] free_pointer;

  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_pointer <= '0;
      free_pointer <= '0;
      used <= '0;
      head_select <= TAGS'(1);
    end
    else begin
      alloc_pointer <= alloc_pointer + TAG_BITS'(allocate);
      free_pointer <= free_pointer + TAG_BITS'(release_head);
      used <= used + (TAG_BITS + 1)'(allocate) - (TAG_BITS + 1)'(release_head);
      if (release_head)
        head_select <= {head_select[TAGS-2:0], head_select[TAGS-1]};
    end
  end

  assign alloc_tag = alloc_pointer;
  assign head_tag = free_pointer;

  never_over_allocated: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    used <= (TAG_BITS + 1)'(TAGS));

  never_released_empty: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    release_head |-> used != '0);

endmodule
