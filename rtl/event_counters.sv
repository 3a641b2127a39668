// Event counters on the core clock, read and cleared through the register bridge.
module event_counters #(
  parameter int FILTER_PIPES = 4
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_enable,

  // Event pulses
  input  logic                    count_probe_sent,
  input  logic [3:0]              count_received,
  input  logic [3:0]              count_dropped,
  input  logic [3:0]              count_foreign,
  input  logic [3:0]              count_stale,
  input  logic [3:0]              count_good,
  input  logic                    count_timeout,
  input  logic [FILTER_PIPES-1:0] count_updated,
  input  logic                    count_clear,
  input  logic                    count_restore,
  input  logic                    count_refused,
  input  logic [1:0]              count_bitmap_read,

  // Bridge
  input  logic                    counter_clear,
  input  logic [3:0]              counter_select,
  output logic [31:0]             counter_value
);

  localparam int COUNTERS = 12;

  function automatic logic [2:0] ones_of_four(input logic [3:0] bits);
    ones_of_four = {2'b00, bits[0]} + {2'b00, bits[1]} + {2'b00, bits[2]} + {2'b00, bits[3]};
  endfunction

  // EVENT REGISTERS
  // The pulses are counted one cycle late, which keeps the sources' logic off the adders.
  logic       probe_sent_q;
  logic [2:0] received_q;
  logic [2:0] dropped_q;
  logic [2:0] foreign_q;
  logic [2:0] stale_q;
  logic [2:0] good_q;
  logic       timeout_q;
  logic [2:0] updated_q;
  logic       clear_q;
  logic       restore_q;
  logic       refused_q;
  logic [1:0] bitmap_read_q;

  always_ff @(posedge clk) begin
    probe_sent_q <= count_probe_sent;
    received_q <= ones_of_four(count_received);
    dropped_q <= ones_of_four(count_dropped);
    foreign_q <= ones_of_four(count_foreign);
    stale_q <= ones_of_four(count_stale);
    good_q <= ones_of_four(count_good);
    timeout_q <= count_timeout;
    updated_q <= ones_of_four(4'(count_updated));
    clear_q <= count_clear;
    restore_q <= count_restore;
    refused_q <= count_refused;
    bitmap_read_q <= {1'b0, count_bitmap_read[0]} + {1'b0, count_bitmap_read[1]};
  end

  logic [COUNTERS-1:0][2:0] increment;

  assign increment[0] = {2'b00, probe_sent_q};
  assign increment[1] = received_q;
  assign increment[2] = dropped_q;
  assign increment[3] = foreign_q;
  assign increment[4] = stale_q;
  assign increment[5] = good_q;
  assign increment[6] = {2'b00, timeout_q};
  assign increment[7] = updated_q;
  assign increment[8] = {2'b00, clear_q};
  assign increment[9] = {2'b00, restore_q};
  assign increment[10] = {2'b00, refused_q};
  assign increment[11] = {1'b0, bitmap_read_q};

  // COUNTERS
  // Each counter has its own clock gate, open only when it counts, clears or resets.
  logic [COUNTERS-1:0][31:0] count;

  for (genvar k = 0; k < COUNTERS; k++) begin : counter
    logic        gated_clk;
    logic [31:0] value;

    clock_gate gate (
      .clk        (clk),
      .enable     (reset | counter_clear | (increment[k] != 3'd0)),
      .test_enable(scan_enable),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (reset || counter_clear) begin
        value <= 32'd0;
      end else begin
        value <= value + {29'd0, increment[k]};
      end
    end

    assign count[k] = value;
  end

  // READ SELECT
  always_comb begin
    counter_value = 32'd0;
    for (int k = 0; k < COUNTERS; k++) begin
      if (counter_select == 4'(k)) begin
        counter_value = count[k];
      end
    end
  end

endmodule
