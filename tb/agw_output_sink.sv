`timescale 1ns/1ps

module agw_output_sink
  import agw_scoreboard_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         reply_tvalid,
  output logic         reply_tready,
  input  logic [511:0] reply_tdata,
  input  logic [63:0]  reply_tuser,
  input  logic         reply_tlast,

  input  logic         flood_tvalid,
  output logic         flood_tready,
  input  logic [511:0] flood_tdata,
  input  logic [63:0]  flood_tuser,
  input  logic         flood_tlast
);

  agw_model_pkg::agw_random stalls = new(64'h7369_6E6B);

  // beat assembly and the previous cycle, per stream: 0 reply, 1 flood
  logic second[2] = '{0, 0};
  logic deferred = 0;
  logic waiting[2] = '{0, 0};
  logic [511:0] held_data[2];
  logic [63:0] held_user[2];
  logic held_last[2];
  int stall_left[2] = '{0, 0};
  int split_left = 0;
  int phase = 0;

  initial begin
    reply_tready = 0;
    flood_tready = 0;
  end

  function automatic string stream_name(int s);
    return s == 0 ? "reply" : "flood";
  endfunction

  // AXI4-Stream: once valid, hold valid and data until the transfer
  function automatic void check_hold(int s, logic valid, logic [511:0] data, logic [63:0] user, logic last);
    if (waiting[s] && valid !== 1'b1)
      fail($sformatf("%s_tvalid fell before its beat was taken (Conventions: tvalid stays asserted until the transfer)",
                     stream_name(s)));
    else if (waiting[s] && (data !== held_data[s] || user !== held_user[s] || last !== held_last[s]))
      fail($sformatf("%s beat changed while tvalid was high and tready low (Conventions: data unchanged until the transfer)",
                     stream_name(s)));
  endfunction

  always @(posedge clk) begin
    logic transfer[2];
    logic start[2];
    logic finish[2];
    logic judged;
    logic quiet;
    judged = judge_from >= 0 && cycle >= judge_from;
    quiet = rst_n !== 1'b1 || in_reset(cycle);

    if (judged) begin
      if ($isunknown(reply_tvalid) || $isunknown(reply_tlast))
        fail($sformatf("reply_tvalid or reply_tlast unknown (%b %b)", reply_tvalid, reply_tlast));
      if ($isunknown(flood_tvalid) || $isunknown(flood_tlast))
        fail($sformatf("flood_tvalid or flood_tlast unknown (%b %b)", flood_tvalid, flood_tlast));
    end
    if (judged && reset_first >= 0 && cycle >= reset_first + 3 && cycle <= reset_last + 2 &&
        (reply_tvalid !== 1'b0 || flood_tvalid !== 1'b0))
      fail("reply_tvalid or flood_tvalid high while in reset (Reset)");

    transfer[0] = reply_tvalid === 1'b1 && reply_tready;
    transfer[1] = flood_tvalid === 1'b1 && flood_tready;

    if (quiet) begin
      second = '{0, 0};
      waiting = '{0, 0};
      split_left = 0;
    end else begin
      if (judged) begin
        check_hold(0, reply_tvalid, reply_tdata, reply_tuser, reply_tlast);
        check_hold(1, flood_tvalid, flood_tdata, flood_tuser, flood_tlast);
      end
      for (int s = 0; s < 2; s++) begin
        start[s] = transfer[s] && !second[s];
        finish[s] = transfer[s] && second[s];
      end
      if (start[0] && reply_tlast !== 1'b0)
        fail("a reply packet of one beat (Replies: every reply is two beats)");
      if (start[1] && flood_tlast !== 1'b0)
        fail("a flood packet of one beat (Requests: a miss is sent unchanged)");
      if (finish[0] && reply_tlast !== 1'b1)
        fail("reply_tlast low on the second beat (Replies: every reply is two beats)");
      if (finish[1] && flood_tlast !== 1'b1)
        fail("flood_tlast low on the second beat");
      if (start[0] || start[1] || finish[0] || finish[1])
        sb.outputs(start[0], finish[0], start[1], finish[1], reply_tdata, reply_tuser, flood_tdata, flood_tuser, cycle);
      if (finish[0] && deferred)
        sb.deferred_done(cycle);
      if (start[0])
        deferred = reply_tuser[61] === 1'b1;
      if (start[1] && flood_split_stall > 0)
        split_left = stalls.range(1, flood_split_stall);
      for (int s = 0; s < 2; s++)
        if (transfer[s])
          second[s] = !second[s];
      waiting[0] = reply_tvalid === 1'b1 && !reply_tready;
      waiting[1] = flood_tvalid === 1'b1 && !flood_tready;
      held_data[0] = reply_tdata;
      held_user[0] = reply_tuser;
      held_last[0] = reply_tlast;
      held_data[1] = flood_tdata;
      held_user[1] = flood_tuser;
      held_last[1] = flood_tlast;
    end
  end

  // ready patterns: blocked, held after a flood's first beat, fixed, random, or long random stalls
  always @(negedge clk) begin
    phase = pattern_length > 0 ? (phase + 1) % pattern_length : 0;
    for (int s = 0; s < 2; s++) begin
      logic ready;
      bit block;
      int percent;
      block = s == 0 ? reply_block : flood_block;
      percent = s == 0 ? reply_stall_percent : flood_stall_percent;
      if (block)
        ready = 0;
      else if (s == 1 && split_left > 0) begin
        split_left--;
        ready = 0;
      end else if (pattern_length > 0)
        ready = s == 0 ? reply_pattern[phase] : flood_pattern[phase];
      else if (stall_left[s] > 0) begin
        stall_left[s]--;
        ready = 0;
      end else if (long_stall_rate > 0 && stalls.range(0, 999) < long_stall_rate) begin
        stall_left[s] = stalls.range(20, 200);
        ready = 0;
      end else
        ready = !(percent > 0 && stalls.chance(percent));
      if (s == 0)
        reply_tready <= ready;
      else
        flood_tready <= ready;
    end
  end

endmodule
