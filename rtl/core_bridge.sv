// Core side of the register bridge: entropy commits, record reads and counter accesses.
module core_bridge (
  input  logic        clk,
  input  logic        reset,
  input  logic        axi_reset,
  input  logic        bitmap_ready,    // initialization has ended

  // AXI side
  input  logic        axi_phase,
  input  logic        read_request,
  input  logic        read_counter,
  input  logic [11:0] read_path,
  output logic        read_response,
  output logic [31:0] read_data,
  input  logic        write_request,
  input  logic        write_clear,
  output logic        write_response,

  // Entropy table
  output logic        entropy_write_valid,
  input  logic        entropy_write_ready,

  // Record window
  output logic        record_read_valid,
  input  logic        record_read_ready,
  output logic [11:0] record_read_path,
  input  logic        record_read_data_valid,
  input  logic [31:0] record_read_data,

  // Event counters
  output logic        counter_clear,
  input  logic [31:0] counter_value
);

  // AXI CLOCK PHASE
  // The toggle changes at every axi_clk edge. When it equals its sample from the last core
  // edge, the core edge that ends this cycle is an axi_clk edge too.
  logic phase_seen;
  logic axi_edge;

  always_ff @(posedge clk) begin
    phase_seen <= axi_phase;
  end

  assign axi_edge = axi_phase == phase_seen;

  // Either reset abandons the accesses in flight on this side.
  logic bridge_reset;

  assign bridge_reset = reset | axi_reset;

  // READS
  // A request is taken once: it is not taken again while its response is up, and the
  // response falls at the axi_clk edge that sees it, the edge at which the request falls.
  logic record_busy;                   // record read taken, data not back yet
  logic record_owed;                   // the record window owes the data of a read it accepted
  logic take_read;

  assign take_read = read_request & bitmap_ready & ~record_busy & ~record_owed & ~read_response;

  always_ff @(posedge clk) begin
    if (bridge_reset) begin
      record_busy <= 1'b0;
      record_read_valid <= 1'b0;
    end else if (take_read && !read_counter) begin
      record_busy <= 1'b1;
      record_read_valid <= 1'b1;
    end else begin
      if (record_read_ready) begin
        record_read_valid <= 1'b0;
      end
      if (record_read_data_valid) begin
        record_busy <= 1'b0;
      end
    end
  end

  // After an AXI reset alone the window still returns the data of a read it had accepted.
  // That data is dropped, and no new read starts until it has come.
  always_ff @(posedge clk) begin
    if (reset) begin
      record_owed <= 1'b0;
    end else if (record_read_valid && record_read_ready) begin
      record_owed <= 1'b1;
    end else if (record_read_data_valid) begin
      record_owed <= 1'b0;
    end
  end

  assign record_read_path = read_path;

  always_ff @(posedge clk) begin
    if (bridge_reset) begin
      read_response <= 1'b0;
    end else if ((take_read && read_counter) || (record_busy && record_read_data_valid)) begin
      read_response <= 1'b1;
    end else if (axi_edge) begin
      read_response <= 1'b0;
    end
  end

  // Counter values are copied here and held until the AXI side has taken them.
  always_ff @(posedge clk) begin
    if (take_read && read_counter) begin
      read_data <= counter_value;
    end else if (record_busy && record_read_data_valid) begin
      read_data <= record_read_data;
    end
  end

  // WRITES
  logic take_write;

  assign take_write = write_request & bitmap_ready & ~entropy_write_valid & ~write_response;

  always_ff @(posedge clk) begin
    if (bridge_reset) begin
      entropy_write_valid <= 1'b0;
    end else if (take_write && !write_clear) begin
      entropy_write_valid <= 1'b1;
    end else if (entropy_write_ready) begin
      entropy_write_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (bridge_reset) begin
      counter_clear <= 1'b0;
    end else begin
      counter_clear <= take_write & write_clear;
    end
  end

  always_ff @(posedge clk) begin
    if (bridge_reset) begin
      write_response <= 1'b0;
    end else if ((take_write && write_clear) || (entropy_write_valid && entropy_write_ready)) begin
      write_response <= 1'b1;
    end else if (axi_edge) begin
      write_response <= 1'b0;
    end
  end

endmodule
