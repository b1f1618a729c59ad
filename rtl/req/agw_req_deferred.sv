module agw_req_deferred
  import agw_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         push,
  input  logic         push_hint,
  input  logic [49:0]  push_sideband,
  input  logic         push_ns,
  input  logic [47:0]  push_mac,
  input  logic [127:0] push_ip,
  input  logic [127:0] push_target,
  input  logic [15:0]  push_partial,
  input  logic [47:0]  push_entry_mac,
  output logic         full,

  input  logic         pop,
  output logic         ready,
  output logic [49:0]  head_sideband,
  output logic         head_ns,
  output logic [47:0]  head_mac,
  output logic [127:0] head_ip,
  output logic [127:0] head_target,
  output logic [15:0]  head_partial,
  output logic [47:0]  head_entry_mac
);

  localparam int DEPTH = 4;
  localparam int ENTRY_BITS = 50 + 1 + 48 + 128 + 128 + 16 + 48;

  logic [DEPTH-1:0][ENTRY_BITS-1:0] entries;
  logic [ENTRY_BITS-1:0]            push_entry;
  logic [2:0]                       count;
  logic [2:0]                       slot;

  assign push_entry = {push_sideband, push_ns, push_mac, push_ip, push_target, push_partial, push_entry_mac};
  assign slot = count - 3'(pop);

  always_ff @(posedge clk) begin
    if (reset)
      count <= '0;
    else
      count <= count + 3'(push) - 3'(pop);
  end

  // entries shift towards entry 0, so that the head is a register and the reply
  // builder starts its checksum straight from it
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                  shift;
    logic                  entry_clock;
    logic [ENTRY_BITS-1:0] entry;

    if (i + 1 < DEPTH) begin : g_shift
      assign shift = pop && count > 3'(i + 1);
    end
    else begin : g_last
      assign shift = 1'b0;
    end

    agw_clock_gate u_gate (
      .clk       (clk),
      .enable    (shift || (push_hint && !full && slot == 3'(i))),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    if (i + 1 < DEPTH) begin : g_next
      always_ff @(posedge entry_clock) begin
        entry <= shift ? entries[i + 1] : push_entry;
      end
    end
    else begin : g_tail
      always_ff @(posedge entry_clock) begin
        entry <= push_entry;
      end
    end

    assign entries[i] = entry;
  end

  assign full = count == 3'(DEPTH);
  assign ready = count != '0;
  assign {head_sideband, head_ns, head_mac, head_ip, head_target, head_partial, head_entry_mac} = entries[0];

  push_only_with_room: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    push |-> !full && push_hint);

  pop_only_when_ready: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    pop |-> ready);

endmodule
