`timescale 1ns/1ps

module scan_shift_tb;
  import agw_pkg::*;

  parameter string LEVEL = "agw_top";
  localparam int CHAINS = LEVEL == "agw_slice" ? SLICE_CHAINS : LEVEL == "agw_req" ? REQ_CHAINS : SCAN_CHAINS;
  localparam int LIMIT = 400;
  localparam real PERIOD = 10.0;

  `include "scan_facts.svh"

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  if (LEVEL == "agw_slice") begin : g_dut
    agw_slice dut (.clk(clk), .rst_n(1'b1), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out));
  end else if (LEVEL == "agw_req") begin : g_dut
    agw_req dut (.clk(clk), .rst_n(1'b1), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out));
  end else begin : g_dut
    agw_top dut (.clk(clk), .rst_n(1'b1), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out));
  end

  always #(PERIOD / 2) clk = ~clk;

  // chain names at the ports
  function automatic string chain_name(int chain);
    string where;
    int index = chain;
    if (LEVEL == "agw_top") begin
      if (chain < TOP_CHAINS) where = "top";
      else if (chain < TOP_CHAINS + REQ_CHAINS) begin
        where = "u_req";
        index = chain - TOP_CHAINS;
      end else begin
        where = $sformatf("u_slice%0d", (chain - TOP_CHAINS - REQ_CHAINS) / SLICE_CHAINS);
        index = (chain - TOP_CHAINS - REQ_CHAINS) % SLICE_CHAINS;
      end
    end else where = LEVEL;
    return $sformatf("chain %0d (%s %0d, scan_in[%0d] to scan_out[%0d])", chain, where, index, chain, chain);
  endfunction

  // one xorshift generator a chain
  function automatic logic [31:0] next_state(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  int bound = 1000;
  int window = 200;
  int seed = 1;
  int cycles;
  logic sent [CHAINS][];
  logic seen [CHAINS][];
  int gate_faults = 0;
  string first_gate;

  // each clock gate is high in the middle of the high phase and low in the middle of the low one
  task automatic check_gates(logic level);
    string first;
    int count = gates_off(level, first);
    if (count > 0) begin
      if (gate_faults == 0) first_gate = first;
      gate_faults += count;
    end
  endtask

  // pattern search
  function automatic bit carries(int chain, int output_chain, int lag, logic invert);
    for (int t = lag; t < cycles; t++)
      if (seen[output_chain][t] !== (sent[chain][t - lag] ^ invert)) return 0;
    return 1;
  endfunction

  function automatic bit find(int chain, int output_chain, output int lag, output logic invert);
    for (lag = 1; lag <= bound; lag++)
      for (int polarity = 0; polarity < 2; polarity++) begin
        invert = polarity[0];
        if (carries(chain, output_chain, lag, invert)) return 1;
      end
    return 0;
  endfunction

  initial begin
    int failures;
    int lost;
    int total;
    int longest;
    int shortest;
    logic [31:0] state [CHAINS];

    failures = 0;
    lost = 0;
    total = 0;
    longest = 0;
    shortest = 0;
    void'($value$plusargs("bound=%d", bound));
    void'($value$plusargs("window=%d", window));
    void'($value$plusargs("seed=%d", seed));
    cycles = bound + window;

    if (NETLIST_CHAINS != CHAINS) begin
      $display("FAIL scan ports: the netlist has %0d chains, the package %0d", NETLIST_CHAINS, CHAINS);
      $fatal(1, "scan shift: %s", LEVEL);
    end

    // patterns
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain] = new[cycles];
      seen[chain] = new[cycles];
      state[chain] = 32'h9e37_79b9 * (chain + 1) ^ seed * 32'h85eb_ca6b;
      if (state[chain] == 0) state[chain] = 1;
    end

    // a new bit enters on each falling edge, after the outputs are sampled
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][t] = scan_out[chain];
        state[chain] = next_state(state[chain]);
        sent[chain][t] = state[chain][31];
        scan_in[chain] = sent[chain][t];
      end
      #(PERIOD / 4) check_gates(1'b0);
      @(posedge clk);
      #(PERIOD / 4) check_gates(1'b1);
    end

    // chains against patterns and netlist
    for (int chain = 0; chain < CHAINS; chain++) begin
      int lag;
      logic invert;
      if (!find(chain, chain, lag, invert)) begin
        string carried;
        carried = "";
        for (int other = 0; other < CHAINS && carried == ""; other++)
          if (other != chain && find(other, chain, lag, invert))
            carried = $sformatf(", scan_out[%0d] carries the pattern of chain %0d after %0d cycles", chain, other, lag);
        if (NETLIST_LENGTH[chain] > bound)
          carried = {carried, $sformatf(", and the netlist walk found %0d flops, past +bound", NETLIST_LENGTH[chain])};
        $display("FAIL %s: its pattern does not come out within %0d cycles%s", chain_name(chain), bound, carried);
        failures++;
        lost++;
        continue;
      end
      $display("%s: %0d flops, comes out %s", chain_name(chain), lag, invert ? "inverted" : "true");
      total += lag;
      if (lag > longest) longest = lag;
      if (shortest == 0 || lag < shortest) shortest = lag;
      if (lag > LIMIT) begin
        $display("FAIL %s: %0d flops, over the limit of %0d", chain_name(chain), lag, LIMIT);
        failures++;
      end
      if (lag != NETLIST_LENGTH[chain]) begin
        $display("FAIL %s: shifts through %0d flops, the netlist walk found %0d", chain_name(chain), lag,
                 NETLIST_LENGTH[chain]);
        failures++;
      end else if (invert != NETLIST_INVERTS[chain]) begin
        $display("FAIL %s: comes out %s, against the flops and inverters of the netlist", chain_name(chain),
                 invert ? "inverted" : "true");
        failures++;
      end
    end

    // flops and clock gates
    if (NETLIST_LOOSE > 0) begin
      if (NETLIST_LOOSE_CHAIN >= 0)
        $display("FAIL %s: %s hangs off it and is on no chain", chain_name(NETLIST_LOOSE_CHAIN), NETLIST_LOOSE_FIRST);
      $display("FAIL flops: %0d of the netlist's %0d are on no chain, the first %s", NETLIST_LOOSE, NETLIST_FLOPS,
               NETLIST_LOOSE_FIRST);
      failures++;
    end
    if (lost == 0 && total != NETLIST_FLOPS) begin
      $display("FAIL flops: the chains shift through %0d of the netlist's %0d", total, NETLIST_FLOPS);
      failures++;
    end
    if (gate_faults > 0) begin
      $display("FAIL clock gates: %0d samples of a closed gate in shift, the first at %s", gate_faults, first_gate);
      failures++;
    end

    if (failures > 0) begin
      $display("SCAN SHIFT FAIL %s: %0d failures", LEVEL, failures);
      $fatal(1, "scan shift: %s", LEVEL);
    end
    $display("SCAN SHIFT PASS %s: %0d chains of %0d to %0d flops, %0d flops, %0d clock gates open, %0d cycles",
             LEVEL, CHAINS, shortest, longest, total, NETLIST_GATES, cycles);
    $finish;
  end

endmodule
