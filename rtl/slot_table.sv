// Slot table in four banks, one access per bank and cycle, shared by the generator, the lanes and the scanner.
module slot_table (
  input  logic             clk,
  input  logic             reset,
  input  logic             init_active,
  input  logic [7:0]       init_address,

  input  logic             write_valid,
  input  logic [9:0]       write_slot,
  input  logic [33:0]      write_entry,

  input  logic             generator_read_valid,
  input  logic [9:0]       generator_read_slot,
  output logic [3:0]       generator_bank_busy,
  output logic [5:0]       generator_read_generation,

  input  logic [3:0]       lane_read_valid,
  input  logic [3:0][9:0]  lane_read_slot,
  output logic [3:0]       lane_read_grant,
  output logic [3:0][33:0] lane_read_data,

  input  logic             scanner_read_valid,
  input  logic [9:0]       scanner_read_slot,
  output logic             scanner_read_grant,
  output logic [27:0]      scanner_read_data
);

  // SCANNER WAIT
  // After 15 cycles without a grant the scanner goes ahead of the generator read and the lanes.
  logic [3:0] scanner_wait;
  logic       scanner_urgent;

  assign scanner_urgent = scanner_wait == 4'd15;

  always_ff @(posedge clk) begin
    if (reset || !scanner_read_valid || scanner_read_grant) begin
      scanner_wait <= 4'd0;
    end else if (!scanner_urgent) begin
      scanner_wait <= scanner_wait + 4'd1;
    end
  end

  // BANK OWNERS
  // Priority per bank: generator write, urgent scanner, generator read, lanes by round robin, scanner.
  // The free list offers the generator no busy bank, so its read is never refused.
  logic [3:0]      write_hit;
  logic [3:0]      scanner_hit;
  logic [3:0]      generator_hit;
  logic [3:0]      scanner_first;
  logic [3:0]      lanes_open;
  logic [3:0][3:0] lane_hit;
  logic [3:0][3:0] lane_owner;
  logic [3:0]      scanner_owner;
  logic [3:0][1:0] last_lane;
  logic [3:0][1:0] next_lane;
  logic [3:0]      read_access;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      write_hit[bank] = write_valid && write_slot[1:0] == 2'(bank);
      scanner_hit[bank] = scanner_read_valid && scanner_read_slot[1:0] == 2'(bank);
      generator_hit[bank] = generator_read_valid && generator_read_slot[1:0] == 2'(bank);
      for (int lane = 0; lane < 4; lane++) begin
        lane_hit[bank][lane] = lane_read_valid[lane] && lane_read_slot[lane][1:0] == 2'(bank);
      end

      generator_bank_busy[bank] = write_hit[bank] | (scanner_urgent & scanner_hit[bank]);
      scanner_first[bank] = scanner_urgent & scanner_hit[bank] & ~write_hit[bank];
      lanes_open[bank] = ~write_hit[bank] & ~scanner_first[bank] & ~generator_hit[bank];

      next_lane[bank] = last_lane[bank];
      for (int step = 4; step >= 1; step--) begin
        if (lane_hit[bank][2'(last_lane[bank] + 2'(step))]) next_lane[bank] = 2'(last_lane[bank] + 2'(step));
      end
      lane_owner[bank] = '0;
      lane_owner[bank][next_lane[bank]] = lanes_open[bank] & (|lane_hit[bank]);

      scanner_owner[bank] = scanner_first[bank] | (lanes_open[bank] & ~(|lane_hit[bank]) & scanner_hit[bank]);
      read_access[bank] = scanner_owner[bank] | generator_hit[bank] | (|lane_owner[bank]);
    end

    lane_read_grant = '0;
    for (int bank = 0; bank < 4; bank++) begin
      lane_read_grant = lane_read_grant | lane_owner[bank];
    end
    scanner_read_grant = |scanner_owner;
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (reset) begin
        last_lane[bank] <= 2'd3;
      end else if (|lane_owner[bank]) begin
        last_lane[bank] <= next_lane[bank];
      end
    end
  end

  // BANKS
  // Initialization writes zero at init_address in every bank.
  logic [3:0]       bank_enable;
  logic [3:0]       bank_write;
  logic [3:0][7:0]  bank_address;
  logic [33:0]      bank_write_data;
  logic [3:0][33:0] bank_read_data;

  assign bank_write_data = init_active ? 34'd0 : write_entry;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_enable[bank] = init_active | write_hit[bank] | read_access[bank];
      bank_write[bank] = init_active | write_hit[bank];
      if (init_active) begin
        bank_address[bank] = init_address;
      end else if (write_hit[bank]) begin
        bank_address[bank] = write_slot[9:2];
      end else if (scanner_first[bank]) begin
        bank_address[bank] = scanner_read_slot[9:2];
      end else if (generator_hit[bank]) begin
        bank_address[bank] = generator_read_slot[9:2];
      end else if (|lane_hit[bank]) begin
        bank_address[bank] = lane_read_slot[next_lane[bank]][9:2];
      end else begin
        bank_address[bank] = scanner_read_slot[9:2];
      end
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
    sram_256x34 u_sram (
      .clk        (clk),
      .enable     (bank_enable[bank]),
      .write      (bank_write[bank]),
      .address    (bank_address[bank]),
      .write_data (bank_write_data),
      .read_data  (bank_read_data[bank])
    );
  end

  // READ DATA
  // Each bank's read data is registered first. A requester gets its data two cycles after the
  // grant, selected by the bank it asked for.
  logic [3:0]       read_done;
  logic [3:0][33:0] bank_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_done <= '0;
    end else begin
      read_done <= read_access;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (read_done[bank]) bank_data[bank] <= bank_read_data[bank];
    end
  end

  logic [1:0]      generator_bank_1;
  logic [1:0]      generator_bank_2;
  logic [3:0][1:0] lane_bank_1;
  logic [3:0][1:0] lane_bank_2;
  logic [1:0]      scanner_bank_1;
  logic [1:0]      scanner_bank_2;

  always_ff @(posedge clk) begin
    generator_bank_1 <= generator_read_slot[1:0];
    generator_bank_2 <= generator_bank_1;
    for (int lane = 0; lane < 4; lane++) begin
      lane_bank_1[lane] <= lane_read_slot[lane][1:0];
      lane_bank_2[lane] <= lane_bank_1[lane];
    end
    scanner_bank_1 <= scanner_read_slot[1:0];
    scanner_bank_2 <= scanner_bank_1;
  end

  always_comb begin
    generator_read_generation = bank_data[generator_bank_2][33:28];
    for (int lane = 0; lane < 4; lane++) begin
      lane_read_data[lane] = bank_data[lane_bank_2[lane]];
    end
    scanner_read_data = bank_data[scanner_bank_2][27:0];
  end

  // RULES
  generator_read_never_refused: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !generator_read_valid || !generator_bank_busy[generator_read_slot[1:0]]);
  no_access_during_init: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !init_active || !(write_valid || generator_read_valid || (|lane_read_valid) || scanner_read_valid));

endmodule
