// Fingerprint lane

module kudu_lane
  import kudu_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // dispatch
  input  logic               start_valid,
  input  logic [SLOT_W-1:0]  start_slot,
  output logic               start_ready,

  // buffer read port
  output logic               read_valid,
  output logic [SLOT_W-1:0]  read_slot,
  output logic [WORD_W-1:0]  read_word,
  input  logic               read_ready,
  input  logic [DATA_W-1:0]  read_data,
  input  logic               read_data_valid,

  // probe
  output logic               probe_valid,
  output logic [FP_W-1:0]    probe_fingerprint,
  output logic [SLOT_W-1:0]  probe_slot,
  input  logic               probe_ready
);

  localparam int ENTRIES = 3;
  localparam int QUARTER_W = DATA_W / 4;

  localparam logic [63:0] CRC64_POLY = 64'hC96C5795D7870F42;
  localparam logic [31:0] CRC32_POLY = 32'h82F63B78;

  logic [SLOT_W-1:0]             slot_q;
  logic [WORD_W:0]               request_count_q;
  logic                          read_valid_q;
  logic [WORD_W-1:0]             read_word_q;
  logic [1:0]                    open_chunks_q;
  logic [2:0]                    reserved_q;
  logic [1:0]                    filled_q;
  logic [1:0]                    write_index_q;
  logic [1:0]                    head_index_q;
  logic [1:0]                    quarter_q;
  logic [WORD_W-1:0]             digest_word_q;
  logic [SLOT_W-1:0]             digest_slot_q;
  logic                          digest_valid_q;
  logic                          digest_last_q;
  logic                          crc_held_q;
  logic                          probe_valid_q;
  logic [FP_W-1:0]               probe_fingerprint_q;
  logic [SLOT_W-1:0]             probe_slot_q;
  logic [DATA_W-1:0]             word_q [ENTRIES];
  logic [QUARTER_W-1:0]          quarter_data_q;
  logic [63:0]                   crc64_q;
  logic [31:0]                   crc32_q;

  logic start_fire;
  logic reads_done;
  logic head_present;
  logic head_done;
  logic raise;
  logic finish;
  logic probe_direct;
  logic probe_transfer;
  logic probe_load;

  // Take a new chunk once the last request of the current one has gone.
  // A chunk still being digested needs the probe register free when it
  // ends, and an idle lane needs one of the probe and CRC registers free,
  // so the digest never has to wait for the table.
  assign reads_done = request_count_q[WORD_W] && !read_valid_q;
  assign start_ready = reads_done && !(probe_valid_q && crc_held_q)
                    && !(open_chunks_q != 2'd0 && (probe_valid_q || crc_held_q));
  assign start_fire = start_valid && start_ready;

  // dispatch slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_q <= '0;
    end else if (start_fire) begin
      slot_q <= start_slot;
    end
  end

  // Count the head entry as free while it is being digested. Its last
  // quarter leaves within 4 cycles, and data for a request raised now
  // arrives no sooner than 5 cycles later.
  assign head_present = filled_q != 2'd0;
  assign head_done = head_present && quarter_q == 2'd3;
  assign raise = !request_count_q[WORD_W] && (reserved_q - {2'b00, head_present}) < 3'd3 && (!read_valid_q || read_ready);

  // read requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_count_q <= 7'd64;
      read_valid_q <= 1'b0;
      read_word_q <= '0;
    end else begin
      if (start_fire) begin
        request_count_q <= '0;
      end else if (raise) begin
        request_count_q <= request_count_q + 7'd1;
      end
      if (raise) begin
        read_valid_q <= 1'b1;
        read_word_q <= request_count_q[WORD_W-1:0];
      end else if (read_ready) begin
        read_valid_q <= 1'b0;
      end
    end
  end

  // chunks started and not yet digested
  assign finish = digest_valid_q && digest_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_chunks_q <= '0;
    end else begin
      open_chunks_q <= open_chunks_q + {1'b0, start_fire} - {1'b0, finish};
    end
  end

  // word buffer occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved_q <= '0;
      filled_q <= '0;
      write_index_q <= '0;
      head_index_q <= '0;
      quarter_q <= '0;
      digest_word_q <= '0;
      digest_valid_q <= 1'b0;
      digest_last_q <= 1'b0;
    end else begin
      reserved_q <= reserved_q + {2'b00, raise} - {2'b00, head_done};
      filled_q <= filled_q + {1'b0, read_data_valid} - {1'b0, head_done};
      if (read_data_valid) begin
        write_index_q <= (write_index_q == 2'(ENTRIES - 1)) ? 2'd0 : write_index_q + 2'd1;
      end
      if (head_done) begin
        head_index_q <= (head_index_q == 2'(ENTRIES - 1)) ? 2'd0 : head_index_q + 2'd1;
        digest_word_q <= digest_word_q + 6'd1;
      end
      if (head_present) begin
        quarter_q <= quarter_q + 2'd1;
      end
      digest_valid_q <= head_present;
      digest_last_q <= head_done && digest_word_q == 6'd63;
    end
  end

  // Take the slot for the probe when word 0 reaches the head. By then the
  // previous chunk has left the CRC, and the next start is at least 60
  // words away.
  always_ff @(posedge clk) begin
    if (head_present && digest_word_q == 6'd0) begin
      digest_slot_q <= slot_q;
    end
  end

  // word buffer entries
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic              entry_clk;
    logic              entry_write;
    logic [DATA_W-1:0] entry_q;

    assign entry_write = read_data_valid && write_index_q == 2'(entry);

    kudu_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= read_data;
    end

    assign word_q[entry] = entry_q;
  end

  // select the next 16 bytes
  logic quarter_clk;

  kudu_clock_gate u_quarter_gate (
    .clk         (clk),
    .enable      (head_present),
    .test_enable (scan_en),
    .gated_clk   (quarter_clk)
  );

  // The index never reaches 3, and entry 0 is read there so that the RTL defines every value.
  logic [DATA_W-1:0] head_word;

  always_comb begin
    case (head_index_q)
      2'd1:    head_word = word_q[1];
      2'd2:    head_word = word_q[2];
      default: head_word = word_q[0];
    endcase
  end

  always_ff @(posedge quarter_clk) begin
    quarter_data_q <= head_word[quarter_q*QUARTER_W +: QUARTER_W];
  end

  // fold 16 bytes into both CRCs
  logic [63:0] crc64_next;
  logic [31:0] crc32_next;
  logic        crc_clear;
  logic        crc_enable;
  logic        crc_clk;

  kudu_crc #(
    .WIDTH  (64),
    .POLY   (CRC64_POLY),
    .DATA_W (QUARTER_W)
  ) u_crc64 (
    .state      (crc64_q),
    .data       (quarter_data_q),
    .next_state (crc64_next)
  );

  kudu_crc #(
    .WIDTH  (32),
    .POLY   (CRC32_POLY),
    .DATA_W (QUARTER_W)
  ) u_crc32 (
    .state      (crc32_q),
    .data       (quarter_data_q),
    .next_state (crc32_next)
  );

  // A finished fingerprint goes straight to a free probe register and
  // the CRC starts over at once. If a probe is still waiting, the CRC
  // holds the result and hands it over the cycle after that probe leaves.
  assign probe_direct = finish && !probe_valid_q;
  assign probe_transfer = crc_held_q && !probe_valid_q;
  assign probe_load = probe_direct || probe_transfer;

  assign crc_clear = !rst_n || probe_load;
  assign crc_enable = crc_clear || digest_valid_q;

  kudu_clock_gate u_crc_gate (
    .clk         (clk),
    .enable      (crc_enable),
    .test_enable (scan_en),
    .gated_clk   (crc_clk)
  );

  always_ff @(posedge crc_clk) begin
    if (crc_clear) begin
      crc64_q <= '0;
      crc32_q <= '0;
    end else begin
      crc64_q <= crc64_next;
      crc32_q <= crc32_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_held_q <= 1'b0;
    end else if (finish && probe_valid_q) begin
      crc_held_q <= 1'b1;
    end else if (probe_transfer) begin
      crc_held_q <= 1'b0;
    end
  end

  // probe register
  logic probe_clk;

  kudu_clock_gate u_probe_gate (
    .clk         (clk),
    .enable      (probe_load),
    .test_enable (scan_en),
    .gated_clk   (probe_clk)
  );

  always_ff @(posedge probe_clk) begin
    probe_fingerprint_q <= probe_direct ? {crc64_next, crc32_next} : {crc64_q, crc32_q};
    probe_slot_q <= digest_slot_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_valid_q <= 1'b0;
    end else if (probe_load) begin
      probe_valid_q <= 1'b1;
    end else if (probe_ready) begin
      probe_valid_q <= 1'b0;
    end
  end

  assign read_valid = read_valid_q;
  assign read_slot = slot_q;
  assign read_word = read_word_q;
  assign probe_valid = probe_valid_q;
  assign probe_fingerprint = probe_fingerprint_q;
  assign probe_slot = probe_slot_q;

endmodule
