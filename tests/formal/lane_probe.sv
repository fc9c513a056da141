// Lane probe wait proof

// Four lanes and the table, with the buffer, the dispatch and the ordering unit left free. The ordering unit's
// result_ready is constrained by what ordering_ready_check proves on kudu_order. In kudu_dde the lanes, the table
// and the ordering unit take their resets from register copies of one synchronized reset, so one rst_n drives all.
module lane_probe_proof
  import kudu_pkg::*;
(
  input  logic                              rst_n,
  input  logic [3:0]                        start_valid,
  input  logic [SLOT_W-1:0]                 start_slot,
  input  logic [3:0]                        read_ready,
  input  logic [DATA_W-1:0]                 read_data,
  input  logic [3:0]                        read_data_valid,
  input  logic                              result_ready,
  input  logic                              ref_request_valid
);

  logic clk;

  formal_clock u_clock (
    .clk (clk)
  );

  logic [3:0]             probe_valid;
  logic [3:0][FP_W-1:0]   probe_fingerprint;
  logic [3:0][SLOT_W-1:0] probe_slot;
  logic [3:0]             probe_ready;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    kudu_lane u_lane (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (1'b0),
      .start_valid       (start_valid[lane]),
      .start_slot        (start_slot),
      .start_ready       (),
      .read_valid        (),
      .read_slot         (),
      .read_word         (),
      .read_ready        (read_ready[lane]),
      .read_data         (read_data),
      .read_data_valid   (read_data_valid[lane]),
      .probe_valid       (probe_valid[lane]),
      .probe_fingerprint (probe_fingerprint[lane]),
      .probe_slot        (probe_slot[lane]),
      .probe_ready       (probe_ready[lane])
    );
  end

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
    .result_valid         (),
    .result_slot          (),
    .result_hit           (),
    .result_ref           (),
    .result_ready         (result_ready),
    .ref_request_valid    (ref_request_valid),
    .ref_request_ready    (),
    .ref_request_value    (),
    .latency_probe_cycles (),
    .latency_probe_bank   ()
  );

  // take results as the ordering unit does
  logic running = 1'b0;

  always @(posedge clk) begin
    running <= rst_n;
    if (running) begin
      assume (result_ready);
    end
  end

  // The table's longest busy spell, in cycles after the grant: four pipeline stages, then up to three other
  // results taken first. A probe waits for one spell and one more for each lower lane that takes its bank.
  localparam int SPELL = 10;
  localparam int BUDGET = SPELL + 2;

  // lane state
  logic [3:0]       finish;
  logic [3:0]       probe_load;
  logic [3:0]       probe_valid_q;
  logic [3:0]       crc_held_q;
  logic [3:0]       digest_last_q;
  logic [3:0][7:0]  position;
  logic [3:0][2:0]  probe_bank;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_state
    assign finish[lane] = g_lane[lane].u_lane.finish;
    assign probe_load[lane] = g_lane[lane].u_lane.probe_load;
    assign probe_valid_q[lane] = g_lane[lane].u_lane.probe_valid_q;
    assign crc_held_q[lane] = g_lane[lane].u_lane.crc_held_q;
    assign digest_last_q[lane] = g_lane[lane].u_lane.digest_last_q;
    assign position[lane] = {g_lane[lane].u_lane.digest_word_q, g_lane[lane].u_lane.quarter_q};
    assign probe_bank[lane] = probe_fingerprint[lane][2:0];
  end

  // table state
  logic [7:0] bank_busy;
  logic [7:0] bank_grant;
  logic [7:0] request_valid;
  logic [7:0] reading;
  logic [7:0] capture;
  logic [7:0] compare;
  logic [7:0] result;

  assign bank_busy = u_table.bank_busy_q;
  assign bank_grant = u_table.bank_grant;
  assign request_valid = u_table.request_valid_q;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank_state
    assign reading[bank] = u_table.g_bank[bank].reading_q;
    assign capture[bank] = u_table.g_bank[bank].capture_q;
    assign compare[bank] = u_table.g_bank[bank].compare_q;
    assign result[bank] = u_table.g_bank[bank].result_q;
  end

  // cycles since each lane's last probe load, each bank's grant and owner, and the lower lanes served on a
  // waiting lane's bank
  logic [3:0][7:0] waited;
  logic [7:0][4:0] age;
  logic [7:0][1:0] owner;
  logic [3:0][3:0] served;

  always @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (!rst_n || probe_load[lane]) begin
        waited[lane] <= '0;
      end else if (waited[lane] != 8'hFF) begin
        waited[lane] <= waited[lane] + 8'd1;
      end
      for (int lower = 0; lower < 4; lower++) begin
        if (!rst_n || probe_load[lane]) begin
          served[lane][lower] <= 1'b0;
        end else if (lower < lane && probe_valid_q[lane] && probe_valid_q[lower] && probe_ready[lower]
                     && probe_bank[lower] == probe_bank[lane]) begin
          served[lane][lower] <= 1'b1;
        end
      end
    end
    for (int bank = 0; bank < 8; bank++) begin
      if (bank_grant[bank]) begin
        age[bank] <= '0;
        for (int lane = 3; lane >= 0; lane--) begin
          if (probe_valid_q[lane] && probe_bank[lane] == 3'(bank)) begin
            owner[bank] <= 2'(lane);
          end
        end
      end else if (bank_busy[bank] && age[bank] != 5'h1F) begin
        age[bank] <= age[bank] + 5'd1;
      end
    end
  end

  function automatic int count_served(input logic [3:0] flags, input int lane);
    count_served = 0;
    for (int lower = 0; lower < lane; lower++) begin
      count_served += int'(flags[lower]);
    end
  endfunction

  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
`ifdef PROBE_WRONG
        // wrong: every probe is taken in the cycle it is first offered
        if (probe_valid_q[lane] && waited[lane] == 8'd0) begin
          assert (probe_ready[lane]);
        end
`else
        // the held result and the branch that sets it
        assert (!(finish[lane] && probe_valid_q[lane]));
        assert (!crc_held_q[lane]);

        // a chunk takes 256 cycles at the digest, counted from the last probe load
        if (digest_last_q[lane]) begin
          assert (position[lane] == 8'd0);
        end
        assert (waited[lane] == 8'hFF || 9'(position[lane]) <= 9'(waited[lane]) + 9'd1);

        // a waiting probe is served within its budget
        if (probe_valid_q[lane]) begin
          assert (int'(waited[lane]) + (bank_busy[probe_bank[lane]] ? SPELL + 1 - int'(age[probe_bank[lane]]) : 0)
                  <= (1 + count_served(served[lane], lane)) * BUDGET);
          for (int lower = 0; lower < lane; lower++) begin
            if (served[lane][lower]) begin
              assert (!probe_valid_q[lower]);
              assert (int'(waited[lower]) <= int'(waited[lane]) + 4 * BUDGET);
            end
          end
        end
        if (u_table.clearing_q) begin
          assert (!probe_valid_q[lane]);
          assert (position[lane] <= u_table.clear_address_q);
        end
`endif
      end
`ifndef PROBE_WRONG
      if (u_table.clearing_q || !running) begin
        assert (bank_busy == '0);
      end
      for (int bank = 0; bank < 8; bank++) begin
        if (!bank_busy[bank]) begin
          assert (!(request_valid[bank] || reading[bank] || capture[bank] || compare[bank]));
          assert (!result[bank] || u_table.taken_q[bank]);
        end else begin
          assert (age[bank] <= 5'(SPELL));
          assert (request_valid[bank] == (age[bank] == 5'd0));
          assert (reading[bank] == (age[bank] == 5'd1));
          assert (capture[bank] == (age[bank] == 5'd2));
          assert (compare[bank] == (age[bank] == 5'd3));
          assert (result[bank] == (age[bank] >= 5'd4));
          assert (!probe_valid_q[owner[bank]]);
          assert (int'(waited[owner[bank]]) <= 4 * BUDGET + int'(age[bank]) + 2);
          for (int other = 0; other < 8; other++) begin
            if (other != bank && bank_busy[other]) begin
              assert (owner[other] != owner[bank]);
            end
          end
        end
      end
`endif
    end
  end

endmodule

// The ordering unit takes every result from the second cycle after reset on.
module ordering_ready_check (
  input logic clk,
  input logic rst_n,
  input logic result_ready
);

  logic running = 1'b0;

  always @(posedge clk) begin
    running <= rst_n;
`ifdef PROBE_WRONG
    if (rst_n) begin
      assert (result_ready);
    end
`else
    if (running) begin
      assert (result_ready);
    end
`endif
  end

endmodule

`ifdef PROBE_ORDER
bind kudu_order ordering_ready_check u_ready_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .result_ready (result_ready)
);
`endif
