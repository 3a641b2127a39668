module pte_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import pte_model_pkg::*;

  // REGISTER MAP
  localparam bit [11:0] ID_ADDRESS        = 12'h000;
  localparam bit [11:0] CONTROL           = 12'h004;
  localparam bit [11:0] STATUS            = 12'h008;
  localparam bit [11:0] PROBE             = 12'h00C;
  localparam bit [11:0] PACING            = 12'h010;
  localparam bit [11:0] TIMEOUT           = 12'h014;
  localparam bit [11:0] FILTER            = 12'h018;
  localparam bit [11:0] HEALTH            = 12'h01C;
  localparam bit [11:0] ENTROPY_ADDRESS   = 12'h020;
  localparam bit [11:0] ENTROPY_DATA0     = 12'h024;
  localparam bit [11:0] ENTROPY_DATA1     = 12'h028;
  localparam bit [11:0] RECORD_ADDRESS    = 12'h030;
  localparam bit [11:0] RECORD_DATA       = 12'h034;
  localparam bit [11:0] COUNTER_BASE      = 12'h040;
  localparam bit [11:0] COUNTER_CLEAR     = 12'h080;
  localparam bit [31:0] ID_VALUE          = 32'h5054_4501;

  localparam int RESET_CYCLES     = 4;        // shortest rst_n, in clk cycles
  localparam int AXI_RESET_CYCLES = 4;        // shortest axi_rst_n, in axi_clk cycles
  localparam int INIT_CYCLES      = 256;

  // PORTS
  logic        clk = 0;
  logic        axi_clk = 0;
  logic        rst_n = 0;
  logic        axi_rst_n = 0;
  logic        scan_enable = 0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  logic [31:0] nic_time = '0;
  logic        return_valid [4];
  logic [63:0] return_data [4];
  wire         descriptor_valid;
  wire  [95:0] descriptor_data;
  logic        descriptor_ready = 1;
  logic        bitmap_read_valid [2];
  logic [5:0]  bitmap_read_address [2];
  wire         bitmap0_data_valid;
  wire         bitmap1_data_valid;
  wire  [63:0] bitmap0_read_data;
  wire  [63:0] bitmap1_read_data;
  wire         bitmap_ready;
  logic        s_axi_awvalid = 0;
  wire         s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic [2:0]  s_axi_awprot = '0;
  logic        s_axi_wvalid = 0;
  wire         s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  wire         s_axi_bvalid;
  logic        s_axi_bready = 1;
  wire  [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 0;
  wire         s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic [2:0]  s_axi_arprot = '0;
  wire         s_axi_rvalid;
  logic        s_axi_rready = 1;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;

  pte dut (
    .clk                   (clk),
    .axi_clk               (axi_clk),
    .rst_n                 (rst_n),
    .axi_rst_n             (axi_rst_n),
    .scan_enable           (scan_enable),
    .scan_in               (scan_in),
    .scan_out              (scan_out),
    .nic_time              (nic_time),
    .return0_valid         (return_valid[0]),
    .return0_data          (return_data[0]),
    .return1_valid         (return_valid[1]),
    .return1_data          (return_data[1]),
    .return2_valid         (return_valid[2]),
    .return2_data          (return_data[2]),
    .return3_valid         (return_valid[3]),
    .return3_data          (return_data[3]),
    .descriptor_valid      (descriptor_valid),
    .descriptor_data       (descriptor_data),
    .descriptor_ready      (descriptor_ready),
    .bitmap0_read_valid    (bitmap_read_valid[0]),
    .bitmap0_read_address  (bitmap_read_address[0]),
    .bitmap0_data_valid    (bitmap0_data_valid),
    .bitmap0_read_data     (bitmap0_read_data),
    .bitmap1_read_valid    (bitmap_read_valid[1]),
    .bitmap1_read_address  (bitmap_read_address[1]),
    .bitmap1_data_valid    (bitmap1_data_valid),
    .bitmap1_read_data     (bitmap1_read_data),
    .bitmap_ready          (bitmap_ready),
    .s_axi_awvalid         (s_axi_awvalid),
    .s_axi_awready         (s_axi_awready),
    .s_axi_awaddr          (s_axi_awaddr),
    .s_axi_awprot          (s_axi_awprot),
    .s_axi_wvalid          (s_axi_wvalid),
    .s_axi_wready          (s_axi_wready),
    .s_axi_wdata           (s_axi_wdata),
    .s_axi_wstrb           (s_axi_wstrb),
    .s_axi_bvalid          (s_axi_bvalid),
    .s_axi_bready          (s_axi_bready),
    .s_axi_bresp           (s_axi_bresp),
    .s_axi_arvalid         (s_axi_arvalid),
    .s_axi_arready         (s_axi_arready),
    .s_axi_araddr          (s_axi_araddr),
    .s_axi_arprot          (s_axi_arprot),
    .s_axi_rvalid          (s_axi_rvalid),
    .s_axi_rready          (s_axi_rready),
    .s_axi_rdata           (s_axi_rdata),
    .s_axi_rresp           (s_axi_rresp)
  );

  wire        bitmap_data_valid [2];
  wire [63:0] bitmap_read_data [2];
  assign bitmap_data_valid[0] = bitmap0_data_valid;
  assign bitmap_data_valid[1] = bitmap1_data_valid;
  assign bitmap_read_data[0] = bitmap0_read_data;
  assign bitmap_read_data[1] = bitmap1_read_data;

  real      period_ns = 0.98;
  longint   cycle = 0;
  longint   nic_start = 0;
  pte_model model;
  string    test_name;
  int       seed;
  bit       trace;
  int       bench_errors;
  longint   watchdog_cycles;

  // RANDOM NUMBERS
  // Own generator, so that both simulators draw the same traffic from one seed
  bit [63:0] random_state;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'(random32() % unsigned'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  function automatic void fail(string text);
    bench_errors++;
    $error("BENCH FAIL cycle %0d test %s: %s", cycle, test_name, text);
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  // CLOCKS AND NIC TIME

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      cycle++;
      clk = 1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  always @(posedge clk) begin
    longint value;
    value = nic_start + longint'($floor(real'(cycle) * period_ns));
    nic_time <= value[31:0];
  end

  // NIC time present at the port in the cycle that ends at rising edge number edge_number
  function automatic bit [31:0] nic_at(longint edge_number);
    longint value;
    value = nic_start + longint'($floor(real'(edge_number - 1) * period_ns));
    return value[31:0];
  endfunction

  function automatic longint cycles_for_units(int units);
    return longint'($ceil(real'(units) * 4.0 / period_ns));
  endfunction

  // RESET WINDOWS
  longint core_reset_end = -1000;
  bit     core_in_reset = 1;
  longint no_probe_until = 1 << 40;
  longint old_return_deadline = 0;
  int     quiet_timeout_low = 2500;
  bit     axi_abort = 1;

  // RESETS AT THE LOGIC
  // A reset pin reaches the logic at the third rising edge of its own clock after it falls, and releases it
  // at the third after it rises. The outputs of a domain are judged only once its reset has reached the
  // logic, because until then at power-up they hold whatever the registers started with.
  bit [2:0] core_pin_edges = '1;       // rst_n at the last three clk edges, newest in bit 0
  bit [2:0] axi_pin_edges = '1;        // axi_rst_n at the last three axi_clk edges
  bit       core_reset_reached = 0;    // the core reset has reached the logic since power-up
  bit       axi_reset_reached = 0;
  wire      core_logic_in_reset = !core_pin_edges[2];
  wire      axi_logic_in_reset = !axi_pin_edges[2];

  always @(posedge clk) begin
    core_pin_edges <= {core_pin_edges[1:0], rst_n === 1'b1};
    if (!core_pin_edges[1]) core_reset_reached <= 1;
  end

  always @(posedge axi_clk) begin
    axi_pin_edges <= {axi_pin_edges[1:0], axi_rst_n === 1'b1};
    if (!axi_pin_edges[1]) axi_reset_reached <= 1;
  end

  function automatic void update_quiet_bound();
    if (core_in_reset) return;
    no_probe_until = core_reset_end + INIT_CYCLES + cycles_for_units(quiet_timeout_low) - 16;
    old_return_deadline = no_probe_until - 64;
  endfunction

  // TRAFFIC KNOBS
  int  return_percent = 100;
  int  delay_min = 30;
  int  delay_max = 110;
  int  quantum = 1;
  bit  lane_random = 0;
  int  duplicate_percent = 0;
  int  duplicate_mode = 0;          // 0 same lane, 1 other lane same cycle, 2 other lane later, 3 same lane much later
  int  foreign_percent = 0;
  int  corrupt_percent = 0;
  bit  hold_all = 0;
  int  hold_rule = 0;               // 2 record banks 5 and 6, 3 record bank 5, 4 record bank 0
  bit [3:0] held_slot_banks = '0;
  bit  dead_path [4096];
  int  path_probes [4096] = '{default: 0};
  bit  lanes_paused = 0;
  int  ready_mode = 0;              // 0 high, 1 one-cycle dips, 2 forced
  int  ready_dip_percent = 20;
  bit  ready_forced = 1;
  bit  bitmap_background = 0;
  int  bitmap_background_percent = 30;
  bit  record_probe_cycles = 0;
  longint accepted_total = 0;
  longint accepted_cycles [$];
  longint last_accept_cycle = 0;

  typedef struct {
    longint    due;
    bit [63:0] data;
    int        epoch;
    bit        may_drop;
    int        lane;
  } return_item_t;

  return_item_t lane_queue [4][$];
  return_item_t held [$];
  int           return_epoch_at_lane [4];
  bit           return_may_drop_at_lane [4];

  // Path of a descriptor or return: {destination, entropy index}
  function automatic bit [11:0] path_of(bit [63:0] data);
    return {data[7:0], data[11:8]};
  endfunction

  function automatic int lane_of(bit [11:0] path);
    return int'((path[1:0] + path[3:2] + path[5:4] + path[7:6] + path[9:8] + path[11:10]) & 2'b11);
  endfunction

  function automatic void schedule_return(int lane, longint due, bit [63:0] data, bit may_drop, int epoch);
    return_item_t item;
    int position;
    item.due = due;
    item.data = data;
    item.epoch = epoch;
    item.may_drop = may_drop;
    item.lane = lane;
    position = lane_queue[lane].size();
    while (position > 0 && lane_queue[lane][position - 1].due > due) position--;
    lane_queue[lane].insert(position, item);
  endfunction

  function automatic int queued_returns();
    int count;
    count = 0;
    for (int l = 0; l < 4; l++) count += lane_queue[l].size();
    return count;
  endfunction

  function automatic void plan_return(bit [95:0] descriptor);
    bit [11:0] path;
    bit [63:0] echo;
    int lane;
    longint due;
    return_item_t item;

    path = path_of(descriptor[63:0]);
    echo = descriptor[63:0];
    path_probes[path]++;
    lane = lane_random ? random_range(0, 3) : lane_of(path);

    if (hold_all || held_slot_banks[descriptor[29:28]] ||
        (hold_rule == 2 && (path[2:0] == 3'd5 || path[2:0] == 3'd6)) || (hold_rule == 3 && path[2:0] == 3'd5) ||
        (hold_rule == 4 && path[2:0] == 3'd0)) begin
      item.due = cycle;
      item.data = echo;
      item.epoch = model.epoch;
      item.may_drop = 0;
      item.lane = lane;
      held.push_back(item);
      return;
    end
    if (dead_path[path] || !chance(return_percent)) return;

    due = cycle + random_range(delay_min, delay_max);
    if (quantum > 1) due = ((due + quantum - 1) / quantum) * quantum;
    if (chance(foreign_percent)) begin
      echo[63:48] = echo[63:48] ^ 16'h0401;
      schedule_return(lane, due, echo, 0, model.epoch);
      return;
    end
    if (chance(corrupt_percent)) begin
      echo[7:0] = echo[7:0] ^ 8'h01;
      schedule_return(lane, due, echo, 0, model.epoch);
      return;
    end
    schedule_return(lane, due, echo, 0, model.epoch);
    if (chance(duplicate_percent)) begin
      case (duplicate_mode)
        0: schedule_return(lane, due, echo, 0, model.epoch);
        1: schedule_return((lane + 1) % 4, due, echo, 0, model.epoch);
        2: schedule_return((lane + 2) % 4, due + random_range(1, 8), echo, 0, model.epoch);
        default: schedule_return(lane, due + random_range(200, 400), echo, 0, model.epoch);
      endcase
    end
  endfunction

  // RETURN LANES
  always @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      while (lane_queue[l].size() != 0 && lane_queue[l][0].epoch != model.epoch && cycle >= old_return_deadline)
        void'(lane_queue[l].pop_front());
      if (!lanes_paused && lane_queue[l].size() != 0 && lane_queue[l][0].due <= cycle) begin
        return_valid[l] <= 1;
        return_data[l] <= lane_queue[l][0].data;
        return_epoch_at_lane[l] <= lane_queue[l][0].epoch;
        return_may_drop_at_lane[l] <= lane_queue[l][0].may_drop;
        void'(lane_queue[l].pop_front());
      end else begin
        return_valid[l] <= 0;
        return_data[l] <= {random32(), random32()};
      end
    end
  end

  // DESCRIPTOR READY
  always @(posedge clk) begin
    case (ready_mode)
      0: descriptor_ready <= 1;
      1: descriptor_ready <= descriptor_ready ? !chance(ready_dip_percent) : 1'b1;
      default: descriptor_ready <= ready_forced;
    endcase
  end

  // PORT MONITOR
  bit [15:0] bitmap_ready_history = '0;
  longint    descriptors_in_window = 0;
  longint    probe_gap_expected = -1;

  // ISSUE RATE
  localparam int ISSUE_SETTLE = 16;    // cycles the conditions hold before the issue rate is judged
  bit        core_ready_seen = 0;
  int        rate_writes_open = 0;
  longint    issue_rule_start [1:3] = '{default: -1};   // since when at least that many slot banks have had free slots
  longint    issue_rule_cycles [1:3] = '{default: 0};
  bit [4:0]  issue_history = '0;       // descriptor offered in the last five cycles, newest in bit 0
  bit [4:0]  ready_history = '0;

  // Monitors sample on the falling edge, where every port holds the value that the next rising edge takes.
  // edge_now numbers that rising edge.
  always @(negedge clk) begin
    longint edge_now;
    edge_now = cycle + 1;
    model.cycle = edge_now;
    model.update_sure_free(edge_now - ISSUE_SETTLE);

    for (int l = 0; l < 4; l++)
      if (return_valid[l] === 1'b1) begin
        int outcome;
        // both stamps are nic_time registered once at the pin, as seen in the cycle of the event
        outcome = model.present_return(l, return_data[l], nic_at(edge_now - 1), return_epoch_at_lane[l],
                                       return_may_drop_at_lane[l]);
        if (trace) note($sformatf("lane %0d return %016h class %0d", l, return_data[l], outcome));
      end

    if (core_reset_reached) begin
      if (descriptor_valid !== 1'b0 && descriptor_valid !== 1'b1)
        fail("descriptor_valid is unknown");
      if (bitmap_ready !== 1'b0 && bitmap_ready !== 1'b1)
        fail("bitmap_ready is unknown");
      if (^{bitmap0_data_valid, bitmap1_data_valid} === 1'bx)
        fail("bitmap data_valid is unknown");
    end

    if (descriptor_valid === 1'b1 && core_reset_reached && core_logic_in_reset)
      fail("descriptor_valid high while the core reset holds the logic");
    else if (descriptor_valid === 1'b1 && core_reset_reached && rst_n === 1'b1 && edge_now < no_probe_until)
      fail($sformatf("descriptor_valid high %0d cycles after the core reset was released, before the quiet period ended",
                     edge_now - core_reset_end));

    // a descriptor taken after the pin falls and before the reset reaches the logic is lost with the reset
    if (descriptor_valid === 1'b1 && descriptor_ready === 1'b1 && core_reset_reached &&
        (rst_n === 1'b1 || core_logic_in_reset)) begin
      // the entropy table is not initialized, so only a programmed value must be known
      if (^{descriptor_data[95:28], descriptor_data[11:0]} === 1'bx ||
          (model.entropy_known[path_of(descriptor_data[63:0])] && ^descriptor_data[27:12] === 1'bx))
        fail($sformatf("descriptor accepted with unknown bits %024h", descriptor_data));
      if (trace) note($sformatf("descriptor %024h", descriptor_data));
      model.context_text = "descriptor port";
      model.accept_descriptor(descriptor_data, nic_at(edge_now - 1));
      model.context_text = "";
      accepted_total++;
      descriptors_in_window++;
      if (probe_gap_expected >= 0 && last_accept_cycle > 0 && edge_now - last_accept_cycle != probe_gap_expected)
        fail($sformatf("probes %0d cycles apart with ready held high, the pacing gap asks for %0d",
                       edge_now - last_accept_cycle, probe_gap_expected));
      last_accept_cycle = edge_now;
      if (record_probe_cycles) accepted_cycles.push_back(edge_now);
      plan_return(descriptor_data);
    end

    // With probing on, no pacing gap and descriptor_ready high, three or four slot banks with free slots give a
    // descriptor in every cycle, two give at least 3 in every 5 cycles and one at least 1 in every 3
    begin
      int  roomy_banks;
      bit  rule_now;
      roomy_banks = 0;
      for (int b = 0; b < 4; b++) if (model.sure_free[b] > GENERATOR_PLACES) roomy_banks++;
      rule_now = core_ready_seen && !core_in_reset && rate_writes_open == 0 && model.probe_enable &&
                 model.pacing_gap == 0;
      issue_history = {issue_history[3:0], descriptor_valid === 1'b1};
      ready_history = {ready_history[3:0], descriptor_ready === 1'b1};
      for (int level = 1; level <= 3; level++)
        if (!rule_now || roomy_banks < level) issue_rule_start[level] = -1;
        else if (issue_rule_start[level] < 0) issue_rule_start[level] = edge_now;
      if (issue_rule_start[3] >= 0 && edge_now - issue_rule_start[3] >= ISSUE_SETTLE) begin
        if (descriptor_ready === 1'b1) begin
          issue_rule_cycles[3]++;
          if (descriptor_valid !== 1'b1)
            model.fail($sformatf("issue_every_cycle: no descriptor with ready high, probing on, no pacing gap and free slots in %0d slot banks (%0d %0d %0d %0d)",
                                 roomy_banks, model.sure_free[0], model.sure_free[1], model.sure_free[2], model.sure_free[3]),
                       "issue_every_cycle");
        end
      end else if (issue_rule_start[2] >= 0 && edge_now - issue_rule_start[2] >= ISSUE_SETTLE + 4) begin
        if (&ready_history) begin
          issue_rule_cycles[2]++;
          if ($countones(issue_history) < 3)
            model.fail($sformatf("issue_three_in_five: %0d descriptors in 5 cycles with ready high, probing on, no pacing gap and free slots in %0d slot banks (%0d %0d %0d %0d)",
                                 $countones(issue_history), roomy_banks, model.sure_free[0], model.sure_free[1],
                                 model.sure_free[2], model.sure_free[3]),
                       "issue_three_in_five");
        end
      end else if (issue_rule_start[1] >= 0 && edge_now - issue_rule_start[1] >= ISSUE_SETTLE + 2) begin
        if (&ready_history[2:0]) begin
          issue_rule_cycles[1]++;
          if (issue_history[2:0] == 3'b000)
            model.fail($sformatf("issue_one_in_three: no descriptor in 3 cycles with ready high, probing on, no pacing gap and free slots in a slot bank (%0d %0d %0d %0d)",
                                 model.sure_free[0], model.sure_free[1], model.sure_free[2], model.sure_free[3]),
                       "issue_one_in_three");
        end
      end
    end

    if (core_reset_reached && bitmap_ready !== 1'b0 &&
        (core_logic_in_reset || (rst_n === 1'b1 && edge_now < core_reset_end + INIT_CYCLES - 4)))
      fail("bitmap_ready high during core reset or initialization");
    if (!core_in_reset && edge_now >= core_reset_end + INIT_CYCLES + 16 && bitmap_ready !== 1'b1)
      fail($sformatf("bitmap_ready still low %0d cycles after the core reset ended", edge_now - core_reset_end));
  end

  // BITMAP READ PORTS
  typedef struct {
    longint    presented;
    bit [5:0]  word;
    bit        directed;
  } bitmap_request_t;

  int              bitmap_directed [2][$];
  bitmap_request_t bitmap_in_flight [2][$];
  bit [63:0]       bitmap_results [2][$];
  bit              bitmap_directed_now [2];
  longint          bitmap_served = 0;

  always @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (bitmap_directed[p].size() != 0) begin
        bitmap_read_valid[p] <= 1;
        bitmap_read_address[p] <= 6'(bitmap_directed[p].pop_front());
        bitmap_directed_now[p] <= 1;
      end else if (bitmap_background && chance(bitmap_background_percent)) begin
        bitmap_read_valid[p] <= 1;
        bitmap_read_address[p] <= 6'(random32());
        bitmap_directed_now[p] <= 0;
      end else begin
        bitmap_read_valid[p] <= 0;
        bitmap_read_address[p] <= 6'(random32());
        bitmap_directed_now[p] <= 0;
      end
    end
  end

  always @(negedge clk) begin
    longint edge_now;
    edge_now = cycle + 1;
    bitmap_ready_history <= {bitmap_ready_history[14:0], bitmap_ready === 1'b1};
    for (int p = 0; p < 2; p++) begin
      bit expect_data;
      bit may_have_data;
      bitmap_request_t request;
      if (bitmap_read_valid[p] === 1'b1)
        bitmap_in_flight[p].push_back('{presented: edge_now, word: bitmap_read_address[p], directed: bitmap_directed_now[p]});
      expect_data = 0;
      may_have_data = 0;
      if (bitmap_in_flight[p].size() != 0 && bitmap_in_flight[p][0].presented == edge_now - 3) begin
        request = bitmap_in_flight[p].pop_front();
        // bitmap_ready_history[k] holds the level seen k+1 edges ago
        expect_data = &bitmap_ready_history[4:0] && bitmap_ready === 1'b1;
        may_have_data = |bitmap_ready_history[4:0] || bitmap_ready === 1'b1;
        if (bitmap_data_valid[p] === 1'b1) begin
          if (!may_have_data)
            fail($sformatf("bitmap%0d data_valid for a request made while bitmap_ready was low", p));
          if (^bitmap_read_data[p] === 1'bx)
            fail($sformatf("bitmap%0d read data has unknown bits", p));
          if (request.directed) bitmap_results[p].push_back(bitmap_read_data[p]);
        end else begin
          if (expect_data)
            fail($sformatf("bitmap%0d: request for word %0d in cycle %0d got no data_valid three cycles later", p,
                           request.word, request.presented));
          if (request.directed) bitmap_results[p].push_back(64'hx);
        end
      end else if (bitmap_data_valid[p] === 1'b1 && core_reset_reached)
        fail($sformatf("bitmap%0d data_valid without a request three cycles before", p));
      if (bitmap_data_valid[p] === 1'b1 && core_reset_reached && core_logic_in_reset)
        fail($sformatf("bitmap%0d data_valid high while the core reset holds the logic", p));
      while (bitmap_in_flight[p].size() != 0 && bitmap_in_flight[p][0].presented < edge_now - 3)
        void'(bitmap_in_flight[p].pop_front());
      if (bitmap_data_valid[p] === 1'b1 && rst_n === 1'b1 && !core_in_reset) begin
        model.fixed_count[BITMAP_READS]++;
        bitmap_served++;
      end
    end
  end

  task automatic read_bitmap_words(int port, int first, int count, ref bit [63:0] words[$]);
    longint start;
    words.delete();
    bitmap_results[port].delete();
    for (int w = first; w < first + count; w++) bitmap_directed[port].push_back(w);
    start = cycle;
    while (bitmap_results[port].size() < count && cycle - start < count + 40) @(posedge clk);
    if (bitmap_results[port].size() < count)
      fail($sformatf("bitmap%0d: only %0d of %0d directed reads answered", port, bitmap_results[port].size(), count));
    words = bitmap_results[port];
  endtask

  task automatic check_bitmap(string label);
    bit [63:0] words[$];
    for (int p = 0; p < 2; p++) begin
      read_bitmap_words(p, 0, 64, words);
      foreach (words[w]) begin
        if (^words[w] === 1'bx) begin
          fail($sformatf("%s: bitmap%0d word %0d not answered", label, p, w));
          continue;
        end
        model.context_text = label;
        model.check_bitmap_word(w, words[w], $sformatf("bitmap%0d", p));
        model.context_text = "";
      end
    end
  endtask

  // AXI4-LITE MASTER
  int       axi_ready_mode = 0;
  bit       axi_skew = 0;
  longint   axi_patience = 4000;
  longint   writes_issued = 0;
  longint   write_data_issued = 0;
  longint   write_responses = 0;
  longint   reads_issued = 0;
  longint   read_responses = 0;
  bit       last_bvalid_waiting = 0;
  bit [1:0] last_bresp;
  bit       last_rvalid_waiting = 0;
  bit [31:0] last_rdata;
  bit [1:0]  last_rresp;

  always @(posedge axi_clk) begin
    if (axi_ready_mode == 1) begin
      s_axi_bready <= s_axi_bready ? !chance(30) : 1'b1;
      s_axi_rready <= s_axi_rready ? !chance(30) : 1'b1;
    end else begin
      s_axi_bready <= 1;
      s_axi_rready <= 1;
    end
  end

  // every handshake once, responses held until taken
  always @(negedge clk) if (axi_clk === 1'b0) begin
    if (axi_reset_reached && ^{s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} === 1'bx)
      fail("AXI ready or valid output unknown");
    if (axi_reset_reached && axi_logic_in_reset &&
        {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} !== 5'b0)
      fail($sformatf("AXI ready or valid high while the AXI reset holds the logic (awready %b wready %b bvalid %b arready %b rvalid %b)",
                     s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));
    if (axi_rst_n !== 1'b1 || axi_abort || !axi_reset_reached) begin
      writes_issued = 0;
      write_data_issued = 0;
      write_responses = 0;
      reads_issued = 0;
      read_responses = 0;
      last_bvalid_waiting = 0;
      last_rvalid_waiting = 0;
    end else begin
      if (last_bvalid_waiting && !(s_axi_bvalid === 1'b1 && s_axi_bresp == last_bresp))
        fail("axi_response_exactly_once: s_axi_bvalid dropped or bresp changed before bready");
      if (last_rvalid_waiting && !(s_axi_rvalid === 1'b1 && s_axi_rdata == last_rdata && s_axi_rresp == last_rresp))
        fail($sformatf("axi_response_exactly_once: s_axi_rvalid dropped or rdata changed before rready (held %08h, now %08h valid %b)", last_rdata,
                       s_axi_rdata, s_axi_rvalid));

      // One read and one write at a time. A master may raise its valid in any cycle, so a ready
      // that is high while a transfer of its channel waits for its response would take a second one.
      if (reads_issued > read_responses && s_axi_arready !== 1'b0)
        fail("one_read_at_a_time: s_axi_arready high while a read waits for its response");
      if (writes_issued > write_responses && s_axi_awready !== 1'b0)
        fail("one_write_at_a_time: s_axi_awready high while a write waits for its response");
      if (write_data_issued > write_responses && s_axi_wready !== 1'b0)
        fail("one_write_at_a_time: s_axi_wready high while a write waits for its response");
      if (s_axi_awvalid && s_axi_awready === 1'b1) writes_issued++;
      if (s_axi_wvalid && s_axi_wready === 1'b1) write_data_issued++;
      if (s_axi_arvalid && s_axi_arready === 1'b1) reads_issued++;
      if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
        if (write_responses >= writes_issued || write_responses >= write_data_issued)
          fail("axi_response_exactly_once: write response without an outstanding write");
        write_responses++;
      end
      if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
        if (read_responses >= reads_issued) fail($sformatf("axi_response_exactly_once: read response %08h without an outstanding read", s_axi_rdata));
        read_responses++;
      end
      last_bvalid_waiting = s_axi_bvalid === 1'b1 && !s_axi_bready;
      last_bresp = s_axi_bresp;
      last_rvalid_waiting = s_axi_rvalid === 1'b1 && !s_axi_rready;
      last_rdata = s_axi_rdata;
      last_rresp = s_axi_rresp;
    end
  end

  // Waits for the clk falling edge just before the next axi_clk rising edge
  task automatic axi_sample();
    @(negedge clk);
    while (axi_clk !== 1'b0) @(negedge clk);
  endtask

  task automatic serve_write(input bit [11:0] address, input bit [31:0] data, output bit ok, input bit [3:0] strobe);
    bit address_done;
    bit data_done;
    int skew;
    longint start;
    ok = 0;
    address_done = 0;
    data_done = 0;
    skew = axi_skew ? random_range(0, 2) : 0;
    s_axi_awaddr = address;
    s_axi_awprot = 3'(random32());
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = 1;
    if (skew == 0) s_axi_wvalid = 1;
    start = cycle;
    while (!(address_done && data_done)) begin
      bit address_taken;
      bit data_taken;
      axi_sample();
      if (axi_abort) break;
      address_taken = s_axi_awvalid && s_axi_awready === 1'b1;
      data_taken = s_axi_wvalid && s_axi_wready === 1'b1;
      @(posedge axi_clk);
      #(period_ns / 4.0);
      if (address_taken) begin
        address_done = 1;
        s_axi_awvalid = 0;
      end
      if (data_taken) begin
        data_done = 1;
        s_axi_wvalid = 0;
      end else if (!data_done && !s_axi_wvalid) begin
        if (skew <= 1) s_axi_wvalid = 1;
        skew--;
      end
      if (cycle - start > axi_patience) begin
        fail($sformatf("AXI write to %03h not accepted after %0d cycles", address, cycle - start));
        break;
      end
    end
    if (address_done && data_done) begin
      forever begin
        axi_sample();
        if (axi_abort) break;
        if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
          ok = 1;
          if (s_axi_bresp !== 2'b00) fail($sformatf("AXI write to %03h answered %b", address, s_axi_bresp));
          @(posedge axi_clk);
      #(period_ns / 4.0);
          break;
        end
        if (cycle - start > axi_patience) begin
          fail($sformatf("AXI write to %03h got no response after %0d cycles", address, cycle - start));
          break;
        end
      end
    end
    if (!ok) begin
      s_axi_awvalid = 0;
      s_axi_wvalid = 0;
    end
  endtask

  task automatic serve_read(input bit [11:0] address, output bit [31:0] data, output bit ok);
    longint start;
    bit address_done;
    ok = 0;
    data = 'x;
    address_done = 0;
    s_axi_araddr = address;
    s_axi_arprot = 3'(random32());
    s_axi_arvalid = 1;
    start = cycle;
    forever begin
      axi_sample();
      if (axi_abort) break;
      if (!address_done && s_axi_arvalid && s_axi_arready === 1'b1) begin
        address_done = 1;
        @(posedge axi_clk);
      #(period_ns / 4.0);
        s_axi_arvalid = 0;
      end else if (address_done && s_axi_rvalid === 1'b1 && s_axi_rready) begin
        data = s_axi_rdata;
        ok = 1;
        if (s_axi_rresp !== 2'b00) fail($sformatf("AXI read of %03h answered %b", address, s_axi_rresp));
        if (^s_axi_rdata === 1'bx) fail($sformatf("AXI read of %03h returned unknown bits", address));
        @(posedge axi_clk);
      #(period_ns / 4.0);
        break;
      end
      if (cycle - start > axi_patience) begin
        fail($sformatf("AXI read of %03h not answered after %0d cycles", address, cycle - start));
        break;
      end
    end
    if (!ok) s_axi_arvalid = 0;
  endtask

  // One process performs every AXI access, so that its code exists once; callers queue a job and wait
  typedef struct {
    bit        write;
    bit [11:0] address;
    bit [31:0] data;
    bit [3:0]  strobe;
  } axi_job_t;

  axi_job_t  axi_jobs [$];
  int        axi_jobs_issued = 0;
  int        axi_jobs_done = 0;
  bit [31:0] axi_result_data [int];
  bit        axi_result_ok [int];

  initial begin
    forever begin
      axi_job_t job;
      bit [31:0] data;
      bit ok;
      wait (axi_jobs.size() != 0);
      // inputs change a quarter period after an edge, never on it
      #(period_ns / 4.0);
      job = axi_jobs.pop_front();
      if (job.write) begin
        serve_write(job.address, job.data, ok, job.strobe);
        data = 0;
      end else
        serve_read(job.address, data, ok);
      axi_result_data[axi_jobs_done] = data;
      axi_result_ok[axi_jobs_done] = ok;
      axi_jobs_done++;
    end
  end

  task automatic axi_access(input bit write, input bit [11:0] address, input bit [31:0] write_data, input bit [3:0] strobe,
                            output bit [31:0] read_data, output bit ok);
    int ticket;
    ticket = axi_jobs_issued;
    axi_jobs_issued++;
    axi_jobs.push_back('{write: write, address: address, data: write_data, strobe: strobe});
    wait (axi_jobs_done > ticket);
    read_data = axi_result_data[ticket];
    ok = axi_result_ok[ticket];
    axi_result_data.delete(ticket);
    axi_result_ok.delete(ticket);
  endtask

  task automatic axi_write(input bit [11:0] address, input bit [31:0] data, output bit ok, input bit [3:0] strobe = 4'hf);
    bit [31:0] unused;
    axi_access(1, address, data, strobe, unused, ok);
  endtask

  task automatic axi_read(input bit [11:0] address, output bit [31:0] data, output bit ok);
    axi_access(0, address, 0, 0, data, ok);
  endtask

  // REGISTER ACCESS
  bit [9:0]  entropy_address_shadow = '0;
  bit [31:0] entropy_data0_shadow = '0;
  bit [31:0] entropy_data1_shadow = '0;

  // the AXI reset puts the window registers back at zero
  function automatic void clear_register_shadows();
    entropy_address_shadow = '0;
    entropy_data0_shadow = '0;
    entropy_data1_shadow = '0;
  endfunction

  task automatic write_register(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hf);
    bit ok;
    bit rate_write;
    if (address == TIMEOUT && strobe != 0) model.note_timeout_write_start(data[14:0]);
    // the engine may follow CONTROL and PACING at any time during the write
    rate_write = address inside {CONTROL, PACING};
    if (rate_write) rate_writes_open++;
    axi_write(address, data, ok, strobe);
    if (rate_write) rate_writes_open--;
    if (!ok) begin
      if (!axi_abort) fail($sformatf("write of %08h to %03h failed", data, address));
      return;
    end
    if (strobe == 0) return;
    case (address)
      CONTROL: model.probe_enable = data[0];
      PROBE: model.set_engine(data[15:0], data[19:16]);
      PACING: model.pacing_gap = data[15:0];
      TIMEOUT: begin
        model.set_timeout(data[14:0]);
        if (data[14:0] < quiet_timeout_low) quiet_timeout_low = data[14:0];
        update_quiet_bound();
      end
      FILTER: model.set_filter(data[2:0], data[6:4], data[10:8]);
      HEALTH: model.set_health(data[7:0], data[11:8], data[15:12]);
      ENTROPY_ADDRESS: entropy_address_shadow = data[9:0];
      ENTROPY_DATA0: entropy_data0_shadow = data;
      ENTROPY_DATA1: begin
        entropy_data1_shadow = data;
        model.write_entropy(entropy_address_shadow[7:0], entropy_address_shadow[9:8], {data, entropy_data0_shadow});
      end
      COUNTER_CLEAR: if (data[0]) model.clear_counters();
      default: ;
    endcase
  endtask

  task automatic read_register(bit [11:0] address, output bit [31:0] data);
    bit ok;
    axi_read(address, data, ok);
    if (!ok && !axi_abort) fail($sformatf("read of %03h failed", address));
  endtask

  task automatic expect_register(bit [11:0] address, bit [31:0] expected, bit [31:0] mask, string check);
    bit [31:0] value;
    read_register(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", check, address, value, expected, mask));
  endtask

  task automatic program_entropy(int destination, int bank, bit [63:0] word);
    write_register(ENTROPY_ADDRESS, {22'd0, bank[1:0], destination[7:0]});
    write_register(ENTROPY_DATA0, word[31:0]);
    write_register(ENTROPY_DATA1, word[63:32]);
  endtask

  task automatic program_entropy_range(int first, int count);
    for (int d = first; d < first + count; d++)
      for (int b = 0; b < 4; b++) program_entropy(d % 256, b, {random32(), random32()});
    expect_register(ENTROPY_ADDRESS, {22'd0, entropy_address_shadow}, 32'h3ff, "entropy_window_read_back");
    expect_register(ENTROPY_DATA0, entropy_data0_shadow, 32'hffffffff, "entropy_window_read_back");
    expect_register(ENTROPY_DATA1, entropy_data1_shadow, 32'hffffffff, "entropy_window_read_back");
    write_register(ENTROPY_DATA0, ~entropy_data0_shadow, 4'h0);
    expect_register(ENTROPY_DATA0, entropy_data0_shadow, 32'hffffffff, "write with no strobe ignored");
  endtask

  task automatic set_filter(int rtt_shift, int var_shift, int loss_shift);
    write_register(FILTER, {21'd0, loss_shift[2:0], 1'b0, var_shift[2:0], 1'b0, rtt_shift[2:0]});
  endtask

  task automatic set_health(int loss_threshold, int loss_streak, int good_streak);
    write_register(HEALTH, {16'd0, good_streak[3:0], loss_streak[3:0], loss_threshold[7:0]});
  endtask

  task automatic read_counter(int index, output bit [31:0] value);
    read_register(COUNTER_BASE + 12'(4 * index), value);
  endtask

  task automatic read_record(int path, output bit [31:0] value);
    write_register(RECORD_ADDRESS, {20'd0, path[11:0]});
    read_register(RECORD_DATA, value);
  endtask

  task automatic check_record(int path, string label);
    bit [31:0] value;
    read_record(path, value);
    model.context_text = label;
    model.check_record(path, value);
    model.context_text = "";
  endtask

  // Reads every path whose record the model can't yet pin down, and a sample of the others
  task automatic check_records(string label, int sample);
    int undecided[$];
    for (int p = 0; p < 4096; p++) if (!model.record_is_known(p)) undecided.push_back(p);
    if (undecided.size() != 0) note($sformatf("%s: reading %0d undecided records", label, undecided.size()));
    foreach (undecided[i]) check_record(undecided[i], label);
    for (int i = 0; i < sample; i++) check_record(random_range(0, 4095), label);
  endtask

  string counter_names [COUNTERS] = '{"probes_sent", "returns_received", "returns_dropped", "returns_foreign",
                                      "returns_stale", "returns_good", "timeouts", "records_updated",
                                      "health_clears", "health_restores", "health_refused", "bitmap_reads"};

  // With traffic stopped, every counter must equal the model's count or lie in its range.
  // Once every probe has been charged, the totals must also balance.
  task automatic check_counters(string label, bit settled = 1);
    bit [31:0] value [COUNTERS];
    longint low;
    longint high;
    for (int k = 0; k < COUNTERS; k++) read_counter(k, value[k]);
    for (int k = 0; k < COUNTERS; k++) begin
      model.counter_range(k, low, high);
      if (k == BITMAP_READS) begin
        // reads of this check are served before the counter is read
        low = model.fixed_count[BITMAP_READS];
        high = low;
      end
      if (!(longint'(value[k]) >= (low & 32'hffffffff) && longint'(value[k]) <= (high & 32'hffffffff)) &&
          !(low == high && value[k] == low[31:0]))
        fail($sformatf("%s: counter %s reads %0d, expected %0d..%0d", label, counter_names[k], value[k], low, high));
    end
    if (settled && value[PROBES_SENT] != value[RETURNS_GOOD] + value[TIMEOUTS])
      fail($sformatf("%s: each probe charged once: probes_sent %0d != returns_good %0d + timeouts %0d", label,
                     value[PROBES_SENT], value[RETURNS_GOOD], value[TIMEOUTS]));
    if (settled && value[RECORDS_UPDATED] != value[RETURNS_GOOD] + value[TIMEOUTS])
      fail($sformatf("%s: records_updated %0d != returns_good %0d + timeouts %0d", label, value[RECORDS_UPDATED],
                     value[RETURNS_GOOD], value[TIMEOUTS]));
    if (value[RETURNS_RECEIVED] != value[RETURNS_DROPPED] + value[RETURNS_FOREIGN] + value[RETURNS_STALE] +
                                   value[RETURNS_GOOD])
      fail($sformatf("%s: returns_received %0d != dropped %0d + foreign %0d + stale %0d + good %0d", label,
                     value[RETURNS_RECEIVED], value[RETURNS_DROPPED], value[RETURNS_FOREIGN], value[RETURNS_STALE],
                     value[RETURNS_GOOD]));
    note($sformatf("%s: counters probes %0d received %0d dropped %0d foreign %0d stale %0d good %0d timeouts %0d updated %0d clears %0d restores %0d refused %0d bitmap %0d",
                   label, value[0], value[1], value[2], value[3], value[4], value[5], value[6], value[7], value[8],
                   value[9], value[10], value[11]));
  endtask

  // WAITS
  task automatic wait_cycles(longint count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_core_ready(string label);
    bit [31:0] status;
    longint start;
    start = cycle;
    forever begin
      read_register(STATUS, status);
      if (status[0]) begin
        core_ready_seen = !core_in_reset;
        break;
      end
      if (cycle < no_probe_until - 40 && status[0]) fail($sformatf("%s: STATUS ready before the quiet period ended", label));
      if (cycle - start > INIT_CYCLES + cycles_for_units(quiet_timeout_low) + 4000) begin
        fail($sformatf("%s: STATUS never showed core ready (%08h)", label, status));
        break;
      end
      wait_cycles(32);
    end
    if (cycle < no_probe_until - 40)
      fail($sformatf("%s: core ready %0d cycles after reset, before the quiet period could end", label,
                     cycle - core_reset_end));
  endtask

  task automatic wait_descriptors_idle();
    int idle;
    longint start;
    idle = 0;
    start = cycle;
    while (idle < 32) begin
      @(posedge clk);
      idle = descriptor_valid === 1'b1 ? 0 : idle + 1;
      if (cycle - start > 20000) begin
        fail("descriptor_valid never went idle after probing was disabled");
        break;
      end
    end
  endtask

  // One held return every spacing cycles, spread over the lanes by path
  function automatic void release_held(int spacing);
    longint due;
    due = cycle + 2;
    while (held.size() != 0) begin
      return_item_t item;
      item = held.pop_front();
      schedule_return(item.lane, due, item.data, 0, item.epoch);
      due += spacing;
    end
  endfunction

  // Returns held back by a pause go out one every spacing cycles on each lane
  function automatic void respace_lanes(int spacing);
    for (int l = 0; l < 4; l++)
      for (int i = 0; i < lane_queue[l].size(); i++)
        if (lane_queue[l][i].due < cycle + 2 + i * spacing) lane_queue[l][i].due = cycle + 2 + i * spacing;
  endfunction

  // Stops probing, delivers every planned return and waits until every probe has been charged
  task automatic quiesce(string label);
    bit [31:0] updated;
    longint start;
    longint limit;
    int saved_mode;
    write_register(CONTROL, 0);
    saved_mode = ready_mode;
    ready_mode = 0;
    wait_descriptors_idle();
    ready_mode = saved_mode;
    release_held(2);
    start = cycle;
    while (queued_returns() != 0 && cycle - start < 100000) @(posedge clk);
    if (queued_returns() != 0) fail($sformatf("%s: returns still queued", label));
    wait_cycles(64);
    limit = cycles_for_units(model.timeout) + 20000;   // and one scanner sweep, 16,384 cycles at any period
    start = cycle;
    forever begin
      read_counter(RECORDS_UPDATED, updated);
      if (updated == model.fixed_count[PROBES_SENT][31:0]) break;
      if (updated > model.fixed_count[PROBES_SENT][31:0]) begin
        fail($sformatf("%s: records_updated %0d exceeds the %0d probes sent", label, updated,
                       model.fixed_count[PROBES_SENT]));
        break;
      end
      if (cycle - start > limit) begin
        fail($sformatf("%s: only %0d of %0d probes charged %0d cycles after the last return (%0d outstanding in the model)",
                       label, updated, model.fixed_count[PROBES_SENT], cycle - start, model.outstanding));
        break;
      end
      wait_cycles(100);
    end
    wait_cycles(100);
    model.charge_all_outstanding();
  endtask

  task automatic full_check(string label, int sample);
    model.context_text = label;
    check_records(label, sample);
    check_bitmap(label);
    check_counters(label);
    model.context_text = "";
  endtask

  // RESETS
  task automatic core_reset_pulse(int length);
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 0;
    core_in_reset = 1;
    core_ready_seen = 0;
    no_probe_until = 1 << 40;
    model.core_reset();
    repeat (length) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1;
    core_reset_end = cycle + 1;
    core_in_reset = 0;
    quiet_timeout_low = model.timeout;
    update_quiet_bound();
    probe_gap_expected = -1;
    last_accept_cycle = 0;
  endtask

  task automatic axi_reset_pulse(int length);
    @(posedge axi_clk);
    #(period_ns / 4.0);
    axi_rst_n = 0;
    axi_abort = 1;
    clear_register_shadows();
    model.axi_reset();
    if (model.timeout < quiet_timeout_low && !core_in_reset && cycle < no_probe_until) quiet_timeout_low = model.timeout;
    repeat (length) @(posedge axi_clk);
    #(period_ns / 4.0);
    axi_rst_n = 1;
    axi_abort = 0;
  endtask

  // Both asserted on one edge, each released after its own shortest length
  task automatic both_resets_pulse();
    longint asserted;
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 0;
    axi_rst_n = 0;
    axi_abort = 1;
    clear_register_shadows();
    asserted = cycle;
    core_in_reset = 1;
    core_ready_seen = 0;
    no_probe_until = 1 << 40;
    model.core_reset();
    model.axi_reset();
    repeat (RESET_CYCLES) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1;
    core_reset_end = cycle + 1;
    core_in_reset = 0;
    quiet_timeout_low = model.timeout;
    update_quiet_bound();
    probe_gap_expected = -1;
    last_accept_cycle = 0;
    while (cycle < asserted + 2 * AXI_RESET_CYCLES || !axi_clk) @(posedge clk);
    #(period_ns / 4.0);
    axi_rst_n = 1;
    axi_abort = 0;
  endtask

  task automatic start_up(int timeout_units);
    rst_n = 0;
    axi_rst_n = 0;
    wait_cycles(12);
    model.core_reset();
    model.axi_reset();
    @(posedge clk);
    if (!axi_clk) @(posedge clk);
    #(period_ns / 4.0);
    axi_rst_n = 1;
    rst_n = 1;
    core_reset_end = cycle + 1;
    core_in_reset = 0;
    axi_abort = 0;
    quiet_timeout_low = 2500;
    update_quiet_bound();
    expect_register(ID_ADDRESS, ID_VALUE, 32'hffffffff, "identity");
    write_register(TIMEOUT, timeout_units);
    wait_core_ready("start");
  endtask

  // Default traffic settings for a test
  task automatic configure_identity(bit [15:0] id, bit [3:0] class_value);
    write_register(PROBE, {12'd0, class_value, id});
  endtask

  task automatic enable_probes(int gap);
    write_register(PACING, gap);
    write_register(CONTROL, 1);
  endtask

  task automatic run_until_probes(longint count, longint limit);
    longint start;
    longint target;
    start = cycle;
    target = accepted_total + count;
    while (accepted_total < target && cycle - start < limit) @(posedge clk);
  endtask

  function automatic bit all_probed(int paths[$], int at_least);
    foreach (paths[i]) if (path_probes[paths[i]] < at_least) return 0;
    return 1;
  endfunction

  task automatic run_until_paths_probed(int paths[$], longint limit);
    longint start;
    for (int p = 0; p < 4096; p++) path_probes[p] = 0;
    start = cycle;
    while (!all_probed(paths, 1) && cycle - start < limit) @(posedge clk);
    if (!all_probed(paths, 1))
      fail($sformatf("the paths of interest were not all probed within %0d cycles", limit));
  endtask

  // ===================================================================================================
  // TESTS
  // ===================================================================================================

  // WORKLOAD
  task automatic test_workload();
    bit [31:0] updated_start;
    bit [31:0] updated_end;
    longint window_start;
    longint window_end;
    longint probes_start;
    longint probes;
    longint filtered;
    start_up(2500);
    configure_identity(16'hA5C3, 4'd9);
    program_entropy_range(0, 16);
    // The delay spread bounds how far the returns can bunch up against the one-a-cycle drain, so that no lane
    // queue can pass sixteen entries at the sustained rate.
    delay_min = 40;
    delay_max = 90;
    quantum = 8;
    bitmap_background = 1;
    bitmap_background_percent = 50;
    // one path loses every probe: its streak saturates and the health unit clears it
    dead_path[12'h5A3] = 1;
    enable_probes(0);
    wait_cycles(1500);
    window_start = cycle;
    probes_start = accepted_total;
    read_counter(RECORDS_UPDATED, updated_start);
    // returns_dropped is sampled along the window, to place any overflow of a lane queue in time
    while (cycle < window_start + 100000) begin
      bit [31:0] dropped;
      wait_cycles(window_start + 100000 - cycle < 10000 ? window_start + 100000 - cycle : 10000);
      read_counter(RETURNS_DROPPED, dropped);
      if (dropped != 0) note($sformatf("workload: %0d returns dropped so far", dropped));
    end
    window_end = cycle;
    probes = accepted_total - probes_start;
    read_counter(RECORDS_UPDATED, updated_end);
    filtered = longint'(updated_end - updated_start);
    note($sformatf("workload window %0d cycles: %0d probes accepted, %0d records updated", window_end - window_start,
                   probes, filtered));
    $display("FIGURE probes_per_kcycle %0d", (probes * 1000 + (window_end - window_start) / 2) / (window_end - window_start));
    $display("FIGURE filtered_per_kcycle %0d", (filtered * 1000 + (window_end - window_start) / 2) / (window_end - window_start));
    $display("FIGURE cycles %0d", window_end - window_start);
    bitmap_background = 0;
    quiesce("workload");
    full_check("workload", 64);
    begin
      bit [31:0] record;
      check_record(12'h5A3, "streak_saturates");
      read_record(12'h5A3, record);
      if (record[31:28] != 4'h8)
        fail($sformatf("streak_saturates: path 5a3 lost every probe, record %s", record_text(record)));
    end
    dead_path[12'h5A3] = 0;
  endtask

  // BURST
  // per_lane returns of one record bank on every lane at once; those past the first lossless may drop
  task automatic release_burst(int per_lane, int lossless, int bank);
    return_item_t chosen [4][$];
    int index;
    int lane;
    index = 0;
    lane = 0;
    while (index < held.size()) begin
      if (held[index].data[10:8] == bank[2:0] && chosen[lane].size() < per_lane) begin
        chosen[lane].push_back(held[index]);
        held.delete(index);
        lane = (lane + 1) % 4;
      end else
        index++;
    end
    for (int l = 0; l < 4; l++)
      for (int i = 0; i < chosen[l].size(); i++)
        schedule_return(l, cycle + 2, chosen[l][i].data, i >= lossless, chosen[l][i].epoch);
  endtask

  task automatic test_burst();
    bit [31:0] dropped;
    start_up(2000);
    configure_identity(16'h0B57, 4'd2);
    hold_all = 1;
    enable_probes(0);
    run_until_probes(1024, 3000);
    write_register(CONTROL, 0);
    wait_descriptors_idle();
    hold_all = 0;
    note($sformatf("burst: %0d returns held", held.size()));

    // lossless: sixteen on every lane at once
    for (int round = 0; round < 4; round++) begin
      release_burst(16, 16, round);
      wait_cycles(400);
      read_counter(RETURNS_DROPPED, dropped);
      if (dropped != 0) fail($sformatf("burst_lossless: %0d returns dropped from bursts of 16 on four lanes", dropped));
    end

    // beyond the queue: the first sixteen still never drop
    for (int round = 0; round < 3; round++) begin
      release_burst(32, 16, 4 + round);
      wait_cycles(500);
    end
    release_held(1);
    quiesce("burst");
    full_check("burst", 16);
    read_counter(RETURNS_DROPPED, dropped);
    if (dropped == 0) fail("burst_drops_counted: no return dropped from bursts of 32 on one record bank");
    else note($sformatf("burst_drops_counted: %0d returns dropped beyond sixteen", dropped));
  endtask

  // READY DIPS
  task automatic axi_traffic(int accesses, bit during_traffic);
    bit [31:0] value;
    bit [31:0] previous [COUNTERS];
    for (int k = 0; k < COUNTERS; k++) previous[k] = 0;
    for (int i = 0; i < accesses; i++) begin
      int kind;
      kind = random_range(0, 7);
      case (kind)
        0: expect_register(ID_ADDRESS, ID_VALUE, 32'hffffffff, "identity");
        1: begin
          bit [31:0] scratch;
          scratch = random32();
          write_register(RECORD_ADDRESS, scratch & 32'hfff);
          expect_register(RECORD_ADDRESS, scratch & 32'hfff, 32'h00000fff, "record address read back");
        end
        2: begin
          int k;
          k = random_range(0, COUNTERS - 1);
          read_counter(k, value);
          if (value < previous[k]) fail($sformatf("counter %s went back from %0d to %0d", counter_names[k], previous[k], value));
          if (k == PROBES_SENT && value > model.fixed_count[PROBES_SENT])
            fail($sformatf("probes_sent %0d ahead of the %0d descriptors accepted", value, model.fixed_count[PROBES_SENT]));
          previous[k] = value;
        end
        3: begin
          bit [31:0] record;
          read_record(random_range(0, 4095), record);
        end
        4: expect_register(12'h0FC, 0, 32'hffffffff, "unmapped read");
        5: begin
          write_register(12'h0F0, random32());
          expect_register(12'h0F0, 0, 32'hffffffff, "unmapped write ignored");
        end
        6: begin
          bit [31:0] kept;
          read_register(RECORD_ADDRESS, kept);
          write_register(RECORD_ADDRESS, ~kept & 32'hfff, 4'h0);
          expect_register(RECORD_ADDRESS, kept, 32'h00000fff, "write with no strobe ignored");
        end
        default: expect_register(STATUS, 1, 32'h7, "status while running");
      endcase
      if (random_range(0, 3) != 0) repeat (random_range(0, 3)) @(posedge axi_clk);
    end
  endtask

  task automatic test_ready_dips();
    start_up(2500);
    configure_identity(16'h7E11, 4'd3);
    program_entropy_range(32, 8);
    ready_mode = 1;
    ready_dip_percent = 25;
    axi_ready_mode = 1;
    axi_skew = 1;
    delay_min = 30;
    delay_max = 110;
    enable_probes(0);
    axi_traffic(150, 1);
    quiesce("ready_dips");
    ready_mode = 0;
    if (model.fixed_count[PROBES_SENT] != accepted_total)
      fail("descriptor_exactly_once: descriptors accepted and model count differ");
    full_check("ready_dips", 32);
    axi_ready_mode = 0;
    axi_skew = 0;
  endtask

  // SLOT RACES
  function automatic void release_held_banks(bit [3:0] banks, int spacing);
    longint due;
    due = cycle + 2;
    for (int i = 0; i < held.size(); i++)
      if (banks[held[i].data[29:28]]) begin
        schedule_return(held[i].lane, due, held[i].data, 0, held[i].epoch);
        held.delete(i);
        i--;
        due += spacing;
      end
  endfunction

  // Fills the slot banks of the mask with held returns at half rate, so that the lanes keep up, then drains
  // the lanes and counts the probes of a window in which every return is held, so that the generator has
  // the free banks' ports to itself. At least issued probes are due in every period cycles.
  task automatic fill_and_measure_banks(bit [3:0] full_banks, int issued, int period, string check);
    longint start;
    int last_bank;
    write_register(CONTROL, 0);
    wait_descriptors_idle();
    delay_min = 40;
    delay_max = 120;
    held_slot_banks = full_banks;
    release_held_banks(~full_banks, 2);
    last_bank = 0;
    for (int b = 0; b < 4; b++) if (full_banks[b]) last_bank = b;
    enable_probes(1);
    start = cycle;
    while (model.outstanding_in_bank[last_bank] < 256 && cycle - start < 8000) @(posedge clk);
    if (model.outstanding_in_bank[last_bank] < 256) fail($sformatf("%s: slot bank %0d never filled", check, last_bank));
    write_register(CONTROL, 0);
    wait_descriptors_idle();
    start = cycle;
    while (queued_returns() != 0 && cycle - start < 4000) @(posedge clk);
    wait_cycles(64);
    hold_all = 1;
    enable_probes(0);
    wait_cycles(32);
    start = cycle;
    descriptors_in_window = 0;
    wait_cycles(400);
    note($sformatf("%s: %0d probes in %0d cycles with slot banks %b full", check, descriptors_in_window,
                   cycle - start, full_banks));
    if (period * descriptors_in_window + period < issued * (cycle - start))
      fail($sformatf("%s: %0d probes in %0d cycles with slot banks %b full, expected at least %0d in every %0d cycles",
                     check, descriptors_in_window, cycle - start, full_banks, issued, period));
    write_register(CONTROL, 0);
    wait_descriptors_idle();
    hold_all = 0;
    release_held_banks(~full_banks, 2);
  endtask

  task automatic test_slot_races();
    longint start;
    int seen_full;
    start_up(2500);
    configure_identity(16'h51A7, 4'd1);

    // duplicate returns
    delay_min = 40;
    delay_max = 120;
    duplicate_percent = 100;
    for (int mode = 0; mode < 4; mode++) begin
      duplicate_mode = mode;
      enable_probes(1);
      run_until_probes(200, 2000);
      write_register(CONTROL, 0);
      wait_descriptors_idle();
      wait_cycles(500);
    end
    duplicate_percent = 0;
    quiesce("duplicate_returns_stale");
    full_check("duplicate_returns_stale", 16);

    // returns at the timeout boundary, -8..+8 cycles around it
    write_register(TIMEOUT, 40);
    delay_min = cycles_for_units(40) - 8;
    delay_max = cycles_for_units(40) + 8;
    enable_probes(2);
    run_until_probes(200, 3000);
    quiesce("timeout_boundary_charged_once");
    full_check("timeout_boundary_charged_once", 0);

    // a run of lost probes, charged back to back by the scanner while returns keep the filters busy
    write_register(TIMEOUT, 100);
    delay_min = 30;
    delay_max = 60;
    return_percent = 0;
    enable_probes(0);
    run_until_probes(300, 2000);
    return_percent = 100;
    run_until_probes(1500, 4000);
    quiesce("losses_back_to_back");
    full_check("losses_back_to_back", 0);

    // lanes stalled behind a full filter queue while the scanner charges and slots are reissued
    write_register(TIMEOUT, 200);
    hold_all = 1;
    enable_probes(1);
    for (int round = 0; round < 24; round++) begin
      return_item_t others [$];
      int burst;
      wait_cycles(256);
      // returns for record bank 0 wait until they are near the timeout, then go eight a lane at once
      burst = 0;
      for (int i = 0; i < held.size(); i++) begin
        if (held[i].data[10:8] == 3'd0 && burst < 32 && cycle - held[i].due >= cycles_for_units(200) - 120) begin
          schedule_return(burst % 4, cycle + 2, held[i].data, 0, held[i].epoch);
          held.delete(i);
          i--;
          burst++;
        end else if (held[i].data[10:8] != 3'd0) begin
          others.push_back(held[i]);
          held.delete(i);
          i--;
        end
      end
      // the other banks follow at one a cycle, after the burst has stalled the lanes
      foreach (others[i]) schedule_return(others[i].lane, cycle + 70 + i, others[i].data, 0, others[i].epoch);
    end
    hold_all = 0;
    quiesce("stalled_lane_never_frees_next_probe");
    full_check("stalled_lane_never_frees_next_probe", 0);

    // one slot bank kept full: the rotation skips it and probing goes on every cycle
    // held returns wait up to 24 us
    write_register(TIMEOUT, 6000);
    delay_min = 40;
    delay_max = 120;
    held_slot_banks = 4'b0001;
    enable_probes(0);
    start = cycle;
    while (model.outstanding_in_bank[0] < 250 && cycle - start < 5000) @(posedge clk);
    // returns of the window come back after it, so that the lanes stay idle while the other banks take every probe
    delay_min = 900;
    delay_max = 1100;
    while (model.outstanding_in_bank[0] < 256 && cycle - start < 5000) @(posedge clk);
    if (model.outstanding_in_bank[0] < 256) fail("full_bank_skipped: slot bank 0 never filled");
    begin
      bit [31:0] dropped;
      read_counter(RETURNS_DROPPED, dropped);
      note($sformatf("full_bank_skipped: %0d returns dropped while slot bank 0 filled", dropped));
    end
    wait_cycles(32);
    start = cycle;
    descriptors_in_window = 0;
    wait_cycles(500);
    if (descriptors_in_window + 1 < cycle - start)
      fail($sformatf("full_bank_skipped: %0d probes in %0d cycles with slot bank 0 full, expected one every cycle",
                     descriptors_in_window, cycle - start));

    // two slot banks full, then three: at least 3 probes in every 5 cycles, then 1 in every 3
    fill_and_measure_banks(4'b0011, 3, 5, "two_banks_left");
    fill_and_measure_banks(4'b0111, 1, 3, "one_bank_left");
    write_register(CONTROL, 0);
    begin
      bit [31:0] dropped;
      read_counter(RETURNS_DROPPED, dropped);
      note($sformatf("full_bank_skipped: %0d returns dropped before the held ones are released", dropped));
    end
    held_slot_banks = '0;
    quiesce("full_bank_skipped");
    full_check("full_bank_skipped", 16);
  endtask

  // HEALTH
  task automatic test_health();
    int destination_a;
    int destination_b;
    int path_p;
    int path_q;
    int path_r;
    int path_s;
    int interest[$];
    bit [63:0] words[$];
    bit [15:0] bits;
    bit [31:0] refused;
    bit [31:0] clears;

    start_up(100);
    configure_identity(16'h4EA1, 4'd4);
    set_health(8, 0, 7);
    delay_min = 30;
    delay_max = 100;
    destination_a = 5;
    destination_b = 9;
    path_r = destination_b * 16 + 3;
    path_s = destination_b * 16 + 12;
    for (int i = 0; i < 16; i++) interest.push_back(destination_a * 16 + i);
    interest.push_back(path_r);
    interest.push_back(path_s);

    // every path of destination a dies: fifteen cleared, the last one refused
    for (int i = 0; i < 16; i++) dead_path[destination_a * 16 + i] = 1;
    dead_path[path_r] = 1;
    dead_path[path_s] = 1;
    enable_probes(0);
    run_until_paths_probed(interest, 20000);
    quiesce("last_path_refused");
    full_check("last_path_refused", 0);
    read_bitmap_words(0, destination_a / 4, 1, words);
    bits = words[0][16 * (destination_a % 4) +: 16];
    if ($countones(bits) != 1)
      fail($sformatf("last_path_refused: destination %0d keeps paths %04h, expected exactly one", destination_a, bits));
    path_q = 0;
    for (int i = 0; i < 16; i++) if (bits[i]) path_q = destination_a * 16 + i;
    path_p = destination_a * 16 + ((path_q % 16) + 5) % 16;
    read_counter(HEALTH_REFUSED, refused);
    if (refused == 0) fail("last_path_refused: health_refused is zero");
    read_counter(HEALTH_CLEARS, clears);
    if (clears != 17) fail($sformatf("last_path_refused: health_clears %0d, expected 15 + 2", clears));

    // p and r recover one good return at a time, with the restore threshold above their streak
    dead_path[path_p] = 0;
    dead_path[path_r] = 0;
    dead_path[path_s] = 0;
    enable_probes(0);
    run_until_paths_probed(interest, 20000);
    quiesce("good_streak_one");
    full_check("good_streak_one", 0);

    // threshold lowered below the streak: the next good return restores (levels, not crossings)
    set_health(8, 0, 1);
    enable_probes(0);
    run_until_paths_probed(interest, 20000);
    quiesce("threshold_lowered_mid_streak");
    full_check("threshold_lowered_mid_streak", 0);
    read_bitmap_words(1, destination_a / 4, 1, words);
    bits = words[0][16 * (destination_a % 4) +: 16];
    if (!bits[path_p % 16])
      fail($sformatf("threshold_lowered_mid_streak: path %0d of destination %0d not restored (%04h)", path_p % 16,
                     destination_a, bits));
    read_bitmap_words(1, destination_b / 4, 1, words);
    if (!words[0][16 * (destination_b % 4) + path_r % 16])
      fail($sformatf("threshold_lowered_mid_streak: path %03h not restored after the threshold fell below its streak",
                     path_r));

    // q keeps losing and is cleared now that p is up, s loses once after its restore
    dead_path[path_s] = 1;
    enable_probes(0);
    run_until_paths_probed(interest, 20000);
    quiesce("refused_then_restored");
    full_check("refused_then_restored", 0);
    read_bitmap_words(0, destination_a / 4, 1, words);
    bits = words[0][16 * (destination_a % 4) +: 16];
    if (bits != 16'(1 << (path_p % 16)))
      fail($sformatf("refused_then_restored: destination %0d keeps paths %04h, expected only path %0d", destination_a,
                     bits, path_p % 16));
    // r had a loss estimate over its threshold at every good return and must still be up,
    // s had a positive streak above the restore threshold when it lost and must be down
    read_bitmap_words(1, destination_b / 4, 1, words);
    bits = words[0][16 * (destination_b % 4) +: 16];
    if (!bits[path_r % 16])
      fail($sformatf("good_only_restores: path %03h cleared by a good return (destination %0d keeps %04h)", path_r,
                     destination_b, bits));
    if (bits[path_s % 16])
      fail($sformatf("loss_only_clears: path %03h restored or kept by a loss (destination %0d keeps %04h)", path_s,
                     destination_b, bits));
    for (int p = 0; p < 4096; p++) dead_path[p] = 0;

    // every path loses: each destination keeps exactly one path, then every path comes back
    begin
      int every_path[$];
      longint expected_clears;
      bit [31:0] clears_before;
      bit [31:0] restores_before;
      bit [31:0] count;
      for (int p = 0; p < 4096; p++) every_path.push_back(p);
      read_bitmap_words(0, 0, 64, words);
      expected_clears = 0;
      foreach (words[w]) expected_clears += $countones(words[w]) - 4;
      read_counter(HEALTH_CLEARS, clears_before);
      read_counter(HEALTH_RESTORES, restores_before);
      set_health(255, 1, 1);
      return_percent = 0;
      enable_probes(0);
      run_until_paths_probed(every_path, 20000);
      quiesce("every_path_lost");
      return_percent = 100;
      full_check("every_path_lost", 0);
      for (int p = 0; p < 2; p++) begin
        read_bitmap_words(p, 0, 64, words);
        foreach (words[w])
          for (int k = 0; k < 4; k++)
            if ($countones(words[w][16 * k +: 16]) != 1)
              fail($sformatf("every_path_lost: bitmap%0d destination %0d keeps paths %04h, expected exactly one", p,
                             4 * w + k, words[w][16 * k +: 16]));
      end
      read_counter(HEALTH_CLEARS, count);
      if (count - clears_before != expected_clears)
        fail($sformatf("every_path_lost: %0d clears, expected %0d", count - clears_before, expected_clears));
      enable_probes(0);
      run_until_paths_probed(every_path, 20000);
      quiesce("every_path_restored");
      full_check("every_path_restored", 0);
      for (int p = 0; p < 2; p++) begin
        read_bitmap_words(p, 0, 64, words);
        foreach (words[w])
          if (words[w] != '1) fail($sformatf("every_path_restored: bitmap%0d word %0d reads %016h", p, w, words[w]));
      end
      read_counter(HEALTH_RESTORES, count);
      if (count - restores_before != 3840)
        fail($sformatf("every_path_restored: %0d restores, expected 3840", count - restores_before));
    end
  endtask

  // SAME BANK
  task automatic release_pattern(int first, int second, int spacing, int lane);
    schedule_return(lane, cycle + 4, held[first].data, 0, held[first].epoch);
    schedule_return(lane, cycle + 4 + spacing, held[second].data, 0, held[second].epoch);
  endtask

  task automatic test_same_bank();
    int bank5 [$];
    int bank6 [$];
    int used [$];
    int pairs;
    start_up(100);
    configure_identity(16'h5B4E, 4'd6);
    // held returns wait up to 40 us
    write_register(TIMEOUT, 12000);
    delay_min = 30;
    delay_max = 100;
    hold_rule = 2;
    enable_probes(0);
    run_until_probes(6000, 12000);
    while (held.size() < 700 && model.outstanding < 1000) @(posedge clk);
    write_register(CONTROL, 0);
    wait_descriptors_idle();
    hold_rule = 0;
    wait_cycles(300);
    foreach (held[i]) begin
      if (held[i].data[10:8] == 3'd5) bank5.push_back(i);
      else bank6.push_back(i);
    end
    note($sformatf("same_bank: %0d held on record bank 5, %0d on bank 6", bank5.size(), bank6.size()));

    // every return on one record bank, sixteen a lane at a time
    for (int i = 0; i < bank5.size(); i += 64) begin
      for (int j = i; j < i + 64 && j < bank5.size(); j++)
        schedule_return(j % 4, cycle + 2 + (j - i) / 4, held[bank5[j]].data, 0, held[bank5[j]].epoch);
      wait_cycles(200);
    end

    // pairs on bank 6, 1, 2 and 3 cycles apart, both on other words and on the two halves of one word
    pairs = 0;
    for (int i = 0; i < bank6.size(); i++) begin
      for (int j = i + 1; j < bank6.size(); j++) begin
        bit [11:0] first_path;
        bit [11:0] second_path;
        first_path = path_of(held[bank6[i]].data);
        second_path = path_of(held[bank6[j]].data);
        if (first_path[11:4] == second_path[11:4] && first_path[3] != second_path[3] &&
            !(bank6[i] inside {used}) && !(bank6[j] inside {used})) begin
          release_pattern(bank6[i], bank6[j], pairs % 3 + 1, pairs % 4);
          used.push_back(bank6[i]);
          used.push_back(bank6[j]);
          pairs++;
          wait_cycles(12);
          break;
        end
      end
      if (pairs >= 48) break;
    end
    if (pairs < 6) fail($sformatf("one_word_back_to_back: only %0d pairs of one record word were outstanding", pairs));
    for (int i = 0; i + 1 < bank6.size(); i += 2) begin
      if (bank6[i] inside {used} || bank6[i + 1] inside {used}) continue;
      release_pattern(bank6[i], bank6[i + 1], (i / 2) % 3 + 1, (i / 2) % 4);
      used.push_back(bank6[i]);
      used.push_back(bank6[i + 1]);
      wait_cycles(10);
    end
    foreach (bank6[i]) if (!(bank6[i] inside {used})) schedule_return(0, cycle + 2, held[bank6[i]].data, 0, held[bank6[i]].epoch);
    held.delete();
    quiesce("same_bank");
    for (int p = 0; p < 4096; p++)
      if (p[2:0] == 3'd6 && !model.record_is_known(p)) check_record(p, "same_bank");
    full_check("same_bank", 0);
    // each pattern path read back exactly
    for (int d = 0; d < 256; d += 7) begin
      check_record(d * 16 + 6, "same_bank halves");
      check_record(d * 16 + 14, "same_bank halves");
      check_record(d * 16 + 5, "same_bank run");
    end

    lane_wait_bound();
  endtask

  // One lane floods record bank 0 at one return a cycle, twice what a run on one bank takes, while the
  // next lane sends one return every five cycles. The crossbar takes the two lanes' events for the
  // filter in turn, so the slow lane gets one event in every four cycles and must never drop a return.
  // The flooding lane's returns beyond its queue may drop.
  localparam int FLOOD_RETURNS = 140;
  localparam int SHARE_RETURNS = 32;
  localparam int SHARE_SPACING = 5;

  task automatic lane_wait_bound();
    longint start;
    // Probes go at half rate while record bank 0's returns are held. At full rate the held returns can take every
    // slot of two slot banks, the generator then reads and writes the other two in every cycle, and lane reads of
    // those banks wait until the lane queues drop returns.
    hold_rule = 4;
    enable_probes(1);
    start = cycle;
    while (held.size() < 4 * (FLOOD_RETURNS + SHARE_RETURNS) && model.outstanding < 1000 && cycle - start < 20000)
      @(posedge clk);
    write_register(CONTROL, 0);
    wait_descriptors_idle();
    hold_rule = 0;
    if (held.size() < 4 * (FLOOD_RETURNS + SHARE_RETURNS))
      fail($sformatf("lane_wait_bound: only %0d returns held on record bank 0", held.size()));
    start = cycle;
    while (queued_returns() != 0 && cycle - start < 2000) @(posedge clk);
    wait_cycles(100);

    for (int flood = 0; flood < 4 && held.size() >= FLOOD_RETURNS + SHARE_RETURNS; flood++) begin
      int        share;
      bit [11:0] share_paths [$];
      longint    due;
      share = (flood + 1) % 4;
      due = cycle + 4;
      for (int i = 0; i < FLOOD_RETURNS; i++) begin
        return_item_t item;
        item = held.pop_front();
        schedule_return(flood, due + i, item.data, 1, item.epoch);
      end
      for (int i = 0; i < SHARE_RETURNS; i++) begin
        return_item_t item;
        item = held.pop_front();
        schedule_return(share, due + SHARE_SPACING * i, item.data, 0, item.epoch);
        if (!(path_of(item.data) inside {share_paths})) share_paths.push_back(path_of(item.data));
      end
      start = cycle;
      while (queued_returns() != 0 && cycle - start < 1000) @(posedge clk);
      // the flooding lane's queue drains at one event every two cycles
      wait_cycles(200);
      foreach (share_paths[i])
        check_record(share_paths[i], $sformatf("lane_wait_bound: lane %0d flooding, lane %0d at one return in %0d cycles",
                                                flood, share, SHARE_SPACING));
    end

    // the flooding lanes' dropped returns are charged once the timeout has passed
    release_held(2);
    start = cycle;
    while (queued_returns() != 0 && cycle - start < 4000) @(posedge clk);
    wait_cycles(200);
    write_register(TIMEOUT, 500);
    quiesce("lane_wait_bound");
    full_check("lane_wait_bound", 0);
  endtask

  // AXI PHASE
  task automatic release_core_reset_on_phase(bit axi_high);
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 0;
    core_in_reset = 1;
    core_ready_seen = 0;
    no_probe_until = 1 << 40;
    model.core_reset();
    repeat (RESET_CYCLES) @(posedge clk);
    while (axi_clk != axi_high) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1;
    core_reset_end = cycle + 1;
    core_in_reset = 0;
    quiet_timeout_low = model.timeout;
    update_quiet_bound();
  endtask

  task automatic test_axi_phase();
    start_up(300);
    configure_identity(16'h0A71, 4'd7);
    delay_min = 30;
    delay_max = 110;
    // the core reset is released once on each axi_clk level, so the core sees both phases
    for (int phase = 0; phase < 3; phase++) begin
      if (phase != 0) begin
        write_register(CONTROL, 0);
        wait_descriptors_idle();
        release_core_reset_on_phase(phase == 2);
        wait_core_ready("axi_phase reset");
      end
      axi_ready_mode = phase % 2;
      enable_probes(0);
      for (int i = 0; i < 60; i++) begin
        bit [31:0] record;
        read_record(random_range(0, 4095), record);
        if (random32() % 2 == 1) @(posedge clk);
        repeat (random_range(0, 2)) @(posedge axi_clk);
      end
      axi_traffic(60, 1);
      quiesce("counters_match_bench");
      for (int i = 0; i < 40; i++) begin
        check_record(random_range(0, 4095), "window_both_phases");
        repeat (i % 2) @(posedge axi_clk);
      end
      full_check("counters_match_bench", 0);
      check_counters("counters_match_bench again");
    end
    axi_ready_mode = 0;
  endtask

  // CORE RESET
  task automatic test_core_reset();
    bit [31:0] value;
    bit [31:0] status;
    bit [31:0] before_probe;
    bit        ok;
    int        quiet_path;
    start_up(250);
    configure_identity(16'hC0E5, 4'd5);
    program_entropy_range(64, 4);
    delay_min = 100;
    delay_max = 180;
    enable_probes(0);
    wait_cycles(3000 + random_range(0, 100));
    read_register(PROBE, before_probe);

    // a record read in flight across the reset completes after initialization
    quiet_path = 0;
    for (int p = 4095; p >= 0; p--) if (path_probes[p] == 0) quiet_path = p;
    write_register(RECORD_ADDRESS, quiet_path);
    fork
      begin
        bit [31:0] record;
        bit read_ok;
        axi_read(RECORD_DATA, record, read_ok);
        if (!read_ok) fail("window_read_across_core_reset: read abandoned by a core reset alone");
        else if (record != 0)
          fail($sformatf("window_read_across_core_reset: record %08h of unprobed path %03h, expected zero", record,
                         quiet_path));
      end
      begin
        wait_cycles(random_range(1, 12));
        core_reset_pulse(RESET_CYCLES);
        // bitmap requests during initialization are ignored
        repeat (20) @(posedge clk);
        bitmap_directed[0].push_back(3);
        bitmap_directed[1].push_back(60);
      end
    join
    write_register(CONTROL, 0);
    wait_core_ready("core_reset");
    // pre-reset returns were presented through the quiet period and must not count
    check_counters("pre_reset_returns_rejected");
    write_register(CONTROL, 1);
    wait_cycles(2000);

    // access in the first cycle after a second reset: a counter read waits for initialization
    core_reset_pulse(RESET_CYCLES);
    axi_read(COUNTER_BASE + 4 * PROBES_SENT, value, ok);
    if (!ok) fail("first_access_after_core_reset: counter read failed");
    else if (value != 0) fail($sformatf("first_access_after_core_reset: probes_sent %0d after reset", value));
    if (cycle < core_reset_end + INIT_CYCLES)
      fail($sformatf("first_access_after_core_reset: counter read answered %0d cycles after reset, during initialization",
                     cycle - core_reset_end));
    read_register(STATUS, status);
    if (status[0] || !status[2])
      fail($sformatf("quiet_period_status: STATUS %08h right after initialization, expected the quiet bit", status));
    expect_register(PROBE, before_probe, 32'h000fffff, "config_kept_across_core_reset");
    expect_register(CONTROL, 1, 32'h1, "config_kept_across_core_reset");
    wait_core_ready("core_reset");
    wait_cycles(2000);
    quiesce("core_reset");
    full_check("core_reset", 16);
  endtask

  // AXI RESET
  task automatic test_axi_reset();
    bit [31:0] value;
    bit        ok;
    int        path_x;
    int        interest [$];
    bit [63:0] words [$];
    start_up(100);
    write_register(TIMEOUT, 400);
    configure_identity(16'h1234, 4'd5);
    set_filter(2, 3, 5);
    // the first loss clears, and no streak reaches the restore threshold
    set_health(8, 0, 9);
    program_entropy_range(100, 4);
    delay_min = 30;
    delay_max = 110;

    // path x is cleared, then builds a streak of four good returns
    path_x = 16 * 77 + 6;
    interest.push_back(path_x);
    dead_path[path_x] = 1;
    enable_probes(0);
    run_until_paths_probed(interest, 20000);
    quiesce("axi_reset streak");
    dead_path[path_x] = 0;
    enable_probes(0);
    for (int round = 0; round < 4; round++) run_until_paths_probed(interest, 20000);

    for (int round = 0; round < 2; round++) begin
      // returns pause around the reset, because the engine id and filter settings change under them
      lanes_paused = 1;
      wait_cycles(300);
      fork
        begin
          if (round == 0) begin
            bit [31:0] record;
            write_register(RECORD_ADDRESS, 12'h2A5);
            axi_read(RECORD_DATA, record, ok);
          end else begin
            write_register(ENTROPY_ADDRESS, {22'd0, 2'd1, 8'd100});
            write_register(ENTROPY_DATA0, 32'h1111_2222);
            axi_write(ENTROPY_DATA1, 32'h3333_4444, ok);
          end
        end
        begin
          wait_cycles(8 + 2 * round);
          axi_reset_pulse(AXI_RESET_CYCLES);
        end
      join
      if (round == 1) model.forget_entropy(100, 1);

      // access in the first cycle after the reset
      axi_read(ID_ADDRESS, value, ok);
      if (!ok || value != ID_VALUE) fail($sformatf("first_access_after_axi_reset: ID read %08h ok %0d", value, ok));
      expect_register(CONTROL, 0, 32'h1, "config_reset_values");
      expect_register(PROBE, 0, 32'h000fffff, "config_reset_values");
      expect_register(PACING, 0, 32'hffff, "config_reset_values");
      expect_register(TIMEOUT, 2500, 32'h7fff, "config_reset_values");
      expect_register(FILTER, 32'h0423, 32'h0777, "config_reset_values");
      expect_register(HEALTH, 32'h431A, 32'hffff, "config_reset_values");
      wait_descriptors_idle();
      check_counters("counters_kept_across_axi_reset", 0);

      // only the identity is restored: the health thresholds stay at their reset values
      configure_identity(16'h1234, 4'd5);
      respace_lanes(8);
      lanes_paused = 0;
      enable_probes(1);
      wait_cycles(1500);
    end

    // the next good return of path x, streak five, restores it under the reset threshold of four
    run_until_paths_probed(interest, 20000);
    quiesce("axi_reset");
    full_check("axi_reset", 16);
    read_bitmap_words(0, path_x / 64, 1, words);
    if (!words[0][path_x % 64])
      fail($sformatf("axi_reset_mid_streak: path %03h not restored after the AXI reset lowered the threshold (word %016h)",
                     path_x, words[0]));

    record_read_across_axi_reset();
  endtask

  function automatic bit record_candidate(int path, bit [31:0] record);
    for (int c = 0; c < model.candidates[path].size(); c++) if (model.candidates[path][c].record == record) return 1;
    return 0;
  endfunction

  function automatic bit path_held(int path);
    foreach (held[i]) if (path_of(held[i].data) == path) return 1;
    return 0;
  endfunction

  // A record read waits behind a burst of events on its record bank when an AXI reset alone comes. The reset
  // pin falls on the axi_clk edge that takes the read address or one or two cycles later, so that the reset
  // reaches the core while the window read is in the filter or its data is on the way back. The reads after
  // the reset must return the records of their own RECORD_ADDRESS, and never the record of the abandoned read.
  task automatic record_read_across_axi_reset();
    int abandoned;
    // configuration at its reset values, so that events in flight are filtered alike on both sides of the reset
    write_register(TIMEOUT, 2500);
    set_filter(3, 2, 4);
    set_health(26, 3, 4);
    configure_identity(16'h1234, 4'd5);
    abandoned = 0;
    for (int round = 0; round < 12; round++) begin
      int        abandoned_path;
      int        later_path;
      bit [31:0] abandoned_record;
      bit [31:0] value;
      bit        ok;
      bit        first_ok;
      longint    start;

      // bank 5 returns are held until 64 are waiting, and every other return is taken first
      hold_rule = 3;
      enable_probes(0);
      start = cycle;
      while (held.size() < 64 && cycle - start < 4000) @(posedge clk);
      write_register(CONTROL, 0);
      wait_descriptors_idle();
      hold_rule = 0;
      if (held.size() < 64) fail($sformatf("record_read_across_axi_reset: only %0d returns held on record bank 5", held.size()));
      start = cycle;
      while (queued_returns() != 0 && cycle - start < 2000) @(posedge clk);
      wait_cycles(100);

      // the abandoned read is of a settled bank 5 record that neither later read may return
      later_path = -1;
      for (int i = 0; i < 4096 && later_path < 0; i++) begin
        int p;
        p = (i + 523 * round) % 4096;
        if (p[2:0] != 3'd5 && p != 0 && model.record_is_known(p) && model.candidates[p][0].record != 0) later_path = p;
      end
      void'(model.record_is_known(0));
      abandoned_path = -1;
      for (int i = 0; i < 512 && abandoned_path < 0; i++) begin
        int p;
        p = 8 * ((i + 97 * round) % 512) + 5;
        if (!path_held(p) && model.record_is_known(p) && model.candidates[p][0].record != 0 &&
            !record_candidate(0, model.candidates[p][0].record) &&
            (later_path < 0 || !record_candidate(later_path, model.candidates[p][0].record)))
          abandoned_path = p;
      end
      if (later_path < 0 || abandoned_path < 0) begin
        fail("record_read_across_axi_reset: no settled records to read");
        release_held(2);
        continue;
      end
      abandoned_record = model.candidates[abandoned_path][0].record;
      write_register(RECORD_ADDRESS, abandoned_path);

      // sixteen returns a lane on record bank 5, then the read and the reset while the bank works through them.
      // The burst moves by one clk cycle every third round, so that the read meets the bank's writes at every phase.
      repeat (round / 3) @(posedge clk);
      release_burst(16, 16, 5);
      start = cycle;
      while (queued_returns() != 0 && cycle - start < 100) @(posedge clk);
      lanes_paused = 1;
      fork
        axi_read(RECORD_DATA, value, first_ok);
        begin
          int waited;
          waited = 0;
          do begin
            axi_sample();
            waited++;
          end while (!(s_axi_arvalid && s_axi_arready === 1'b1) && waited < 200);
          if (waited >= 200) fail("record_read_across_axi_reset: read address not taken");
          repeat (round % 3) @(posedge axi_clk);
          axi_reset_pulse(AXI_RESET_CYCLES);
        end
      join
      if (!first_ok) abandoned++;
      if (first_ok && value != abandoned_record)
        fail($sformatf("record_read_across_axi_reset: read of path %03h answered before the reset with %s, expected %s",
                       abandoned_path, record_text(value), record_text(abandoned_record)));

      // the first read after the reset finds RECORD_ADDRESS at zero
      axi_read(RECORD_DATA, value, ok);
      if (!ok)
        fail("record_read_across_axi_reset: first record read after the reset failed");
      else if (value == abandoned_record)
        fail($sformatf("record_read_across_axi_reset: read of path 000 after the reset returned %s, the record of the abandoned read of path %03h",
                       record_text(value), abandoned_path));
      else begin
        model.context_text = "record_read_across_axi_reset";
        model.check_record(0, value);
        model.context_text = "";
      end
      write_register(RECORD_ADDRESS, later_path);
      read_register(RECORD_DATA, value);
      if (value == abandoned_record)
        fail($sformatf("record_read_across_axi_reset: read of path %03h after the reset returned %s, the record of the abandoned read of path %03h",
                       later_path, record_text(value), abandoned_path));
      else begin
        model.context_text = "record_read_across_axi_reset";
        model.check_record(later_path, value);
        model.context_text = "";
      end
      configure_identity(16'h1234, 4'd5);
      lanes_paused = 0;
    end
    note($sformatf("record_read_across_axi_reset: %0d of 12 record reads abandoned by the reset", abandoned));
    quiesce("record_read_across_axi_reset");
    full_check("record_read_across_axi_reset", 16);
  endtask

  // BOTH RESETS
  task automatic test_both_resets();
    bit [31:0] value;
    bit        ok;
    start_up(200);
    for (int offset = 0; offset < 12; offset++) begin
      configure_identity(16'(random32()), 4'(random32()));
      set_filter(random_range(0, 7), random_range(0, 7), random_range(0, 7));
      set_health(random_range(0, 255), random_range(0, 15), random_range(0, 15));
      write_register(TIMEOUT, random_range(150, 400));
      delay_min = 24;
      delay_max = 110;
      lane_random = 1;
      return_percent = 90;
      ready_mode = 1;
      enable_probes(random_range(0, 2));
      wait_cycles(random_range(200, 800));

      // both resets together while a core access is crossing between the clocks
      fork
        begin
          case (offset % 3)
            0: axi_read(COUNTER_BASE + 4 * random_range(0, 11), value, ok);
            1: axi_read(RECORD_DATA, value, ok);
            default: axi_write(COUNTER_CLEAR, 1, ok);
          endcase
        end
        begin
          @(posedge axi_clk);
          repeat (offset) @(posedge clk);
          both_resets_pulse();
        end
      join
      ready_mode = 0;
      lane_random = 0;
      return_percent = 100;

      axi_read(ID_ADDRESS, value, ok);
      if (!ok || value != ID_VALUE) fail($sformatf("first_access_after_both_resets: ID read %08h ok %0d", value, ok));
      write_register(TIMEOUT, 120);
      expect_register(CONTROL, 0, 32'h1, "config_reset_values");
      expect_register(FILTER, 32'h0423, 32'h0777, "config_reset_values");
      wait_core_ready("both_resets");
      check_counters("counters_cleared_by_both_resets");
      check_bitmap("bitmap_ones_after_reset");
    end
    configure_identity(16'h0B0B, 4'd11);
    enable_probes(0);
    wait_cycles(1500);
    quiesce("both_resets");
    full_check("both_resets", 16);
  endtask

  // BACKPRESSURE
  task automatic test_backpressure();
    bit [31:0] value;
    longint dead_sent;
    longint expiry;
    longint late_hold;
    int dead;
    int late_path;
    int late_units;
    nic_start = 64'h1_0000_0000 - 64'd60_000;
    start_up(300);
    configure_identity(16'hBAC4, 4'd8);
    set_filter(0, 2, 4);
    delay_min = 30;
    delay_max = 100;

    // ready held low longer than the timeout: the send time is taken at acceptance
    ready_mode = 2;
    for (int round = 0; round < 2; round++) begin
      ready_forced = 0;
      enable_probes(0);
      wait_cycles(cycles_for_units(300) * (round + 3) / 2 + random_range(0, 50));
      ready_forced = 1;
      wait_cycles(random_range(20, 200));
      write_register(CONTROL, 0);
      wait_descriptors_idle();
    end
    ready_mode = 0;
    quiesce("backpressure_not_loss");
    full_check("backpressure_not_loss", 16);
    read_counter(TIMEOUTS, value);
    if (value != 0) fail($sformatf("backpressure_not_loss: %0d timeouts charged", value));

    // largest timeout and one dead path: charged once it expires, and probing never stops
    write_register(TIMEOUT, 32767);
    watchdog_cycles = cycle + cycles_for_units(32767) + 100000;
    write_register(PACING, 63);
    dead = -1;
    record_probe_cycles = 1;
    accepted_cycles.delete();
    write_register(CONTROL, 1);
    while (accepted_cycles.size() == 0) @(posedge clk);
    wait_cycles(2);
    probe_gap_expected = 64;
    begin
      bit [11:0] path;
      path = model.slot_path[0];
      for (int s = 0; s < 1024; s++)
        if (model.slot_state[s] == SLOT_OUTSTANDING && model.slot_cycle[s] == accepted_cycles[0]) path = model.slot_path[s];
      dead = path;
      // the first probe's return is dropped from its lane queue
      for (int l = 0; l < 4; l++)
        for (int i = 0; i < lane_queue[l].size(); i++)
          if (path_of(lane_queue[l][i].data) == path) begin
            lane_queue[l].delete(i);
            i--;
          end
      dead_path[path] = 1;
      note($sformatf("largest_timeout_charged: path %03h dead from cycle %0d", path, accepted_cycles[0]));
    end

    // the second probe's return comes back 17,150 units after its send, past the 16,383 units of a round trip
    late_units = 17150;
    if (late_units > int'(model.timeout) - 64)
      fail($sformatf("rtt_saturates: a return %0d units late may race the timeout of %0d units", late_units,
                     model.timeout));
    late_hold = cycles_for_units(late_units);
    while (accepted_cycles.size() < 2) @(posedge clk);
    begin
      bit moved;
      late_path = 0;
      moved = 0;
      for (int s = 0; s < 1024; s++)
        if (model.slot_state[s] == SLOT_OUTSTANDING && model.slot_cycle[s] == accepted_cycles[1]) late_path = model.slot_path[s];
      for (int l = 0; l < 4; l++)
        for (int i = 0; i < lane_queue[l].size(); i++)
          if (!moved && path_of(lane_queue[l][i].data) == late_path) begin
            return_item_t item;
            item = lane_queue[l][i];
            lane_queue[l].delete(i);
            schedule_return(l, accepted_cycles[1] + late_hold, item.data, 0, item.epoch);
            moved = 1;
          end
      if (!moved) fail("rtt_saturates: the second probe's return was not found in the lane queues");
      note($sformatf("rtt_saturates: return of path %03h held %0d cycles (%0.1f us) until cycle %0d", late_path, late_hold,
                     real'(late_hold) * period_ns / 1000.0, accepted_cycles[1] + late_hold));
    end
    dead_sent = accepted_cycles[0];
    expiry = dead_sent + cycles_for_units(32767);
    while (cycle < expiry - 2000) wait_cycles(expiry - 2000 - cycle < 10000 ? expiry - 2000 - cycle : 10000);
    read_counter(TIMEOUTS, value);
    if (value != 0) fail($sformatf("largest_timeout_charged: %0d timeouts before the dead probe expired", value));
    while (cycle < expiry + 16384 + 4000) wait_cycles(4000);
    read_counter(TIMEOUTS, value);
    if (value != 1)
      fail($sformatf("largest_timeout_charged: %0d timeouts %0d cycles after the dead probe expired, expected 1", value,
                     cycle - expiry));
    if (cycle - last_accept_cycle > 80) fail("issue_never_stops: probing stopped during the long timeout");
    probe_gap_expected = -1;
    record_probe_cycles = 0;
    dead_path[dead] = 0;
    quiesce("nic_time_wrap");
    full_check("nic_time_wrap", 16);
    begin
      bit [31:0] record;
      check_record(late_path, "rtt_saturates");
      read_record(late_path, record);
      if (record[13:0] != 14'h3fff)
        fail($sformatf("rtt_saturates: path %03h, one return %0d units after its send, record %s", late_path, late_units,
                       record_text(record)));
    end
  endtask

  // RANDOM
  task automatic test_random();
    start_up(random_range(300, 600));
    for (int phase = 0; phase < 4; phase++) begin
      configure_identity(16'(random32()), 4'(random32()));
      set_filter(random_range(0, 7), random_range(0, 7), random_range(0, 7));
      set_health(random_range(0, 255), random_range(0, 15), random_range(0, 15));
      write_register(TIMEOUT, random_range(300, 600));
      program_entropy_range(random_range(0, 255), 2);
      delay_min = 24;
      delay_max = 110;
      lane_random = 1;
      return_percent = 94;
      duplicate_percent = 3;
      duplicate_mode = random_range(0, 3);
      foreign_percent = 2;
      corrupt_percent = 2;
      quantum = random_range(0, 1) ? 1 : 8;
      ready_mode = 1;
      ready_dip_percent = random_range(0, 30);
      bitmap_background = 1;
      axi_ready_mode = random_range(0, 1);
      enable_probes(random_range(0, 3));
      wait_cycles(random_range(1500, 3000));
      axi_traffic(20, 1);
      quiesce($sformatf("random phase %0d", phase));
      bitmap_background = 0;
      full_check($sformatf("random phase %0d", phase), 16);
      if (phase == 1) write_register(COUNTER_CLEAR, 1);
      if (phase == 2) check_counters("counter_clear");
    end
    lane_random = 0;
    ready_mode = 0;
    axi_ready_mode = 0;
    foreign_percent = 0;
    corrupt_percent = 0;
    duplicate_percent = 0;
    return_percent = 100;
  endtask

  // ===================================================================================================
  // RUN
  // ===================================================================================================

  initial begin
    bench_errors = 0;
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    void'(random32());
    model = new();
    for (int l = 0; l < 4; l++) begin
      return_valid[l] = 0;
      return_data[l] = '0;
    end
    for (int p = 0; p < 2; p++) begin
      bitmap_read_valid[p] = 0;
      bitmap_read_address[p] = '0;
    end
    for (int p = 0; p < 4096; p++) dead_path[p] = 0;
    watchdog_cycles = test_name == "workload" ? 250000 : 200000;

    case (test_name)
      "workload": test_workload();
      "burst": test_burst();
      "ready_dips": test_ready_dips();
      "slot_races": test_slot_races();
      "health": test_health();
      "same_bank": test_same_bank();
      "axi_phase": test_axi_phase();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "both_resets": test_both_resets();
      "backpressure": test_backpressure();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (model.rotation_checked == 0 && test_name == "workload") fail("bank rotation was never checked");
    note($sformatf("bank_rotation: largest gap %0d allocations in %0d checked; issue rate judged in %0d cycles (every cycle), %0d (3 in 5), %0d (1 in 3)",
                   model.largest_gap, model.rotation_checked, issue_rule_cycles[3], issue_rule_cycles[2],
                   issue_rule_cycles[1]));
    note($sformatf("%0d descriptors accepted, %0d bitmap reads served", accepted_total, bitmap_served));
    foreach (model.repeats[check])
      if (model.repeats[check] > 3) note($sformatf("check %s failed %0d times in all", check, model.repeats[check]));
    if (bench_errors == 0 && model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d bench errors, %0d model errors)", bench_errors, model.errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    wait (cycle > 0);
    wait (cycle >= watchdog_cycles && watchdog_cycles > 0);
    $display("BENCH FAIL watchdog: test %s still running after %0d cycles", test_name, cycle);
    $error("watchdog");
    $finish;
  end

endmodule
