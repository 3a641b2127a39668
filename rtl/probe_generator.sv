// Probe generator: walks the paths, takes a free slot for each probe and sends its descriptor.
module probe_generator (
  input  logic        clk,
  input  logic        reset,
  input  logic        core_ready,
  input  logic        cfg_probe_enable,
  input  logic [15:0] cfg_engine_id,
  input  logic [3:0]  cfg_probe_class,
  input  logic [15:0] cfg_pacing_gap,
  input  logic [17:2] nic_time_q,

  input  logic        allocate_valid,
  input  logic [9:0]  allocate_slot,
  output logic        allocate_take,

  output logic        slot_read_valid,
  output logic [9:0]  slot_read_slot,
  input  logic [5:0]  slot_read_generation,    // two cycles after the read
  output logic        slot_write_valid,
  output logic [9:0]  slot_write_slot,
  output logic [33:0] slot_write_entry,

  output logic        entropy_read_valid,
  output logic [11:0] entropy_read_path,
  input  logic        entropy_read_ready,
  input  logic [15:0] entropy_read_data,       // two cycles after the read

  output logic        descriptor_valid,
  output logic [95:0] descriptor_data,
  input  logic        descriptor_ready,        // straight from the pin
  output logic        count_probe_sent
);

  // ISSUE
  // The read pipeline cannot stall, so a probe is issued only while the output queue has room for
  // every descriptor in flight. Four places keep one probe a cycle: a probe leaves the count
  // three cycles after its issue at the earliest, when the port accepts it.
  logic [11:0] path;                           // {destination, entropy index}
  logic [15:0] gap_count;
  logic [2:0]  outstanding;
  logic        issue;
  logic        accept;

  assign accept = descriptor_valid & descriptor_ready;
  assign issue = allocate_valid & core_ready & cfg_probe_enable & entropy_read_ready & ~outstanding[2] & (gap_count == 16'd0);

  assign allocate_take = issue;
  assign slot_read_valid = issue;
  assign slot_read_slot = allocate_slot;
  assign entropy_read_valid = issue;
  assign entropy_read_path = path;

  always_ff @(posedge clk) begin
    if (reset) begin
      path <= 12'd0;
      gap_count <= 16'd0;
      outstanding <= 3'd0;
    end else begin
      if (issue) begin
        path <= path + 12'd1;
        gap_count <= cfg_pacing_gap;
      end else if (gap_count != 16'd0) begin
        gap_count <= gap_count - 16'd1;
      end
      outstanding <= outstanding + {2'd0, issue} - {2'd0, accept};
    end
  end

  // READ PIPELINE
  logic        stage1_valid;
  logic [9:0]  stage1_slot;
  logic [11:0] stage1_path;
  logic        stage2_valid;
  logic [9:0]  stage2_slot;
  logic [11:0] stage2_path;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= issue;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      stage1_slot <= allocate_slot;
      stage1_path <= path;
    end
    if (stage1_valid) begin
      stage2_slot <= stage1_slot;
      stage2_path <= stage1_path;
    end
  end

  // DESCRIPTOR FIELDS
  // Generation 63 wraps to 1, so generation 0 is never issued.
  logic [5:0]  generation;
  logic [43:0] built;

  assign generation = (slot_read_generation == 6'd63) ? 6'd1 : slot_read_generation + 6'd1;
  assign built = {generation, stage2_slot, entropy_read_data, stage2_path[3:0], stage2_path[11:4]};

  // OUTPUT QUEUE
  // Three queued descriptors behind the output register. descriptor_ready drives the load of the
  // output register and the queue directly, because a registered ready would drop or repeat one.
  logic [2:0][43:0] queue_entry;
  logic [2:0][43:0] queue_shifted;
  logic [2:0]       queue_valid;
  logic [2:0]       queue_kept;
  logic [2:0]       queue_below;
  logic             load;
  logic             pop;
  logic             push;
  logic [63:0]      descriptor_fields;
  logic [31:0]      sequence_number;

  assign load = ~descriptor_valid | descriptor_ready;
  assign pop = load & queue_valid[0];
  assign push = stage2_valid & (queue_valid[0] | ~load);
  assign queue_kept = pop ? {1'b0, queue_valid[2:1]} : queue_valid;
  assign queue_below = {queue_kept[1:0], 1'b1};
  assign queue_shifted = pop ? {queue_entry[2], queue_entry[2:1]} : queue_entry;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_valid <= '0;
    end else begin
      for (int entry = 0; entry < 3; entry++) begin
        queue_valid[entry] <= queue_kept[entry] | (push & queue_below[entry]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 3; entry++) begin
      if (push && !queue_kept[entry] && queue_below[entry]) begin
        queue_entry[entry] <= built;
      end else begin
        queue_entry[entry] <= queue_shifted[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      descriptor_valid <= 1'b0;
    end else if (load) begin
      descriptor_valid <= queue_valid[0] | stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load && (queue_valid[0] || stage2_valid)) begin
      descriptor_fields <= {cfg_engine_id, cfg_probe_class, queue_valid[0] ? queue_entry[0] : built};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sequence_number <= 32'd0;
    end else if (accept) begin
      sequence_number <= sequence_number + 32'd1;
    end
  end

  assign descriptor_data = {sequence_number, descriptor_fields};

  // ENTRY WRITE
  // The entry is written in the cycle after the port accepts the descriptor, with the send time
  // taken in the cycle of acceptance, so back-pressure never adds to a round trip.
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_write_valid <= 1'b0;
    end else begin
      slot_write_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      slot_write_slot <= descriptor_fields[37:28];
      slot_write_entry <= {descriptor_fields[43:38], descriptor_fields[11:8], descriptor_fields[7:0], nic_time_q};
    end
  end

  assign count_probe_sent = slot_write_valid;

  // RULES
  outstanding_bounded: assert property (@(posedge clk) disable iff (reset !== 1'b0) outstanding <= 3'd4);
  queue_never_overflows: assert property (@(posedge clk) disable iff (reset !== 1'b0) !push || !queue_kept[2]);

endmodule
