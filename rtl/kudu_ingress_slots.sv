// Slot table and chunk close

module kudu_ingress_slots
  import kudu_pkg::*;
#(
  parameter int NUM_LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [31:0]             cfg_combine_timeout,

  // headers from the port register
  input  logic                    header_push,
  input  logic [CHUNK_LBA_W-1:0]  header_lba,
  input  logic [7:0]              header_stream,
  input  logic [7:0]              header_range,

  // packets at the write stage, reported a cycle late
  output logic                    next_valid,
  output logic [SLOT_W-1:0]       next_slot,
  input  logic                    first_popped,
  input  logic                    accepted,
  input  logic [SLOT_W-1:0]       accepted_slot,
  input  logic [WORD_W-1:0]       accepted_word,
  input  logic                    accepted_last,

  // chunk close and release
  output logic                    close_valid,
  output logic [SLOT_W-1:0]       close_slot,
  output logic [CHUNK_LBA_W-1:0]  close_lba,
  output logic [7:0]              close_stream,
  output logic [7:0]              close_mask,
  input  logic                    close_ready,
  input  logic                    free_valid,
  input  logic [SLOT_W-1:0]       free_slot
);

  localparam int QUEUE_DEPTH = 4;
  localparam int PARTS = 3;
  localparam int PART_W = CHUNK_LBA_W / PARTS;

  typedef enum logic [1:0] {
    SLOT_FREE,
    SLOT_OPEN,
    SLOT_CLOSING,
    SLOT_CLOSED
  } slot_state_t;

  typedef struct packed {
    logic [CHUNK_LBA_W-1:0] lba;
    logic [7:0]             stream;
    logic [7:0]             range;
  } header_t;

  function automatic logic [SLOT_W-1:0] encode(input logic [SLOTS-1:0] onehot);
    encode = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      encode = encode | (onehot[slot] ? SLOT_W'(slot) : '0);
    end
  endfunction

  // header queue
  header_t                  header_in;
  header_t                  queue_value [QUEUE_DEPTH];
  header_t                  queue_head;
  logic [1:0]               queue_write_pointer;
  logic [1:0]               queue_read_pointer;
  logic [2:0]               queue_count;
  logic                     queue_empty;
  logic                     queue_pop;
  logic                     queue_pop_q;

  assign header_in.lba = header_lba;
  assign header_in.stream = header_stream;
  assign header_in.range = header_range;

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic    entry_clk;
    header_t entry_q;

    kudu_clock_gate u_gate (
      .clk         (clk),
      .enable      (header_push && queue_write_pointer == 2'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= header_in;
    end

    assign queue_value[entry] = entry_q;
  end

  // keep the head in its own register so that the LBA compare starts from a flop
  header_t    head_stay;
  header_t    head_advance;
  logic [1:0] queue_read_next;

  assign queue_read_next = queue_read_pointer + 2'd1;
  assign head_stay = (header_push && queue_write_pointer == queue_read_pointer) ? header_in : queue_value[queue_read_pointer];
  assign head_advance = (header_push && queue_write_pointer == queue_read_next) ? header_in : queue_value[queue_read_next];

  always_ff @(posedge clk) begin
    queue_head <= queue_pop_q ? head_advance : head_stay;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
      queue_count <= '0;
      queue_empty <= 1'b1;
    end else begin
      queue_write_pointer <= queue_write_pointer + 2'(header_push);
      queue_read_pointer <= queue_read_pointer + 2'(queue_pop_q);
      if (header_push && !queue_pop_q) begin
        queue_count <= queue_count + 3'd1;
        queue_empty <= 1'b0;
      end else if (queue_pop_q && !header_push) begin
        queue_count <= queue_count - 3'd1;
        queue_empty <= queue_count == 3'd1;
      end
    end
  end

  // slot records
  logic [SLOTS-1:0][CHUNK_LBA_W-1:0] slot_lba;
  logic [SLOTS-1:0][7:0]             slot_stream;
  logic [SLOTS-1:0][7:0]             slot_mask;
  slot_state_t [SLOTS-1:0]           slot_state;
  logic [SLOTS-1:0]                  slot_open;
  logic [SLOTS-1:0]                  slot_closing;
  logic [SLOTS-1:0]                  slot_free;
  logic [SLOTS-1:0]                  mask_full;
  logic [SLOTS-1:0]                  mask_empty;
  logic [SLOTS-1:0]                  expired;
  logic [SLOTS-1:0]                  busy;
  logic [SLOTS-1:0]                  matchable;
  logic [SLOTS-1:0]                  active_here;
  logic [SLOTS-1:0]                  next_here;
  logic [SLOTS-1:0]                  finishing;

  // packet records
  logic [7:0]               active_range;
  logic [7:0]               next_range;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_status
    assign slot_open[slot] = slot_state[slot] == SLOT_OPEN;
    assign slot_closing[slot] = slot_state[slot] == SLOT_CLOSING;
    assign slot_free[slot] = slot_state[slot] == SLOT_FREE;
    assign busy[slot] = active_here[slot] | next_here[slot] | finishing[slot];
    assign matchable[slot] = slot_open[slot] & (busy[slot] | ~(mask_full[slot] | mask_empty[slot] | expired[slot]));
  end

  // compare the chunk LBA in three parts
  logic                         compared;
  logic                         lookup_start;
  logic [CHUNK_LBA_W-1:0]       lookup_lba;
  logic [PARTS-1:0][SLOTS-1:0]  match_part;

  // The queue pops a cycle after the decision, and the next lookup waits for it.
  assign lookup_start = ~compared & ~queue_pop_q & (~queue_empty | header_push);
  assign lookup_lba = queue_empty ? header_lba : queue_head.lba;

  always_ff @(posedge clk) begin
    if (lookup_start) begin
      for (int part = 0; part < PARTS; part++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          match_part[part][slot] <= slot_lba[slot][part*PART_W +: PART_W] == lookup_lba[part*PART_W +: PART_W];
        end
      end
    end
  end

  // decide hit, new slot or flush
  logic [SLOTS-1:0]         hit;
  logic [SLOTS-1:0]         full_predicted;
  logic                     hit_any;
  logic                     hit_full;
  logic                     decide;
  logic                     take_hit;
  logic                     take_new;
  logic                     flush;
  logic                     alloc_valid;
  logic [SLOT_W-1:0]        alloc_slot;
  logic [SLOTS-1:0]         alloc_onehot;
  logic [SLOTS-1:0]         oldest_open;

  assign hit = match_part[0] & match_part[1] & match_part[2] & matchable;
  assign hit_any = |hit;
  assign hit_full = |(hit & full_predicted);
  assign decide = compared & ~next_valid;
  assign take_hit = decide & hit_any & ~hit_full;
  assign take_new = decide & ~hit_any & alloc_valid;

  // The flush takes effect a cycle after it is decided, and the header waits meanwhile. A second decision in
  // that cycle names the same slot, which is then no longer open, so it does nothing.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush <= 1'b0;
    end else begin
      flush <= decide & ~hit_any & ~alloc_valid & (&matchable);
    end
  end

  assign queue_pop = take_hit | take_new;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_pop_q <= 1'b0;
    end else begin
      queue_pop_q <= queue_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compared <= 1'b0;
    end else if (lookup_start) begin
      compared <= 1'b1;
    end else if (queue_pop) begin
      compared <= 1'b0;
    end
  end

  // hand the decision to the write stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (queue_pop) begin
      next_valid <= 1'b1;
    end else if (first_popped) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      next_slot <= take_hit ? encode(hit) : alloc_slot;
      next_range <= queue_head.range;
    end
  end

  // keep the records one-hot too, so that busy is a single gate
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_here <= '0;
    end else if (queue_pop) begin
      next_here <= take_hit ? hit : alloc_onehot;
    end else if (first_popped) begin
      next_here <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_here <= '0;
    end else if (first_popped) begin
      active_here <= next_here;
    end else if (accepted && accepted_last) begin
      active_here <= '0;
    end
  end

  // A slot stays busy for one cycle after its last word, so that the registered mask flags are current when
  // busy falls.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finishing <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        finishing[slot] <= accepted && accepted_last && accepted_slot == SLOT_W'(slot);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      mask_full[slot] <= &slot_mask[slot];
      mask_empty[slot] <= ~|slot_mask[slot];
    end
  end

  always_ff @(posedge clk) begin
    if (first_popped) begin
      active_range <= next_range;
    end
  end

  // predict a chunk that the packets in flight will fill
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      full_predicted[slot] <= &(slot_mask[slot]
                              | (active_here[slot] ? active_range : 8'd0)
                              | (next_here[slot] ? next_range : 8'd0));
    end
  end

  // choose the next slot to open
  logic [3:0]               fill_bank_free;
  logic [BANKS-1:0]         bank_empty;
  logic [1:0]               fill_bank;
  logic                     candidate_valid;
  logic [SLOT_W-1:0]        candidate_slot;

  assign fill_bank_free = slot_free[fill_bank*4 +: 4];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_empty
    assign bank_empty[bank] = &slot_free[bank*4 +: 4];
  end

  // Below four lanes, wait for a bank of closed chunks to drain rather than open a chunk beside them.
  // The slots stay full there, and a chunk opened in a draining bank keeps ingress, egress and the lanes on one bank.
  localparam bit WAIT_FOR_BANK = NUM_LANES < 4;

  logic [BANKS-1:0] bank_draining;
  logic             bank_wait;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_draining
    assign bank_draining[bank] = ~bank_empty[bank] & ~|(slot_open[bank*4 +: 4] | slot_closing[bank*4 +: 4]);
  end

  assign bank_wait = WAIT_FOR_BANK & ~|fill_bank_free & ~|bank_empty & |(bank_draining & ~(BANKS'(1) << fill_bank));

  always_comb begin
    candidate_valid = |slot_free & ~bank_wait;
    candidate_slot = '0;
    for (int slot = SLOTS-1; slot >= 0; slot--) begin
      if (slot_free[slot]) begin
        candidate_slot = SLOT_W'(slot);
      end
    end
    for (int offset = BANKS-1; offset >= 1; offset--) begin
      if (bank_empty[2'(fill_bank + 2'(offset))]) begin
        candidate_slot = {2'(fill_bank + 2'(offset)), 2'd0};
      end
    end
    for (int position = 3; position >= 0; position--) begin
      if (fill_bank_free[position]) begin
        candidate_slot = {fill_bank, 2'(position)};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_valid <= 1'b0;
      alloc_slot <= '0;
      alloc_onehot <= '0;
      fill_bank <= '0;
    end else begin
      alloc_valid <= candidate_valid;
      alloc_slot <= candidate_slot;
      alloc_onehot <= SLOTS'(candidate_valid) << candidate_slot;
      if (take_new) begin
        fill_bank <= alloc_slot[SLOT_W-1:SLOT_W-2];
      end
    end
  end

  // age order of the open chunks
  logic [SLOTS-1:0][SLOTS-1:0] older;

  for (genvar row = 0; row < SLOTS; row++) begin : g_age_row
    for (genvar column = row; column < SLOTS; column++) begin : g_age_column
      if (row == column) begin : g_diagonal
        assign older[row][column] = 1'b1;
      end else begin : g_pair
        logic opened_before;

        always_ff @(posedge clk) begin
          if (!rst_n) begin
            opened_before <= 1'b0;
          end else if (take_new && alloc_onehot[row]) begin
            opened_before <= 1'b0;
          end else if (take_new && alloc_onehot[column]) begin
            opened_before <= 1'b1;
          end
        end

        assign older[row][column] = opened_before;
        assign older[column][row] = ~opened_before;
      end
    end
  end

  kudu_ingress_oldest u_oldest_open (
    .candidates (slot_open),
    .older      (older),
    .oldest     (oldest_open)
  );

  logic [SLOTS-1:0] flush_target;

  always_ff @(posedge clk) begin
    flush_target <= oldest_open;
  end

  // idle timers
  logic             timeout_enabled;
  logic [SLOTS-1:0] timer_zero;
  logic [SLOTS-1:0] timer_busy;

  // The timers reload from a registered copy of busy to keep its fan-out off the decision path, so a time-out
  // ends one cycle later.
  always_ff @(posedge clk) begin
    timer_busy <= busy;
  end

  always_ff @(posedge clk) begin
    timeout_enabled <= |cfg_combine_timeout;
  end

  assign expired = timer_zero & {SLOTS{timeout_enabled}};

  // pick the oldest chunk ready to close
  logic [SLOTS-1:0] close_candidate;
  logic [SLOTS-1:0] close_pick;
  logic [SLOTS-1:0] close_take;
  logic             close_load;

  // A closing slot with no packet in flight and a sector present stays so until it is taken, so the candidates
  // are registered to cut the path from the packet records to the close register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_candidate <= '0;
    end else begin
      close_candidate <= slot_closing & ~busy & ~mask_empty & ~close_take;
    end
  end

  assign close_load = ~close_valid & (|close_candidate);
  assign close_take = close_pick & {SLOTS{close_load}};

  kudu_ingress_oldest u_oldest_close (
    .candidates (close_candidate),
    .older      (older),
    .oldest     (close_pick)
  );

  // per-slot state
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic opening;
    logic releasing;
    logic closing;

    assign opening = take_new & alloc_onehot[slot];
    assign releasing = ((slot_open[slot] | slot_closing[slot]) & ~busy[slot] & mask_empty[slot])
                     | (slot_state[slot] == SLOT_CLOSED && free_valid && free_slot == SLOT_W'(slot));
    assign closing = slot_open[slot] & ((flush & flush_target[slot]) | (~busy[slot] & (mask_full[slot] | expired[slot])));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_state[slot] <= SLOT_FREE;
      end else if (opening) begin
        slot_state[slot] <= SLOT_OPEN;
      end else if (releasing) begin
        slot_state[slot] <= SLOT_FREE;
      end else if (closing) begin
        slot_state[slot] <= SLOT_CLOSING;
      end else if (close_take[slot]) begin
        slot_state[slot] <= SLOT_CLOSED;
      end
    end

    // record the chunk that opens the slot
    logic                   record_load;
    logic                   record_clk;
    logic [CHUNK_LBA_W-1:0] lba_q;
    logic [7:0]             stream_q;

    // The record is written a cycle after the decision, while the header is still at the queue head; the next
    // lookup starts later than that.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        record_load <= 1'b0;
      end else begin
        record_load <= opening;
      end
    end

    kudu_clock_gate u_record_gate (
      .clk         (clk),
      .enable      (record_load),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      lba_q <= queue_head.lba;
      stream_q <= queue_head.stream;
    end

    assign slot_lba[slot] = lba_q;
    assign slot_stream[slot] = stream_q;

    // mark sectors as their last word is written
    logic write_here;

    assign write_here = accepted && accepted_slot == SLOT_W'(slot);

    always_ff @(posedge clk) begin
      if (!rst_n || opening) begin
        slot_mask[slot] <= '0;
      end else if (write_here && accepted_word[2:0] == 3'd7) begin
        slot_mask[slot][accepted_word[5:3]] <= 1'b1;
      end
    end

    // count idle cycles down from the time-out
    logic        timer_clk;
    logic [15:0] remaining_high;
    logic [15:0] remaining_low;
    logic        borrow;

    kudu_clock_gate u_timer_gate (
      .clk         (clk),
      .enable      (slot_open[slot]),
      .test_enable (scan_en),
      .gated_clk   (timer_clk)
    );

    // The high half takes the borrow of the low half one cycle late to keep each step to a 16-bit
    // decrement. While the borrow is pending the low half holds 16'hffff, so the count is never near zero.
    always_ff @(posedge timer_clk) begin
      if (timer_busy[slot]) begin
        remaining_high <= cfg_combine_timeout[31:16];
        remaining_low <= cfg_combine_timeout[15:0];
        borrow <= 1'b0;
      end else begin
        if (!timer_zero[slot]) begin
          remaining_low <= remaining_low - 16'd1;
        end
        if (borrow) begin
          remaining_high <= remaining_high - 16'd1;
        end
        borrow <= !timer_zero[slot] && remaining_low == 16'd0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        timer_zero[slot] <= 1'b0;
      end else begin
        timer_zero[slot] <= ~timer_busy[slot] & ~borrow & (remaining_high == 16'd0) & (remaining_low[15:1] == 15'd0);
      end
    end
  end

  // close register
  logic             close_clk;
  logic [SLOT_W-1:0]       close_slot_next;
  logic [CHUNK_LBA_W-1:0]  close_lba_next;
  logic [7:0]              close_stream_next;
  logic [7:0]              close_mask_next;

  always_comb begin
    close_lba_next = '0;
    close_stream_next = '0;
    close_mask_next = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      close_lba_next = close_lba_next | (close_pick[slot] ? slot_lba[slot] : '0);
      close_stream_next = close_stream_next | (close_pick[slot] ? slot_stream[slot] : '0);
      close_mask_next = close_mask_next | (close_pick[slot] ? slot_mask[slot] : '0);
    end
  end

  assign close_slot_next = encode(close_pick);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_valid <= 1'b0;
    end else if (close_load) begin
      close_valid <= 1'b1;
    end else if (close_ready) begin
      close_valid <= 1'b0;
    end
  end

  kudu_clock_gate u_close_gate (
    .clk         (clk),
    .enable      (close_load),
    .test_enable (scan_en),
    .gated_clk   (close_clk)
  );

  always_ff @(posedge close_clk) begin
    close_slot <= close_slot_next;
    close_lba <= close_lba_next;
    close_stream <= close_stream_next;
    close_mask <= close_mask_next;
  end

endmodule
