// Ingress and sector combining

module kudu_ingress
  import kudu_pkg::*;
#(
  parameter int NUM_LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // sector stream
  input  logic [DATA_W-1:0]       ingress_tdata,
  input  logic [63:0]             ingress_tuser,
  input  logic                    ingress_tlast,
  input  logic                    ingress_tvalid,
  output logic                    ingress_tready,

  // configuration
  input  logic                    cfg_valid,
  input  logic [31:0]             cfg_combine_timeout,

  // buffer write
  output logic                    write_valid,
  output logic [SLOT_W-1:0]       write_slot,
  output logic [WORD_W-1:0]       write_word,
  output logic [DATA_W-1:0]       write_data,
  input  logic                    write_ready,

  // chunk close
  output logic                    close_valid,
  output logic [SLOT_W-1:0]       close_slot,
  output logic [CHUNK_LBA_W-1:0]  close_lba,
  output logic [7:0]              close_stream,
  output logic [7:0]              close_mask,
  input  logic                    close_ready,

  // slot release
  input  logic                    free_valid,
  input  logic [SLOT_W-1:0]       free_slot,

  output logic                    event_protocol_error
);

  localparam int FIFO_DEPTH = 4;

  typedef struct packed {
    logic [DATA_W-1:0] data;
    logic [WORD_W-1:0] word;
    logic              first;
    logic              last;
  } beat_t;

  // port register
  logic              ready_q;
  logic              port_clk;
  logic              port_valid;
  logic [DATA_W-1:0] port_data;
  sector_header_t    port_header;
  logic              port_last;

  assign ingress_tready = ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= ingress_tvalid & ready_q;
    end
  end

  kudu_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (ready_q),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= ingress_tdata;
    port_header <= ingress_tuser;
    port_last <= ingress_tlast;
  end

  // packet framing
  logic       in_packet;
  logic       drop_packet;
  logic       past_end;
  logic [5:0] beat_index;
  logic [5:0] end_index;
  logic [2:0] start_sector;

  logic       first_beat;
  logic [8:0] header_span;
  logic       header_bad;
  logic [5:0] beat_now;
  logic [5:0] end_now;
  logic [2:0] sector_base;
  logic       at_end;
  logic       drop_now;
  logic       keep_beat;
  logic       sector_start;
  logic [2:0] sector_now;
  logic       header_push;
  logic [7:0] header_range;
  logic [CHUNK_LBA_W-1:0] packet_lba;
  logic [7:0] packet_stream;
  logic [CHUNK_LBA_W-1:0] header_lba;
  logic [7:0] header_stream;
  beat_t      fifo_input;

  assign first_beat = ~in_packet;
  assign header_span = 9'(port_header.lba[2:0]) + 9'(port_header.length);
  assign header_bad = (port_header.length == 8'd0) | (header_span > 9'd8);
  assign beat_now = first_beat ? 6'd0 : beat_index;
  assign end_now = first_beat ? {port_header.length[2:0] - 3'd1, 3'b111} : end_index;
  assign sector_base = first_beat ? port_header.lba[2:0] : start_sector;
  assign at_end = beat_now == end_now;
  assign drop_now = first_beat ? header_bad : drop_packet;
  assign keep_beat = port_valid & ~drop_now & ~past_end;

  // Each sector is placed on its own, so that a packet whose sectors complete a chunk sends the rest
  // of its sectors to a new chunk.
  assign sector_start = keep_beat & (beat_now[2:0] == 3'd0);
  assign sector_now = sector_base + beat_now[5:3];
  assign header_push = sector_start;
  assign header_range = 8'h01 << sector_now;
  assign header_lba = first_beat ? port_header.lba[LBA_W-1:3] : packet_lba;
  assign header_stream = first_beat ? port_header.stream : packet_stream;

  // keep the header of the first beat for the later sectors
  always_ff @(posedge clk) begin
    if (port_valid && first_beat) begin
      packet_lba <= port_header.lba[LBA_W-1:3];
      packet_stream <= port_header.stream;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      past_end <= 1'b0;
    end else if (port_valid) begin
      in_packet <= ~port_last;
      past_end <= ~port_last & (past_end | (keep_beat & at_end));
    end
  end

  always_ff @(posedge clk) begin
    if (port_valid) begin
      drop_packet <= drop_now;
      beat_index <= beat_now + 6'd1;
      end_index <= end_now;
      start_sector <= sector_base;
    end
  end

  // flag early and late tlast
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_protocol_error <= 1'b0;
    end else begin
      event_protocol_error <= port_valid & ((first_beat & header_bad) | (keep_beat & (port_last ^ at_end)));
    end
  end

  // build the beat for the FIFO
  assign fifo_input.data = port_data;
  assign fifo_input.word = {sector_now, beat_now[2:0]};
  assign fifo_input.first = beat_now[2:0] == 3'd0;
  assign fifo_input.last = port_last | (beat_now[2:0] == 3'd7);

  // beat FIFO
  beat_t      fifo_value [FIFO_DEPTH];
  beat_t      fifo_head;
  logic [1:0] fifo_write_pointer;
  logic [1:0] fifo_read_pointer;
  logic [2:0] fifo_count;
  logic       pop;

  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_fifo
    logic  entry_clk;
    beat_t entry_q;

    kudu_clock_gate u_gate (
      .clk         (clk),
      .enable      (keep_beat && fifo_write_pointer == 2'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= fifo_input;
    end

    assign fifo_value[entry] = entry_q;
  end

  assign fifo_head = fifo_value[fifo_read_pointer];

  // The pop waits on write_ready, which comes late from the buffer arbiter, so both outcomes are prepared.
  logic [2:0] fifo_count_kept;
  logic [3:0] fifo_room_needed;

  assign fifo_count_kept = fifo_count + 3'(keep_beat);
  assign fifo_room_needed = 4'(fifo_count_kept) + 4'(ready_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write_pointer <= '0;
      fifo_read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      fifo_write_pointer <= fifo_write_pointer + 2'(keep_beat);
      fifo_read_pointer <= fifo_read_pointer + 2'(pop);
      fifo_count <= pop ? fifo_count_kept - 3'd1 : fifo_count_kept;
    end
  end

  // keep room for the beat in the port register and one more
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else if (pop) begin
      ready_q <= cfg_valid & (fifo_room_needed <= 4'(FIFO_DEPTH));
    end else begin
      ready_q <= cfg_valid & (fifo_room_needed <= 4'(FIFO_DEPTH - 1));
    end
  end

  // slot lookup and close
  logic              next_valid;
  logic [SLOT_W-1:0] next_slot;
  logic              write_last;
  logic              first_popped;
  logic              accepted;
  logic [SLOT_W-1:0] accepted_slot;
  logic [WORD_W-1:0] accepted_word;
  logic              accepted_last;

  // report pops and accepted writes a cycle late
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_popped <= 1'b0;
      accepted <= 1'b0;
    end else begin
      first_popped <= pop & fifo_head.first;
      accepted <= write_valid & write_ready;
    end
  end

  always_ff @(posedge clk) begin
    accepted_slot <= write_slot;
    accepted_word <= write_word;
    accepted_last <= write_last;
  end

  kudu_ingress_slots #(
    .NUM_LANES (NUM_LANES)
  ) u_slots (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .cfg_combine_timeout (cfg_combine_timeout),
    .header_push         (header_push),
    .header_lba          (header_lba),
    .header_stream       (header_stream),
    .header_range        (header_range),
    .next_valid          (next_valid),
    .next_slot           (next_slot),
    .first_popped        (first_popped),
    .accepted            (accepted),
    .accepted_slot       (accepted_slot),
    .accepted_word       (accepted_word),
    .accepted_last       (accepted_last),
    .close_valid         (close_valid),
    .close_slot          (close_slot),
    .close_lba           (close_lba),
    .close_stream        (close_stream),
    .close_mask          (close_mask),
    .close_ready         (close_ready),
    .free_valid          (free_valid),
    .free_slot           (free_slot)
  );

  // write request, held until the buffer takes it
  logic write_clk;

  // The decision for a packet is taken by its first beat and cleared a cycle later, so a second first beat
  // right behind it must not see it.
  assign pop = (fifo_count != 3'd0) & (~fifo_head.first | (next_valid & ~first_popped)) & (~write_valid | write_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else if (pop) begin
      write_valid <= 1'b1;
    end else if (write_ready) begin
      write_valid <= 1'b0;
    end
  end

  kudu_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (fifo_head.first) begin
      write_slot <= next_slot;
    end
    write_word <= fifo_head.word;
    write_data <= fifo_head.data;
    write_last <= fifo_head.last;
  end

endmodule
