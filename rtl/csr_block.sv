// AXI4-Lite slave with the configuration registers and the AXI side of the core bridge.
module csr_block (
  input  logic        axi_clk,
  input  logic        axi_reset,

  // AXI4-Lite
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:2] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:2] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,

  // Core status
  input  logic [2:0]  status,

  // Configuration
  output logic        cfg_probe_enable,
  output logic [15:0] cfg_engine_id,
  output logic [3:0]  cfg_probe_class,
  output logic [15:0] cfg_pacing_gap,
  output logic [14:0] cfg_timeout,
  output logic [2:0]  cfg_rtt_shift,
  output logic [2:0]  cfg_var_shift,
  output logic [2:0]  cfg_loss_shift,
  output logic [7:0]  cfg_loss_threshold,
  output logic [3:0]  cfg_loss_streak,
  output logic [3:0]  cfg_good_streak,
  output logic [1:0]  entropy_write_bank,
  output logic [7:0]  entropy_write_word,
  output logic [63:0] entropy_write_data,

  // Core bridge
  output logic        axi_phase,
  output logic        read_request,
  output logic        read_counter,
  output logic [3:0]  read_select,
  output logic [11:0] read_path,
  input  logic        read_response,
  input  logic [31:0] read_data,
  output logic        write_request,
  output logic        write_clear,
  input  logic        write_response
);

  // Word addresses (byte address bits 11:2)
  localparam logic [9:0] ID              = 10'h000;
  localparam logic [9:0] CONTROL         = 10'h001;
  localparam logic [9:0] STATUS          = 10'h002;
  localparam logic [9:0] PROBE           = 10'h003;
  localparam logic [9:0] PACING          = 10'h004;
  localparam logic [9:0] TIMEOUT         = 10'h005;
  localparam logic [9:0] FILTER          = 10'h006;
  localparam logic [9:0] HEALTH          = 10'h007;
  localparam logic [9:0] ENTROPY_ADDRESS = 10'h008;
  localparam logic [9:0] ENTROPY_DATA0   = 10'h009;
  localparam logic [9:0] ENTROPY_DATA1   = 10'h00A;
  localparam logic [9:0] RECORD_ADDRESS  = 10'h00C;
  localparam logic [9:0] RECORD_DATA     = 10'h00D;
  localparam logic [9:0] COUNTER_CLEAR   = 10'h020;

  localparam logic [31:0] IDENTITY = 32'h5054_4501;

  // AXI CLOCK PHASE
  // The core compares this toggle with its own sample of it to find the axi_clk edges.
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      axi_phase <= 1'b0;
    end else begin
      axi_phase <= ~axi_phase;
    end
  end

  // WRITE ADDRESS AND DATA
  // Valid and payload are registered at the pins. A ready is therefore raised for one cycle
  // at a time, and the cycle after it decides from the registered valid whether the
  // transfer was taken. A ready held high would accept a second transfer unseen.
  logic        aw_full;
  logic [9:0]  aw_address;
  logic        w_full;
  logic [31:0] w_data;
  logic        w_strobe;              // at least one byte lane enabled
  logic        write_idle;
  logic        write_run;

  assign write_idle = ~write_request & ~s_axi_bvalid;
  assign write_run = aw_full & w_full;

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      s_axi_awready <= 1'b0;
      aw_full <= 1'b0;
    end else begin
      s_axi_awready <= ~s_axi_awready & ~aw_full & write_idle;
      if (s_axi_awready) begin
        aw_full <= s_axi_awvalid;
      end else if (write_run) begin
        aw_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_awready) begin
      aw_address <= s_axi_awaddr;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      s_axi_wready <= 1'b0;
      w_full <= 1'b0;
    end else begin
      s_axi_wready <= ~s_axi_wready & ~w_full & write_idle;
      if (s_axi_wready) begin
        w_full <= s_axi_wvalid;
      end else if (write_run) begin
        w_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_wready) begin
      w_data <= s_axi_wdata;
      w_strobe <= |s_axi_wstrb;
    end
  end

  // REGISTER WRITES
  logic        write_enable;
  logic        write_core;
  logic [9:0]  entropy_address;
  logic [31:0] entropy_data0;
  logic [31:0] entropy_data1;
  logic [11:0] record_address;

  assign write_enable = write_run & w_strobe;
  assign write_core = write_enable & ((aw_address == ENTROPY_DATA1) | ((aw_address == COUNTER_CLEAR) & w_data[0]));

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      cfg_probe_enable <= 1'b0;
      cfg_engine_id <= 16'h0000;
      cfg_probe_class <= 4'd0;
      cfg_pacing_gap <= 16'd0;
      cfg_timeout <= 15'd2500;
      cfg_rtt_shift <= 3'd3;
      cfg_var_shift <= 3'd2;
      cfg_loss_shift <= 3'd4;
      cfg_loss_threshold <= 8'd26;
      cfg_loss_streak <= 4'd3;
      cfg_good_streak <= 4'd4;
      entropy_address <= 10'd0;
      entropy_data0 <= 32'd0;
      entropy_data1 <= 32'd0;
      record_address <= 12'd0;
    end else if (write_enable) begin
      case (aw_address)
        CONTROL: begin
          cfg_probe_enable <= w_data[0];
        end
        PROBE: begin
          cfg_engine_id <= w_data[15:0];
          cfg_probe_class <= w_data[19:16];
        end
        PACING: begin
          cfg_pacing_gap <= w_data[15:0];
        end
        TIMEOUT: begin
          cfg_timeout <= w_data[14:0];
        end
        FILTER: begin
          cfg_rtt_shift <= w_data[2:0];
          cfg_var_shift <= w_data[6:4];
          cfg_loss_shift <= w_data[10:8];
        end
        HEALTH: begin
          cfg_loss_threshold <= w_data[7:0];
          cfg_loss_streak <= w_data[11:8];
          cfg_good_streak <= w_data[15:12];
        end
        ENTROPY_ADDRESS: begin
          entropy_address <= w_data[9:0];
        end
        ENTROPY_DATA0: begin
          entropy_data0 <= w_data;
        end
        ENTROPY_DATA1: begin
          entropy_data1 <= w_data;
        end
        RECORD_ADDRESS: begin
          record_address <= w_data[11:0];
        end
        default: begin
        end
      endcase
    end
  end

  assign entropy_write_bank = entropy_address[9:8];
  assign entropy_write_word = entropy_address[7:0];
  assign entropy_write_data = {entropy_data1, entropy_data0};

  // WRITE RESPONSE
  // The address register holds while a core write is pending, and of the two core writes
  // only COUNTER_CLEAR has word address bit 5 set.
  assign write_clear = aw_address[5];

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      write_request <= 1'b0;
    end else if (write_core) begin
      write_request <= 1'b1;
    end else if (write_response) begin
      write_request <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      s_axi_bvalid <= 1'b0;
    end else if (!s_axi_bvalid || s_axi_bready) begin
      s_axi_bvalid <= (write_run & ~write_core) | (write_request & write_response);
    end
  end

  // READ ADDRESS
  logic       ar_full;
  logic [9:0] ar_address;

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      s_axi_arready <= 1'b0;
      ar_full <= 1'b0;
    end else begin
      s_axi_arready <= ~s_axi_arready & ~ar_full & ~read_request & ~s_axi_rvalid;
      if (s_axi_arready) begin
        ar_full <= s_axi_arvalid;
      end else begin
        ar_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_arready) begin
      ar_address <= s_axi_araddr;
    end
  end

  // READ DECODE
  logic        counter_hit;
  logic        core_read;
  logic [31:0] local_data;

  assign counter_hit = (ar_address[9:4] == 6'd1) & (ar_address[3:0] < 4'd12);
  assign core_read = counter_hit | (ar_address == RECORD_DATA);

  always_comb begin
    case (ar_address)
      ID:              local_data = IDENTITY;
      CONTROL:         local_data = {31'd0, cfg_probe_enable};
      STATUS:          local_data = {29'd0, status};
      PROBE:           local_data = {12'd0, cfg_probe_class, cfg_engine_id};
      PACING:          local_data = {16'd0, cfg_pacing_gap};
      TIMEOUT:         local_data = {17'd0, cfg_timeout};
      FILTER:          local_data = {21'd0, cfg_loss_shift, 1'b0, cfg_var_shift, 1'b0, cfg_rtt_shift};
      HEALTH:          local_data = {16'd0, cfg_good_streak, cfg_loss_streak, cfg_loss_threshold};
      ENTROPY_ADDRESS: local_data = {22'd0, entropy_address};
      ENTROPY_DATA0:   local_data = entropy_data0;
      ENTROPY_DATA1:   local_data = entropy_data1;
      RECORD_ADDRESS:  local_data = {20'd0, record_address};
      default:         local_data = 32'd0;
    endcase
  end

  // CORE READS
  // The path is taken from RECORD_ADDRESS in the cycle after the read address, so a later
  // write of RECORD_ADDRESS cannot change a read in flight. The read address register holds
  // until the response, and of the two core reads only the counters have word address bit 4 set.
  assign read_counter = ar_address[4];
  assign read_select = ar_address[3:0];

  always_ff @(posedge axi_clk) begin
    if (ar_full && ar_address == RECORD_DATA) begin
      read_path <= record_address;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      read_request <= 1'b0;
    end else if (ar_full && core_read) begin
      read_request <= 1'b1;
    end else if (read_response) begin
      read_request <= 1'b0;
    end
  end

  // READ RESPONSE
  logic read_local;
  logic read_finish;

  assign read_local = ar_full & ~core_read;
  assign read_finish = read_request & read_response;

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      s_axi_rvalid <= 1'b0;
    end else if (!s_axi_rvalid || s_axi_rready) begin
      s_axi_rvalid <= read_local | read_finish;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (read_local) begin
      s_axi_rdata <= local_data;
    end else if (read_finish) begin
      s_axi_rdata <= read_data;
    end
  end

endmodule
