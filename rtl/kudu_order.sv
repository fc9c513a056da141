// Chunk ordering and commit

module kudu_order
  import kudu_pkg::*;
#(
  parameter int NUM_LANES = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        cfg_valid,
  input  logic [31:0]                 cfg_verify_timeout,
  input  logic [3:0]                  cfg_reset_epoch,

  input  logic                        close_valid,
  input  logic [SLOT_W-1:0]           close_slot,
  input  logic [CHUNK_LBA_W-1:0]      close_lba,
  input  logic [7:0]                  close_stream,
  input  logic [7:0]                  close_mask,
  output logic                        close_ready,

  output logic                        free_valid,
  output logic [SLOT_W-1:0]           free_slot,

  output logic [NUM_LANES-1:0]        lane_start_valid,
  output logic [SLOT_W-1:0]           lane_start_slot,
  input  logic [NUM_LANES-1:0]        lane_start_ready,

  input  logic                        result_valid,
  input  logic [SLOT_W-1:0]           result_slot,
  input  logic                        result_hit,
  input  logic [REF_W-1:0]            result_ref,
  output logic                        result_ready,

  output logic                        ref_request_valid,
  input  logic                        ref_request_ready,
  input  logic [REF_W-1:0]            ref_request_value,

  output logic                        job_valid,
  output logic [SLOT_W-1:0]           job_slot,
  output chunk_header_t               job_header,
  input  logic                        job_ready,

  input  logic                        sent_valid,
  input  logic [SLOT_W-1:0]           sent_slot,

  input  logic [31:0]                 verify_tdata,
  input  logic                        verify_tvalid,
  output logic                        verify_tready,

  output logic [127:0]                descriptor_tdata,
  output logic                        descriptor_tvalid,
  input  logic                        descriptor_tready,

  output logic                        event_unique,
  output logic                        event_reference,
  output logic                        event_partial,
  output logic                        event_verify_fail,
  output logic                        event_verify_timeout,
  output logic                        event_late_response
);

  localparam int ENTRIES = 64;
  localparam int BUCKETS = 64;
  localparam int VERIFY_RECORDS = 16;

  // Fold the chunk LBA to six bits for the in-flight table. A collision only adds a false dependency.
  function automatic logic [5:0] lba_hash(input logic [CHUNK_LBA_W-1:0] lba);
    logic [5:0] folded;
    folded = '0;
    for (int i = 0; i < CHUNK_LBA_W; i++) begin
      folded[i % 6] = folded[i % 6] ^ lba[i];
    end
    return folded;
  endfunction

  logic running_q;

  always_ff @(posedge clk) begin
    running_q <= rst_n;
  end

  // per-entry control state, indexed by sequence[5:0]
  logic [ENTRIES-1:0]      entry_busy_q;
  logic [ENTRIES-1:0]      entry_done_q;
  logic [ENTRIES-1:0]      entry_blocked_q;
  logic [ENTRIES-1:0]      entry_has_next_q;
  logic [ENTRIES-1:0][5:0] entry_next_q;

  // per-slot records of the chunk in the slot
  logic [SLOTS-1:0][7:0]       slot_sequence_q;
  logic [SLOTS-1:0][7:0]       slot_mask_q;
  logic [SLOTS-1:0][1:0]       slot_kind_q;
  logic [SLOTS-1:0][REF_W-1:0] slot_ref_q;
  logic [SLOTS-1:0][7:0]       slot_epoch_q;

  // close

  logic [7:0]             sequence_q;
  logic                   close_ready_q;
  logic                   close_accept;
  logic                   close1_valid_q;
  logic [SLOT_W-1:0]      close1_slot_q;
  logic [CHUNK_LBA_W-1:0] close1_lba_q;
  logic [7:0]             close1_stream_q;
  logic [7:0]             close1_mask_q;
  logic [7:0]             close1_sequence_q;

  assign close_accept = close_valid && close_ready_q;
  assign close_ready = close_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_q <= '0;
      close1_valid_q <= 1'b0;
    end else begin
      sequence_q <= sequence_q + 8'(close_accept);
      close1_valid_q <= close_accept;
    end
  end

  // Capture whenever ready, so that close_valid reaches only the valid flag and the sequence count.
  always_ff @(posedge clk) begin
    if (close_ready_q) begin
      close1_slot_q <= close_slot;
      close1_lba_q <= close_lba;
      close1_stream_q <= close_stream;
      close1_mask_q <= close_mask;
      close1_sequence_q <= sequence_q;
    end
  end

  // record the slot and sort full from partial chunks
  logic close1_full;
  logic hash_not_empty;
  logic hash_pop;
  logic [SLOT_W-1:0] hash_head;
  logic partial_not_empty;
  logic partial_pop;
  logic [SLOT_W-1:0] partial_head;

  assign close1_full = close1_mask_q == 8'hFF;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot_close
    logic slot_clk;

    kudu_clock_gate u_gate (
      .clk         (clk),
      .enable      (close1_valid_q && close1_slot_q == SLOT_W'(s)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [7:0] slot_q;
    logic [7:0] mask_q;

    always_ff @(posedge slot_clk) begin
      slot_q <= close1_sequence_q;
      mask_q <= close1_mask_q;
    end

    assign slot_sequence_q[s] = slot_q;
    assign slot_mask_q[s] = mask_q;
  end

  kudu_order_fifo #(
    .WIDTH (SLOT_W),
    .DEPTH (SLOTS)
  ) u_hash_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (close1_valid_q && close1_full),
    .push_data (close1_slot_q),
    .pop       (hash_pop),
    .not_empty (hash_not_empty),
    .head      (hash_head)
  );

  kudu_order_fifo #(
    .WIDTH (SLOT_W),
    .DEPTH (SLOTS)
  ) u_partial_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (close1_valid_q && !close1_full),
    .push_data (close1_slot_q),
    .pop       (partial_pop),
    .not_empty (partial_not_empty),
    .head      (partial_head)
  );

  // hash the LBA for the link stage
  logic       close2_valid_q;
  logic [5:0] close2_entry_q;
  logic [5:0] close2_hash_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close2_valid_q <= 1'b0;
    end else begin
      close2_valid_q <= close1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    close2_entry_q <= close1_sequence_q[5:0];
    close2_hash_q <= lba_hash(close1_lba_q);
  end

  // lane dispatch

  logic [NUM_LANES-1:0]  start_valid_q;
  logic [SLOT_W-1:0]     start_slot_q;
  logic [NUM_LANES-1:0]  lowest_free_lane;

  assign lowest_free_lane = lane_start_ready & (~lane_start_ready + NUM_LANES'(1));
  assign hash_pop = start_valid_q == '0 && hash_not_empty && lane_start_ready != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_valid_q <= '0;
      start_slot_q <= '0;
    end else if ((start_valid_q & lane_start_ready) != '0) begin
      start_valid_q <= '0;
    end else if (hash_pop) begin
      start_valid_q <= lowest_free_lane;
      start_slot_q <= hash_head;
    end
  end

  assign lane_start_valid = start_valid_q;
  assign lane_start_slot = start_slot_q;

  // probe results and references

  logic              result_ready_q;
  logic              result1_valid_q;
  logic [SLOT_W-1:0] result1_slot_q;
  logic              result1_hit_q;
  logic [REF_W-1:0]  result1_ref_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_ready_q <= 1'b0;
      result1_valid_q <= 1'b0;
    end else begin
      result_ready_q <= 1'b1;
      result1_valid_q <= result_valid && result_ready_q;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid && result_ready_q) begin
      result1_slot_q <= result_slot;
      result1_hit_q <= result_hit;
      result1_ref_q <= result_ref;
    end
  end

  assign result_ready = result_ready_q;

  // Fresh references serve failed or timed-out verifies first, then partial chunks.
  logic              refresh_valid;
  logic [TAG_W-1:0]  refresh_tag;
  logic              refresh_timed_out;
  logic              refresh_take;
  logic              reference_valid_q;
  logic              reference_for_record_q;
  logic [SLOT_W-1:0] reference_slot_q;
  logic [TAG_W-1:0]  reference_tag_q;
  logic              reference_timed_out_q;
  logic              hold_valid_q;
  logic              hold_for_record_q;
  logic [REF_W-1:0]  hold_ref_q;
  logic              reference_start;
  logic              reference_fire;
  logic              hold_drain;

  assign reference_start = !reference_valid_q && !hold_valid_q && (refresh_valid || partial_not_empty);
  assign refresh_take = reference_start && refresh_valid;
  assign partial_pop = reference_start && !refresh_valid;
  assign reference_fire = reference_valid_q && ref_request_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reference_valid_q <= 1'b0;
      hold_valid_q <= 1'b0;
    end else begin
      if (reference_start) begin
        reference_valid_q <= 1'b1;
      end else if (reference_fire) begin
        reference_valid_q <= 1'b0;
      end
      if (reference_fire) begin
        hold_valid_q <= 1'b1;
      end else if (hold_drain) begin
        hold_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reference_start) begin
      reference_for_record_q <= refresh_valid;
      reference_slot_q <= partial_head;
      reference_tag_q <= refresh_tag;
      reference_timed_out_q <= refresh_timed_out;
    end
    if (reference_fire) begin
      hold_for_record_q <= reference_for_record_q;
      hold_ref_q <= ref_request_value;
    end
  end

  assign ref_request_valid = reference_valid_q;

  // egress job queue

  logic              push_from_partial;
  logic              job_push;
  logic [SLOT_W-1:0] job_push_slot;
  logic [1:0]        job_push_kind;
  logic [REF_W-1:0]  job_push_ref;
  logic [3:0]        timeout_epoch_q;
  logic              job_not_empty;
  logic [SLOT_W-1:0] job_head;
  logic              job_issue;
  logic              job_valid_q;
  logic [SLOT_W-1:0] job_slot_q;
  chunk_header_t     job_header_q;
  logic [4:0]        verify_reserved_q;
  logic              record_pop;

  // A partial chunk waits a cycle when a probe result is pushed at the same time.
  assign push_from_partial = hold_valid_q && !hold_for_record_q && !result1_valid_q;
  assign job_push = result1_valid_q || push_from_partial;
  assign job_push_slot = result1_valid_q ? result1_slot_q : reference_slot_q;
  assign job_push_ref = result1_valid_q ? result1_ref_q : hold_ref_q;

  always_comb begin
    if (!result1_valid_q) begin
      job_push_kind = CHUNK_PARTIAL;
    end else if (result1_hit_q) begin
      job_push_kind = CHUNK_VERIFY;
    end else begin
      job_push_kind = CHUNK_UNIQUE;
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot_job
    logic slot_clk;

    kudu_clock_gate u_gate (
      .clk         (clk),
      .enable      (job_push && job_push_slot == SLOT_W'(s)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [1:0]       kind_q;
    logic [REF_W-1:0] ref_q;
    logic [7:0]       epoch_q;

    always_ff @(posedge slot_clk) begin
      kind_q <= job_push_kind;
      ref_q <= job_push_ref;
      epoch_q <= {cfg_reset_epoch, timeout_epoch_q};
    end

    assign slot_kind_q[s] = kind_q;
    assign slot_ref_q[s] = ref_q;
    assign slot_epoch_q[s] = epoch_q;
  end

  kudu_order_fifo #(
    .WIDTH (SLOT_W),
    .DEPTH (SLOTS)
  ) u_job_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (job_push),
    .push_data (job_push_slot),
    .pop       (job_issue),
    .not_empty (job_not_empty),
    .head      (job_head)
  );

  // issue the oldest job, holding verify jobs while the record queue could fill
  logic [1:0]       head_kind;
  logic [7:0]       head_sequence;
  logic [TAG_W-1:0] head_tag;

  assign head_kind = slot_kind_q[job_head];
  assign head_sequence = slot_sequence_q[job_head];
  assign head_tag = {slot_epoch_q[job_head], head_sequence};
  // count verify jobs against the record queue
  logic [4:0] reserved_up;
  logic [4:0] reserved_same;

  assign reserved_up = verify_reserved_q + 5'd1 - 5'(record_pop);
  assign reserved_same = verify_reserved_q - 5'(record_pop);

  assign job_issue = job_not_empty && !job_valid_q && (head_kind != CHUNK_VERIFY || verify_reserved_q < 5'(VERIFY_RECORDS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid_q <= 1'b0;
      job_slot_q <= '0;
      verify_reserved_q <= '0;
    end else begin
      if (job_issue) begin
        job_valid_q <= 1'b1;
        job_slot_q <= job_head;
      end else if (job_ready) begin
        job_valid_q <= 1'b0;
      end
      verify_reserved_q <= job_issue && head_kind == CHUNK_VERIFY ? reserved_up : reserved_same;
    end
  end

  always_ff @(posedge clk) begin
    if (job_issue) begin
      job_header_q.reserved <= '0;
      job_header_q.kind <= head_kind;
      job_header_q.mask <= head_kind == CHUNK_PARTIAL ? slot_mask_q[job_head] : 8'hFF;
      job_header_q.tag <= head_tag;
      job_header_q.chunk_ref <= slot_ref_q[job_head];
    end
  end

  assign job_valid = job_valid_q;
  assign job_slot = job_slot_q;
  assign job_header = job_header_q;

  // commit queue payload

  // Each half holds one half of the descriptor. Half 1 is written when the job issues, with a verify chunk's kind
  // already set to reference, and again with a fresh reference after a failed or timed-out verify.
  logic             rf1_write_q;
  logic             rf1_fresh_q;
  logic [5:0]       rf1_address_q;
  logic [63:0]      rf1_data_q;
  logic             fresh_write;
  logic [63:0]      rf0_read_data;
  logic [63:0]      rf1_read_data;
  logic             rf_read_enable;
  logic [5:0]       rf_read_address;

  assign fresh_write = hold_valid_q && hold_for_record_q && !job_issue;
  assign hold_drain = push_from_partial || fresh_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rf1_write_q <= 1'b0;
      rf1_fresh_q <= 1'b0;
    end else begin
      rf1_write_q <= job_issue || fresh_write;
      rf1_fresh_q <= fresh_write;
    end
  end

  always_ff @(posedge clk) begin
    if (job_issue) begin
      rf1_address_q <= head_sequence[5:0];
      rf1_data_q <= {16'd0, head_tag, 2'd0, head_kind, slot_ref_q[job_head]};
    end else begin
      rf1_address_q <= reference_tag_q[5:0];
      rf1_data_q <= {16'd0, reference_tag_q, 1'b0, reference_timed_out_q, COMMIT_UNIQUE, hold_ref_q};
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic        write_enable;
    logic [5:0]  write_address;
    logic [63:0] write_data;
    logic [63:0] read_data;

    if (h == 0) begin : g_close
      assign write_enable = close1_valid_q;
      assign write_address = close1_sequence_q[5:0];
      assign write_data = {close1_stream_q, close1_mask_q, 3'd0, close1_lba_q};
      assign rf0_read_data = read_data;
    end else begin : g_reference
      assign write_enable = rf1_write_q;
      assign write_address = rf1_address_q;
      assign write_data = rf1_data_q;
      assign rf1_read_data = read_data;
    end

    kudu_rf_64x64 u_rf (
      .clk           (clk),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data),
      .read_enable   (rf_read_enable),
      .read_address  (rf_read_address),
      .read_data     (read_data)
    );
  end

  // sent chunks and verify

  logic              sent1_valid_q;
  logic [SLOT_W-1:0] sent1_slot_q;
  logic              free_valid_q;
  logic [SLOT_W-1:0] free_slot_q;
  logic [7:0]        sent_sequence;
  logic [1:0]        sent_kind;
  logic              record_push;
  logic              pass_valid;
  logic [5:0]        pass_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent1_valid_q <= 1'b0;
      sent1_slot_q <= '0;
      free_valid_q <= 1'b0;
      free_slot_q <= '0;
    end else begin
      sent1_valid_q <= sent_valid;
      sent1_slot_q <= sent_slot;
      free_valid_q <= sent1_valid_q;
      free_slot_q <= sent1_slot_q;
    end
  end

  // mark unique and partial chunks done a cycle later, off the slot lookup
  logic       sent2_done_q;
  logic [5:0] sent2_entry_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent2_done_q <= 1'b0;
    end else begin
      sent2_done_q <= sent1_valid_q && sent_kind != CHUNK_VERIFY;
    end
  end

  always_ff @(posedge clk) begin
    sent2_entry_q <= sent_sequence[5:0];
  end

  assign free_valid = free_valid_q;
  assign free_slot = free_slot_q;
  assign sent_sequence = slot_sequence_q[sent1_slot_q];
  assign sent_kind = slot_kind_q[sent1_slot_q];
  assign record_push = sent1_valid_q && sent_kind == CHUNK_VERIFY;

  kudu_order_verify u_verify (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .cfg_valid            (cfg_valid),
    .cfg_verify_timeout   (cfg_verify_timeout),
    .verify_tdata         (verify_tdata[16:0]),
    .verify_tvalid        (verify_tvalid),
    .verify_tready        (verify_tready),
    .record_push          (record_push),
    .record_tag           ({slot_epoch_q[sent1_slot_q], sent_sequence}),
    .record_pop           (record_pop),
    .pass_valid           (pass_valid),
    .pass_entry           (pass_entry),
    .refresh_valid        (refresh_valid),
    .refresh_tag          (refresh_tag),
    .refresh_timed_out    (refresh_timed_out),
    .refresh_take         (refresh_take),
    .event_verify_fail    (event_verify_fail),
    .event_verify_timeout (event_verify_timeout),
    .event_late_response  (event_late_response)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeout_epoch_q <= '0;
    end else begin
      timeout_epoch_q <= timeout_epoch_q + 4'(event_verify_timeout);
    end
  end

  // in-flight LBA chains

  logic [BUCKETS-1:0]      bucket_valid_q;
  logic [BUCKETS-1:0][5:0] bucket_entry_q;
  logic                    link_valid;
  logic [5:0]              link_predecessor;
  logic                    retire_valid_q;
  logic [5:0]              retire_entry_q;
  logic [5:0]              retire_hash_q;
  logic                    retire_is_tail;

  // An entry retiring in this cycle no longer holds its successor back.
  assign link_predecessor = bucket_entry_q[close2_hash_q];
  assign link_valid = bucket_valid_q[close2_hash_q] && !(retire_valid_q && retire_entry_q == link_predecessor);
  assign retire_is_tail = bucket_valid_q[retire_hash_q] && bucket_entry_q[retire_hash_q] == retire_entry_q
                          && !(close2_valid_q && close2_hash_q == retire_hash_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bucket_valid_q <= '0;
    end else begin
      if (retire_valid_q && retire_is_tail) begin
        bucket_valid_q[retire_hash_q] <= 1'b0;
      end
      if (close2_valid_q) begin
        bucket_valid_q[close2_hash_q] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (close2_valid_q) begin
      bucket_entry_q[close2_hash_q] <= close2_entry_q;
    end
  end

  // entry state

  logic [5:0] close_entry;
  logic [5:0] fresh_entry;

  assign close_entry = sequence_q[5:0];
  assign fresh_entry = rf1_address_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_busy_q <= '0;
      entry_done_q <= '0;
      entry_blocked_q <= '0;
      entry_has_next_q <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (close1_valid_q && close1_sequence_q[5:0] == 6'(e)) begin
          entry_busy_q[e] <= 1'b1;
          entry_done_q[e] <= 1'b0;
        end else if (retire_valid_q && retire_entry_q == 6'(e)) begin
          entry_busy_q[e] <= 1'b0;
        end

        if (sent2_done_q && sent2_entry_q == 6'(e)) begin
          entry_done_q[e] <= 1'b1;
        end else if (pass_valid && pass_entry == 6'(e)) begin
          entry_done_q[e] <= 1'b1;
        end else if (rf1_write_q && rf1_fresh_q && fresh_entry == 6'(e)) begin
          entry_done_q[e] <= 1'b1;
        end

        if (close2_valid_q && close2_entry_q == 6'(e)) begin
          entry_blocked_q[e] <= link_valid;
        end else if (retire_valid_q && entry_has_next_q[retire_entry_q] && entry_next_q[retire_entry_q] == 6'(e)) begin
          entry_blocked_q[e] <= 1'b0;
        end

        if (close2_valid_q && link_valid && link_predecessor == 6'(e)) begin
          entry_has_next_q[e] <= 1'b1;
          entry_next_q[e] <= close2_entry_q;
        end else if (retire_valid_q && retire_entry_q == 6'(e)) begin
          entry_has_next_q[e] <= 1'b0;
        end
      end
    end
  end

  // Look up both the current and the next entry so that close_valid only picks between them.
  logic [ENTRIES-1:0] busy_after_retire;
  logic               current_free;
  logic               following_free;

  always_comb begin
    busy_after_retire = entry_busy_q;
    if (retire_valid_q) begin
      busy_after_retire[retire_entry_q] = 1'b0;
    end
  end

  assign current_free = !busy_after_retire[close_entry];
  assign following_free = !busy_after_retire[close_entry + 6'd1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_ready_q <= 1'b0;
    end else begin
      close_ready_q <= running_q && (close_accept ? following_free : current_free);
    end
  end

  // commit

  localparam int GROUPS = ENTRIES / 8;

  typedef enum logic [2:0] {
    COMMIT_IDLE,
    COMMIT_READ,
    COMMIT_DATA,
    COMMIT_HASH,
    COMMIT_RETIRE
  } commit_state_t;

  commit_state_t          commit_state_q;
  logic [5:0]             commit_entry_q;
  logic [ENTRIES-1:0]     candidate;
  logic [GROUPS-1:0]      group_any_q;
  logic [GROUPS-1:0][2:0] group_lowest_q;
  logic                   pick;
  logic [5:0]             pick_entry;
  logic                   descriptor_valid_q;
  descriptor_t            descriptor_q;

  // Leave out the entry being committed until its busy bit has cleared.
  always_comb begin
    candidate = entry_busy_q & entry_done_q & ~entry_blocked_q;
    if (commit_state_q != COMMIT_IDLE) begin
      candidate[commit_entry_q] = 1'b0;
    end
  end

  // find the lowest candidate, eight entries to a group
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_any_q <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        group_any_q[g] <= candidate[8*g +: 8] != '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_lowest_q[g] <= '0;
      for (int i = 7; i >= 0; i--) begin
        if (candidate[8*g + i]) begin
          group_lowest_q[g] <= 3'(i);
        end
      end
    end
  end

  always_comb begin
    pick_entry = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any_q[g]) begin
        pick_entry = {3'(g), group_lowest_q[g]};
      end
    end
  end

  assign pick = commit_state_q == COMMIT_IDLE && !descriptor_valid_q && group_any_q != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_state_q <= COMMIT_IDLE;
      commit_entry_q <= '0;
    end else begin
      case (commit_state_q)
        COMMIT_IDLE: begin
          if (pick) begin
            commit_state_q <= COMMIT_READ;
            commit_entry_q <= pick_entry;
          end
        end
        COMMIT_READ: commit_state_q <= COMMIT_DATA;
        COMMIT_DATA: commit_state_q <= COMMIT_HASH;
        COMMIT_HASH: commit_state_q <= COMMIT_RETIRE;
        default: commit_state_q <= COMMIT_IDLE;
      endcase
    end
  end

  assign rf_read_enable = commit_state_q == COMMIT_READ;
  assign rf_read_address = commit_entry_q;

  // descriptor output register
  logic descriptor_clk;

  kudu_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (commit_state_q == COMMIT_DATA),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    descriptor_q <= {rf1_read_data, rf0_read_data};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      descriptor_valid_q <= 1'b0;
    end else if (commit_state_q == COMMIT_DATA) begin
      descriptor_valid_q <= 1'b1;
    end else if (descriptor_tready) begin
      descriptor_valid_q <= 1'b0;
    end
  end

  assign descriptor_tdata = descriptor_q;
  assign descriptor_tvalid = descriptor_valid_q;

  // retire the entry two cycles after the descriptor, hashing its LBA in between
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_valid_q <= 1'b0;
    end else begin
      retire_valid_q <= commit_state_q == COMMIT_HASH;
    end
  end

  always_ff @(posedge clk) begin
    retire_entry_q <= commit_entry_q;
    retire_hash_q <= lba_hash(descriptor_q.chunk_lba);
  end

  // commit counts
  logic descriptor_accept;

  assign descriptor_accept = descriptor_valid_q && descriptor_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_unique <= 1'b0;
      event_reference <= 1'b0;
      event_partial <= 1'b0;
    end else begin
      event_unique <= descriptor_accept && descriptor_q.kind == COMMIT_UNIQUE;
      event_reference <= descriptor_accept && descriptor_q.kind == COMMIT_REFERENCE;
      event_partial <= descriptor_accept && descriptor_q.kind == COMMIT_PARTIAL;
    end
  end

endmodule
