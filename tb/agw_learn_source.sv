`timescale 1ns/1ps

module agw_learn_source
  import agw_scoreboard_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  output logic         learn_valid,
  input  logic         learn_ready,
  output logic [255:0] learn_data
);

  learn_item_t current;
  agw_model_pkg::agw_random stalls = new(64'h6C65_6172_6E);

  initial begin
    learn_valid = 0;
    learn_data = '0;
  end

  always @(posedge clk) begin
    if (learn_valid && learn_ready === 1'b1) begin
      if (rst_n === 1'b1 && !in_reset(cycle)) begin
        sb.learn(current.data, cycle);
        if (record_activity)
          learn_taken.push_back(cycle);
      end
      learn_busy = 0;
    end
  end

  always @(negedge clk) begin
    if (!learn_busy) begin
      if (learn_queue.size() > 0 && learn_queue[0].gap > 0) begin
        learn_queue[0].gap--;
        learn_valid <= 0;
      end else if (learn_queue.size() > 0 && learn_gap_percent > 0 && stalls.chance(learn_gap_percent))
        learn_valid <= 0;
      else if (learn_queue.size() > 0) begin
        current = learn_queue.pop_front();
        learn_busy = 1;
        learn_valid <= 1;
        learn_data <= current.data;
      end else
        learn_valid <= 0;
    end
  end

endmodule
