// Scheduler read port on one copy of the path-up bitmap.
module bitmap_port (
  input  logic        clk,
  input  logic        reset,
  input  logic        init_active,
  input  logic [5:0]  init_address,
  input  logic        bitmap_ready,

  input  logic        read_valid,
  input  logic [5:0]  read_address,
  output logic        data_valid,
  output logic [63:0] read_data,

  input  logic        write_valid,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data
);

  logic        request_valid;
  logic [5:0]  request_address;
  logic        lookup_valid;
  logic [63:0] lookup_data;
  logic        update_valid;
  logic [5:0]  update_address;
  logic [63:0] update_data;

  // REQUEST PIN REGISTER
  // A request seen while bitmap_ready is low is dropped here.
  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
      lookup_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      request_valid <= read_valid & bitmap_ready;
      lookup_valid <= request_valid;
      data_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_address <= read_address;
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      read_data <= lookup_data;
    end
  end

  // WRITES FROM THE HEALTH UNIT
  // Registered at this end of the crossing. Initialization writes ones to every word.
  always_ff @(posedge clk) begin
    if (reset) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      update_address <= write_address;
      update_data <= write_data;
    end
  end

  regfile_64x64 u_bitmap (
    .clk          (clk),
    .read_enable  (request_valid),
    .read_address (request_address),
    .read_data    (lookup_data),
    .write_enable (init_active | update_valid),
    .write_address(init_active ? init_address : update_address),
    .write_data   (update_data | {64{init_active}})
  );

endmodule
