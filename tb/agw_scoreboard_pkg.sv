`timescale 1ns/1ps

package agw_scoreboard_pkg;

  import agw_pkg::*;
  import agw_model_pkg::*;

  // rising edges counted from the first, and an event just after each
  longint cycle = 0;
  event step;

  // reset as driven and as seen at the ports
  bit reset_hold = 1;
  logic trap_ready_now;
  logic learn_ready_now;
  bit trap_busy = 0;
  bit learn_busy = 0;
  longint release_edge = -1;
  longint trap_ready_edge = -1;
  longint learn_ready_edge = -1;
  longint trap_first_taken = -1;
  longint learn_first_taken = -1;

  // reset as seen at the edges: first and last edge that sampled rst_n low
  longint reset_first = -1;
  longint reset_last = -1;
  longint judge_from = -1;

  // traffic for the drivers
  typedef struct {
    logic [511:0] data;
    logic [63:0] user;
    logic last;
    int packet;
    int gap;
  } trap_beat_t;

  typedef struct {
    bit [255:0] data;
    int gap;
  } learn_item_t;

  trap_beat_t trap_queue[$];
  learn_item_t learn_queue[$];
  int next_packet = 0;
  int last_taken_packet = -1;

  // stall settings of the drivers and sinks, in percent, and long stalls per thousand cycles
  int trap_gap_percent = 0;
  int learn_gap_percent = 0;
  int reply_stall_percent = 0;
  int flood_stall_percent = 0;
  bit reply_block = 0;
  bit flood_block = 0;
  int long_stall_rate = 0;

  // flood_tready low for 1 to this many cycles right after each flood's first beat, 0 for never
  int flood_split_stall = 0;

  // trap_tvalid low for 1 to 3 cycles between the beats of a packet, in percent
  int trap_split_percent = 0;

  // fixed ready patterns, bit n in cycle n of each period
  bit [15:0] reply_pattern = '0;
  bit [15:0] flood_pattern = '0;
  int pattern_length = 0;

  // port activity, for the figures
  longint trap_first_beats[$];
  longint learn_taken[$];
  bit record_activity = 0;

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic bit in_reset(longint at);
    return reset_last >= 0 && at <= reset_last + 2;
  endfunction

  class agw_scoreboard;
    agw_model models[$];
    agw_observed seen;
    int latency[3];
    int retired[$];
    longint outputs_seen;
    longint counter_value[16];
    int counter_reads;
    logic [511:0] last_response;
    logic [511:0] response_of[int];
    int replies_seen;
    int floods_seen;
    logic [511:0] deferred_beats[$];
    logic [63:0] deferred_users[$];

    function new();
      agw_model first;
      seen = new;
      first = new(seen);
      models.push_back(first);
      for (int k = 0; k < 3; k++)
        latency[k] = 0;
      outputs_seen = 0;
      counter_reads = 0;
      replies_seen = 0;
      floods_seen = 0;
    endfunction

    function agw_model model();
      return models[0];
    endfunction

    // keep the hypotheses that explain what was seen, or report and go on with the first
    function void judge(string messages[$]);
      agw_model kept[$];
      foreach (models[i])
        if (messages[i] == "")
          kept.push_back(models[i]);
      if (kept.size() == 0) begin
        fail(messages[0]);
        for (int i = 1; i < messages.size() && i < 3; i++)
          if (messages[i] != messages[0])
            $display("  other order: %s", messages[i]);
        kept.push_back(models[0]);
      end
      models = kept;
    endfunction

    function void reset();
      agw_model first = models[0];
      first.reset();
      models.delete();
      models.push_back(first);
      seen.learn_done = 0;
      seen.learn_accepted = 0;
      seen.deferred_ends.delete();
      seen.deferred_seen = 0;
      retired.delete();
    endfunction

    function void trap_beat(logic [511:0] data, logic [63:0] user, logic last, int packet, longint at);
      foreach (models[i])
        models[i].accept_beat(data, user, last, packet, at);
    endfunction

    function void learn(bit [255:0] record, longint at);
      seen.learn_accepted++;
      foreach (models[i])
        models[i].accept_learn(record, at);
    endfunction

    // the next learn record goes anywhere from just before packet first to just after packet last
    function void fork_learn(int first, int last);
      agw_model grown[$];
      int index = seen.learn_accepted;
      foreach (models[i])
        for (int p = first; p <= last + 1; p++) begin
          agw_model copy = models[i].clone($sformatf(".%0d", p));
          copy.learn_before[index] = p;
          grown.push_back(copy);
        end
      if (grown.size() > 32) begin
        fail($sformatf("bench: %0d hypotheses of execution order, too many to follow", grown.size()));
        return;
      end
      models = grown;
    endfunction

    // drop hypotheses that ended in the same state
    function void merge();
      agw_model kept[$];
      foreach (models[i]) begin
        bit twin = 0;
        foreach (kept[k])
          if (!twin && kept[k].same_state(models[i]))
            twin = 1;
        if (!twin)
          kept.push_back(models[i]);
      end
      models = kept;
      if (models.size() == 1)
        models[0].name = "model";
    endfunction

    function void outputs(bit reply_start, bit reply_end, bit flood_start, bit flood_end,
                          logic [511:0] reply_beat, logic [63:0] reply_user, logic [511:0] flood_beat,
                          logic [63:0] flood_user, longint at);
      string messages[$];
      int first_packet = -1;
      int second_packet = -1;
      int kind = -1;
      longint taken = 0;
      foreach (models[i]) begin
        agw_model m = models[i];
        string message = "";
        string text;
        int packet;
        int k;
        longint t;
        bit flood_first = flood_start && m.immediate.size() > 0 && m.immediate[0].flood;
        if (reply_end) begin
          text = m.finish(0, reply_beat, at, flood_end, k, t);
          if (message == "")
            message = text;
          if (i == 0) begin
            kind = k;
            taken = t;
          end
        end
        if (flood_end) begin
          text = m.finish(1, flood_beat, at, reply_end, k, t);
          if (message == "")
            message = text;
        end
        if (flood_first) begin
          text = m.start(1, flood_beat, flood_user, at, packet);
          if (message == "")
            message = text;
          if (i == 0)
            first_packet = packet;
        end
        if (reply_start) begin
          text = m.start(0, reply_beat, reply_user, at, packet);
          if (message == "")
            message = text;
          if (i == 0) begin
            second_packet = packet;
            if (m.read_counter >= 0) begin
              counter_value[m.read_counter] = m.read_value;
              counter_reads++;
              counter_seen(m.read_counter, m.read_value);
            end
          end
        end
        if (flood_start && !flood_first) begin
          text = m.start(1, flood_beat, flood_user, at, packet);
          if (message == "")
            message = text;
          if (i == 0)
            first_packet = packet;
        end
        messages.push_back(message);
      end
      if (reply_start && reply_user[60:59] === 2'd2) begin
        last_response = reply_beat;
        if (second_packet >= 0)
          response_of[second_packet] = reply_beat;
      end
      if (reply_start && reply_user[61] !== 1'b1 && reply_user[60:59] !== 2'd2)
        replies_seen++;
      if (reply_start && reply_user[61] === 1'b1) begin
        deferred_beats.push_back(reply_beat);
        deferred_users.push_back(reply_user);
      end
      if (flood_start)
        floods_seen++;
      if (first_packet >= 0)
        retired.push_back(first_packet);
      if (second_packet >= 0)
        retired.push_back(second_packet);
      if (kind >= 0 && kind <= OUT_CONFIG_READ && at - taken > latency[kind])
        latency[kind] = int'(at - taken);
      outputs_seen++;
      judge(messages);
    endfunction

    function void deferred_done(longint at);
      seen.deferred_ends.push_back(at);
      seen.deferred_seen++;
    endfunction

    function void counter_seen(int index, longint value);
      if (index == C_LEARN_RECORDS && value > seen.learn_done && value <= seen.learn_accepted)
        seen.learn_done = int'(value);
    endfunction

    function void settle_deferred(longint dropped_counter, longint evicted_counter);
      string messages[$];
      foreach (models[i])
        messages.push_back(models[i].settle_deferred(dropped_counter, evicted_counter));
      judge(messages);
    endfunction

    function bit orders_open();
      foreach (models[i])
        if (models[i].orders_open())
          return 1;
      return 0;
    endfunction

    function bit idle();
      foreach (models[i])
        if (!models[i].idle())
          return 0;
      return 1;
    endfunction

    function int waiting_outputs();
      return models[0].immediate.size() + models[0].in_progress[0] + models[0].in_progress[1];
    endfunction

    // configuration reads taken whose response has not left
    function int reads_waiting();
      int count = 0;
      foreach (models[0].immediate[i])
        if (models[0].immediate[i].kind == OUT_CONFIG_READ)
          count++;
      if (models[0].in_progress[0] && models[0].progress[0].kind == OUT_CONFIG_READ && !models[0].progress[0].user[61])
        count++;
      return count;
    endfunction
  endclass

  agw_scoreboard sb;

endpackage
