// Resets both domains, runs some traffic and checks that no control output is unknown afterwards.
`timescale 1ns/1ps
module four_state_tb;

  localparam real CLK_PERIOD = 0.98;
  localparam int  CHECK_CYCLES = 600;

  logic        clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic [31:0] nic_time = '0;

  logic        return_valid [4];
  logic [63:0] return_data [4];
  logic        descriptor_valid;
  logic [95:0] descriptor_data;
  logic        descriptor_ready = 1'b0;
  logic        bitmap_read_valid [2];
  logic [5:0]  bitmap_read_address [2];
  logic        bitmap_data_valid [2];
  logic [63:0] bitmap_read_data [2];
  logic        bitmap_ready;

  logic        awvalid = 1'b0;
  logic        awready;
  logic [11:0] awaddr = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [31:0] wdata = '0;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [1:0]  bresp;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [11:0] araddr = '0;
  logic        rvalid;
  logic        rready = 1'b0;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic [15:0] scan_out;

  bit          checking = 1'b0;
  int          unknown = 0;
  int          descriptors = 0;
  int          bitmap_words = 0;

  // CLOCKS
  // axi_clk runs at half the core clock, rising with every other clk edge.
  always #(CLK_PERIOD / 2) clk = ~clk;
  always @(posedge clk) axi_clk <= ~axi_clk;
  always @(posedge clk) nic_time <= nic_time + 32'd1;

  pte dut (
    .clk                  (clk),
    .axi_clk              (axi_clk),
    .rst_n                (rst_n),
    .axi_rst_n            (axi_rst_n),
    .scan_enable          (1'b0),
    .scan_in              ('0),
    .scan_out             (scan_out),
    .nic_time             (nic_time),
    .return0_valid        (return_valid[0]),
    .return0_data         (return_data[0]),
    .return1_valid        (return_valid[1]),
    .return1_data         (return_data[1]),
    .return2_valid        (return_valid[2]),
    .return2_data         (return_data[2]),
    .return3_valid        (return_valid[3]),
    .return3_data         (return_data[3]),
    .descriptor_valid     (descriptor_valid),
    .descriptor_data      (descriptor_data),
    .descriptor_ready     (descriptor_ready),
    .bitmap0_read_valid   (bitmap_read_valid[0]),
    .bitmap0_read_address (bitmap_read_address[0]),
    .bitmap0_data_valid   (bitmap_data_valid[0]),
    .bitmap0_read_data    (bitmap_read_data[0]),
    .bitmap1_read_valid   (bitmap_read_valid[1]),
    .bitmap1_read_address (bitmap_read_address[1]),
    .bitmap1_data_valid   (bitmap_data_valid[1]),
    .bitmap1_read_data    (bitmap_read_data[1]),
    .bitmap_ready         (bitmap_ready),
    .s_axi_awvalid        (awvalid),
    .s_axi_awready        (awready),
    .s_axi_awaddr         (awaddr),
    .s_axi_awprot         (3'd0),
    .s_axi_wvalid         (wvalid),
    .s_axi_wready         (wready),
    .s_axi_wdata          (wdata),
    .s_axi_wstrb          (4'hf),
    .s_axi_bvalid         (bvalid),
    .s_axi_bready         (bready),
    .s_axi_bresp          (bresp),
    .s_axi_arvalid        (arvalid),
    .s_axi_arready        (arready),
    .s_axi_araddr         (araddr),
    .s_axi_arprot         (3'd0),
    .s_axi_rvalid         (rvalid),
    .s_axi_rready         (rready),
    .s_axi_rdata          (rdata),
    .s_axi_rresp          (rresp)
  );

  // CONTROL OUTPUTS
  // Sampled on the falling edge, once both resets have been released.
  always @(negedge clk) begin
    if (checking) begin
      logic [26:0] control;
      control = {descriptor_valid, bitmap_data_valid[0], bitmap_data_valid[1], bitmap_ready,
                 awready, wready, arready, bvalid, rvalid, scan_out};
      descriptors += (descriptor_valid === 1'b1 && descriptor_ready === 1'b1);
      bitmap_words += (bitmap_data_valid[0] === 1'b1) + (bitmap_data_valid[1] === 1'b1);
      if ($isunknown(control)) begin
        unknown++;
        if (unknown <= 10) begin
          $display("%t: unknown control output: descriptor_valid %b, bitmap data_valid %b %b, bitmap_ready %b, awready %b, wready %b, arready %b, bvalid %b, rvalid %b, scan_out %h",
                   $realtime, descriptor_valid, bitmap_data_valid[0], bitmap_data_valid[1], bitmap_ready,
                   awready, wready, arready, bvalid, rvalid, scan_out);
        end
      end
    end
  end

  // PORT TRAFFIC
  // Returns carry random words, so most are dropped as foreign or stale; that still exercises the lanes.
  always @(posedge clk) begin
    descriptor_ready <= ($urandom_range(3) != 0);
    for (int lane = 0; lane < 4; lane++) begin
      return_valid[lane] <= checking && ($urandom_range(3) == 0);
      return_data[lane] <= {$urandom, $urandom};
    end
    for (int port = 0; port < 2; port++) begin
      bitmap_read_valid[port] <= checking && ($urandom_range(1) == 0);
      bitmap_read_address[port] <= 6'($urandom);
    end
  end

  // AXI MASTER
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge axi_clk);
    awvalid <= 1'b1;
    awaddr <= address;
    wvalid <= 1'b1;
    wdata <= data;
    bready <= 1'b1;
    fork
      begin
        do @(posedge axi_clk); while (!awready);
        awvalid <= 1'b0;
      end
      begin
        do @(posedge axi_clk); while (!wready);
        wvalid <= 1'b0;
      end
    join
    while (bvalid !== 1'b1) @(posedge axi_clk);
    @(posedge axi_clk);
    bready <= 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address);
    @(posedge axi_clk);
    arvalid <= 1'b1;
    araddr <= address;
    rready <= 1'b1;
    do @(posedge axi_clk); while (!arready);
    arvalid <= 1'b0;
    while (rvalid !== 1'b1) @(posedge axi_clk);
    @(posedge axi_clk);
    rready <= 1'b0;
  endtask

  // SEQUENCE
  // Both resets are held for eight axi_clk cycles, twice the specification's minimum.
  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      return_valid[lane] = 1'b0;
      return_data[lane] = '0;
    end
    for (int port = 0; port < 2; port++) begin
      bitmap_read_valid[port] = 1'b0;
      bitmap_read_address[port] = '0;
    end

    repeat (16) @(posedge clk);
    rst_n <= 1'b1;
    axi_rst_n <= 1'b1;
    @(posedge clk);
    checking = 1'b1;

    // A short timeout ends the quiet period soon, so that probes go out.
    axi_write(12'h014, 32'd4);
    axi_write(12'h004, 32'd1);
    axi_read(12'h000);
    axi_read(12'h008);
    axi_read(12'h040);
    axi_write(12'h030, 32'd17);
    axi_read(12'h034);
    repeat (CHECK_CYCLES) @(posedge clk);
    $display("%0d descriptors taken, %0d bitmap words read", descriptors, bitmap_words);

    if (unknown == 0) begin
      $display("FOUR STATE PASS: no control output unknown in %0d cycles after reset", CHECK_CYCLES);
    end else begin
      $error("FOUR STATE FAIL: %0d cycles with an unknown control output", unknown);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(CLK_PERIOD * 20000);
    $error("FOUR STATE FAIL: watchdog, an AXI transfer never ended");
    $finish;
  end

endmodule
