// Path-up mask with the clear and restore requests of the filters and the writes to both bitmap copies.
module health_unit #(
  parameter int FILTER_PIPES       = 4,
  parameter int HEALTH_QUEUE_DEPTH = 6
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_enable,

  input  logic [FILTER_PIPES-1:0]       request_valid,
  input  logic [FILTER_PIPES-1:0]       request_clear,
  input  logic [FILTER_PIPES-1:0][11:0] request_path,
  output logic [FILTER_PIPES-1:0]       request_credit,

  output logic                          bitmap_write_valid,
  output logic [5:0]                    bitmap_write_address,
  output logic [63:0]                   bitmap_write_data,

  output logic                          count_clear,
  output logic                          count_restore,
  output logic                          count_refused
);

  // Mask word = path[11:6] (destination[7:2]), bit = path[5:0] ({destination[1:0], index}).

  logic [FILTER_PIPES-1:0]       head_valid;
  logic [FILTER_PIPES-1:0][12:0] head_entry;        // {clear, path}
  logic [FILTER_PIPES-1:0]       pop;
  logic [1:0]                    first_queue;       // round-robin start
  logic [1:0]                    next_queue;
  logic [12:0]                   chosen;

  logic        read_valid;
  logic        read_clear;
  logic [11:0] read_path;
  logic        read_forward;                        // stage after holds the same word

  logic        decide_valid;
  logic        decide_clear;
  logic [11:0] decide_path;
  logic [63:0] decide_word;

  logic [63:0][63:0] mask;
  logic [63:0] mask_word;
  logic [63:0] bit_select;
  logic [15:0] destination_bits;
  logic        bit_set;
  logic        other_paths;
  logic        do_clear;
  logic        do_restore;
  logic        refused;
  logic        changed;
  logic [63:0] word_new;
  logic [63:0] word_load;

  // REQUEST QUEUES
  // One queue per filter at this end of the crossing. The filter holds a credit for each entry.
  for (genvar k = 0; k < FILTER_PIPES; k++) begin : g_queue
    logic [12:0] entry [HEALTH_QUEUE_DEPTH];
    logic [3:0]  write_pointer;                     // {wrap, index}
    logic [3:0]  read_pointer;

    function automatic logic [3:0] advance(input logic [3:0] pointer);
      if (pointer[2:0] == 3'(HEALTH_QUEUE_DEPTH - 1)) begin
        return {~pointer[3], 3'd0};
      end
      return pointer + 4'd1;
    endfunction

    always_ff @(posedge clk) begin
      if (reset) begin
        write_pointer <= 4'd0;
        read_pointer <= 4'd0;
      end else begin
        if (request_valid[k]) begin
          write_pointer <= advance(write_pointer);
        end
        if (pop[k]) begin
          read_pointer <= advance(read_pointer);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (request_valid[k]) begin
        entry[write_pointer[2:0]] <= {request_clear[k], request_path[k]};
      end
    end

    assign head_valid[k] = write_pointer != read_pointer;
    // The entries are selected one by one, so that no read of an entry past the last is left
    // undefined for synthesis.
    always_comb begin
      head_entry[k] = entry[0];
      for (int slot = 1; slot < HEALTH_QUEUE_DEPTH; slot++) begin
        if (read_pointer[2:0] == 3'(slot)) begin
          head_entry[k] = entry[slot];
        end
      end
    end

    a_no_overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0)
      !request_valid[k] || write_pointer[3] == read_pointer[3] || write_pointer[2:0] != read_pointer[2:0]);
  end

  // ARBITRATION
  always_comb begin
    int queue;
    queue = 0;
    pop = '0;
    next_queue = first_queue;
    for (int offset = FILTER_PIPES - 1; offset >= 0; offset--) begin
      queue = int'(first_queue) + offset;
      if (queue >= FILTER_PIPES) begin
        queue = queue - FILTER_PIPES;
      end
      for (int candidate = 0; candidate < FILTER_PIPES; candidate++) begin
        if (candidate == queue && head_valid[candidate]) begin
          pop = '0;
          pop[candidate] = 1'b1;
          next_queue = (candidate == FILTER_PIPES - 1) ? 2'd0 : 2'(candidate + 1);
        end
      end
    end
  end

  always_comb begin
    chosen = '0;
    for (int k = 0; k < FILTER_PIPES; k++) begin
      chosen = chosen | ({13{pop[k]}} & head_entry[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      first_queue <= 2'd0;
      request_credit <= '0;
      read_valid <= 1'b0;
    end else begin
      first_queue <= next_queue;
      request_credit <= pop;
      read_valid <= |pop;
    end
  end

  always_ff @(posedge clk) begin
    if (|pop) begin
      {read_clear, read_path} <= chosen;
      read_forward <= read_valid & (read_path[11:6] == chosen[11:6]);
    end
  end

  // MASK READ
  assign mask_word = mask[read_path[11:6]];

  // The word being changed in the decide stage is taken from there, as the mask flops hold
  // the old word until the end of the cycle.
  always_ff @(posedge clk) begin
    if (read_valid) begin
      decide_clear <= read_clear;
      decide_path <= read_path;
      decide_word <= read_forward ? word_new : mask_word;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= read_valid;
    end
  end

  // DECISION
  // A clear of the last path still set for a destination is refused, and requests that
  // change nothing are dropped.
  assign bit_select = 64'd1 << decide_path[5:0];
  assign bit_set = |(decide_word & bit_select);
  assign destination_bits = decide_word[decide_path[5:4] * 16 +: 16];
  assign other_paths = |(destination_bits & ~(16'd1 << decide_path[3:0]));

  assign do_clear = decide_valid & decide_clear & bit_set & other_paths;
  assign refused = decide_valid & decide_clear & bit_set & ~other_paths;
  assign do_restore = decide_valid & ~decide_clear & ~bit_set;
  assign changed = do_clear | do_restore;
  assign word_new = decide_word ^ (bit_select & {64{changed}});

  // MASK
  // Each word has its own clock gate, opened for the reset and for a change of that word.
  // The reset value is merged into the shared load word, so the mask flops need no reset input.
  assign word_load = word_new | {64{reset}};

  for (genvar w = 0; w < 64; w++) begin : g_mask_word
    logic        word_clk;
    logic [63:0] word;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (reset | (changed & (decide_path[11:6] == 6'(w)))),
      .test_enable(scan_enable),
      .gated_clk  (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= word_load;
    end

    assign mask[w] = word;
  end

  // BITMAP WRITE AND COUNTS
  always_ff @(posedge clk) begin
    if (reset) begin
      bitmap_write_valid <= 1'b0;
      count_clear <= 1'b0;
      count_restore <= 1'b0;
      count_refused <= 1'b0;
    end else begin
      bitmap_write_valid <= changed;
      count_clear <= do_clear;
      count_restore <= do_restore;
      count_refused <= refused;
    end
  end

  always_ff @(posedge clk) begin
    if (changed) begin
      bitmap_write_address <= decide_path[11:6];
      bitmap_write_data <= word_new;
    end
  end

endmodule
