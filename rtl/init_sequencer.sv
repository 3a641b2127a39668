// Memory initialization after the core reset and the quiet period that follows it.
module init_sequencer (
  input  logic        clk,
  input  logic        reset,
  input  logic [17:2] nic_time_q,
  input  logic [14:0] cfg_timeout,
  output logic        init_active,
  output logic [7:0]  init_address,
  output logic        bitmap_ready,   // drives the port
  output logic        core_ready,
  output logic [2:0]  status          // quiet period, initializing, core ready
);

  logic [15:0] quiet_start;           // NIC time in 4 ns units when initialization ended
  logic [15:0] quiet_elapsed;
  logic        quiet;

  // INITIALIZATION
  // The walk over the 256 words starts in the first cycle after the reset.
  assign init_active = ~bitmap_ready & ~reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      bitmap_ready <= 1'b0;
      init_address <= 8'd0;
    end else if (!bitmap_ready) begin
      init_address <= init_address + 8'd1;
      bitmap_ready <= init_address == 8'd255;
    end
  end

  // QUIET PERIOD
  always_ff @(posedge clk) begin
    if (!bitmap_ready) begin
      quiet_start <= nic_time_q;
    end
  end

  assign quiet_elapsed = nic_time_q - quiet_start;

  always_ff @(posedge clk) begin
    if (reset) begin
      core_ready <= 1'b0;
    end else if (bitmap_ready && quiet_elapsed >= {1'b0, cfg_timeout}) begin
      core_ready <= 1'b1;
    end
  end

  assign quiet = bitmap_ready & ~core_ready;

  assign status = {quiet, init_active, core_ready};

endmodule
