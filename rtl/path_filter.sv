// Read-modify-write pipeline for the path records held in one run of consecutive record banks.
module path_filter #(
  parameter int FILTER_PIPES       = 4,
  parameter int FILTER_INDEX       = 0,
  parameter int HEALTH_QUEUE_DEPTH = 6
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_enable,
  input  logic        init_active,
  input  logic [7:0]  init_address,

  input  logic [2:0]  cfg_rtt_shift,
  input  logic [2:0]  cfg_var_shift,
  input  logic [2:0]  cfg_loss_shift,
  input  logic [7:0]  cfg_loss_threshold,
  input  logic [3:0]  cfg_loss_streak,
  input  logic [3:0]  cfg_good_streak,

  input  logic        event_valid,
  output logic        event_ready,
  input  logic        event_loss,
  input  logic [11:0] event_path,
  input  logic [13:0] event_rtt,

  input  logic        window_read_valid,
  input  logic [11:0] window_read_path,
  output logic        window_read_done,
  output logic [31:0] window_read_data,

  output logic        health_valid,
  output logic        health_clear,
  output logic [11:0] health_path,
  input  logic        health_credit,

  output logic        count_updated
);

  localparam int FIRST_BANK = (8 * FILTER_INDEX + FILTER_PIPES - 1) / FILTER_PIPES;
  localparam int END_BANK   = (8 * FILTER_INDEX + 8 + FILTER_PIPES - 1) / FILTER_PIPES;
  localparam int BANK_COUNT = END_BANK - FIRST_BANK;

  // Path bits: [11:4] record word (destination), [3] half, [2:0] bank.

  logic        pipeline_clk;
  logic [63:0] bank_read_data [BANK_COUNT];
  logic [63:0] word_new;

  // read stage
  logic        head_near;
  logic        head_far;
  logic        head_read;
  logic        bank_writing;
  logic        window_waiting;
  logic        window_start;
  logic        window_blocks;
  logic        health_room;
  logic        issue;
  logic [13:0] rtt_shifted;

  // update stage
  logic        update_valid;
  logic [11:0] update_path;
  logic        update_loss;
  logic [13:0] update_rtt;
  logic [13:0] update_rtt_shifted;
  logic        update_near;          // word of the event one ahead
  logic        update_far;           // word of the event two ahead
  logic [63:0] bank_word;
  logic [63:0] current_word;
  logic [31:0] current_record;
  logic [13:0] srtt_old;
  logic [13:0] srtt_good;
  logic [13:0] srtt_new;
  logic [14:0] rtt_above;
  logic [13:0] rtt_below;
  logic [11:0] difference;           // 16 ns units
  logic [7:0]  loss_old;
  logic [7:0]  loss_kept;
  logic [8:0]  loss_raised;
  logic [7:0]  loss_new;
  logic [3:0]  streak_old;
  logic [3:0]  streak_new;
  logic [31:0] record_partial;

  // write stage
  logic        write_valid;
  logic [11:0] write_path;
  logic        write_loss;
  logic        write_near;
  logic [63:0] write_image;          // new srtt, loss and streak, old variation
  logic [11:0] write_difference;
  logic [63:0] written_word;
  logic [63:0] base_word;
  logic [13:0] image_srtt;
  logic [7:0]  image_loss;
  logic [3:0]  image_streak;
  logic [5:0]  var_old;
  logic [5:0]  var_kept;
  logic [11:0] var_term;
  logic [12:0] var_sum;
  logic [5:0]  var_new;
  logic [31:0] record_new;
  logic [4:0]  loss_run;
  logic        clear_request;
  logic        restore_request;
  logic        health_request;

  logic [2:0]  health_credits;
  logic        health_credit_returned;

  // READ STAGE
  // The head reads its word unless one of the two events ahead holds it. A write owns its bank
  // for the cycle, so a blocked read waits. A window read holds back every event on its bank,
  // which frees the bank within two cycles even under a run of updates to one word.
  assign head_near = update_valid & (update_path[11:4] == event_path[11:4]) & (update_path[2:0] == event_path[2:0]);
  assign head_far = write_valid & (write_path[11:4] == event_path[11:4]) & (write_path[2:0] == event_path[2:0]);
  assign head_read = ~(head_near | head_far);
  assign bank_writing = write_valid & (write_path[2:0] == event_path[2:0]);

  assign window_waiting = window_read_valid & ~window_read_done;
  assign window_start = window_waiting & ~(write_valid & (write_path[2:0] == window_read_path[2:0]));
  assign window_blocks = window_waiting & (window_read_path[2:0] == event_path[2:0]);

  // Every event in flight may still take a health queue entry.
  assign health_room = ({1'b0, health_credits} + {3'd0, health_credit_returned}) > ({3'd0, update_valid} + {3'd0, write_valid});

  assign issue = event_valid & health_room & ~window_blocks & ~(head_read & bank_writing);
  assign event_ready = issue;

  // Shifted before the forward select, off the critical path.
  assign rtt_shifted = event_rtt >> cfg_rtt_shift;

  // PIPELINE CLOCK GATE
  clock_gate u_pipeline_gate (
    .clk        (clk),
    .enable     (issue | update_valid | write_valid),
    .test_enable(scan_enable),
    .gated_clk  (pipeline_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      update_valid <= 1'b0;
      write_valid <= 1'b0;
      window_read_done <= 1'b0;
    end else begin
      update_valid <= issue;
      write_valid <= update_valid;
      window_read_done <= window_start;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    update_path <= event_path;
    update_loss <= event_loss;
    update_rtt <= event_rtt;
    update_rtt_shifted <= rtt_shifted;
    update_near <= head_near;
    update_far <= head_far & ~head_near;
  end

  // UPDATE STAGE
  // Forward select among the bank output and the two newer results, then the smoothing add.
  always_comb begin
    bank_word = '0;
    for (int i = 0; i < BANK_COUNT; i++) begin
      if (update_path[2:0] == 3'(FIRST_BANK + i)) begin
        bank_word = bank_word | bank_read_data[i];
      end
    end
  end

  assign current_word = update_near ? write_image : (update_far ? written_word : bank_word);
  assign current_record = update_path[3] ? current_word[63:32] : current_word[31:0];

  // smoothed RTT
  assign srtt_old = current_record[13:0];
  assign srtt_good = srtt_old - (srtt_old >> cfg_rtt_shift) + update_rtt_shifted;
  assign srtt_new = update_loss ? srtt_old : srtt_good;

  // distance from the old average
  assign rtt_above = {1'b0, update_rtt} - {1'b0, srtt_old};
  assign rtt_below = srtt_old - update_rtt;
  assign difference = 12'((rtt_above[14] ? rtt_below : rtt_above[13:0]) >> 2);

  // loss estimate
  assign loss_old = current_record[27:20];
  assign loss_kept = loss_old - (loss_old >> cfg_loss_shift);
  assign loss_raised = {1'b0, loss_kept} + (9'h100 >> cfg_loss_shift);

  always_comb begin
    if (!update_loss) begin
      loss_new = loss_kept;
    end else if (loss_raised[8]) begin
      loss_new = 8'hff;
    end else begin
      loss_new = loss_raised[7:0];
    end
  end

  // streak
  assign streak_old = current_record[31:28];

  always_comb begin
    if (!update_loss) begin
      if (streak_old[3] || streak_old == 4'd0) begin
        streak_new = 4'd1;
      end else if (streak_old == 4'd7) begin
        streak_new = 4'd7;
      end else begin
        streak_new = streak_old + 4'd1;
      end
    end else begin
      if (!streak_old[3]) begin
        streak_new = 4'hf;
      end else if (streak_old == 4'h8) begin
        streak_new = 4'h8;
      end else begin
        streak_new = streak_old - 4'd1;
      end
    end
  end

  assign record_partial = {streak_new, loss_new, current_record[19:14], srtt_new};

  always_ff @(posedge pipeline_clk) begin
    write_path <= update_path;
    write_loss <= update_loss;
    write_near <= update_near;
    write_difference <= difference;
    if (update_path[3]) begin
      write_image <= {record_partial, current_word[31:0]};
    end else begin
      write_image <= {current_word[63:32], record_partial};
    end
  end

  // WRITE STAGE
  // The variation and the other half come from the word just written when the event one ahead
  // had the same word, because the image taken in the update stage lacks that event's variation.
  assign base_word = write_near ? written_word : write_image;
  assign var_old = write_path[3] ? base_word[51:46] : base_word[19:14];
  assign image_srtt = write_path[3] ? write_image[45:32] : write_image[13:0];
  assign {image_streak, image_loss} = write_path[3] ? write_image[63:52] : write_image[31:20];

  assign var_kept = var_old - (var_old >> cfg_var_shift);
  assign var_term = write_difference >> cfg_var_shift;
  assign var_sum = {7'd0, var_kept} + {1'b0, var_term};

  always_comb begin
    if (write_loss) begin
      var_new = var_old;
    end else if (var_sum[12:6] != 7'd0) begin
      var_new = 6'd63;
    end else begin
      var_new = var_sum[5:0];
    end
  end

  assign record_new = {image_streak, image_loss, var_new, image_srtt};
  assign word_new = write_path[3] ? {record_new, base_word[31:0]} : {base_word[63:32], record_new};

  always_ff @(posedge pipeline_clk) begin
    written_word <= word_new;
  end

  // HEALTH REQUEST
  assign loss_run = 5'd0 - {image_streak[3], image_streak};
  assign clear_request = write_loss & (((cfg_loss_streak != 4'd0) & (loss_run >= {1'b0, cfg_loss_streak}))
                                       | (image_loss >= cfg_loss_threshold));
  assign restore_request = ~write_loss & (image_streak >= cfg_good_streak);
  assign health_request = write_valid & (clear_request | restore_request);

  always_ff @(posedge clk) begin
    if (reset) begin
      health_valid <= 1'b0;
      health_credit_returned <= 1'b0;
      health_credits <= 3'(HEALTH_QUEUE_DEPTH);
    end else begin
      health_valid <= health_request;
      health_credit_returned <= health_credit;
      health_credits <= health_credits - {2'd0, health_request} + {2'd0, health_credit_returned};
    end
  end

  always_ff @(posedge pipeline_clk) begin
    health_clear <= write_loss;
    health_path <= write_path;
  end

  assign count_updated = write_valid;

  // RECORD BANKS
  // Initialization writes zeros to every bank and has the banks alone.
  for (genvar i = 0; i < BANK_COUNT; i++) begin : g_bank
    localparam logic [2:0] BANK = 3'(FIRST_BANK + i);

    logic       bank_write;
    logic       bank_window;
    logic       bank_event;
    logic [7:0] bank_address;

    assign bank_write = write_valid & (write_path[2:0] == BANK);
    assign bank_window = window_start & (window_read_path[2:0] == BANK);
    assign bank_event = issue & head_read & (event_path[2:0] == BANK);

    always_comb begin
      if (init_active) begin
        bank_address = init_address;
      end else if (bank_write) begin
        bank_address = write_path[11:4];
      end else if (bank_window) begin
        bank_address = window_read_path[11:4];
      end else begin
        bank_address = event_path[11:4];
      end
    end

    sram_256x64 u_bank (
      .clk       (clk),
      .enable    (init_active | bank_write | bank_window | bank_event),
      .write     (init_active | bank_write),
      .address   (bank_address),
      .write_data(word_new & {64{~init_active}}),
      .read_data (bank_read_data[i])
    );
  end

  // RECORD WINDOW
  logic [63:0] window_word;

  always_comb begin
    window_word = '0;
    for (int i = 0; i < BANK_COUNT; i++) begin
      if (window_read_path[2:0] == 3'(FIRST_BANK + i)) begin
        window_word = window_word | bank_read_data[i];
      end
    end
  end

  assign window_read_data = window_read_path[3] ? window_word[63:32] : window_word[31:0];

  // ASSERTIONS
  a_no_event_in_init: assert property (@(posedge clk) disable iff (reset !== 1'b0) !init_active || (!event_valid && !window_read_valid));
  a_credits: assert property (@(posedge clk) disable iff (reset !== 1'b0) !health_request || health_credits != 3'd0 || health_credit_returned);

endmodule
