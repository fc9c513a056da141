// Slot release proof

// Free inputs drive the ingress unit, with scan held off as in functional operation.
module ingress_release_proof
  import kudu_pkg::*;
(
  input  logic              rst_n,
  input  logic [DATA_W-1:0] ingress_tdata,
  input  logic [63:0]       ingress_tuser,
  input  logic              ingress_tlast,
  input  logic              ingress_tvalid,
  input  logic              cfg_valid,
  input  logic [31:0]       cfg_combine_timeout,
  input  logic              write_ready,
  input  logic              close_ready,
  input  logic              free_valid,
  input  logic [SLOT_W-1:0] free_slot
);

  logic clk;

  formal_clock u_clock (
    .clk (clk)
  );

  // Start in reset, and draw chunk LBAs from 32 values. The chunk LBA is only copied and compared whole, never
  // computed on, and at most 23 are held at once (port and packet registers, four queue entries, the queue head
  // and 16 slot records), so 32 values reach every pattern of equal and different LBAs that the full width does.
  logic starting = 1'b1;

  always @(posedge clk) begin
    starting <= 1'b0;
    if (starting) begin
      assume (!rst_n);
    end
    assume (ingress_tuser[47:8] == '0);
  end

  kudu_ingress u_ingress (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .ingress_tdata        (ingress_tdata),
    .ingress_tuser        (ingress_tuser),
    .ingress_tlast        (ingress_tlast),
    .ingress_tvalid       (ingress_tvalid),
    .ingress_tready       (),
    .cfg_valid            (cfg_valid),
    .cfg_combine_timeout  (cfg_combine_timeout),
    .write_valid          (),
    .write_slot           (),
    .write_word           (),
    .write_data           (),
    .write_ready          (write_ready),
    .close_valid          (),
    .close_slot           (),
    .close_lba            (),
    .close_stream         (),
    .close_mask           (),
    .close_ready          (close_ready),
    .free_valid           (free_valid),
    .free_slot            (free_slot),
    .event_protocol_error ()
  );

endmodule

// A closing slot releases on its own only when it is idle with no sector written. Such a slot would have been
// flushed while its first sector was in flight, as the oldest of 16 open chunks. The invariants below rule that
// out: every chunk opened after an unwritten open chunk is unwritten too, and at most three chunks are in flight.
// The order holds because a sector that hits a chunk must be decided while that chunk is busy, and a whole
// sector of another chunk in between leaves it idle first: the beat FIFO holds only four beats, so the header
// behind such a sector arrives too late.

// Six proofs, each assuming what the ones before it proved: the beat FIFO and header queue (stage 1), the chunk
// LBAs held (2), the LBA compare (3), one matchable chunk per LBA (4), the sectors in flight (5), and the slot
// table with the release term (6).
`ifndef RELEASE_STAGE
`define RELEASE_STAGE 6
`endif
`define CHECK(group, property) if (`RELEASE_STAGE == group) assert (property); else if (`RELEASE_STAGE > group) assume (property);

module ingress_release_check
  import kudu_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // framing and beat FIFO
  input  logic                         in_packet,
  input  logic                         drop_packet,
  input  logic                         past_end,
  input  logic [5:0]                   beat_index,
  input  logic [5:0]                   end_index,
  input  logic                         port_valid,
  input  logic                         ready_q,
  input  logic                         keep_beat,
  input  logic [WORD_W-1:0]            input_word,
  input  logic                         input_last,
  input  logic [3:0][WORD_W-1:0]       fifo_word,
  input  logic [3:0]                   fifo_first,
  input  logic [3:0]                   fifo_last,
  input  logic [1:0]                   fifo_read_pointer,
  input  logic [1:0]                   fifo_write_pointer,
  input  logic [2:0]                   fifo_count,
  input  logic                         pop,
  input  logic [WORD_W-1:0]            head_word,
  input  logic                         head_last,

  // write and accepted stages
  input  logic                         write_valid,
  input  logic [SLOT_W-1:0]            write_slot,
  input  logic [WORD_W-1:0]            write_word,
  input  logic                         write_last,
  input  logic                         accepted,
  input  logic [SLOT_W-1:0]            accepted_slot,
  input  logic [WORD_W-1:0]            accepted_word,
  input  logic                         first_popped,
  input  logic                         accepted_last,
  input  logic [SLOT_W-1:0]            next_slot,

  // header queue and decision
  input  logic [2:0]                   queue_count,
  input  logic                         queue_empty,
  input  logic                         queue_pop_q,
  input  logic                         compared,
  input  logic                         next_valid,
  input  logic                         alloc_valid,
  input  logic [SLOT_W-1:0]            alloc_slot,
  input  logic [SLOTS-1:0]             alloc_onehot,

  // slot table
  input  logic [SLOTS-1:0][1:0]        slot_state,
  input  logic [SLOTS-1:0][7:0]        slot_mask,
  input  logic [SLOTS-1:0]             mask_empty,
  input  logic [SLOTS-1:0]             busy,
  input  logic [SLOTS-1:0]             next_here,
  input  logic [SLOTS-1:0]             active_here,
  input  logic [SLOTS-1:0]             finishing,
  input  logic [SLOTS-1:0][SLOTS-1:0]  older,

  // chunk LBAs
  input  logic [LBA_W-1:0]             port_lba,
  input  logic [CHUNK_LBA_W-1:0]       packet_lba,
  input  logic [3:0][CHUNK_LBA_W-1:0]  queue_lba,
  input  logic [1:0]                   queue_read_pointer,
  input  logic [1:0]                   queue_write_pointer,
  input  logic [CHUNK_LBA_W-1:0]       head_lba,
  input  logic [SLOTS-1:0][CHUNK_LBA_W-1:0] slot_lba,
  input  logic [SLOTS-1:0]             match_all,
  input  logic [SLOTS-1:0]             matchable,
  input  logic [SLOTS-1:0]             record_load
);

  // the slot of the surviving mutant
  localparam int CHECKED = 2;
  localparam logic [1:0] OPEN = 2'd1;
  localparam logic [1:0] CLOSING = 2'd2;
  localparam logic [1:0] CLOSED = 2'd3;

  // last beat written into the FIFO, and whether the write stage has taken one since reset
  logic       tail_last = 1'b1;
  logic [2:0] tail_word;
  logic       popped = 1'b0;
  logic       out_last;
  logic [2:0] out_word;

  always @(posedge clk) begin
    if (!rst_n) begin
      tail_last <= 1'b1;
      popped <= 1'b0;
    end else begin
      if (keep_beat) begin
        tail_last <= input_last;
        tail_word <= input_word[2:0];
      end
      if (pop) begin
        popped <= 1'b1;
      end
    end
  end

  assign out_last = !popped || write_last;
  assign out_word = write_word[2:0];

  // FIFO entries in read order
  logic [3:0]       valid;
  logic [3:0][2:0]  word;
  logic [3:0]       first;
  logic [3:0]       last;
  logic [3:0]       ahead;
  logic [2:0]       firsts;
  logic [1:0]       tail_index;

  always_comb begin
    firsts = '0;
    for (int k = 0; k < 4; k++) begin
      valid[k] = 3'(k) < fifo_count;
      word[k] = fifo_word[2'(fifo_read_pointer + 2'(k))][2:0];
      first[k] = fifo_first[2'(fifo_read_pointer + 2'(k))];
      last[k] = fifo_last[2'(fifo_read_pointer + 2'(k))];
      firsts = firsts + 3'(valid[k] & first[k]);
    end
    ahead[0] = valid[0] & ~first[0];
    for (int k = 1; k < 4; k++) begin
      ahead[k] = ahead[k-1] & valid[k] & ~first[k];
    end
    tail_index = fifo_write_pointer - 2'd1;
  end

  // sectors in the header queue, and the decided one still at the FIFO
  logic pending;
  logic [2:0] undecided;

  assign pending = next_valid & ~first_popped;
  assign undecided = queue_count - 3'(queue_pop_q);

  // slot classes
  logic [SLOTS-1:0] open;
  logic [SLOTS-1:0] unwritten;
  logic [SLOTS-1:0] written;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      open[slot] = slot_state[slot] == OPEN;
      unwritten[slot] = open[slot] & (slot_mask[slot] == 8'd0);
      written[slot] = open[slot] & (slot_mask[slot] != 8'd0);
    end
  end

  function automatic logic onehot0(input logic [SLOTS-1:0] value);
    onehot0 = (value & (value - SLOTS'(1))) == '0;
  endfunction

  // judge nothing before the first reset
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && rst_n) begin
`ifdef RELEASE_WRONG
      // wrong: a written open chunk is never older than an unwritten one
      for (int slot = 0; slot < SLOTS; slot++) begin
        for (int other = 0; other < SLOTS; other++) begin
          if (other != slot && unwritten[slot] && written[other]) begin
            assert (!older[other][slot]);
          end
        end
      end
`else
      // FIFO bookkeeping
      `CHECK(1, fifo_count <= 3'd4)
      `CHECK(1, 2'(fifo_write_pointer - fifo_read_pointer) == fifo_count[1:0])
      `CHECK(1, 3'(fifo_count) + 3'(port_valid) <= 3'd4)
      `CHECK(1, 3'(fifo_count) + 3'(keep_beat) <= 3'd4 + 3'(pop))
      for (int k = 0; k < 4; k++) begin
        if (valid[k]) begin
          `CHECK(1, first[k] == (word[k] == 3'd0))
          `CHECK(1, word[k] != 3'd7 || last[k])
        end
      end
      if (valid[0]) begin
        `CHECK(1, first[0] == out_last)
        `CHECK(1, first[0] || word[0] == 3'(out_word + 3'd1))
      end
      for (int k = 1; k < 4; k++) begin
        if (valid[k]) begin
          `CHECK(1, first[k] == last[k-1])
          `CHECK(1, first[k] || word[k] == 3'(word[k-1] + 3'd1))
        end
      end
      if (fifo_count != 3'd0) begin
        `CHECK(1, tail_last == fifo_last[tail_index])
        `CHECK(1, tail_word == fifo_word[tail_index][2:0])
      end else begin
        `CHECK(1, tail_last == out_last)
        `CHECK(1, tail_last || tail_word == out_word)
      end
      if (in_packet) begin
        `CHECK(1, end_index[2:0] == 3'd7)
      end
      if (!in_packet || drop_packet || past_end) begin
        `CHECK(1, tail_last)
      end else begin
        `CHECK(1, tail_last == (beat_index[2:0] == 3'd0))
        `CHECK(1, tail_last || beat_index[2:0] == 3'(tail_word + 3'd1))
        `CHECK(1, beat_index <= end_index)
      end

      // header queue against the first beats in the FIFO
      `CHECK(1, queue_count <= 3'd4)
      `CHECK(1, queue_empty == (queue_count == 3'd0))
      `CHECK(1, 2'(queue_write_pointer - queue_read_pointer) == queue_count[1:0])
      `CHECK(1, queue_count >= 3'(queue_pop_q))
      `CHECK(1, firsts == undecided + 3'(pending))
      `CHECK(1, !compared || undecided != 3'd0)
      `CHECK(1, !(compared && queue_pop_q))
      `CHECK(1, alloc_onehot == (alloc_valid ? SLOTS'(1) << alloc_slot : '0))

      // chunk LBAs held
      if (!queue_empty) begin
        `CHECK(2, head_lba == queue_lba[queue_read_pointer])
        `CHECK(2, head_lba[CHUNK_LBA_W-1:5] == '0)
      end
      if (port_valid) begin
        `CHECK(2, port_lba[LBA_W-1:8] == '0)
      end
      if (in_packet) begin
        `CHECK(2, packet_lba[CHUNK_LBA_W-1:5] == '0)
      end
      for (int k = 0; k < 4; k++) begin
        if (3'(k) < queue_count) begin
          `CHECK(2, queue_lba[2'(queue_read_pointer + 2'(k))][CHUNK_LBA_W-1:5] == '0)
        end
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot_state[slot] != 2'd0 && !record_load[slot]) begin
          `CHECK(2, slot_lba[slot][CHUNK_LBA_W-1:5] == '0)
        end
      end
      // LBA compare against the queue head
      if (compared) begin
        `CHECK(3, record_load == '0)
        for (int slot = 0; slot < SLOTS; slot++) begin
          `CHECK(3, match_all[slot] == (slot_lba[slot] == head_lba))
        end
      end
      // one matchable chunk per LBA
      `CHECK(4, onehot0(record_load))
      for (int slot = 0; slot < SLOTS; slot++) begin
        for (int other = 0; other < SLOTS; other++) begin
          if (other != slot && matchable[slot] && matchable[other] && !record_load[slot] && !record_load[other]) begin
            `CHECK(4, slot_lba[slot] != slot_lba[other])
          end
          if (other != slot && record_load[other] && matchable[slot] && !record_load[slot]) begin
            `CHECK(4, slot_lba[slot] != head_lba)
          end
        end
      end

      // sectors in flight
      `CHECK(5, onehot0(next_here))
      `CHECK(5, onehot0(active_here))
      `CHECK(5, onehot0(finishing))
      `CHECK(5, next_valid == (next_here != '0))
      if (next_valid) begin
        `CHECK(5, next_here == SLOTS'(1) << next_slot)
      end
      if (!popped) begin
        `CHECK(5, !write_valid && active_here == '0)
      end
      if (!first_popped) begin
        `CHECK(5, (active_here != '0) == (!out_last || write_valid || (accepted && accepted_last)))
        if (active_here != '0) begin
          `CHECK(5, active_here == SLOTS'(1) << write_slot)
        end
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (next_here[slot] || active_here[slot] || finishing[slot]) begin
          `CHECK(5, slot_state[slot] == OPEN || slot_state[slot] == CLOSING)
        end
      end


      // the release term of the checked slot never fires while closing
      `CHECK(6, !(slot_state[CHECKED] == CLOSING && !busy[CHECKED] && mask_empty[CHECKED]))

      // closing and closed chunks hold a sector
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot_state[slot] == CLOSING || slot_state[slot] == CLOSED) begin
          `CHECK(6, slot_mask[slot] != 8'd0)
        end
      end

      // open order
      for (int slot = 0; slot < SLOTS; slot++) begin
        for (int other = 0; other < SLOTS; other++) begin
          if (other != slot && unwritten[slot] && written[other]) begin
            `CHECK(6, older[other][slot])
          end
        end
      end

      // A sector that hit an unwritten chunk behind a sector of a younger chunk leaves that sector too short to
      // write one.
      for (int slot = 0; slot < SLOTS; slot++) begin
        for (int other = 0; other < SLOTS; other++) begin
          if (other != slot && next_here[slot] && unwritten[slot] && open[other] && older[slot][other]) begin
            if (accepted && accepted_slot == SLOT_W'(other)) begin
              `CHECK(6, accepted_word[2:0] != 3'd7)
            end
            if (write_slot == SLOT_W'(other)) begin
              `CHECK(6, !(write_valid && write_word[2:0] == 3'd7))
              for (int k = 0; k < 4; k++) begin
                if (ahead[k]) begin
                  `CHECK(6, word[k] != 3'd7)
                end
              end
            end
          end
        end
      end
`endif
    end
  end

endmodule

bind kudu_ingress ingress_release_check u_release_check (
  .clk                (clk),
  .rst_n              (rst_n),
  .in_packet          (in_packet),
  .drop_packet        (drop_packet),
  .past_end           (past_end),
  .beat_index         (beat_index),
  .end_index          (end_index),
  .port_valid         (port_valid),
  .ready_q            (ready_q),
  .keep_beat          (keep_beat),
  .input_word         (fifo_input.word),
  .input_last         (fifo_input.last),
  .fifo_word          ({g_fifo[3].entry_q.word, g_fifo[2].entry_q.word, g_fifo[1].entry_q.word, g_fifo[0].entry_q.word}),
  .fifo_first         ({g_fifo[3].entry_q.first, g_fifo[2].entry_q.first, g_fifo[1].entry_q.first, g_fifo[0].entry_q.first}),
  .fifo_last          ({g_fifo[3].entry_q.last, g_fifo[2].entry_q.last, g_fifo[1].entry_q.last, g_fifo[0].entry_q.last}),
  .fifo_read_pointer  (fifo_read_pointer),
  .fifo_write_pointer (fifo_write_pointer),
  .fifo_count         (fifo_count),
  .pop                (pop),
  .head_word          (fifo_head.word),
  .head_last          (fifo_head.last),
  .write_valid        (write_valid),
  .write_slot         (write_slot),
  .write_word         (write_word),
  .write_last         (write_last),
  .accepted           (accepted),
  .accepted_slot      (accepted_slot),
  .accepted_word      (accepted_word),
  .first_popped       (first_popped),
  .accepted_last      (accepted_last),
  .next_slot          (next_slot),
  .queue_count        (u_slots.queue_count),
  .queue_empty        (u_slots.queue_empty),
  .queue_pop_q        (u_slots.queue_pop_q),
  .compared           (u_slots.compared),
  .next_valid         (next_valid),
  .alloc_valid        (u_slots.alloc_valid),
  .alloc_slot         (u_slots.alloc_slot),
  .alloc_onehot       (u_slots.alloc_onehot),
  .slot_state         (u_slots.slot_state),
  .slot_mask          (u_slots.slot_mask),
  .mask_empty         (u_slots.mask_empty),
  .busy               (u_slots.busy),
  .next_here          (u_slots.next_here),
  .active_here        (u_slots.active_here),
  .finishing          (u_slots.finishing),
  .older              (u_slots.older),
  .port_lba           (port_header.lba),
  .packet_lba         (packet_lba),
  .queue_lba          ({u_slots.g_queue[3].entry_q.lba, u_slots.g_queue[2].entry_q.lba, u_slots.g_queue[1].entry_q.lba, u_slots.g_queue[0].entry_q.lba}),
  .queue_read_pointer (u_slots.queue_read_pointer),
  .queue_write_pointer (u_slots.queue_write_pointer),
  .head_lba           (u_slots.queue_head.lba),
  .slot_lba           (u_slots.slot_lba),
  .match_all          (u_slots.match_part[0] & u_slots.match_part[1] & u_slots.match_part[2]),
  .matchable          (u_slots.matchable),
  .record_load        ({u_slots.g_slot[15].record_load, u_slots.g_slot[14].record_load, u_slots.g_slot[13].record_load, u_slots.g_slot[12].record_load, u_slots.g_slot[11].record_load, u_slots.g_slot[10].record_load, u_slots.g_slot[9].record_load, u_slots.g_slot[8].record_load, u_slots.g_slot[7].record_load, u_slots.g_slot[6].record_load, u_slots.g_slot[5].record_load, u_slots.g_slot[4].record_load, u_slots.g_slot[3].record_load, u_slots.g_slot[2].record_load, u_slots.g_slot[1].record_load, u_slots.g_slot[0].record_load})
);
