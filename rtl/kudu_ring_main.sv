// Register ring, main clock side

module kudu_ring_main (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // configuration to the engine
  output logic        cfg_valid,
  output logic [31:0] cfg_combine_timeout,
  output logic [31:0] cfg_verify_timeout,
  output logic [3:0]  cfg_reset_epoch,
  output logic        cfg_dedup_disable,

  // events and latencies from the engine
  input  logic        event_unique,
  input  logic        event_reference,
  input  logic        event_partial,
  input  logic        event_verify_fail,
  input  logic        event_verify_timeout,
  input  logic        event_protocol_error,
  input  logic        event_late_response,
  input  logic [7:0]  latency_buffer_cycles,
  input  logic [1:0]  latency_buffer_bank,
  input  logic [7:0]  latency_probe_cycles,
  input  logic [2:0]  latency_probe_bank,

  // reset status
  output logic        main_ready,
  input  logic        ring_ready,

  // status snapshot to the ring side
  output logic        status_request,
  input  logic        status_ack,
  output logic [31:0] snapshot_unique_count,
  output logic [31:0] snapshot_reference_count,
  output logic [31:0] snapshot_partial_count,
  output logic [31:0] snapshot_verify_fail_count,
  output logic [2:0]  snapshot_flags,
  output logic [9:0]  snapshot_buffer_latency,
  output logic [10:0] snapshot_probe_latency,

  // configuration from the ring side
  input  logic        config_request,
  output logic        config_ack,
  input  logic [31:0] hold_combine_timeout,
  input  logic [31:0] hold_verify_timeout,
  input  logic [3:0]  hold_reset_epoch,
  input  logic        hold_dedup_disable
);

  localparam int COUNTERS = 4;
  localparam int FLAGS = 3;

  logic [COUNTERS-1:0]       count_event;
  logic [FLAGS-1:0]          flag_event;
  logic [31:0]               event_count [COUNTERS];
  logic [FLAGS-1:0]          pending_flags;
  logic [FLAGS-1:0]          delivered_flags;

  logic status_ack_sync;
  logic snapshot_load;
  logic snapshot_clk;

  logic ring_ready_sync;
  logic config_request_sync;
  logic config_capture;
  logic config_clk;

  // main side out of reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_ready <= 1'b0;
    end else begin
      main_ready <= 1'b1;
    end
  end

  // Register the event pulses, since their sources sit across the die
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_event <= '0;
      flag_event <= '0;
    end else begin
      count_event <= {event_verify_fail, event_partial, event_reference, event_unique};
      flag_event <= {event_late_response, event_protocol_error, event_verify_timeout};
    end
  end

  // event counters
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic        counter_clk;
    logic [15:0] count_low;
    logic [15:0] count_high;
    logic        low_full;

    kudu_clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (count_event[index] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    // Keep a registered flag for a low half of all ones, so the carry into the high half comes from a flop and
    // no path holds a 32-bit increment. Both halves still step in the same cycle.
    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        count_low <= '0;
        count_high <= '0;
        low_full <= 1'b0;
      end else begin
        count_low <= count_low + 16'd1;
        low_full <= count_low == 16'hFFFE;
        if (low_full) begin
          count_high <= count_high + 16'd1;
        end
      end
    end

    assign event_count[index] = {count_high, count_low};
  end

  // Status snapshot sender. A new snapshot is loaded only when both the request and the ack from the one
  // before are low, and it is held until its ack comes back.
  kudu_sync u_status_ack_sync (
    .clk      (clk),
    .async_in (status_ack),
    .sync_out (status_ack_sync)
  );

  assign snapshot_load = rst_n && !status_request && !status_ack_sync;

  // A reset drops the request at any point of a transfer. The ring side can still capture and ack it, but that
  // ends within 3 ring_clk and 3 clk cycles of the drop, while this side stays in reset for at least 4 ring_clk
  // cycles. No stale ack can then be taken for the next request, and the snapshot does not change under a capture.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_request <= 1'b0;
    end else if (snapshot_load) begin
      status_request <= 1'b1;
    end else if (status_ack_sync) begin
      status_request <= 1'b0;
    end
  end

  kudu_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_load),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_unique_count <= event_count[0];
    snapshot_reference_count <= event_count[1];
    snapshot_partial_count <= event_count[2];
    snapshot_verify_fail_count <= event_count[3];
    snapshot_flags <= pending_flags;
    snapshot_buffer_latency <= {latency_buffer_bank, latency_buffer_cycles};
    snapshot_probe_latency <= {latency_probe_bank, latency_probe_cycles};
  end

  // Keep a flag until the ring side has acked a snapshot that carries it
  assign delivered_flags = status_request && status_ack_sync ? snapshot_flags : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_flags <= '0;
    end else begin
      pending_flags <= (pending_flags & ~delivered_flags) | flag_event;
    end
  end

  // Configuration receiver. The ack follows the synchronized request, so the held word is taken once per request.
  kudu_sync u_config_request_sync (
    .clk      (clk),
    .async_in (config_request),
    .sync_out (config_request_sync)
  );

  assign config_capture = rst_n && config_request_sync && !config_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_ack <= 1'b0;
    end else begin
      config_ack <= config_request_sync;
    end
  end

  kudu_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_capture),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    cfg_combine_timeout <= hold_combine_timeout;
    cfg_verify_timeout <= hold_verify_timeout;
    cfg_reset_epoch <= hold_reset_epoch;
    cfg_dedup_disable <= hold_dedup_disable;
  end

  // ring side reset status
  kudu_sync u_ring_ready_sync (
    .clk      (clk),
    .async_in (ring_ready),
    .sync_out (ring_ready_sync)
  );

  // Drop cfg_valid while the ring side is in reset. Every request that the ring side had out is dropped at its
  // reset start and reaches this side within 4 clk cycles, long before the ring reset of at least 8 ring_clk
  // cycles ends, so the first capture after ring_ready returns is the resend.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else if (!ring_ready_sync) begin
      cfg_valid <= 1'b0;
    end else if (config_capture) begin
      cfg_valid <= 1'b1;
    end
  end

endmodule
