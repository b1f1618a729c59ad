`timescale 1ns/1ps

module agw_trap_source
  import agw_scoreboard_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  output logic         trap_tvalid,
  input  logic         trap_tready,
  output logic [511:0] trap_tdata,
  output logic [63:0]  trap_tuser,
  output logic         trap_tlast
);

  trap_beat_t current;
  logic second = 0;
  int gap = 0;
  agw_model_pkg::agw_random stalls = new(64'h7472_6170);

  initial begin
    trap_tvalid = 0;
    trap_tdata = '0;
    trap_tuser = '0;
    trap_tlast = 0;
  end

  // transfers, as sampled at the edge
  always @(posedge clk) begin
    if (trap_tvalid && trap_tready === 1'b1) begin
      if (rst_n === 1'b1 && !in_reset(cycle)) begin
        sb.trap_beat(current.data, current.user, current.last, current.packet, cycle);
        last_taken_packet = current.packet;
        if (!second && record_activity)
          trap_first_beats.push_back(cycle);
      end
      second = !current.last && !second;
      trap_busy = 0;
      if (second && trap_split_percent > 0 && stalls.chance(trap_split_percent))
        gap = stalls.range(1, 3);
    end
  end

  // offers change between edges, and a beat once offered stays until it is taken
  always @(negedge clk) begin
    if (!trap_busy) begin
      if (gap > 0) begin
        gap--;
        trap_tvalid <= 0;
      end else if (trap_queue.size() > 0 && trap_queue[0].gap > 0) begin
        trap_queue[0].gap--;
        trap_tvalid <= 0;
      end else if (trap_queue.size() > 0) begin
        current = trap_queue.pop_front();
        trap_busy = 1;
        trap_tvalid <= 1;
        trap_tdata <= current.data;
        trap_tuser <= current.user;
        trap_tlast <= current.last;
        if (current.last && trap_gap_percent > 0 && stalls.chance(trap_gap_percent))
          gap = stalls.range(1, 4);
      end else
        trap_tvalid <= 0;
    end
  end

endmodule
