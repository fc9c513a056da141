// Register ring registers

module kudu_ring_registers (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,

  // register access from the node
  input  logic [7:0]  read_address,
  output logic [31:0] read_data,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,

  // reset status
  output logic        ring_ready,
  input  logic        main_ready,

  // status snapshot from the main side
  input  logic        status_request,
  output logic        status_ack,
  input  logic [31:0] snapshot_unique_count,
  input  logic [31:0] snapshot_reference_count,
  input  logic [31:0] snapshot_partial_count,
  input  logic [31:0] snapshot_verify_fail_count,
  input  logic [2:0]  snapshot_flags,
  input  logic [9:0]  snapshot_buffer_latency,
  input  logic [10:0] snapshot_probe_latency,

  // configuration to the main side
  output logic        config_request,
  input  logic        config_ack,
  output logic [31:0] hold_combine_timeout,
  output logic [31:0] hold_verify_timeout,
  output logic [3:0]  hold_reset_epoch,
  output logic        hold_dedup_disable
);

  localparam logic [31:0] ENGINE_ID = 32'h4B444445;
  localparam logic [31:0] COMBINE_TIMEOUT_RESET = 32'd4096;
  localparam logic [31:0] VERIFY_TIMEOUT_RESET = 32'd65536;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_COMBINE_TIMEOUT = 8'h04;
  localparam logic [7:0] ADDRESS_VERIFY_TIMEOUT = 8'h08;
  localparam logic [7:0] ADDRESS_STATUS = 8'h0C;
  localparam logic [7:0] ADDRESS_UNIQUE_COUNT = 8'h10;
  localparam logic [7:0] ADDRESS_REFERENCE_COUNT = 8'h14;
  localparam logic [7:0] ADDRESS_PARTIAL_COUNT = 8'h18;
  localparam logic [7:0] ADDRESS_VERIFY_FAIL_COUNT = 8'h1C;
  localparam logic [7:0] ADDRESS_BUFFER_LATENCY = 8'h20;
  localparam logic [7:0] ADDRESS_PROBE_LATENCY = 8'h24;
  localparam logic [7:0] ADDRESS_EPOCH = 8'h28;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h2C;

  logic        main_ready_sync;
  logic        main_ready_last;
  logic        main_reset_ended;
  logic [3:0]  reset_epoch;

  logic        combine_write;
  logic        verify_write;
  logic        config_write;
  logic        config_clk;
  logic [31:0] combine_timeout;
  logic [31:0] verify_timeout;
  logic        control_write;
  logic        dedup_disable;

  logic        status_request_sync;
  logic        status_capture;
  logic        copy_clk;
  logic        copy_valid;
  logic        copy_fresh;
  logic [31:0] unique_count_copy;
  logic [31:0] reference_count_copy;
  logic [31:0] partial_count_copy;
  logic [31:0] verify_fail_count_copy;
  logic [2:0]  flags_copy;
  logic [9:0]  buffer_latency_copy;
  logic [10:0] probe_latency_copy;
  logic [2:0]  status_clear;
  logic [2:0]  status_sticky;

  logic        config_ack_sync;
  logic        config_pending;
  logic        config_start;
  logic        config_loaded;
  logic        hold_clk;

  logic [31:0] local_read;
  logic [31:0] copy_read;

  // ring side out of reset
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_ready <= 1'b0;
    end else begin
      ring_ready <= 1'b1;
    end
  end

  // main side reset status
  kudu_sync u_main_ready_sync (
    .clk      (ring_clk),
    .async_in (main_ready),
    .sync_out (main_ready_sync)
  );

  // Track the main side through a ring reset as well, so that EPOCH counts a main reset only when it ends after
  // the ring reset.
  always_ff @(posedge ring_clk) begin
    main_ready_last <= main_ready_sync;
  end

  assign main_reset_ended = main_ready_sync && !main_ready_last;

  // reset epoch
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      reset_epoch <= '0;
    end else if (main_reset_ended) begin
      reset_epoch <= reset_epoch + 4'd1;
    end
  end

  // configuration registers
  assign combine_write = write_enable && write_address == ADDRESS_COMBINE_TIMEOUT;
  assign verify_write = write_enable && write_address == ADDRESS_VERIFY_TIMEOUT;
  assign config_write = combine_write || verify_write;

  kudu_clock_gate u_config_gate (
    .clk         (ring_clk),
    .enable      (config_write || !ring_rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!ring_rst_n) begin
      combine_timeout <= COMBINE_TIMEOUT_RESET;
      verify_timeout <= VERIFY_TIMEOUT_RESET;
    end else begin
      if (combine_write) begin
        combine_timeout <= write_data;
      end
      if (verify_write) begin
        verify_timeout <= write_data;
      end
    end
  end

  // CONTROL, kept apart from the time-outs' gated clock
  assign control_write = write_enable && write_address == ADDRESS_CONTROL;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      dedup_disable <= 1'b0;
    end else if (control_write) begin
      dedup_disable <= write_data[0];
    end
  end

  // Status snapshot receiver. The main side holds the snapshot and its request until the ack comes back, and
  // the ack follows the synchronized request, so a capture happens once per request and after the data settled.
  // A ring reset holds the ack low, and the main side may then load the next snapshot while its last request
  // is still in the synchronizer. Nothing is captured before the reset ends, at least 8 ring_clk cycles later,
  // when only the new request is left, so it is captured once and whole.
  kudu_sync u_status_request_sync (
    .clk      (ring_clk),
    .async_in (status_request),
    .sync_out (status_request_sync)
  );

  assign status_capture = ring_rst_n && status_request_sync && !status_ack;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      status_ack <= 1'b0;
    end else begin
      status_ack <= status_request_sync;
    end
  end

  kudu_clock_gate u_copy_gate (
    .clk         (ring_clk),
    .enable      (status_capture),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    unique_count_copy <= snapshot_unique_count;
    reference_count_copy <= snapshot_reference_count;
    partial_count_copy <= snapshot_partial_count;
    verify_fail_count_copy <= snapshot_verify_fail_count;
    flags_copy <= snapshot_flags;
    buffer_latency_copy <= snapshot_buffer_latency;
    probe_latency_copy <= snapshot_probe_latency;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      copy_valid <= 1'b0;
      copy_fresh <= 1'b0;
    end else begin
      copy_fresh <= status_capture;
      if (status_capture) begin
        copy_valid <= 1'b1;
      end
    end
  end

  // Merge new flags into STATUS after clearing, so that a flag that arrives with a clear is kept
  assign status_clear = write_enable && write_address == ADDRESS_STATUS ? write_data[2:0] : 3'b000;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      status_sticky <= '0;
    end else if (copy_fresh) begin
      status_sticky <= (status_sticky & ~status_clear) | flags_copy;
    end else begin
      status_sticky <= status_sticky & ~status_clear;
    end
  end

  // Configuration sender. A ring reset, a main reset that ended and a write each ask for a transfer of every
  // configuration register. A transfer starts only when the ack from the one before has fallen.
  kudu_sync u_config_ack_sync (
    .clk      (ring_clk),
    .async_in (config_ack),
    .sync_out (config_ack_sync)
  );

  // Start only once the main side has been out of reset for a cycle, so that the held epoch already
  // carries the count of the reset that just ended.
  assign config_start = ring_rst_n && config_pending && !config_loaded && !config_request && !config_ack_sync
                        && main_ready_sync && main_ready_last;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      config_pending <= 1'b1;
    end else if (config_write || control_write || main_reset_ended) begin
      config_pending <= 1'b1;
    end else if (config_start) begin
      config_pending <= 1'b0;
    end
  end

  // Load the hold register a cycle ahead of the request, so the held word is settled a full ring cycle
  // before the main side can see the request.
  kudu_clock_gate u_hold_gate (
    .clk         (ring_clk),
    .enable      (config_start),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_combine_timeout <= combine_timeout;
    hold_verify_timeout <= verify_timeout;
    hold_reset_epoch <= reset_epoch;
    hold_dedup_disable <= dedup_disable;
  end

  // Drop the request when the main side goes into reset. The main side neither captures nor acks in reset,
  // and its reset outlasts the time the dropped request takes to reach it (at least 4 ring_clk cycles against
  // 3 ring_clk and 4 clk cycles), so it never takes this stale word after the reset. The resend follows the
  // end of the main reset.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      config_loaded <= 1'b0;
      config_request <= 1'b0;
    end else begin
      config_loaded <= config_start;
      if (!main_ready_sync) begin
        config_request <= 1'b0;
      end else if (config_loaded) begin
        config_request <= 1'b1;
      end else if (config_ack_sync) begin
        config_request <= 1'b0;
      end
    end
  end

  // Read the registers kept on this side
  always_comb begin
    case (read_address)
      ADDRESS_ID: local_read = ENGINE_ID;
      ADDRESS_COMBINE_TIMEOUT: local_read = combine_timeout;
      ADDRESS_VERIFY_TIMEOUT: local_read = verify_timeout;
      ADDRESS_STATUS: local_read = {29'd0, status_sticky};
      ADDRESS_EPOCH: local_read = {28'd0, reset_epoch};
      ADDRESS_CONTROL: local_read = {31'd0, dedup_disable};
      default: local_read = '0;
    endcase
  end

  // Read the copies, as zero until the first snapshot after a ring reset
  always_comb begin
    case (read_address)
      ADDRESS_UNIQUE_COUNT: copy_read = unique_count_copy;
      ADDRESS_REFERENCE_COUNT: copy_read = reference_count_copy;
      ADDRESS_PARTIAL_COUNT: copy_read = partial_count_copy;
      ADDRESS_VERIFY_FAIL_COUNT: copy_read = verify_fail_count_copy;
      ADDRESS_BUFFER_LATENCY: copy_read = {22'd0, buffer_latency_copy};
      ADDRESS_PROBE_LATENCY: copy_read = {21'd0, probe_latency_copy};
      default: copy_read = '0;
    endcase
  end

  assign read_data = local_read | (copy_valid ? copy_read : '0);

endmodule
