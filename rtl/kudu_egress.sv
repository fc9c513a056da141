// Egress scheduling and output stream

module kudu_egress
  import kudu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                job_valid,
  input  logic [SLOT_W-1:0]   job_slot,
  input  chunk_header_t       job_header,
  output logic                job_ready,

  output logic                read_valid,
  output logic [SLOT_W-1:0]   read_slot,
  output logic [WORD_W-1:0]   read_word,
  input  logic                read_ready,
  input  logic [DATA_W-1:0]   read_data,
  input  logic                read_data_valid,

  output logic [DATA_W-1:0]   egress_tdata,
  output logic [63:0]         egress_tuser,
  output logic                egress_tlast,
  output logic                egress_tvalid,
  input  logic                egress_tready,

  output logic                sent_valid,
  output logic [SLOT_W-1:0]   sent_slot,

  output logic [7:0]          latency_buffer_cycles,
  output logic [1:0]          latency_buffer_bank
);

  // The output register counts as one of the eight FIFO words.
  localparam int FIFO_WORDS = 8;
  localparam int STORE_WORDS = FIFO_WORDS - 1;

  logic running_q;

  always_ff @(posedge clk) begin
    running_q <= rst_n;
  end

  // job intake

  logic              pending_valid_q;
  logic [SLOT_W-1:0] pending_slot_q;
  chunk_header_t     pending_header_q;
  logic              job_accept;
  logic              pending_take;

  assign job_ready = running_q && !pending_valid_q;
  assign job_accept = job_valid && job_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid_q <= 1'b0;
    end else if (job_accept) begin
      pending_valid_q <= 1'b1;
    end else if (pending_take) begin
      pending_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (job_accept) begin
      pending_slot_q <= job_slot;
      pending_header_q <= job_header;
    end
  end

  // read requests

  logic              chunk_active_q;
  logic [SLOT_W-1:0] chunk_slot_q;
  logic [7:0]        chunk_remaining_q;
  logic [2:0]        chunk_beat_q;
  logic              chunk_first_q;
  logic [2:0]        chunk_sector;
  logic              word_last;
  logic              issue;
  logic [3:0]        used_q;
  logic [1:0]        request_count_q;
  logic [1:0][11:0]  request_q;
  logic              request_accept;
  logic              depart;

  // find the lowest sector still to send
  always_comb begin
    chunk_sector = '0;
    for (int s = 7; s >= 0; s--) begin
      if (chunk_remaining_q[s]) begin
        chunk_sector = 3'(s);
      end
    end
  end

  assign word_last = chunk_beat_q == 3'd7 && (chunk_remaining_q & (chunk_remaining_q - 8'd1)) == '0;
  assign request_accept = request_count_q != '0 && read_ready;

  // Issue only while a FIFO word is free for every read still in flight. The request queue has two places so that
  // read_ready reaches nothing but the queue itself.
  assign issue = chunk_active_q && used_q < 4'(FIFO_WORDS) && request_count_q != 2'd2;
  assign pending_take = pending_valid_q && (!chunk_active_q || (issue && word_last));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_active_q <= 1'b0;
    end else if (pending_take) begin
      chunk_active_q <= 1'b1;
    end else if (issue && word_last) begin
      chunk_active_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pending_take) begin
      chunk_slot_q <= pending_slot_q;
      chunk_remaining_q <= pending_header_q.kind == CHUNK_PARTIAL ? pending_header_q.mask : 8'hFF;
      chunk_beat_q <= '0;
      chunk_first_q <= 1'b1;
    end else if (issue) begin
      chunk_beat_q <= chunk_beat_q + 3'd1;
      chunk_first_q <= 1'b0;
      if (chunk_beat_q == 3'd7) begin
        chunk_remaining_q <= chunk_remaining_q & (chunk_remaining_q - 8'd1);
      end
    end
  end

  // request queue, entry 0 on the port
  logic [11:0] request_new;

  assign request_new = {chunk_first_q, word_last, chunk_slot_q, chunk_sector, chunk_beat_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_count_q <= '0;
      request_q <= '0;
    end else begin
      request_count_q <= request_count_q + 2'(issue) - 2'(request_accept);
      if (request_count_q == 2'd0 || (request_count_q == 2'd1 && request_accept)) begin
        request_q[0] <= request_new;
      end else if (request_accept) begin
        request_q[0] <= request_q[1];
      end
      if (issue) begin
        request_q[1] <= request_new;
      end
    end
  end

  assign read_valid = request_count_q != '0;
  assign read_slot = request_q[0][9:6];
  assign read_word = request_q[0][5:0];

  // count words requested and not yet sent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used_q <= '0;
    end else begin
      used_q <= used_q + 4'(issue) - 4'(depart);
    end
  end

  // chunk headers

  // A header joins when its chunk is taken for reading. Eight words in flight span at most two chunks, since a chunk
  // has eight words or more.
  logic [1:0][SLOT_W-1:0] header_slot_q;
  chunk_header_t [1:0]    header_q;
  logic                   header_write_q;
  logic                   header_read_q;
  logic                   header_push;
  logic                   header_pop;

  assign header_push = pending_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_write_q <= 1'b0;
      header_read_q <= 1'b0;
    end else begin
      header_write_q <= header_write_q ^ header_push;
      header_read_q <= header_read_q ^ header_pop;
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_header
    logic              header_clk;
    logic [SLOT_W-1:0] slot_q;
    chunk_header_t     user_q;

    kudu_clock_gate u_gate (
      .clk         (clk),
      .enable      (header_push && header_write_q == 1'(h)),
      .test_enable (scan_en),
      .gated_clk   (header_clk)
    );

    always_ff @(posedge header_clk) begin
      slot_q <= pending_slot_q;
      user_q <= pending_header_q;
    end

    assign header_slot_q[h] = slot_q;
    assign header_q[h] = user_q;
  end

  // read data

  // mark each accepted read with its place in the chunk
  logic [FIFO_WORDS-1:0][1:0] mark_q;
  logic [2:0]                 mark_write_q;
  logic [2:0]                 mark_read_q;
  logic                       flight_valid_q;
  logic [DATA_W-1:0]          flight_data_q;
  logic                       flight_first_q;
  logic                       flight_last_q;
  logic                       flight_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_write_q <= '0;
      mark_read_q <= '0;
    end else begin
      mark_write_q <= mark_write_q + 3'(request_accept);
      mark_read_q <= mark_read_q + 3'(read_data_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (request_accept) begin
      mark_q[mark_write_q] <= request_q[0][11:10];
    end
  end

  // flight register
  kudu_clock_gate u_flight_gate (
    .clk         (clk),
    .enable      (read_data_valid),
    .test_enable (scan_en),
    .gated_clk   (flight_clk)
  );

  always_ff @(posedge flight_clk) begin
    flight_data_q <= read_data;
    flight_first_q <= mark_q[mark_read_q][1];
    flight_last_q <= mark_q[mark_read_q][0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid_q <= 1'b0;
    end else begin
      flight_valid_q <= read_data_valid;
    end
  end

  // output FIFO

  logic                                    output_valid_q;
  logic                                    output_free;
  logic                                    take_store;
  logic                                    take_flight;
  logic                                    store_flight;
  logic [2:0]                              store_count_q;
  logic [2:0]                              store_write_q;
  logic [2:0]                              store_read_q;
  logic [STORE_WORDS-1:0][DATA_W+1:0]      store_q;
  logic [DATA_W+1:0]                       next_word;

  assign output_free = !output_valid_q || egress_tready;
  assign depart = output_valid_q && egress_tready;
  assign take_store = output_free && store_count_q != '0;
  assign take_flight = output_free && store_count_q == '0 && flight_valid_q;
  assign store_flight = flight_valid_q && !take_flight;

  for (genvar w = 0; w < STORE_WORDS; w++) begin : g_store
    logic              store_clk;
    logic [DATA_W+1:0] word_q;

    kudu_clock_gate u_gate (
      .clk         (clk),
      .enable      (store_flight && store_write_q == 3'(w)),
      .test_enable (scan_en),
      .gated_clk   (store_clk)
    );

    always_ff @(posedge store_clk) begin
      word_q <= {flight_first_q, flight_last_q, flight_data_q};
    end

    assign store_q[w] = word_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_count_q <= '0;
      store_write_q <= '0;
      store_read_q <= '0;
    end else begin
      if (store_flight) begin
        store_write_q <= store_write_q == 3'(STORE_WORDS - 1) ? 3'd0 : store_write_q + 3'd1;
      end
      if (take_store) begin
        store_read_q <= store_read_q == 3'(STORE_WORDS - 1) ? 3'd0 : store_read_q + 3'd1;
      end
      store_count_q <= store_count_q + 3'(store_flight) - 3'(take_store);
    end
  end

  logic [DATA_W+1:0] stored_word;

  always_comb begin
    stored_word = store_q[0];
    for (int w = 1; w < STORE_WORDS; w++) begin
      if (store_read_q == 3'(w)) begin
        stored_word = store_q[w];
      end
    end
  end

  // Select by the store alone, which keeps egress_tready off the data path.
  assign next_word = store_count_q != '0 ? stored_word : {flight_first_q, flight_last_q, flight_data_q};
  assign header_pop = (take_store || take_flight) && next_word[DATA_W];

  // output register, also the port register
  logic              output_clk;
  logic [DATA_W-1:0] output_data_q;
  logic [63:0]       output_user_q;
  logic              output_last_q;
  logic [SLOT_W-1:0] output_slot_q;
  logic              output_first_q;

  // The whole output register sits behind one clock gate so that egress_tready drives a single enable.
  kudu_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (take_store || take_flight || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_data_q <= next_word[DATA_W-1:0];
  end

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      output_user_q <= '0;
      output_last_q <= 1'b0;
      output_first_q <= 1'b0;
      output_slot_q <= '0;
    end else begin
      output_user_q <= header_q[header_read_q];
      output_last_q <= next_word[DATA_W];
      output_first_q <= next_word[DATA_W+1];
      output_slot_q <= header_slot_q[header_read_q];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid_q <= 1'b0;
    end else if (take_store || take_flight) begin
      output_valid_q <= 1'b1;
    end else if (egress_tready) begin
      output_valid_q <= 1'b0;
    end
  end

  assign egress_tdata = output_data_q;
  assign egress_tuser = output_user_q;
  assign egress_tlast = output_last_q;
  assign egress_tvalid = output_valid_q;

  // report the chunk once its last word has left
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_valid <= 1'b0;
      sent_slot <= '0;
    end else begin
      sent_valid <= depart && output_last_q;
      sent_slot <= output_slot_q;
    end
  end

  // buffer latency

  // Count from the cycle the first request is on read_valid to the cycle its word is on egress_tvalid.
  logic       measure_q;
  logic [7:0] measure_count_q;
  logic [1:0] measure_bank_q;
  logic       first_out;

  assign first_out = measure_q && output_valid_q && output_first_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      measure_q <= 1'b0;
      measure_count_q <= '0;
      measure_bank_q <= '0;
      latency_buffer_cycles <= '0;
      latency_buffer_bank <= '0;
    end else begin
      if (issue && chunk_first_q) begin
        measure_q <= 1'b1;
        measure_count_q <= '0;
        measure_bank_q <= chunk_slot_q[3:2];
      end else if (first_out) begin
        measure_q <= 1'b0;
      end else if (measure_q && measure_count_q != 8'hFF) begin
        measure_count_q <= measure_count_q + 8'd1;
      end
      if (first_out) begin
        latency_buffer_cycles <= measure_count_q;
        latency_buffer_bank <= measure_bank_q;
      end
    end
  end

  // Credits keep the read pipeline from overrunning the FIFO.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(store_flight && !take_store && store_count_q == 3'(STORE_WORDS)));
    end
  end

endmodule
