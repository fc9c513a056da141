// Table write-back proof

// Free inputs drive the table at all four lanes, and the ordering unit's result_ready and reference requests are
// free as well, so a bank can hold its result for any number of cycles.
module table_writeback_proof
  import kudu_pkg::*;
(
  input  logic                       rst_n,
  input  logic [3:0]                 probe_valid,
  input  logic [3:0][FP_W-1:0]       probe_fingerprint,
  input  logic [3:0][SLOT_W-1:0]     probe_slot,
  input  logic                       result_ready,
  input  logic                       ref_request_valid
);

  logic clk;

  formal_clock u_clock (
    .clk (clk)
  );

  // start in reset
  logic starting = 1'b1;

  always @(posedge clk) begin
    starting <= 1'b0;
    if (starting) begin
      assume (!rst_n);
    end
  end

  logic [3:0] probe_ready;
  logic       result_valid;
  logic       result_hit;
  logic [REF_W-1:0] result_ref;

  kudu_table #(
    .NUM_LANES (4)
  ) u_table (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .probe_valid          (probe_valid),
    .probe_fingerprint    (probe_fingerprint),
    .probe_slot           (probe_slot),
    .probe_ready          (probe_ready),
    .result_valid         (result_valid),
    .result_slot          (),
    .result_hit           (result_hit),
    .result_ref           (result_ref),
    .result_ready         (result_ready),
    .ref_request_valid    (ref_request_valid),
    .ref_request_ready    (),
    .ref_request_value    (),
    .latency_probe_cycles (),
    .latency_probe_bank   ()
  );

  // macro pins and pipeline state of each bank
  logic [7:0]        macro_enable;
  logic [7:0]        macro_write;
  logic [7:0][7:0]   macro_address;
  logic [7:0][255:0] macro_data;
  logic [7:0][1:0]   victim;
  logic [7:0]        hit;
  logic [7:0]        insert;
  logic [7:0]        taken;
  logic [7:0]        request_valid;
  logic [7:0]        bank_busy;

  assign taken = u_table.taken_q;
  assign request_valid = u_table.request_valid_q;
  assign bank_busy = u_table.bank_busy_q;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank_pins
    assign macro_enable[bank] = u_table.g_bank[bank].macro_enable_q;
    assign macro_write[bank] = u_table.g_bank[bank].macro_write_q;
    assign macro_address[bank] = u_table.g_bank[bank].macro_address_q;
    assign macro_data[bank] = u_table.g_bank[bank].bucket_q;
    assign victim[bank] = u_table.g_bank[bank].victim_q;
    assign hit[bank] = u_table.g_bank[bank].hit_q;
    assign insert[bank] = u_table.g_bank[bank].insert;
  end

  logic [7:0] stage_reading;
  logic [7:0] stage_capture;
  logic [7:0] stage_compare;
  logic [7:0] stage_result;
  logic [7:0][31:0] bank_tag;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank_stages
    assign stage_reading[bank] = u_table.g_bank[bank].reading_q;
    assign stage_capture[bank] = u_table.g_bank[bank].capture_q;
    assign stage_compare[bank] = u_table.g_bank[bank].compare_q;
    assign stage_result[bank] = u_table.g_bank[bank].result_q;
    assign bank_tag[bank] = u_table.g_bank[bank].tag_q;
  end

  // The clear writes reach the macros one cycle after the clear flag, so the last one falls after the flag drops.
  logic clear_pins_q;

  always @(posedge clk) begin
    clear_pins_q <= u_table.clearing_q;
  end

  // find the probe that each bank accepts
  logic [7:0]       accept;
  logic [7:0][7:0]  accept_bucket;
  logic [7:0][31:0] accept_tag;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      accept[bank] = 1'b0;
      accept_bucket[bank] = '0;
      accept_tag[bank] = '0;
      for (int lane = 3; lane >= 0; lane--) begin
        if (probe_valid[lane] && probe_ready[lane] && probe_fingerprint[lane][2:0] == 3'(bank)) begin
          accept[bank] = 1'b1;
          accept_bucket[bank] = probe_fingerprint[lane][10:3];
          accept_tag[bank] = probe_fingerprint[lane][42:11];
        end
      end
    end
  end

  // Follow each bank's current probe from its read at the macro pins to the end of its loop, and an insert from
  // its take to its write-back. A second probe can be accepted while the first one's write-back is still owed,
  // so the owed entry keeps its own copy of the bucket, tag and reference.
  logic [7:0]        read_pins;
  logic [7:0]        write_pins;
  logic [7:0][7:0]   probe_bucket_q;
  logic [7:0][31:0]  probe_tag_q;
  logic [7:0]        loop_open_q;
  logic [7:0]        owed_q;
  logic [7:0][7:0]   owed_bucket_q;
  logic [7:0][31:0]  owed_tag_q;
  logic [7:0][27:0]  owed_ref_q;
  logic [7:0][1:0]   owed_way_q;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      read_pins[bank] = macro_enable[bank] && !macro_write[bank];
      write_pins[bank] = macro_enable[bank] && macro_write[bank] && !clear_pins_q;
    end
  end

  always @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      if (!rst_n) begin
        loop_open_q[bank] <= 1'b0;
        owed_q[bank] <= 1'b0;
      end else begin
        if (read_pins[bank]) begin
          loop_open_q[bank] <= 1'b1;
        end else if ((taken[bank] && hit[bank]) || owed_q[bank]) begin
          loop_open_q[bank] <= 1'b0;
        end
        owed_q[bank] <= insert[bank];
      end
      if (accept[bank]) begin
        probe_bucket_q[bank] <= accept_bucket[bank];
        probe_tag_q[bank] <= accept_tag[bank];
      end
      if (insert[bank]) begin
        owed_bucket_q[bank] <= probe_bucket_q[bank];
        owed_tag_q[bank] <= probe_tag_q[bank];
        owed_ref_q[bank] <= result_ref;
        owed_way_q[bank] <= victim[bank];
      end
    end
  end

  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && rst_n) begin
      for (int bank = 0; bank < 8; bank++) begin
`ifdef WRITEBACK_WRONG
        // wrong: a bank is never granted in the cycle after its take
        assert (!(taken[bank] && accept[bank]));
`else
        // the race itself: a grant's read and an insert's write-back are never issued together
        assert (!(request_valid[bank] && insert[bank]));

        // no read of the bank goes ahead of the end of the loop before it
        if (read_pins[bank] && !clear_pins_q) begin
          assert (!loop_open_q[bank]);
          assert (macro_address[bank] == probe_bucket_q[bank]);
        end

        // an insert reports a miss with the reference that the entry gets
        if (insert[bank]) begin
          assert (result_valid && !result_hit);
        end

        // the owed write-back reaches the pins in the next cycle, with the new entry in the victim way
        if (owed_q[bank]) begin
          assert (write_pins[bank]);
          assert (macro_address[bank] == owed_bucket_q[bank]);
          assert (macro_data[bank][64*owed_way_q[bank] +: 32] == owed_tag_q[bank]);
          assert (macro_data[bank][64*owed_way_q[bank] + 32 +: 28] == owed_ref_q[bank]);
          assert (macro_data[bank][64*owed_way_q[bank] + 60 +: 4] == 4'd1);
        end

        // every write after the clear is an owed write-back
        if (write_pins[bank]) begin
          assert (owed_q[bank]);
        end

        // hold the loop's stages to one another, which the induction needs
        if (u_table.clearing_q) begin
          assert (!bank_busy[bank] && !request_valid[bank] && !loop_open_q[bank] && !owed_q[bank]);
          assert (!stage_reading[bank] && !stage_capture[bank] && !stage_compare[bank] && !stage_result[bank]);
          assert (!taken[bank]);
        end
        if (!clear_pins_q && macro_enable[bank]) begin
          assert (read_pins[bank] ? stage_reading[bank] : owed_q[bank]);
        end
        if (request_valid[bank]) begin
          assert (bank_busy[bank] && !taken[bank] && loop_open_q[bank] == owed_q[bank]);
          assert (!stage_reading[bank] && !stage_capture[bank] && !stage_compare[bank] && !stage_result[bank]);
          assert (u_table.request_bucket[bank] == probe_bucket_q[bank]);
          assert (u_table.request_tag[bank] == probe_tag_q[bank]);
        end
        if (stage_reading[bank]) begin
          assert (bank_busy[bank] && !taken[bank] && !loop_open_q[bank] && !owed_q[bank] && read_pins[bank]);
          assert (!stage_capture[bank] && !stage_compare[bank] && !stage_result[bank]);
        end
        if (stage_capture[bank]) begin
          assert (bank_busy[bank] && !taken[bank] && loop_open_q[bank] && !owed_q[bank]);
          assert (!stage_compare[bank] && !stage_result[bank]);
        end
        if (stage_compare[bank]) begin
          assert (bank_busy[bank] && !taken[bank] && loop_open_q[bank] && !owed_q[bank] && !stage_result[bank]);
        end
        if (stage_capture[bank] || stage_compare[bank] || stage_result[bank] || taken[bank]) begin
          assert (bank_tag[bank] == probe_tag_q[bank]);
          assert (macro_address[bank] == probe_bucket_q[bank]);
        end
        if (bank_busy[bank] && stage_result[bank]) begin
          assert (loop_open_q[bank] && !taken[bank] && !owed_q[bank] && !macro_enable[bank]);
        end
        if ((bank_busy[bank] && stage_result[bank]) || taken[bank]) begin
          if (!hit[bank]) begin
            assert (macro_data[bank][64*victim[bank] +: 32] == probe_tag_q[bank]);
            assert (macro_data[bank][64*victim[bank] + 60 +: 4] == 4'd1);
          end
        end
        if (taken[bank]) begin
          assert (!bank_busy[bank] && stage_result[bank] && loop_open_q[bank] && !owed_q[bank]);
          assert (!macro_enable[bank] && !request_valid[bank]);
        end
        if (!bank_busy[bank] && !taken[bank]) begin
          assert (!stage_reading[bank] && !stage_capture[bank] && !stage_compare[bank] && !stage_result[bank]);
          assert (loop_open_q[bank] == owed_q[bank]);
        end
`endif
      end
    end
  end

endmodule
