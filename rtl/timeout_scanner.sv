// Timeout scanner: walks the slot table and charges every expired outstanding slot as a loss.
module timeout_scanner (
  input  logic        clk,
  input  logic        reset,
  input  logic        core_ready,
  input  logic [14:0] cfg_timeout,
  input  logic [17:2] nic_time_q,

  output logic        read_valid,
  output logic [9:0]  read_slot,
  input  logic        read_grant,
  input  logic [27:0] read_data,               // two cycles after the grant

  output logic        free_request_valid,
  output logic [9:0]  free_request_slot,
  input  logic        free_accept,             // one cycle after the request

  output logic        event_valid,
  input  logic        event_ready,
  output logic [11:0] event_path,
  output logic        count_timeout
);

  // SLOT READ
  // Like a lane, the scanner reads only while it can hold the outcome, so its free request
  // follows the read grant by exactly three cycles. Slots that are free or pending are refused
  // by the free list, so the scanner need not know them.
  localparam logic [1:0] EVENT_PLACES = 2'd2;

  logic [9:0] scan_slot;
  logic [1:0] reserved;
  logic       read_taken;
  logic       granted_1;
  logic       granted_2;
  logic [9:0] slot_1;
  logic [9:0] slot_2;

  assign read_valid = core_ready && reserved != EVENT_PLACES;
  assign read_slot = scan_slot;
  assign read_taken = read_valid & read_grant;

  always_ff @(posedge clk) begin
    if (reset) begin
      scan_slot <= 10'd0;
      granted_1 <= 1'b0;
      granted_2 <= 1'b0;
    end else begin
      if (read_taken) scan_slot <= scan_slot + 10'd1;
      granted_1 <= read_taken;
      granted_2 <= granted_1;
    end
  end

  always_ff @(posedge clk) begin
    slot_1 <= scan_slot;
    slot_2 <= slot_1;
  end

  // EXPIRY
  // Age and timeout are in 4 ns units. The age wraps at 2^16 units, and a sweep is far shorter
  // than the 2^16 minus the largest timeout that this leaves.
  logic [15:0] age;
  logic        expired;
  logic        check_valid;
  logic [9:0]  check_slot;
  logic [11:0] check_path;

  assign age = nic_time_q - read_data[15:0];
  assign expired = age >= {1'b0, cfg_timeout};

  always_ff @(posedge clk) begin
    if (reset) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= granted_2 & expired;
    end
  end

  always_ff @(posedge clk) begin
    if (granted_2) begin
      check_slot <= slot_2;
      check_path <= {read_data[23:16], read_data[27:24]};
    end
  end

  assign free_request_valid = check_valid;
  assign free_request_slot = check_slot;

  // SETTLE
  logic        settle_valid;
  logic [11:0] settle_path;
  logic        charged;

  always_ff @(posedge clk) begin
    if (reset) begin
      settle_valid <= 1'b0;
    end else begin
      settle_valid <= check_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (check_valid) settle_path <= check_path;
  end

  assign charged = settle_valid & free_accept;
  assign count_timeout = charged;

  // EVENT QUEUE
  logic [1:0][11:0] event_entry;
  logic [1:0]       event_held;
  logic [1:0]       event_kept;
  logic             event_pop;

  assign event_valid = event_held[0];
  assign event_path = event_entry[0];
  assign event_pop = event_valid & event_ready;
  assign event_kept = event_pop ? {1'b0, event_held[1]} : event_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      event_held <= '0;
      reserved <= 2'd0;
    end else begin
      event_held <= {event_kept[1] | (charged & event_kept[0]), event_kept[0] | charged};
      reserved <= reserved + {1'b0, read_taken} - {1'b0, granted_2 & ~expired} - {1'b0, settle_valid & ~free_accept} - {1'b0, event_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (charged && !event_kept[0]) begin
      event_entry[0] <= settle_path;
    end else if (event_pop) begin
      event_entry[0] <= event_entry[1];
    end
    if (charged && event_kept[0]) begin
      event_entry[1] <= settle_path;
    end
  end

  // RULES
  reserved_bounded: assert property (@(posedge clk) disable iff (reset !== 1'b0) reserved <= EVENT_PLACES);
  event_queue_never_overflows: assert property (@(posedge clk) disable iff (reset !== 1'b0) !charged || !event_kept[1]);

endmodule
