// Free flags of the 1,024 probe slots, with allocation by bank rotation and the settling of frees.
module slot_free_list (
  input  logic            clk,
  input  logic            reset,

  input  logic [3:0]      bank_busy,            // banks the generator may not read this cycle
  output logic            allocate_valid,
  output logic [9:0]      allocate_slot,
  input  logic            allocate_take,
  input  logic            entry_written,        // oldest pending slot has its entry written

  input  logic [4:0]      free_request_valid,   // lanes 0 to 3, then the scanner
  input  logic [4:0][9:0] free_request_slot,
  output logic [4:0]      free_accept           // answer to the previous cycle's request
);

  // FREE FLAGS
  // A slot is bank slot[1:0], word slot[9:2]. One means free.
  logic [3:0][255:0] free_flag;
  logic [3:0][255:0] claim_clear;
  logic [3:0][255:0] free_set;

  always_ff @(posedge clk) begin
    if (reset) begin
      free_flag <= '1;
    end else begin
      free_flag <= (free_flag & ~claim_clear) | free_set;
    end
  end

  // GROUP SEARCH
  // First stage of the find-first: lowest free word in each group of 64.
  function automatic logic [5:0] lowest_set (input logic [63:0] bits);
    logic [7:0]      octet_any;
    logic [7:0][2:0] octet_index;
    logic [5:0]      index;
    for (int octet = 0; octet < 8; octet++) begin
      octet_any[octet] = |bits[octet*8 +: 8];
      octet_index[octet] = 3'd0;
      for (int bit_number = 7; bit_number >= 0; bit_number--) begin
        if (bits[octet*8 + bit_number]) octet_index[octet] = 3'(bit_number);
      end
    end
    index = 6'd0;
    for (int octet = 7; octet >= 0; octet--) begin
      if (octet_any[octet]) index = {3'(octet), octet_index[octet]};
    end
    return index;
  endfunction

  logic [3:0][3:0]      group_any;
  logic [3:0][3:0][5:0] group_first;

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int group = 0; group < 4; group++) begin
        group_first[bank][group] <= lowest_set(free_flag[bank][group*64 +: 64]);
        group_any[bank][group] <= ~reset & (|free_flag[bank][group*64 +: 64]);
      end
    end
  end

  // CANDIDATE PER BANK
  // Second stage: an empty candidate register claims the lowest free word of its bank.
  // A bank never claims in two successive cycles, because its candidate is full after a claim,
  // so the group search has always seen every earlier claim and no slot is claimed twice.
  logic [3:0]      candidate_valid;
  logic [3:0][7:0] candidate_word;
  logic [3:0]      refill;
  logic [3:0][7:0] pick_word;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      pick_word[bank] = 8'd0;
      for (int group = 3; group >= 0; group--) begin
        if (group_any[bank][group]) pick_word[bank] = {2'(group), group_first[bank][group]};
      end
      refill[bank] = ~candidate_valid[bank] & (|group_any[bank]);
      claim_clear[bank] = '0;
      claim_clear[bank][pick_word[bank]] = refill[bank];
    end
  end

  // BANK ROTATION
  logic [1:0] next_bank;
  logic [3:0] offer;
  logic [1:0] chosen_bank;

  always_comb begin
    offer = candidate_valid & ~bank_busy;
    chosen_bank = next_bank;
    for (int step = 3; step >= 0; step--) begin
      if (offer[2'(next_bank + 2'(step))]) chosen_bank = 2'(next_bank + 2'(step));
    end
  end

  assign allocate_valid = |offer;
  assign allocate_slot = {candidate_word[chosen_bank], chosen_bank};

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_valid <= '0;
      next_bank <= 2'd0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        if (refill[bank]) begin
          candidate_valid[bank] <= 1'b1;
        end else if (allocate_take && chosen_bank == 2'(bank)) begin
          candidate_valid[bank] <= 1'b0;
        end
      end
      if (allocate_take) begin
        next_bank <= chosen_bank + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (refill[bank]) candidate_word[bank] <= pick_word[bank];
    end
  end

  // PENDING SLOTS
  // Allocated slots wait here, oldest first, until the generator writes their entries. The
  // probe generator holds at most four descriptors and one entry write, so five entries suffice.
  logic [4:0]      pending_valid;
  logic [4:0][9:0] pending_slot;
  logic [4:0]      pending_head;                // one-hot, oldest entry
  logic [4:0]      pending_tail;                // one-hot, next entry to fill
  logic [9:0]      oldest_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= '0;
      pending_head <= 5'd1;
      pending_tail <= 5'd1;
    end else begin
      pending_valid <= (pending_valid & ~({5{entry_written}} & pending_head)) | ({5{allocate_take}} & pending_tail);
      if (entry_written) pending_head <= {pending_head[3:0], pending_head[4]};
      if (allocate_take) pending_tail <= {pending_tail[3:0], pending_tail[4]};
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 5; entry++) begin
      if (allocate_take && pending_tail[entry]) pending_slot[entry] <= allocate_slot;
    end
  end

  always_comb begin
    oldest_slot = 10'd0;
    for (int entry = 0; entry < 5; entry++) begin
      oldest_slot = oldest_slot | ({10{pending_head[entry]}} & pending_slot[entry]);
    end
  end

  // REFUSAL WINDOW
  // A written slot stays refused for three more cycles. A lane or the scanner asks to free a
  // slot three cycles after its slot-table read, and a read that still saw the old entry took
  // place at least one cycle before the write, so its request lands inside the window.
  logic [2:0]      window_valid;
  logic [2:0][9:0] window_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      window_valid <= '0;
    end else begin
      window_valid <= {window_valid[1:0], entry_written};
    end
  end

  always_ff @(posedge clk) begin
    window_slot <= {window_slot[1:0], oldest_slot};
  end

  // FREE REQUESTS BY BANK
  // Lanes and the scanner ask to free a slot a fixed three cycles after its slot-table read,
  // and a bank serves one such read a cycle, so each bank sees one request a cycle at most.
  // Requests for one bank are still ranked, lowest source first, so that two requests for one
  // slot could never both be accepted.
  logic [3:0]      channel_valid;
  logic [3:0][2:0] channel_source;
  logic [3:0][7:0] channel_word;
  logic [3:0]      channel_held;
  logic [3:0]      channel_accept;
  logic [4:0]      accept_next;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      channel_valid[bank] = 1'b0;
      channel_source[bank] = 3'd0;
      channel_word[bank] = 8'd0;
      for (int source = 4; source >= 0; source--) begin
        if (free_request_valid[source] && free_request_slot[source][1:0] == 2'(bank)) begin
          channel_valid[bank] = 1'b1;
          channel_source[bank] = 3'(source);
          channel_word[bank] = free_request_slot[source][9:2];
        end
      end

      channel_held[bank] = candidate_valid[bank] && candidate_word[bank] == channel_word[bank];
      for (int entry = 0; entry < 5; entry++) begin
        if (pending_valid[entry] && pending_slot[entry] == {channel_word[bank], 2'(bank)}) channel_held[bank] = 1'b1;
      end
      for (int entry = 0; entry < 3; entry++) begin
        if (window_valid[entry] && window_slot[entry] == {channel_word[bank], 2'(bank)}) channel_held[bank] = 1'b1;
      end

      channel_accept[bank] = channel_valid[bank] & ~free_flag[bank][channel_word[bank]] & ~channel_held[bank];
      free_set[bank] = '0;
      free_set[bank][channel_word[bank]] = channel_accept[bank];
    end

    accept_next = '0;
    for (int bank = 0; bank < 4; bank++) begin
      if (channel_accept[bank]) accept_next[channel_source[bank]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free_accept <= '0;
    end else begin
      free_accept <= accept_next;
    end
  end

  // RULES
  take_needs_offer: assert property (@(posedge clk) disable iff (reset !== 1'b0) !allocate_take || allocate_valid);
  pending_never_overflows: assert property (@(posedge clk) disable iff (reset !== 1'b0) !allocate_take || !(&pending_valid));
  written_slot_was_pending: assert property (@(posedge clk) disable iff (reset !== 1'b0) !entry_written || (|(pending_valid & pending_head)));

  for (genvar first = 0; first < 4; first++) begin : gen_source_rules
    for (genvar second = first + 1; second < 5; second++) begin : gen_pair
      one_free_request_per_bank: assert property (@(posedge clk) disable iff (reset !== 1'b0)
        !(free_request_valid[first] && free_request_valid[second] && free_request_slot[first][1:0] == free_request_slot[second][1:0]));
    end
  end

  for (genvar entry = 0; entry < 5; entry++) begin : gen_pending_rules
    slot_never_given_twice: assert property (@(posedge clk) disable iff (reset !== 1'b0)
      !(allocate_take && pending_valid[entry] && pending_slot[entry] == allocate_slot));
    for (genvar source = 0; source < 5; source++) begin : gen_source
      pending_slot_never_freed: assert property (@(posedge clk) disable iff (reset !== 1'b0)
        !(accept_next[source] && pending_valid[entry] && pending_slot[entry] == free_request_slot[source]));
    end
  end

endmodule
