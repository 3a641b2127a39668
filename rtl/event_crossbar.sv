// Routes good and loss events from the match lanes and the timeout scanner to the filter that owns the record bank.
module event_crossbar #(
  parameter int FILTER_PIPES = 4
) (
  input  logic                          clk,
  input  logic                          reset,

  input  logic [4:0]                    event_valid,
  output logic [4:0]                    event_ready,
  input  logic [4:0]                    event_loss,
  input  logic [4:0][11:0]              event_path,
  input  logic [4:0][13:0]              event_rtt,

  output logic [FILTER_PIPES-1:0]       filter_event_valid,
  input  logic [FILTER_PIPES-1:0]       filter_event_ready,
  output logic [FILTER_PIPES-1:0]       filter_event_loss,
  output logic [FILTER_PIPES-1:0][11:0] filter_event_path,
  output logic [FILTER_PIPES-1:0][13:0] filter_event_rtt,

  input  logic                          record_read_valid,
  output logic                          record_read_ready,
  input  logic [11:0]                   record_read_path,
  output logic                          record_read_data_valid,
  output logic [31:0]                   record_read_data,

  output logic [FILTER_PIPES-1:0]       window_read_valid,
  output logic [11:0]                   window_read_path,
  input  logic [FILTER_PIPES-1:0]       window_read_done,
  input  logic [FILTER_PIPES-1:0][31:0] window_read_data
);

  localparam int SOURCES     = 5;
  localparam int QUEUE_DEPTH = 4;

  // The queue sits at the filter end and the arbiter at the lane end, so the credits that
  // cross back are registered at both ends. Four credits cover the loop from a grant to the
  // return of its credit, which keeps one event a cycle flowing into a filter.

  function automatic int owner(input logic [2:0] bank);
    return (int'(bank) * FILTER_PIPES) / 8;
  endfunction

  logic [FILTER_PIPES-1:0][SOURCES-1:0] request;
  logic [FILTER_PIPES-1:0][SOURCES-1:0] grant;
  logic [FILTER_PIPES-1:0]              granted;
  logic [FILTER_PIPES-1:0][2:0]         first_source;   // round-robin start
  logic [FILTER_PIPES-1:0][2:0]         next_source;
  logic [FILTER_PIPES-1:0][2:0]         credit_count;
  logic [FILTER_PIPES-1:0]              credit_returned; // lane end
  logic [FILTER_PIPES-1:0]              credit_release;  // filter end
  logic [FILTER_PIPES-1:0]              launch_valid;
  logic [FILTER_PIPES-1:0][26:0]        launch_data;
  logic [FILTER_PIPES-1:0][26:0]        launch_entry;    // {loss, path, rtt}

  // ARBITRATION AT THE LANE END
  always_comb begin
    for (int k = 0; k < FILTER_PIPES; k++) begin
      for (int s = 0; s < SOURCES; s++) begin
        request[k][s] = event_valid[s] & (owner(event_path[s][2:0]) == k);
      end
    end
  end

  always_comb begin
    int source;
    source = 0;
    grant = '0;
    next_source = first_source;
    for (int k = 0; k < FILTER_PIPES; k++) begin
      if (credit_count[k] != 3'd0 || credit_returned[k]) begin
        for (int offset = SOURCES - 1; offset >= 0; offset--) begin
          source = int'(first_source[k]) + offset;
          if (source >= SOURCES) begin
            source = source - SOURCES;
          end
          for (int candidate = 0; candidate < SOURCES; candidate++) begin
            if (candidate == source && request[k][candidate]) begin
              grant[k] = '0;
              grant[k][candidate] = 1'b1;
              next_source[k] = (candidate == SOURCES - 1) ? 3'd0 : 3'(candidate + 1);
            end
          end
        end
      end
    end
  end

  always_comb begin
    event_ready = '0;
    for (int k = 0; k < FILTER_PIPES; k++) begin
      granted[k] = |grant[k];
      event_ready = event_ready | grant[k];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      first_source <= '0;
      launch_valid <= '0;
      credit_returned <= '0;
      for (int k = 0; k < FILTER_PIPES; k++) begin
        credit_count[k] <= 3'(QUEUE_DEPTH);
      end
    end else begin
      first_source <= next_source;
      launch_valid <= granted;
      credit_returned <= credit_release;
      for (int k = 0; k < FILTER_PIPES; k++) begin
        credit_count[k] <= credit_count[k] - {2'd0, granted[k]} + {2'd0, credit_returned[k]};
      end
    end
  end

  always_comb begin
    launch_data = '0;
    for (int k = 0; k < FILTER_PIPES; k++) begin
      for (int s = 0; s < SOURCES; s++) begin
        launch_data[k] = launch_data[k] | ({27{grant[k][s]}} & {event_loss[s], event_path[s], event_rtt[s]});
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < FILTER_PIPES; k++) begin
      if (granted[k]) begin
        launch_entry[k] <= launch_data[k];
      end
    end
  end

  // QUEUES AT THE FILTER END
  for (genvar k = 0; k < FILTER_PIPES; k++) begin : g_queue
    logic [26:0] entry [QUEUE_DEPTH];
    logic [2:0]  write_pointer;
    logic [2:0]  read_pointer;

    always_ff @(posedge clk) begin
      if (reset) begin
        write_pointer <= 3'd0;
        read_pointer <= 3'd0;
      end else begin
        if (launch_valid[k]) begin
          write_pointer <= write_pointer + 3'd1;
        end
        if (filter_event_ready[k]) begin
          read_pointer <= read_pointer + 3'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (launch_valid[k]) begin
        entry[write_pointer[1:0]] <= launch_entry[k];
      end
    end

    assign filter_event_valid[k] = write_pointer != read_pointer;
    assign {filter_event_loss[k], filter_event_path[k], filter_event_rtt[k]} = entry[read_pointer[1:0]];

    a_no_overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0)
      !launch_valid[k] || (write_pointer - read_pointer) != 3'(QUEUE_DEPTH));
    a_pop_valid: assert property (@(posedge clk) disable iff (reset !== 1'b0) !filter_event_ready[k] || filter_event_valid[k]);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_release <= '0;
    end else begin
      credit_release <= filter_event_ready;
    end
  end

  // RECORD WINDOW
  // One read at a time. The owning filter reads in a free bank cycle and flags the cycle in
  // which the bank output holds the word.
  logic        window_pending;
  logic [31:0] window_data;

  assign record_read_ready = ~window_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      window_pending <= 1'b0;
      record_read_data_valid <= 1'b0;
    end else begin
      window_pending <= window_pending ? ~(|window_read_done) : record_read_valid;
      record_read_data_valid <= |window_read_done;
    end
  end

  always_ff @(posedge clk) begin
    if (!window_pending) begin
      window_read_path <= record_read_path;
    end
  end

  always_comb begin
    for (int k = 0; k < FILTER_PIPES; k++) begin
      window_read_valid[k] = window_pending & (owner(window_read_path[2:0]) == k);
    end
  end

  always_comb begin
    window_data = '0;
    for (int k = 0; k < FILTER_PIPES; k++) begin
      window_data = window_data | ({32{window_read_done[k]}} & window_read_data[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (|window_read_done) begin
      record_read_data <= window_data;
    end
  end

endmodule
