// Match lane: queues the returns of one receive pipe, checks each against its slot entry and passes on the good ones.
module match_lane (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_enable,
  input  logic        core_ready,
  input  logic [15:0] cfg_engine_id,
  input  logic [17:2] nic_time_q,

  input  logic        return_valid,            // straight from the pins
  input  logic [63:0] return_data,             // bits 47:44 and 27:12 are not checked
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        read_valid,
  output logic [9:0]  read_slot,
  input  logic        read_grant,
  input  logic [33:0] read_data,               // two cycles after the grant

  output logic        free_request_valid,
  output logic [9:0]  free_request_slot,
  input  logic        free_accept,             // one cycle after the request

  output logic        event_valid,
  input  logic        event_ready,
  output logic [11:0] event_path,
  output logic [13:0] event_rtt,

  output logic        count_received,
  output logic        count_dropped,
  output logic        count_foreign,
  output logic        count_stale,
  output logic        count_good
);

  // PIN REGISTER
  // The arrival time is taken with the same register latency as the generator's send time.
  logic        arrival_valid;
  logic [15:0] arrival_engine;
  logic [43:0] arrival_entry;                  // {time, generation, path, slot}

  always_ff @(posedge clk) begin
    if (reset) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= return_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (return_valid) begin
      arrival_engine <= return_data[63:48];
      arrival_entry <= {nic_time_q, return_data[43:38], return_data[7:0], return_data[11:8], return_data[37:28]};
    end
  end

  // INTAKE
  // Returns are dropped uncounted until the core is ready. A foreign return never takes a place.
  logic [4:0] write_pointer;
  logic [4:0] request_pointer;
  logic [4:0] retire_pointer;
  logic       taken;
  logic       foreign;
  logic       full;
  logic       push;

  assign taken = arrival_valid & core_ready;
  assign foreign = arrival_engine != cfg_engine_id;
  assign full = (write_pointer - retire_pointer) == 5'd16;
  assign push = taken & ~foreign & ~full;

  assign count_received = taken;
  assign count_foreign = taken & foreign;
  assign count_dropped = taken & ~foreign & full;

  // INPUT QUEUE
  // Sixteen places, each on its own clock gate. An entry stays until its slot entry is checked.
  logic [15:0][43:0] queue_entry;

  for (genvar entry = 0; entry < 16; entry++) begin : gen_entry
    logic        entry_clock;
    logic [43:0] stored;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (push && write_pointer[3:0] == 4'(entry)),
      .test_enable (scan_enable),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= arrival_entry;
    end

    assign queue_entry[entry] = stored;
  end

  // SLOT READ
  // A read starts only while the event queue can hold its outcome, so nothing between the read
  // and the free request ever waits: the request follows the read grant by exactly three cycles.
  localparam logic [2:0] EVENT_PLACES = 3'd5;

  logic [2:0] reserved;
  logic       granted_1;
  logic       granted_2;
  logic       read_taken;

  assign read_valid = (request_pointer != write_pointer) && reserved != EVENT_PLACES;
  assign read_slot = queue_entry[request_pointer[3:0]][9:0];
  assign read_taken = read_valid & read_grant;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 5'd0;
      request_pointer <= 5'd0;
      retire_pointer <= 5'd0;
      granted_1 <= 1'b0;
      granted_2 <= 1'b0;
    end else begin
      if (push) write_pointer <= write_pointer + 5'd1;
      if (read_taken) request_pointer <= request_pointer + 5'd1;
      if (granted_2) retire_pointer <= retire_pointer + 5'd1;
      granted_1 <= read_taken;
      granted_2 <= granted_1;
    end
  end

  // CHECK
  // Slot entry: [15:0] send time, [23:16] destination, [27:24] index, [33:28] generation.
  logic [43:0] retire_entry;
  logic [15:0] round_trip;
  logic        check_valid;
  logic        check_match;
  logic [9:0]  check_slot;
  logic [11:0] check_path;
  logic [13:0] check_rtt;

  assign retire_entry = queue_entry[retire_pointer[3:0]];
  assign round_trip = retire_entry[43:28] - read_data[15:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= granted_2;
    end
  end

  always_ff @(posedge clk) begin
    if (granted_2) begin
      check_match <= retire_entry[27:10] == {read_data[33:28], read_data[23:16], read_data[27:24]};
      check_slot <= retire_entry[9:0];
      check_path <= retire_entry[21:10];
      check_rtt <= (round_trip[15:14] != 2'd0) ? 14'h3fff : round_trip[13:0];
    end
  end

  assign free_request_valid = check_valid & check_match;
  assign free_request_slot = check_slot;

  // SETTLE
  logic        settle_valid;
  logic        settle_match;
  logic [11:0] settle_path;
  logic [13:0] settle_rtt;
  logic        good;
  logic        stale;

  always_ff @(posedge clk) begin
    if (reset) begin
      settle_valid <= 1'b0;
    end else begin
      settle_valid <= check_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (check_valid) begin
      settle_match <= check_match;
      settle_path <= check_path;
      settle_rtt <= check_rtt;
    end
  end

  assign good = settle_valid & settle_match & free_accept;
  assign stale = settle_valid & ~(settle_match & free_accept);
  assign count_good = good;
  assign count_stale = stale;

  // EVENT QUEUE
  // Five places keep one event a cycle: a place is held from the read grant until the crossbar
  // takes the event five cycles later.
  logic [4:0][25:0] event_entry;
  logic [4:0][25:0] event_shifted;
  logic [4:0]       event_held;
  logic [4:0]       event_kept;
  logic [4:0]       event_below;
  logic             event_pop;

  assign event_valid = event_held[0];
  assign {event_path, event_rtt} = event_entry[0];
  assign event_pop = event_valid & event_ready;
  assign event_kept = event_pop ? {1'b0, event_held[4:1]} : event_held;
  assign event_below = {event_kept[3:0], 1'b1};
  assign event_shifted = event_pop ? {event_entry[4], event_entry[4:1]} : event_entry;

  always_ff @(posedge clk) begin
    if (reset) begin
      event_held <= '0;
      reserved <= 3'd0;
    end else begin
      event_held <= event_kept | ({5{good}} & ~event_kept & event_below);
      reserved <= reserved + {2'd0, read_taken} - {2'd0, stale} - {2'd0, event_pop};
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 5; entry++) begin
      if (good && !event_kept[entry] && event_below[entry]) begin
        event_entry[entry] <= {settle_path, settle_rtt};
      end else begin
        event_entry[entry] <= event_shifted[entry];
      end
    end
  end

  // RULES
  reserved_bounded: assert property (@(posedge clk) disable iff (reset !== 1'b0) reserved <= EVENT_PLACES);
  event_queue_never_overflows: assert property (@(posedge clk) disable iff (reset !== 1'b0) !good || !event_kept[4]);
  queue_never_overflows: assert property (@(posedge clk) disable iff (reset !== 1'b0) (write_pointer - retire_pointer) <= 5'd16);

endmodule
