// Path-probe and multipath telemetry engine.
module pte #(
  parameter int FILTER_PIPES = 4
) (
  input  logic        clk,
  input  logic        axi_clk,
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

  // SCAN AND FIXED OUTPUTS
  // The chains are stitched in the layout, which drives scan_out from the last flop of each chain.
  // Every AXI response is OKAY.
  assign scan_out = 16'd0;
  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  // RESETS AND TIME
  logic        reset;
  logic        axi_reset;
  logic [31:0] nic_time_q;

  reset_synchronizer core_reset_synchronizer (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset_out  (reset)
  );

  reset_synchronizer axi_reset_synchronizer (
    .clk        (axi_clk),
    .reset_n_in (axi_rst_n),
    .reset_out  (axi_reset)
  );

  time_register nic_time_register (
    .clk        (clk),
    .nic_time   (nic_time),
    .nic_time_q (nic_time_q)
  );

  // CONFIGURATION AND STATUS
  logic        cfg_probe_enable;
  logic [15:0] cfg_engine_id;
  logic [3:0]  cfg_probe_class;
  logic [15:0] cfg_pacing_gap;
  logic [14:0] cfg_timeout;
  logic [2:0]  cfg_rtt_shift;
  logic [2:0]  cfg_var_shift;
  logic [2:0]  cfg_loss_shift;
  logic [7:0]  cfg_loss_threshold;
  logic [3:0]  cfg_loss_streak;
  logic [3:0]  cfg_good_streak;
  logic [2:0]  status;

  logic        init_active;
  logic [7:0]  init_address;
  logic        core_ready;

  init_sequencer initialization (
    .clk          (clk),
    .reset        (reset),
    .nic_time_q   (nic_time_q[17:2]),
    .cfg_timeout  (cfg_timeout),
    .init_active  (init_active),
    .init_address (init_address),
    .bitmap_ready (bitmap_ready),
    .core_ready   (core_ready),
    .status       (status)
  );

  // REGISTER BLOCK AND CORE BRIDGE
  logic        entropy_write_valid;
  logic        entropy_write_ready;
  logic [1:0]  entropy_write_bank;
  logic [7:0]  entropy_write_word;
  logic [63:0] entropy_write_data;
  logic        record_read_valid;
  logic        record_read_ready;
  logic [11:0] record_read_path;
  logic        record_read_data_valid;
  logic [31:0] record_read_data;
  logic        counter_clear;
  logic [3:0]  counter_select;
  logic [31:0] counter_value;

  logic        axi_phase;
  logic        read_request;
  logic        read_counter;
  logic [11:0] read_path;
  logic        read_response;
  logic [31:0] read_data;
  logic        write_request;
  logic        write_clear;
  logic        write_response;

  csr_block registers (
    .axi_clk            (axi_clk),
    .axi_reset          (axi_reset),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_awaddr       (s_axi_awaddr[11:2]),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_araddr       (s_axi_araddr[11:2]),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .s_axi_rdata        (s_axi_rdata),
    .status             (status),
    .cfg_probe_enable   (cfg_probe_enable),
    .cfg_engine_id      (cfg_engine_id),
    .cfg_probe_class    (cfg_probe_class),
    .cfg_pacing_gap     (cfg_pacing_gap),
    .cfg_timeout        (cfg_timeout),
    .cfg_rtt_shift      (cfg_rtt_shift),
    .cfg_var_shift      (cfg_var_shift),
    .cfg_loss_shift     (cfg_loss_shift),
    .cfg_loss_threshold (cfg_loss_threshold),
    .cfg_loss_streak    (cfg_loss_streak),
    .cfg_good_streak    (cfg_good_streak),
    .entropy_write_bank (entropy_write_bank),
    .entropy_write_word (entropy_write_word),
    .entropy_write_data (entropy_write_data),
    .axi_phase          (axi_phase),
    .read_request       (read_request),
    .read_counter       (read_counter),
    .read_select        (counter_select),
    .read_path          (read_path),
    .read_response      (read_response),
    .read_data          (read_data),
    .write_request      (write_request),
    .write_clear        (write_clear),
    .write_response     (write_response)
  );

  core_bridge bridge (
    .clk                    (clk),
    .reset                  (reset),
    .axi_reset              (axi_reset),
    .bitmap_ready           (bitmap_ready),
    .axi_phase              (axi_phase),
    .read_request           (read_request),
    .read_counter           (read_counter),
    .read_path              (read_path),
    .read_response          (read_response),
    .read_data              (read_data),
    .write_request          (write_request),
    .write_clear            (write_clear),
    .write_response         (write_response),
    .entropy_write_valid    (entropy_write_valid),
    .entropy_write_ready    (entropy_write_ready),
    .record_read_valid      (record_read_valid),
    .record_read_ready      (record_read_ready),
    .record_read_path       (record_read_path),
    .record_read_data_valid (record_read_data_valid),
    .record_read_data       (record_read_data),
    .counter_clear          (counter_clear),
    .counter_value          (counter_value)
  );

  // SLOT SIDE
  logic        allocate_valid;
  logic [9:0]  allocate_slot;
  logic        allocate_take;
  logic        slot_read_valid;
  logic [9:0]  slot_read_slot;
  logic [5:0]  slot_read_generation;
  logic        slot_write_valid;
  logic [9:0]  slot_write_slot;
  logic [33:0] slot_write_entry;
  logic [3:0]  generator_bank_busy;
  logic        entropy_read_valid;
  logic [11:0] entropy_read_path;
  logic        entropy_read_ready;
  logic [15:0] entropy_read_data;
  logic        count_probe_sent;

  probe_generator generator (
    .clk                  (clk),
    .reset                (reset),
    .core_ready           (core_ready),
    .cfg_probe_enable     (cfg_probe_enable),
    .cfg_engine_id        (cfg_engine_id),
    .cfg_probe_class      (cfg_probe_class),
    .cfg_pacing_gap       (cfg_pacing_gap),
    .nic_time_q           (nic_time_q[17:2]),
    .allocate_valid       (allocate_valid),
    .allocate_slot        (allocate_slot),
    .allocate_take        (allocate_take),
    .slot_read_valid      (slot_read_valid),
    .slot_read_slot       (slot_read_slot),
    .slot_read_generation (slot_read_generation),
    .slot_write_valid     (slot_write_valid),
    .slot_write_slot      (slot_write_slot),
    .slot_write_entry     (slot_write_entry),
    .entropy_read_valid   (entropy_read_valid),
    .entropy_read_path    (entropy_read_path),
    .entropy_read_ready   (entropy_read_ready),
    .entropy_read_data    (entropy_read_data),
    .descriptor_valid     (descriptor_valid),
    .descriptor_data      (descriptor_data),
    .descriptor_ready     (descriptor_ready),
    .count_probe_sent     (count_probe_sent)
  );

  entropy_table entropy (
    .clk                 (clk),
    .read_valid          (entropy_read_valid),
    .read_path           (entropy_read_path),
    .read_ready          (entropy_read_ready),
    .read_data           (entropy_read_data),
    .entropy_write_valid (entropy_write_valid),
    .entropy_write_ready (entropy_write_ready),
    .entropy_write_bank  (entropy_write_bank),
    .entropy_write_word  (entropy_write_word),
    .entropy_write_data  (entropy_write_data)
  );

  // Sources 0 to 3 are the match lanes and source 4 is the timeout scanner.
  logic [4:0]       free_request_valid;
  logic [4:0][9:0]  free_request_slot;
  logic [4:0]       free_accept;

  slot_free_list free_list (
    .clk                (clk),
    .reset              (reset),
    .bank_busy          (generator_bank_busy),
    .allocate_valid     (allocate_valid),
    .allocate_slot      (allocate_slot),
    .allocate_take      (allocate_take),
    .entry_written      (slot_write_valid),
    .free_request_valid (free_request_valid),
    .free_request_slot  (free_request_slot),
    .free_accept        (free_accept)
  );

  logic [3:0]       lane_read_valid;
  logic [3:0][9:0]  lane_read_slot;
  logic [3:0]       lane_read_grant;
  logic [3:0][33:0] lane_read_data;
  logic             scanner_read_valid;
  logic [9:0]       scanner_read_slot;
  logic             scanner_read_grant;
  logic [27:0]      scanner_read_data;

  slot_table slots (
    .clk                       (clk),
    .reset                     (reset),
    .init_active               (init_active),
    .init_address              (init_address),
    .write_valid               (slot_write_valid),
    .write_slot                (slot_write_slot),
    .write_entry               (slot_write_entry),
    .generator_read_valid      (slot_read_valid),
    .generator_read_slot       (slot_read_slot),
    .generator_bank_busy       (generator_bank_busy),
    .generator_read_generation (slot_read_generation),
    .lane_read_valid           (lane_read_valid),
    .lane_read_slot            (lane_read_slot),
    .lane_read_grant           (lane_read_grant),
    .lane_read_data            (lane_read_data),
    .scanner_read_valid        (scanner_read_valid),
    .scanner_read_slot         (scanner_read_slot),
    .scanner_read_grant        (scanner_read_grant),
    .scanner_read_data         (scanner_read_data)
  );

  // EVENTS FROM THE LANES AND THE SCANNER
  logic [4:0]       event_valid;
  logic [4:0]       event_ready;
  logic [4:0]       event_loss;
  logic [4:0][11:0] event_path;
  logic [4:0][13:0] event_rtt;

  logic [3:0]       return_valid;
  logic [3:0][63:0] return_data;
  logic [3:0]       count_received;
  logic [3:0]       count_dropped;
  logic [3:0]       count_foreign;
  logic [3:0]       count_stale;
  logic [3:0]       count_good;
  logic             count_timeout;

  assign return_valid = {return3_valid, return2_valid, return1_valid, return0_valid};
  assign return_data = {return3_data, return2_data, return1_data, return0_data};

  for (genvar lane = 0; lane < 4; lane++) begin : match
    match_lane lane_unit (
      .clk                (clk),
      .reset              (reset),
      .scan_enable        (scan_enable),
      .core_ready         (core_ready),
      .cfg_engine_id      (cfg_engine_id),
      .nic_time_q         (nic_time_q[17:2]),
      .return_valid       (return_valid[lane]),
      .return_data        (return_data[lane]),
      .read_valid         (lane_read_valid[lane]),
      .read_slot          (lane_read_slot[lane]),
      .read_grant         (lane_read_grant[lane]),
      .read_data          (lane_read_data[lane]),
      .free_request_valid (free_request_valid[lane]),
      .free_request_slot  (free_request_slot[lane]),
      .free_accept        (free_accept[lane]),
      .event_valid        (event_valid[lane]),
      .event_ready        (event_ready[lane]),
      .event_path         (event_path[lane]),
      .event_rtt          (event_rtt[lane]),
      .count_received     (count_received[lane]),
      .count_dropped      (count_dropped[lane]),
      .count_foreign      (count_foreign[lane]),
      .count_stale        (count_stale[lane]),
      .count_good         (count_good[lane])
    );

    assign event_loss[lane] = 1'b0;
  end

  timeout_scanner scanner (
    .clk                (clk),
    .reset              (reset),
    .core_ready         (core_ready),
    .cfg_timeout        (cfg_timeout),
    .nic_time_q         (nic_time_q[17:2]),
    .read_valid         (scanner_read_valid),
    .read_slot          (scanner_read_slot),
    .read_grant         (scanner_read_grant),
    .read_data          (scanner_read_data),
    .free_request_valid (free_request_valid[4]),
    .free_request_slot  (free_request_slot[4]),
    .free_accept        (free_accept[4]),
    .event_valid        (event_valid[4]),
    .event_ready        (event_ready[4]),
    .event_path         (event_path[4]),
    .count_timeout      (count_timeout)
  );

  // A loss carries no round trip.
  assign event_loss[4] = 1'b1;
  assign event_rtt[4] = 14'd0;

  // PATH SIDE
  logic [FILTER_PIPES-1:0]       filter_event_valid;
  logic [FILTER_PIPES-1:0]       filter_event_ready;
  logic [FILTER_PIPES-1:0]       filter_event_loss;
  logic [FILTER_PIPES-1:0][11:0] filter_event_path;
  logic [FILTER_PIPES-1:0][13:0] filter_event_rtt;
  logic [FILTER_PIPES-1:0]       window_read_valid;
  logic [11:0]                   window_read_path;
  logic [FILTER_PIPES-1:0]       window_read_done;
  logic [FILTER_PIPES-1:0][31:0] window_read_data;

  event_crossbar #(
    .FILTER_PIPES (FILTER_PIPES)
  ) crossbar (
    .clk                    (clk),
    .reset                  (reset),
    .event_valid            (event_valid),
    .event_ready            (event_ready),
    .event_loss             (event_loss),
    .event_path             (event_path),
    .event_rtt              (event_rtt),
    .filter_event_valid     (filter_event_valid),
    .filter_event_ready     (filter_event_ready),
    .filter_event_loss      (filter_event_loss),
    .filter_event_path      (filter_event_path),
    .filter_event_rtt       (filter_event_rtt),
    .record_read_valid      (record_read_valid),
    .record_read_ready      (record_read_ready),
    .record_read_path       (record_read_path),
    .record_read_data_valid (record_read_data_valid),
    .record_read_data       (record_read_data),
    .window_read_valid      (window_read_valid),
    .window_read_path       (window_read_path),
    .window_read_done       (window_read_done),
    .window_read_data       (window_read_data)
  );

  logic [FILTER_PIPES-1:0]       health_valid;
  logic [FILTER_PIPES-1:0]       health_clear;
  logic [FILTER_PIPES-1:0][11:0] health_path;
  logic [FILTER_PIPES-1:0]       health_credit;
  logic [FILTER_PIPES-1:0]       count_updated;

  for (genvar k = 0; k < FILTER_PIPES; k++) begin : filter
    path_filter #(
      .FILTER_PIPES (FILTER_PIPES),
      .FILTER_INDEX (k)
    ) filter_unit (
      .clk                (clk),
      .reset              (reset),
      .scan_enable        (scan_enable),
      .init_active        (init_active),
      .init_address       (init_address),
      .cfg_rtt_shift      (cfg_rtt_shift),
      .cfg_var_shift      (cfg_var_shift),
      .cfg_loss_shift     (cfg_loss_shift),
      .cfg_loss_threshold (cfg_loss_threshold),
      .cfg_loss_streak    (cfg_loss_streak),
      .cfg_good_streak    (cfg_good_streak),
      .event_valid        (filter_event_valid[k]),
      .event_ready        (filter_event_ready[k]),
      .event_loss         (filter_event_loss[k]),
      .event_path         (filter_event_path[k]),
      .event_rtt          (filter_event_rtt[k]),
      .window_read_valid  (window_read_valid[k]),
      .window_read_path   (window_read_path),
      .window_read_done   (window_read_done[k]),
      .window_read_data   (window_read_data[k]),
      .health_valid       (health_valid[k]),
      .health_clear       (health_clear[k]),
      .health_path        (health_path[k]),
      .health_credit      (health_credit[k]),
      .count_updated      (count_updated[k])
    );
  end

  logic        bitmap_write_valid;
  logic [5:0]  bitmap_write_address;
  logic [63:0] bitmap_write_data;
  logic        count_clear;
  logic        count_restore;
  logic        count_refused;

  health_unit #(
    .FILTER_PIPES (FILTER_PIPES)
  ) health (
    .clk                  (clk),
    .reset                (reset),
    .scan_enable          (scan_enable),
    .request_valid        (health_valid),
    .request_clear        (health_clear),
    .request_path         (health_path),
    .request_credit       (health_credit),
    .bitmap_write_valid   (bitmap_write_valid),
    .bitmap_write_address (bitmap_write_address),
    .bitmap_write_data    (bitmap_write_data),
    .count_clear          (count_clear),
    .count_restore        (count_restore),
    .count_refused        (count_refused)
  );

  bitmap_port bitmap0 (
    .clk           (clk),
    .reset         (reset),
    .init_active   (init_active),
    .init_address  (init_address[5:0]),
    .bitmap_ready  (bitmap_ready),
    .read_valid    (bitmap0_read_valid),
    .read_address  (bitmap0_read_address),
    .data_valid    (bitmap0_data_valid),
    .read_data     (bitmap0_read_data),
    .write_valid   (bitmap_write_valid),
    .write_address (bitmap_write_address),
    .write_data    (bitmap_write_data)
  );

  bitmap_port bitmap1 (
    .clk           (clk),
    .reset         (reset),
    .init_active   (init_active),
    .init_address  (init_address[5:0]),
    .bitmap_ready  (bitmap_ready),
    .read_valid    (bitmap1_read_valid),
    .read_address  (bitmap1_read_address),
    .data_valid    (bitmap1_data_valid),
    .read_data     (bitmap1_read_data),
    .write_valid   (bitmap_write_valid),
    .write_address (bitmap_write_address),
    .write_data    (bitmap_write_data)
  );

  // COUNTERS
  // A bitmap read is counted when its data leaves the port.
  event_counters #(
    .FILTER_PIPES (FILTER_PIPES)
  ) counters (
    .clk               (clk),
    .reset             (reset),
    .scan_enable       (scan_enable),
    .count_probe_sent  (count_probe_sent),
    .count_received    (count_received),
    .count_dropped     (count_dropped),
    .count_foreign     (count_foreign),
    .count_stale       (count_stale),
    .count_good        (count_good),
    .count_timeout     (count_timeout),
    .count_updated     (count_updated),
    .count_clear       (count_clear),
    .count_restore     (count_restore),
    .count_refused     (count_refused),
    .count_bitmap_read ({bitmap1_data_valid, bitmap0_data_valid}),
    .counter_clear     (counter_clear),
    .counter_select    (counter_select),
    .counter_value     (counter_value)
  );

endmodule
