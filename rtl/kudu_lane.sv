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

  logic                          idle_q;
  logic [SLOT_W-1:0]             slot_q;
  logic [WORD_W:0]               request_count_q;
  logic                          read_valid_q;
  logic [WORD_W-1:0]             read_word_q;
  logic [2:0]                    reserved_q;
  logic [1:0]                    filled_q;
  logic [1:0]                    write_index_q;
  logic [1:0]                    head_index_q;
  logic [1:0]                    quarter_q;
  logic [WORD_W-1:0]             digest_word_q;
  logic                          digest_valid_q;
  logic                          digest_last_q;
  logic                          probe_valid_q;
  logic [DATA_W-1:0]             word_q [ENTRIES];
  logic [QUARTER_W-1:0]          quarter_data_q;
  logic [63:0]                   crc64_q;
  logic [31:0]                   crc32_q;

  logic start_fire;
  logic probe_fire;
  logic head_present;
  logic head_done;
  logic raise;

  assign start_fire = start_valid && idle_q;
  assign probe_fire = probe_valid_q && probe_ready;

  // dispatch and slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_q <= 1'b1;
      slot_q <= '0;
    end else if (start_fire) begin
      idle_q <= 1'b0;
      slot_q <= start_slot;
    end else if (probe_fire) begin
      idle_q <= 1'b1;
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
    .enable      (!idle_q),
    .test_enable (scan_en),
    .gated_clk   (quarter_clk)
  );

  always_ff @(posedge quarter_clk) begin
    quarter_data_q <= word_q[head_index_q][quarter_q*QUARTER_W +: QUARTER_W];
  end

  // fold 16 bytes into both CRCs
  logic [63:0] crc64_next;
  logic [31:0] crc32_next;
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

  assign crc_enable = !rst_n || start_fire || digest_valid_q;

  kudu_clock_gate u_crc_gate (
    .clk         (clk),
    .enable      (crc_enable),
    .test_enable (scan_en),
    .gated_clk   (crc_clk)
  );

  always_ff @(posedge crc_clk) begin
    if (!rst_n || start_fire) begin
      crc64_q <= '0;
      crc32_q <= '0;
    end else begin
      crc64_q <= crc64_next;
      crc32_q <= crc32_next;
    end
  end

  // probe
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_valid_q <= 1'b0;
    end else if (digest_last_q) begin
      probe_valid_q <= 1'b1;
    end else if (probe_ready) begin
      probe_valid_q <= 1'b0;
    end
  end

  assign start_ready = idle_q;
  assign read_valid = read_valid_q;
  assign read_slot = slot_q;
  assign read_word = read_word_q;
  assign probe_valid = probe_valid_q;
  assign probe_fingerprint = {crc64_q, crc32_q};
  assign probe_slot = slot_q;

endmodule
