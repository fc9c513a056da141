// Verify responses and time-outs

module kudu_order_verify
  import kudu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              cfg_valid,
  input  logic [31:0]       cfg_verify_timeout,

  input  logic [16:0]       verify_tdata,
  input  logic              verify_tvalid,
  output logic              verify_tready,

  input  logic              record_push,
  input  logic [TAG_W-1:0]  record_tag,
  output logic              record_pop,

  output logic              pass_valid,
  output logic [5:0]        pass_entry,

  output logic              refresh_valid,
  output logic [TAG_W-1:0]  refresh_tag,
  output logic              refresh_timed_out,
  input  logic              refresh_take,

  output logic              event_verify_fail,
  output logic              event_verify_timeout,
  output logic              event_late_response
);

  localparam int RECORDS = 16;

  localparam logic [1:0] RECORD_IDLE = 2'd0;
  localparam logic [1:0] RECORD_WAIT = 2'd1;
  localparam logic [1:0] RECORD_REFRESH = 2'd2;

  // free-running cycle count and time-out limit
  logic [31:0] now_q;
  logic [31:0] stamp_q;
  logic [31:0] limit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now_q <= '0;
    end else begin
      now_q <= now_q + 32'd1;
    end
  end

  // Records are stamped one count early because the compare runs one cycle behind the response path.
  always_ff @(posedge clk) begin
    stamp_q <= now_q;
    limit_q <= cfg_verify_timeout;
  end

  // verify input port register
  logic [TAG_W-1:0] port_tag_q;
  logic             port_match_q;
  logic             port_valid_q;
  logic             ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      port_valid_q <= 1'b0;
    end else begin
      ready_q <= cfg_valid;
      port_valid_q <= verify_tvalid && ready_q;
    end
  end

  always_ff @(posedge clk) begin
    if (verify_tvalid && ready_q) begin
      port_tag_q <= verify_tdata[TAG_W-1:0];
      port_match_q <= verify_tdata[TAG_W];
    end
  end

  assign verify_tready = ready_q;

  // records of chunks waiting for a response, in the order they were sent
  logic [RECORDS-1:0][TAG_W-1:0] record_tag_q;
  logic [RECORDS-1:0][31:0]      record_stamp_q;
  logic [RECORDS-1:0][1:0]       record_state_q;
  logic [RECORDS-1:0]            record_timed_out_q;
  logic [3:0]                    head_q;
  logic [3:0]                    tail_q;
  logic [4:0]                    count_q;

  for (genvar r = 0; r < RECORDS; r++) begin : g_record
    logic record_clk;

    kudu_clock_gate u_gate (
      .clk         (clk),
      .enable      (record_push && tail_q == 4'(r)),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    logic [TAG_W-1:0] tag_q;
    logic [31:0]      record_q;

    always_ff @(posedge record_clk) begin
      tag_q <= record_tag;
      record_q <= stamp_q;
    end

    assign record_tag_q[r] = tag_q;
    assign record_stamp_q[r] = record_q;
  end

  // A response waits one more register so that a chunk reported sent in the same cycle is already on record.
  logic [TAG_W-1:0] compare_tag_q;
  logic             compare_match_q;
  logic             compare_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid_q <= 1'b0;
    end else begin
      compare_valid_q <= port_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    compare_tag_q <= port_tag_q;
    compare_match_q <= port_match_q;
  end

  // compare the response tag with every waiting record
  logic [RECORDS-1:0] hit_q;
  logic [5:0]         act_entry_q;
  logic               act_match_q;
  logic               act_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      act_valid_q <= 1'b0;
      hit_q <= '0;
    end else begin
      act_valid_q <= compare_valid_q;
      for (int r = 0; r < RECORDS; r++) begin
        hit_q[r] <= compare_valid_q && record_state_q[r] == RECORD_WAIT && record_tag_q[r] == compare_tag_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    act_entry_q <= compare_tag_q[5:0];
    act_match_q <= compare_match_q;
  end

  // recheck the hit, since the record may have timed out meanwhile
  logic [RECORDS-1:0] hit_waiting;
  logic               response_hit;

  for (genvar r = 0; r < RECORDS; r++) begin : g_hit
    assign hit_waiting[r] = hit_q[r] && record_state_q[r] == RECORD_WAIT;
  end

  assign response_hit = act_valid_q && hit_waiting != '0;
  assign pass_valid = response_hit && act_match_q;
  assign pass_entry = act_entry_q;

  // time the record at the head, one stage for each of read, subtract and compare
  logic [31:0] head_stamp_q;
  logic [3:0]  head_read_q;
  logic        head_read_valid_q;
  logic [31:0] elapsed_q;
  logic [3:0]  head_elapsed_q;
  logic        head_elapsed_valid_q;
  logic [3:0]  head_expired_q;
  logic        expired_q;
  logic        timeout_fire;

  always_ff @(posedge clk) begin
    head_stamp_q <= record_stamp_q[head_q];
    elapsed_q <= now_q - head_stamp_q;
    head_read_q <= head_q;
    head_elapsed_q <= head_read_q;
    head_expired_q <= head_elapsed_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_read_valid_q <= 1'b0;
      head_elapsed_valid_q <= 1'b0;
      expired_q <= 1'b0;
    end else begin
      head_read_valid_q <= count_q != '0 && record_state_q[head_q] == RECORD_WAIT;
      head_elapsed_valid_q <= head_read_valid_q;
      expired_q <= head_elapsed_valid_q && elapsed_q >= limit_q;
    end
  end

  // A response for the same record in the same cycle wins over the time-out.
  assign timeout_fire = expired_q && cfg_valid && head_expired_q == head_q && record_state_q[head_q] == RECORD_WAIT
                        && !(act_valid_q && hit_q[head_q]);

  // offer the lowest record that needs a fresh reference
  logic [3:0] refresh_index_q;
  logic       refresh_valid_q;
  logic       refresh_found;
  logic [3:0] refresh_lowest;

  always_comb begin
    refresh_found = 1'b0;
    refresh_lowest = '0;
    for (int r = RECORDS - 1; r >= 0; r--) begin
      if (record_state_q[r] == RECORD_REFRESH) begin
        refresh_found = 1'b1;
        refresh_lowest = 4'(r);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refresh_valid_q <= 1'b0;
    end else if (refresh_valid_q) begin
      refresh_valid_q <= !refresh_take;
    end else begin
      refresh_valid_q <= refresh_found;
    end
  end

  always_ff @(posedge clk) begin
    if (!refresh_valid_q) begin
      refresh_index_q <= refresh_lowest;
    end
  end

  assign refresh_valid = refresh_valid_q;
  assign refresh_tag = record_tag_q[refresh_index_q];
  assign refresh_timed_out = record_timed_out_q[refresh_index_q];

  // update record states
  assign record_pop = count_q != '0 && record_state_q[head_q] == RECORD_IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_state_q <= '0;
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
    end else begin
      for (int r = 0; r < RECORDS; r++) begin
        if (record_push && tail_q == 4'(r)) begin
          record_state_q[r] <= RECORD_WAIT;
          record_timed_out_q[r] <= 1'b0;
        end else if (response_hit && hit_waiting[r]) begin
          record_state_q[r] <= act_match_q ? RECORD_IDLE : RECORD_REFRESH;
        end else if (timeout_fire && head_q == 4'(r)) begin
          record_state_q[r] <= RECORD_REFRESH;
          record_timed_out_q[r] <= 1'b1;
        end else if (refresh_valid_q && refresh_take && refresh_index_q == 4'(r)) begin
          record_state_q[r] <= RECORD_IDLE;
        end
      end
      if (record_push) begin
        tail_q <= tail_q + 4'd1;
      end
      if (record_pop) begin
        head_q <= head_q + 4'd1;
      end
      count_q <= count_q + 5'(record_push) - 5'(record_pop);
    end
  end

  // event pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_verify_fail <= 1'b0;
      event_verify_timeout <= 1'b0;
      event_late_response <= 1'b0;
    end else begin
      event_verify_fail <= response_hit && !act_match_q;
      event_verify_timeout <= timeout_fire;
      event_late_response <= act_valid_q && !response_hit;
    end
  end

  // The ordering unit holds back verify jobs while this queue could fill.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(record_push && count_q == 5'd16));
    end
  end

endmodule
