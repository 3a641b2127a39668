// The engine with axi_clk made from clk, rising at every other clk edge as the chip supplies it.
module pte_axi_from_core (
  input  logic        clk,
  input  logic        axi_clock_start,
  input  logic        rst_n,
  input  logic        axi_rst_n,
  input  logic        scan_enable,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  input  logic [31:0] nic_time,

  input  logic        return0_valid,
  input  logic [63:0] return0_data,
  input  logic        return1_valid,
  input  logic [63:0] return1_data,
  input  logic        return2_valid,
  input  logic [63:0] return2_data,
  input  logic        return3_valid,
  input  logic [63:0] return3_data,

  output logic        descriptor_valid,
  output logic [95:0] descriptor_data,
  input  logic        descriptor_ready,

  input  logic        bitmap0_read_valid,
  input  logic [5:0]  bitmap0_read_address,
  output logic        bitmap0_data_valid,
  output logic [63:0] bitmap0_read_data,
  input  logic        bitmap1_read_valid,
  input  logic [5:0]  bitmap1_read_address,
  output logic        bitmap1_data_valid,
  output logic [63:0] bitmap1_read_data,
  output logic        bitmap_ready,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp
);

  // AXI CLOCK
  // While axi_clock_start is high, axi_clk rises at every clk edge. It gives the toggle a known value
  // and is meant to be high only in the first reset. Both resets are free after it, so either
  // alignment of the two clocks meets every later reset and transfer.
  logic axi_clock_enable;
  logic axi_clk;

  always_ff @(posedge clk) begin
    if (axi_clock_start) begin
      axi_clock_enable <= 1'b1;
    end else begin
      axi_clock_enable <= ~axi_clock_enable;
    end
  end

  clock_gate axi_clock_gate (
    .clk         (clk),
    .enable      (axi_clock_enable),
    .test_enable (1'b0),
    .gated_clk   (axi_clk)
  );

  pte engine (.*);

endmodule
