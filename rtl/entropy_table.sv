// Entropy values of the 4,096 paths, written from the register block and read by the probe generator.
module entropy_table (
  input  logic        clk,

  input  logic        read_valid,
  input  logic [11:0] read_path,               // {destination, entropy index}
  output logic        read_ready,
  output logic [15:0] read_data,               // two cycles after the read

  input  logic        entropy_write_valid,
  output logic        entropy_write_ready,
  input  logic [1:0]  entropy_write_bank,
  input  logic [7:0]  entropy_write_word,
  input  logic [63:0] entropy_write_data
);

  // BANK ACCESS
  // A write always takes its bank at once, and a generator read of that bank waits a cycle.
  // Bank = index[3:2], word = destination, quarter = index[1:0].
  logic [1:0] read_bank;
  logic [3:0] write_hit;
  logic [3:0] read_hit;

  assign read_bank = read_path[3:2];
  assign read_ready = !(entropy_write_valid && entropy_write_bank == read_bank);
  assign entropy_write_ready = 1'b1;

  logic [3:0]       bank_enable;
  logic [3:0][7:0]  bank_address;
  logic [3:0][63:0] bank_read_data;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      write_hit[bank] = entropy_write_valid && entropy_write_bank == 2'(bank);
      read_hit[bank] = read_valid && read_bank == 2'(bank);
      bank_enable[bank] = write_hit[bank] | read_hit[bank];
      bank_address[bank] = write_hit[bank] ? entropy_write_word : read_path[11:4];
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
    sram_256x64 u_sram (
      .clk        (clk),
      .enable     (bank_enable[bank]),
      .write      (write_hit[bank]),
      .address    (bank_address[bank]),
      .write_data (entropy_write_data),
      .read_data  (bank_read_data[bank])
    );
  end

  // READ SELECT
  // Only the 16-bit value is registered: the bank and quarter select is four levels after the
  // macro's clock to output, where registering all four words would cost 240 flops.
  logic       read_done;
  logic [1:0] read_bank_1;
  logic [1:0] read_quarter_1;

  always_ff @(posedge clk) begin
    read_done <= read_valid;
    read_bank_1 <= read_bank;
    read_quarter_1 <= read_path[1:0];
  end

  always_ff @(posedge clk) begin
    if (read_done) read_data <= bank_read_data[read_bank_1][read_quarter_1*16 +: 16];
  end

  // RULES
  read_never_meets_write: assert property (@(posedge clk) read_valid !== 1'b1 || read_ready);

endmodule
