// Shifts a random pattern through every scan chain of a netlist and checks it at scan_out.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MARGIN = 64;                       // cycles past the longest chain

  logic        clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  int          length [CHAINS];
  bit          inverted [CHAINS];
  logic [15:0] sent [$];
  int          errors = 0;
  int          checked = 0;

  // SHIFT MODE
  // Both clocks run at 10 ns in shift mode, with their edges aligned.
  always #5 clk = ~clk;
  always #5 axi_clk = ~axi_clk;

  pte dut (
    .clk                  (clk),
    .axi_clk              (axi_clk),
    .rst_n                (1'b1),
    .axi_rst_n            (1'b1),
    .scan_enable          (1'b1),
    .scan_in              (scan_in),
    .scan_out             (scan_out),
    .nic_time             ('0),
    .return0_valid        (1'b0),
    .return0_data         ('0),
    .return1_valid        (1'b0),
    .return1_data         ('0),
    .return2_valid        (1'b0),
    .return2_data         ('0),
    .return3_valid        (1'b0),
    .return3_data         ('0),
    .descriptor_valid     (),
    .descriptor_data      (),
    .descriptor_ready     (1'b0),
    .bitmap0_read_valid   (1'b0),
    .bitmap0_read_address ('0),
    .bitmap0_data_valid   (),
    .bitmap0_read_data    (),
    .bitmap1_read_valid   (1'b0),
    .bitmap1_read_address ('0),
    .bitmap1_data_valid   (),
    .bitmap1_read_data    (),
    .bitmap_ready         (),
    .s_axi_awvalid        (1'b0),
    .s_axi_awready        (),
    .s_axi_awaddr         ('0),
    .s_axi_awprot         ('0),
    .s_axi_wvalid         (1'b0),
    .s_axi_wready         (),
    .s_axi_wdata          ('0),
    .s_axi_wstrb          ('0),
    .s_axi_bvalid         (),
    .s_axi_bready         (1'b0),
    .s_axi_bresp          (),
    .s_axi_arvalid        (1'b0),
    .s_axi_arready        (),
    .s_axi_araddr         ('0),
    .s_axi_arprot         ('0),
    .s_axi_rvalid         (),
    .s_axi_rready         (1'b0),
    .s_axi_rdata          (),
    .s_axi_rresp          ()
  );

  // CHAIN LIST
  // One line per chain from the layout database: chain, flops, and 1 where scan_out is inverted.
  initial begin
    string file;
    int    handle;
    int    chain;
    int    flops;
    int    inversion;
    int    longest;

    if (!$value$plusargs("chains=%s", file)) begin
      $fatal(1, "no +chains=FILE");
    end
    handle = $fopen(file, "r");
    if (handle == 0) begin
      $fatal(1, "cannot read %s", file);
    end
    for (int k = 0; k < CHAINS; k++) begin
      length[k] = -1;
    end
    while ($fscanf(handle, "%d %d %d", chain, flops, inversion) == 3) begin
      length[chain] = flops;
      inverted[chain] = inversion[0];
    end
    $fclose(handle);

    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (length[k] < 1) begin
        $fatal(1, "chain %0d is missing from %s", k, file);
      end
      longest = (length[k] > longest) ? length[k] : longest;
    end

    // SHIFT AND COMPARE
    // A bit driven before rising edge t leaves the last flop of a chain of n flops before edge t + n.
    // Outputs are sampled on the falling edge, where the inputs change as well.
    for (int cycle = 0; cycle < longest + MARGIN; cycle++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle >= length[k]) begin
          logic expected;
          expected = sent[cycle - length[k]][k] ^ inverted[k];
          checked++;
          if (scan_out[k] !== expected) begin
            errors++;
            if (errors <= 20) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b (bit shifted in at cycle %0d)",
                       k, cycle, scan_out[k], expected, cycle - length[k]);
            end
          end
        end
      end
      scan_in = 16'($urandom);
      sent.push_back(scan_in);
    end

    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d: %0d flops, scan_out %s", k, length[k], inverted[k] ? "inverted" : "true");
    end
    $display("%0d bits checked, %0d wrong", checked, errors);
    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $error("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
