// Fingerprint table

module kudu_table
  import kudu_pkg::*;
#(
  parameter int NUM_LANES = 4
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // probes from the lanes
  input  logic [NUM_LANES-1:0]              probe_valid,
  input  logic [NUM_LANES-1:0][FP_W-1:0]    probe_fingerprint,
  input  logic [NUM_LANES-1:0][SLOT_W-1:0]  probe_slot,
  output logic [NUM_LANES-1:0]              probe_ready,

  // results to ordering
  output logic                              result_valid,
  output logic [SLOT_W-1:0]                 result_slot,
  output logic                              result_hit,
  output logic [REF_W-1:0]                  result_ref,
  input  logic                              result_ready,

  // fresh references for ordering
  input  logic                              ref_request_valid,
  output logic                              ref_request_ready,
  output logic [REF_W-1:0]                  ref_request_value,

  // probe latency monitor
  output logic [7:0]                        latency_probe_cycles,
  output logic [2:0]                        latency_probe_bank,

  // configuration
  input  logic                              dedup_disable
);

  localparam int BUCKET_W = 8;
  localparam int ENTRY_TAG_W = 32;
  localparam int AGE_W = 4;
  localparam int WAYS = 4;
  localparam int ENTRY_W = 64;
  localparam int ROW_W = WAYS * ENTRY_W;
  localparam int BANK_W = $clog2(TABLE_BANKS);
  localparam int LANE_W = (NUM_LANES > 1) ? $clog2(NUM_LANES) : 1;
  localparam int REF_LSB = ENTRY_TAG_W;
  localparam int AGE_LSB = ENTRY_TAG_W + REF_W;

  // table clear after reset
  logic                 clearing_q;
  logic [BUCKET_W-1:0]  clear_address_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing_q <= 1'b1;
      clear_address_q <= '0;
    end else if (clearing_q) begin
      clear_address_q <= clear_address_q + 8'd1;
      if (clear_address_q == 8'hFF) begin
        clearing_q <= 1'b0;
      end
    end
  end

  // per-bank state at the crossbar
  logic [TABLE_BANKS-1:0]                   bank_busy_q;
  logic [TABLE_BANKS-1:0]                   request_valid_q;
  logic [TABLE_BANKS-1:0][LANE_W-1:0]       granted_lane_q;
  logic [TABLE_BANKS-1:0][7:0]              elapsed_q;
  logic [TABLE_BANKS-1:0]                   taken_q;

  // per-bank results from the banks
  logic [TABLE_BANKS-1:0]                   bank_result_q;
  logic [TABLE_BANKS-1:0]                   bank_hit_q;
  logic [TABLE_BANKS-1:0][REF_W-1:0]        bank_ref_q;
  logic [TABLE_BANKS-1:0][SLOT_W-1:0]       bank_slot_q;

  // result output and allocator
  logic                 result_valid_q;
  logic [SLOT_W-1:0]    result_slot_q;
  logic                 result_hit_q;
  logic [REF_W-1:0]     result_ref_q;
  logic [REF_W-1:0]     ref_count_q;
  logic [REF_W-1:0]     ref_count_plus_q;
  logic [REF_W-1:0]     ref_count_plus2_q;
  logic                 ref_ready_q;

  // decode the bank of each probe
  logic [TABLE_BANKS-1:0][NUM_LANES-1:0] bank_request;
  logic [TABLE_BANKS-1:0][NUM_LANES-1:0] select;
  logic [TABLE_BANKS-1:0]                bank_blocked;
  logic [TABLE_BANKS-1:0]                bank_grant;

  always_comb begin
    for (int t = 0; t < TABLE_BANKS; t++) begin
      for (int l = 0; l < NUM_LANES; l++) begin
        bank_request[t][l] = probe_valid[l] && probe_fingerprint[l][BANK_W-1:0] == BANK_W'(t);
      end
    end
  end

  // Grant the lowest lane. A lane probes at most once per chunk, so a
  // rotating priority would not change the waiting time in practice.
  always_comb begin
    for (int t = 0; t < TABLE_BANKS; t++) begin
      logic claimed;
      claimed = 1'b0;
      for (int l = 0; l < NUM_LANES; l++) begin
        select[t][l] = bank_request[t][l] && !claimed;
        claimed = claimed || bank_request[t][l];
      end
      bank_blocked[t] = bank_busy_q[t] || clearing_q;
      bank_grant[t] = (|bank_request[t]) && !bank_blocked[t];
    end
  end

  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      probe_ready[l] = 1'b0;
      for (int t = 0; t < TABLE_BANKS; t++) begin
        probe_ready[l] = probe_ready[l] || (select[t][l] && !bank_blocked[t]);
      end
    end
  end

  // time each probe from its first cycle at the lane
  logic [NUM_LANES-1:0]      lane_waiting_q;
  logic [NUM_LANES-1:0][7:0] lane_age_q;
  logic [NUM_LANES-1:0][7:0] lane_elapsed;

  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      lane_elapsed[l] = lane_waiting_q[l] ? lane_age_q[l] : 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_waiting_q <= '0;
    end else begin
      lane_waiting_q <= probe_valid & ~probe_ready;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < NUM_LANES; l++) begin
      lane_age_q[l] <= lane_elapsed[l] + {7'd0, lane_elapsed[l] != 8'hFF};
    end
  end

  // Register the fields of every offered probe by lane, and the winning
  // lane by bank. The bank picks its fields one cycle after the grant,
  // from registers, which keeps the wide steering off the grant path.
  logic [NUM_LANES-1:0][BUCKET_W-1:0]     lane_bucket_q;
  logic [NUM_LANES-1:0][ENTRY_TAG_W-1:0]  lane_tag_q;
  logic [NUM_LANES-1:0][SLOT_W-1:0]       lane_slot_q;

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane
    logic                    lane_clk;
    logic [BUCKET_W-1:0]     bucket_q;
    logic [ENTRY_TAG_W-1:0]  tag_q;
    logic [SLOT_W-1:0]       slot_q;

    kudu_clock_gate u_gate (
      .clk         (clk),
      .enable      (probe_valid[l]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      bucket_q <= probe_fingerprint[l][BANK_W +: BUCKET_W];
      tag_q <= probe_fingerprint[l][BANK_W+BUCKET_W +: ENTRY_TAG_W];
      slot_q <= probe_slot[l];
    end

    assign lane_bucket_q[l] = bucket_q;
    assign lane_tag_q[l] = tag_q;
    assign lane_slot_q[l] = slot_q;
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TABLE_BANKS; t++) begin
      granted_lane_q[t] <= '0;
      for (int l = NUM_LANES - 1; l >= 0; l--) begin
        if (bank_request[t][l]) begin
          granted_lane_q[t] <= LANE_W'(l);
        end
      end
    end
  end

  logic [TABLE_BANKS-1:0][BUCKET_W-1:0]     request_bucket;
  logic [TABLE_BANKS-1:0][ENTRY_TAG_W-1:0]  request_tag;
  logic [TABLE_BANKS-1:0][SLOT_W-1:0]       request_slot;
  logic [TABLE_BANKS-1:0][7:0]              request_elapsed;

  always_comb begin
    for (int t = 0; t < TABLE_BANKS; t++) begin
      request_bucket[t] = lane_bucket_q[granted_lane_q[t]];
      request_tag[t] = lane_tag_q[granted_lane_q[t]];
      request_slot[t] = lane_slot_q[granted_lane_q[t]];
      request_elapsed[t] = lane_age_q[granted_lane_q[t]];
    end
  end

  // pick a finished bank for the result output
  logic [TABLE_BANKS-1:0] eligible;
  logic [TABLE_BANKS-1:0] take;
  logic                   output_free;
  logic                   any_take;
  logic                   take_hit;
  logic [REF_W-1:0]       take_ref;
  logic [SLOT_W-1:0]      take_slot;
  logic [7:0]             take_elapsed;
  logic [BANK_W-1:0]      take_bank;

  assign output_free = !result_valid_q || result_ready;

  // Mask a bank's result with its busy flag because the bank clears the
  // flag one cycle after the take.
  always_comb begin
    logic claimed;
    claimed = !output_free;
    for (int t = 0; t < TABLE_BANKS; t++) begin
      eligible[t] = bank_result_q[t] && bank_busy_q[t];
      take[t] = eligible[t] && !claimed;
      claimed = claimed || eligible[t];
    end
  end

  always_comb begin
    take_hit = 1'b0;
    take_ref = '0;
    take_slot = '0;
    take_elapsed = '0;
    take_bank = '0;
    for (int t = 0; t < TABLE_BANKS; t++) begin
      take_hit = take_hit | (take[t] & bank_hit_q[t]);
      take_ref = take_ref | ({REF_W{take[t]}} & bank_ref_q[t]);
      take_slot = take_slot | ({SLOT_W{take[t]}} & bank_slot_q[t]);
      take_elapsed = take_elapsed | ({8{take[t]}} & elapsed_q[t]);
      take_bank = take_bank | ({BANK_W{take[t]}} & BANK_W'(t));
    end
  end

  assign any_take = |take;

  // crossbar request registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_busy_q <= '0;
      request_valid_q <= '0;
      taken_q <= '0;
    end else begin
      bank_busy_q <= (bank_busy_q | bank_grant) & ~take;
      request_valid_q <= bank_grant;
      taken_q <= take;
    end
  end

  // Start the bank count one cycle after the grant from the lane count,
  // which has moved on by one, to keep the count off the grant path. No
  // result can be taken in that cycle, so the reported latency is the same.
  always_ff @(posedge clk) begin
    for (int t = 0; t < TABLE_BANKS; t++) begin
      if (!rst_n) begin
        elapsed_q[t] <= '0;
      end else if (request_valid_q[t]) begin
        elapsed_q[t] <= request_elapsed[t];
      end else if (bank_busy_q[t] && elapsed_q[t] != 8'hFF) begin
        elapsed_q[t] <= elapsed_q[t] + 8'd1;
      end
    end
  end

  // allocate references, the request port before a miss in the same cycle
  logic             ref_fire;
  logic             miss_fire;
  logic [REF_W-1:0] ref_count_plus3;
  logic [REF_W-1:0] ref_count_plus4;

  assign ref_fire = ref_request_valid && ref_ready_q;
  assign miss_fire = any_take && !take_hit;

  // Keep the next two values in registers so that the fire signals only
  // select. The take arrives late from the far banks.
  assign ref_count_plus3 = ref_count_q + REF_W'(3);
  assign ref_count_plus4 = ref_count_q + REF_W'(4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_ready_q <= 1'b0;
      ref_count_q <= '0;
      ref_count_plus_q <= REF_W'(1);
      ref_count_plus2_q <= REF_W'(2);
    end else begin
      ref_ready_q <= 1'b1;
      if (ref_fire && miss_fire) begin
        ref_count_q <= ref_count_plus2_q;
        ref_count_plus_q <= ref_count_plus3;
        ref_count_plus2_q <= ref_count_plus4;
      end else if (ref_fire || miss_fire) begin
        ref_count_q <= ref_count_plus_q;
        ref_count_plus_q <= ref_count_plus2_q;
        ref_count_plus2_q <= ref_count_plus3;
      end
    end
  end

  // result output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid_q <= 1'b0;
    end else if (any_take) begin
      result_valid_q <= 1'b1;
    end else if (result_ready) begin
      result_valid_q <= 1'b0;
    end
  end

  // Report the latency one cycle after result_valid rises, to keep the
  // increment off the take path.
  logic              latency_valid_q;
  logic [7:0]        latency_elapsed_q;
  logic [BANK_W-1:0] latency_bank_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      latency_valid_q <= 1'b0;
      latency_probe_cycles <= '0;
      latency_probe_bank <= '0;
    end else begin
      latency_valid_q <= any_take;
      if (latency_valid_q) begin
        latency_probe_cycles <= latency_elapsed_q + {7'd0, latency_elapsed_q != 8'hFF};
        latency_probe_bank <= latency_bank_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (any_take) begin
      latency_elapsed_q <= take_elapsed;
      latency_bank_q <= take_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (any_take) begin
      result_slot_q <= take_slot;
      result_hit_q <= take_hit;
      if (take_hit) begin
        result_ref_q <= take_ref;
      end else if (ref_fire) begin
        result_ref_q <= ref_count_plus_q;
      end else begin
        result_ref_q <= ref_count_q;
      end
    end
  end

  assign result_valid = result_valid_q;
  assign result_slot = result_slot_q;
  assign result_hit = result_hit_q;
  assign result_ref = result_ref_q;
  assign ref_request_ready = ref_ready_q;
  assign ref_request_value = ref_count_q;

  // banks
  for (genvar t = 0; t < TABLE_BANKS; t++) begin : g_bank
    logic                    macro_enable_q;
    logic                    macro_write_q;
    logic [BUCKET_W-1:0]     macro_address_q;
    logic                    reading_q;
    logic                    capture_q;
    logic                    compare_q;
    logic                    result_q;
    logic                    hit_q;
    logic [REF_W-1:0]        hit_ref_q;
    logic [1:0]              victim_q;
    logic [ENTRY_TAG_W-1:0]  tag_q;
    logic [SLOT_W-1:0]       slot_q;
    logic [ROW_W-1:0]        bucket_q;
    logic [ROW_W-1:0]        read_data;
    logic                    insert;

    assign insert = taken_q[t] && !hit_q;

    // macro control and pipeline flags
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        macro_enable_q <= 1'b0;
        macro_write_q <= 1'b0;
        macro_address_q <= '0;
        reading_q <= 1'b0;
        capture_q <= 1'b0;
        compare_q <= 1'b0;
        result_q <= 1'b0;
      end else begin
        if (clearing_q) begin
          macro_enable_q <= 1'b1;
          macro_write_q <= 1'b1;
          macro_address_q <= clear_address_q;
        end else if (request_valid_q[t]) begin
          macro_enable_q <= 1'b1;
          macro_write_q <= 1'b0;
          macro_address_q <= request_bucket[t];
        end else if (insert) begin
          macro_enable_q <= 1'b1;
          macro_write_q <= 1'b1;
        end else begin
          macro_enable_q <= 1'b0;
          macro_write_q <= 1'b0;
        end
        reading_q <= request_valid_q[t];
        capture_q <= reading_q;
        compare_q <= capture_q;
        if (compare_q) begin
          result_q <= 1'b1;
        end else if (taken_q[t]) begin
          result_q <= 1'b0;
        end
      end
    end

    // probe fields at the bank
    logic probe_clk;

    kudu_clock_gate u_probe_gate (
      .clk         (clk),
      .enable      (request_valid_q[t]),
      .test_enable (scan_en),
      .gated_clk   (probe_clk)
    );

    always_ff @(posedge probe_clk) begin
      tag_q <= request_tag[t];
      slot_q <= request_slot[t];
    end

    // macros, ways 0 and 1 in half 0, ways 2 and 3 in half 1
    for (genvar h = 0; h < 2; h++) begin : g_half
      kudu_sram_256x128 u_sram (
        .clk        (clk),
        .enable     (macro_enable_q),
        .write      (macro_write_q),
        .address    (macro_address_q),
        .write_data (bucket_q[128*h +: 128]),
        .read_data  (read_data[128*h +: 128])
      );
    end

    // split the bucket into ways
    logic [WAYS-1:0][ENTRY_TAG_W-1:0] way_tag;
    logic [WAYS-1:0][REF_W-1:0]       way_ref;
    logic [WAYS-1:0][AGE_W-1:0]       way_age;
    logic [WAYS-1:0]                  way_valid;
    logic [WAYS-1:0]                  way_match;

    always_comb begin
      for (int w = 0; w < WAYS; w++) begin
        way_tag[w] = bucket_q[ENTRY_W*w +: ENTRY_TAG_W];
        way_ref[w] = bucket_q[ENTRY_W*w + REF_LSB +: REF_W];
        way_age[w] = bucket_q[ENTRY_W*w + AGE_LSB +: AGE_W];
        way_valid[w] = way_age[w] != '0;
        way_match[w] = way_valid[w] && way_tag[w] == tag_q;
      end
    end

    // find the hit, lowest way first
    logic             found;
    logic             hit;
    logic [REF_W-1:0] hit_ref;

    always_comb begin
      found = 1'b0;
      hit_ref = '0;
      for (int w = WAYS - 1; w >= 0; w--) begin
        if (way_match[w]) begin
          found = 1'b1;
          hit_ref = way_ref[w];
        end
      end
    end

    // Register the control bit at the bank, because it comes from the ring's corner of the die
    logic dedup_disable_q;

    always_ff @(posedge clk) begin
      dedup_disable_q <= dedup_disable;
    end

    // Take every probe as a miss while deduplication is off, so the bucket is written as on a miss
    assign hit = found && !dedup_disable_q;

    // choose the victim: lowest empty way, else oldest, lowest on a tie
    logic [1:0] oldest_low;
    logic [1:0] oldest_high;
    logic [1:0] oldest;
    logic [1:0] victim;

    assign oldest_low = (way_age[0] >= way_age[1]) ? 2'd0 : 2'd1;
    assign oldest_high = (way_age[2] >= way_age[3]) ? 2'd2 : 2'd3;
    assign oldest = (way_age[oldest_low] >= way_age[oldest_high]) ? oldest_low : oldest_high;

    always_comb begin
      victim = oldest;
      for (int w = WAYS - 1; w >= 0; w--) begin
        if (!way_valid[w]) begin
          victim = 2'(w);
        end
      end
    end

    // age the bucket and place the new tag; the reference follows later
    logic [ROW_W-1:0] aged_bucket;

    always_comb begin
      aged_bucket = bucket_q;
      for (int w = 0; w < WAYS; w++) begin
        if (victim == 2'(w)) begin
          aged_bucket[ENTRY_W*w +: ENTRY_TAG_W] = tag_q;
          aged_bucket[ENTRY_W*w + AGE_LSB +: AGE_W] = 4'd1;
        end else if (way_valid[w]) begin
          aged_bucket[ENTRY_W*w + AGE_LSB +: AGE_W] = way_age[w] + {3'd0, way_age[w] != 4'hF};
        end
      end
    end

    // compare result
    always_ff @(posedge clk) begin
      if (compare_q) begin
        hit_q <= hit;
        hit_ref_q <= hit_ref;
        victim_q <= victim;
      end
    end

    // bucket register, also the write data of both macros
    logic bucket_clk;
    logic bucket_enable;

    assign bucket_enable = clearing_q || capture_q || (compare_q && !hit) || insert;

    kudu_clock_gate u_bucket_gate (
      .clk         (clk),
      .enable      (bucket_enable),
      .test_enable (scan_en),
      .gated_clk   (bucket_clk)
    );

    always_ff @(posedge bucket_clk) begin
      if (clearing_q) begin
        bucket_q <= '0;
      end else if (capture_q) begin
        bucket_q <= read_data;
      end else if (compare_q) begin
        bucket_q <= aged_bucket;
      end else begin
        // Write the reference through a constant part-select per way. The
        // indexed form is written out as a negative shift in a netlist, and
        // a simulator that misreads it drops the reference.
        for (int w = 0; w < WAYS; w++) begin
          if (victim_q == 2'(w)) begin
            bucket_q[ENTRY_W*w + REF_LSB +: REF_W] <= result_ref_q;
          end
        end
      end
    end

    assign bank_result_q[t] = result_q;
    assign bank_hit_q[t] = hit_q;
    assign bank_ref_q[t] = hit_ref_q;
    assign bank_slot_q[t] = slot_q;
  end

endmodule
