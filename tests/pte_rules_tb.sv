// The design's bench with the power rules of the record banks and the counter clock gates bound in.
`timescale 1ns/1ps

package pte_rules_pkg;

  localparam int RECORD_BANKS = 8;
  localparam int COUNTERS     = 12;
  localparam int REPORTS      = 5;       // messages printed per rule, the rest only counted

  // BENCH STATE
  // Copied from the bench at every falling clk edge, so a check at a rising edge reads the
  // value of the cycle that the edge ends.
  bit     core_reset_reached;
  bit     core_in_reset;
  longint cycle;

  // RECORD BANKS
  int     record_banks_found;
  longint update_reads;
  longint window_reads;
  longint window_reads_allowed;          // RECORD_DATA reads taken, plus one per core reset that met one

  // COUNTER GATES
  int     counter_gates_found;
  bit     counter_gate_found [COUNTERS];
  longint gate_openings [COUNTERS];      // since the core reset released the logic

  int     failures [string];

  function automatic void rule_fail(string rule, string text);
    if (!failures.exists(rule)) failures[rule] = 0;
    failures[rule]++;
    if (failures[rule] <= REPORTS) $error("POWER RULE %s: %s", rule, text);
  endfunction

  // The number that follows key in text, or -1.
  function automatic int number_after(string text, string key);
    for (int i = 0; i + key.len() <= text.len(); i++) begin
      if (text.substr(i, i + key.len() - 1) == key) begin
        int value = -1;
        for (int j = i + key.len(); j < text.len() && text[j] >= "0" && text[j] <= "9"; j++)
          value = (value < 0 ? 0 : 10 * value) + int'(text[j] - "0");
        return value;
      end
    end
    return -1;
  endfunction

  // The instance that a bound checker sits in.
  function automatic string parent(string text);
    for (int i = text.len() - 1; i > 0; i--)
      if (text[i] == ".") return text.substr(0, i - 1);
    return text;
  endfunction

  function automatic bit contains(string text, string key);
    for (int i = 0; i + key.len() <= text.len(); i++)
      if (text.substr(i, i + key.len() - 1) == key) return 1;
    return 0;
  endfunction

endpackage

// A read of a record bank at edge t is an update's read when the same word of the same macro is
// written at edge t + 2. Any other read is a window read, and the window reads may never
// outnumber the RECORD_DATA reads taken. A read is not judged when the core logic is in reset at
// any edge from t to t + 3, because the bench's reset flag follows the logic's reset by one edge.
module record_bank_rule (
  input logic       clk,
  input logic       ce_in,
  input logic       we_in,
  input logic [7:0] addr_in
);
  import pte_rules_pkg::*;

  string    name;
  bit       record_bank;
  bit       read_open [3];               // newest first
  bit [7:0] read_word [3];
  bit       read_excused [3];
  longint   read_cycle [3];

  initial begin
    name = parent($sformatf("%m"));
    record_bank = contains(name, "filter_unit.g_bank[") && contains(name, "u_bank.memory");
    if (record_bank) record_banks_found++;
  end

  always @(posedge clk) if (record_bank) begin
    bit read_now;
    bit write_now;
    read_now = ce_in === 1'b1 && we_in === 1'b0;
    write_now = ce_in === 1'b1 && we_in === 1'b1;

    for (int i = 0; i < 3; i++) read_excused[i] |= core_in_reset;
    if (read_open[1] && write_now && addr_in === read_word[1]) read_open[1] = 0;

    if (read_open[2] && !read_excused[2]) begin
      window_reads++;
      if (window_reads > window_reads_allowed)
        rule_fail("record_bank_access", $sformatf(
          "%s read word %0d in cycle %0d with no write of it two cycles later: %0d such reads, %0d RECORD_DATA reads taken",
          name, read_word[2], read_cycle[2], window_reads, window_reads_allowed));
    end else if (read_open[2] === 1'b0 && read_cycle[2] > 0 && !read_excused[2]) begin
      update_reads++;
    end

    read_open[2] = read_open[1];
    read_word[2] = read_word[1];
    read_excused[2] = read_excused[1];
    read_cycle[2] = read_cycle[1];
    read_open[1] = read_open[0];
    read_word[1] = read_word[0];
    read_excused[1] = read_excused[0];
    read_cycle[1] = read_cycle[0];
    read_open[0] = read_now;
    read_word[0] = addr_in;
    read_excused[0] = core_in_reset || !core_reset_reached;
    read_cycle[0] = read_now ? cycle : 0;
  end

endmodule

// Counts the openings of a counter's clock gate while the core logic is out of reset. The gate's
// latch is modelled as in the cell, so an enable that settles in the edge's own time step counts
// as the cell counts it.
module counter_gate_rule (
  input logic CLK,
  input logic ENA,
  input logic SE
);
  import pte_rules_pkg::*;

  int   counter = -1;
  logic enable_held;
  logic test_held;

  initial begin
    string name;
    name = $sformatf("%m");
    if (contains(name, "counters.counter[") && contains(name, "].gate")) begin
      counter = number_after(name, "counters.counter[");
      if (counter < 0 || counter >= COUNTERS || counter_gate_found[counter]) begin
        rule_fail("counter_gate", $sformatf("cannot run: %s is not one of %0d counter gates", name, COUNTERS));
        counter = -1;
      end else begin
        counter_gate_found[counter] = 1;
        counter_gates_found++;
      end
    end
  end

  always_latch begin
    if (!CLK) begin
      enable_held = ENA;
      test_held = SE;
    end
  end

  always @(posedge CLK) begin
    if (counter >= 0 && core_reset_reached && !core_in_reset && enable_held === 1'b1 && test_held === 1'b0)
      gate_openings[counter]++;
  end

endmodule

module pte_rules_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import pte_rules_pkg::*;

  pte_tb bench ();

  bind fakeram_256x64 record_bank_rule record_rule (.clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in));
  bind ICGx1_ASAP7_75t_R counter_gate_rule gate_rule (.CLK(CLK), .ENA(ENA), .SE(SE));

  localparam bit [9:0] RECORD_DATA_WORD   = 10'h00D;     // byte address 0x034
  localparam bit [9:0] COUNTER_BASE_WORD  = 10'h010;     // byte address 0x040
  localparam bit [9:0] COUNTER_CLEAR_WORD = 10'h020;     // byte address 0x080

  // FOUND CHECKERS
  initial begin
    wait (bench.cycle >= 1);
    if (record_banks_found != RECORD_BANKS)
      rule_fail("record_bank_access", $sformatf("cannot run: %0d record banks found, %0d expected",
                                                record_banks_found, RECORD_BANKS));
    if (counter_gates_found != COUNTERS)
      rule_fail("counter_gate", $sformatf("cannot run: %0d counter gates found, %0d expected",
                                          counter_gates_found, COUNTERS));
  end

  // BENCH STATE
  bit core_reset_seen;

  always @(negedge bench.clk) begin
    cycle = bench.cycle;
    core_reset_reached = bench.core_reset_reached;
    core_in_reset = bench.core_logic_in_reset;
    if (core_in_reset)
      for (int k = 0; k < COUNTERS; k++) gate_openings[k] = 0;
  end

  // AXI TRANSFERS
  // Handshakes are judged at the clk falling edge before each axi_clk rising edge, as the bench
  // judges them.
  bit        read_open;
  bit        read_record;
  int        read_counter;               // -1 for any other register
  bit        read_spoiled;               // a reset or a counter clear met the read
  longint    read_openings;              // gate openings of the counter when the read was taken
  longint    read_cycle;
  bit        clear_open;                 // a COUNTER_CLEAR write from its address to its response
  bit        baseline_valid [COUNTERS];
  longint    baseline_openings [COUNTERS];
  bit [31:0] baseline_value [COUNTERS];
  longint    baseline_cycle [COUNTERS];
  longint    counter_reads_checked;
  longint    counter_reads_skipped;

  function automatic void drop_baselines();
    for (int k = 0; k < COUNTERS; k++) baseline_valid[k] = 0;
  endfunction

  always @(negedge bench.clk) begin
    bit       axi_live;
    bit       core_reset_now;
    bit [9:0] word;
    int       k;
    longint   grown;
    longint   opened;

    // CORE RESET
    // The counters restart from zero at the release, unless a clear still waits to act.
    core_reset_now = bench.rst_n !== 1'b1 || bench.core_logic_in_reset;
    if (bench.core_logic_in_reset && !core_reset_seen && read_open && read_record) window_reads_allowed++;
    core_reset_seen = bench.core_logic_in_reset;
    if (core_reset_now && read_open) read_spoiled = 1;
    if (bench.core_logic_in_reset) begin
      for (int k = 0; k < COUNTERS; k++) begin
        baseline_valid[k] = !clear_open;
        baseline_openings[k] = 0;
        baseline_value[k] = 0;
        baseline_cycle[k] = bench.cycle;
      end
    end

    // AXI RESET
    // Transfers in flight are abandoned, and a clear in flight has acted, or never will, once
    // the reset holds the logic.
    axi_live = bench.axi_reset_reached && !bench.axi_logic_in_reset;
    if (!axi_live) begin
      read_open = 0;
      clear_open = 0;
    end

    if (axi_live && bench.axi_clk === 1'b0) begin
      if (bench.s_axi_bvalid === 1'b1 && bench.s_axi_bready) clear_open = 0;

      if (bench.s_axi_awvalid && bench.s_axi_awready === 1'b1 && bench.s_axi_awaddr[11:2] == COUNTER_CLEAR_WORD) begin
        clear_open = 1;
        drop_baselines();
        if (read_open) read_spoiled = 1;
      end

      if (read_open && bench.s_axi_rvalid === 1'b1 && bench.s_axi_rready) begin
        read_open = 0;
        if (read_counter >= 0) begin
          if (read_spoiled) begin
            counter_reads_skipped++;
          end else begin
            k = read_counter;
            if (baseline_valid[k]) begin
              grown = longint'(bench.s_axi_rdata) - longint'(baseline_value[k]);
              opened = read_openings - baseline_openings[k];
              counter_reads_checked++;
              if (opened > grown)
                rule_fail("counter_gate", $sformatf(
                  "counter %0d gate opened %0d times from cycle %0d to cycle %0d, but the count grew by %0d (%0d to %0d)",
                  k, opened, baseline_cycle[k], read_cycle, grown, baseline_value[k], bench.s_axi_rdata));
            end
            baseline_valid[k] = 1;
            baseline_openings[k] = gate_openings[k];
            baseline_value[k] = bench.s_axi_rdata;
            baseline_cycle[k] = bench.cycle;
          end
        end
      end

      if (bench.s_axi_arvalid && bench.s_axi_arready === 1'b1) begin
        word = bench.s_axi_araddr[11:2];
        read_open = 1;
        read_record = word == RECORD_DATA_WORD;
        read_counter = word >= COUNTER_BASE_WORD && word < COUNTER_BASE_WORD + COUNTERS ? int'(word - COUNTER_BASE_WORD) : -1;
        read_spoiled = core_reset_now || clear_open;
        read_openings = read_counter >= 0 ? gate_openings[read_counter] : 0;
        read_cycle = bench.cycle;
        if (read_record) window_reads_allowed++;
      end
    end
  end

  final begin
    if ($test$plusargs("rules_summary"))
      $display("RULES SUMMARY record banks %0d, update reads %0d, window reads %0d of %0d allowed; counter gates %0d, counter reads checked %0d, skipped %0d",
               record_banks_found, update_reads, window_reads, window_reads_allowed, counter_gates_found,
               counter_reads_checked, counter_reads_skipped);
  end

endmodule
