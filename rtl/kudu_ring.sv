// Register ring

module kudu_ring (
  // ring side
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  // main side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // configuration
  output logic        cfg_valid,
  output logic [31:0] cfg_combine_timeout,
  output logic [31:0] cfg_verify_timeout,
  output logic [3:0]  cfg_reset_epoch,
  output logic        cfg_dedup_disable,

  // events and latencies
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
  input  logic [2:0]  latency_probe_bank
);

  // node to registers
  logic [7:0]  read_address;
  logic [31:0] read_data;
  logic        write_enable;
  logic [7:0]  write_address;
  logic [31:0] write_data;

  // reset status
  logic        ring_ready;
  logic        main_ready;

  // status handshake, main to ring
  logic        status_request;
  logic        status_ack;
  logic [31:0] snapshot_unique_count;
  logic [31:0] snapshot_reference_count;
  logic [31:0] snapshot_partial_count;
  logic [31:0] snapshot_verify_fail_count;
  logic [2:0]  snapshot_flags;
  logic [9:0]  snapshot_buffer_latency;
  logic [10:0] snapshot_probe_latency;

  // configuration handshake, ring to main
  logic        config_request;
  logic        config_ack;
  logic [31:0] hold_combine_timeout;
  logic [31:0] hold_verify_timeout;
  logic [3:0]  hold_reset_epoch;
  logic        hold_dedup_disable;

  kudu_ring_node u_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .read_address   (read_address),
    .read_data      (read_data),
    .write_enable   (write_enable),
    .write_address  (write_address),
    .write_data     (write_data)
  );

  kudu_ring_registers u_registers (
    .ring_clk                   (ring_clk),
    .ring_rst_n                 (ring_rst_n),
    .scan_en                    (scan_en),
    .read_address               (read_address),
    .read_data                  (read_data),
    .write_enable               (write_enable),
    .write_address              (write_address),
    .write_data                 (write_data),
    .ring_ready                 (ring_ready),
    .main_ready                 (main_ready),
    .status_request             (status_request),
    .status_ack                 (status_ack),
    .snapshot_unique_count      (snapshot_unique_count),
    .snapshot_reference_count   (snapshot_reference_count),
    .snapshot_partial_count     (snapshot_partial_count),
    .snapshot_verify_fail_count (snapshot_verify_fail_count),
    .snapshot_flags             (snapshot_flags),
    .snapshot_buffer_latency    (snapshot_buffer_latency),
    .snapshot_probe_latency     (snapshot_probe_latency),
    .config_request             (config_request),
    .config_ack                 (config_ack),
    .hold_combine_timeout       (hold_combine_timeout),
    .hold_verify_timeout        (hold_verify_timeout),
    .hold_reset_epoch           (hold_reset_epoch),
    .hold_dedup_disable         (hold_dedup_disable)
  );

  kudu_ring_main u_main (
    .clk                        (clk),
    .rst_n                      (rst_n),
    .scan_en                    (scan_en),
    .cfg_valid                  (cfg_valid),
    .cfg_combine_timeout        (cfg_combine_timeout),
    .cfg_verify_timeout         (cfg_verify_timeout),
    .cfg_reset_epoch            (cfg_reset_epoch),
    .cfg_dedup_disable          (cfg_dedup_disable),
    .event_unique               (event_unique),
    .event_reference            (event_reference),
    .event_partial              (event_partial),
    .event_verify_fail          (event_verify_fail),
    .event_verify_timeout       (event_verify_timeout),
    .event_protocol_error       (event_protocol_error),
    .event_late_response        (event_late_response),
    .latency_buffer_cycles      (latency_buffer_cycles),
    .latency_buffer_bank        (latency_buffer_bank),
    .latency_probe_cycles       (latency_probe_cycles),
    .latency_probe_bank         (latency_probe_bank),
    .main_ready                 (main_ready),
    .ring_ready                 (ring_ready),
    .status_request             (status_request),
    .status_ack                 (status_ack),
    .snapshot_unique_count      (snapshot_unique_count),
    .snapshot_reference_count   (snapshot_reference_count),
    .snapshot_partial_count     (snapshot_partial_count),
    .snapshot_verify_fail_count (snapshot_verify_fail_count),
    .snapshot_flags             (snapshot_flags),
    .snapshot_buffer_latency    (snapshot_buffer_latency),
    .snapshot_probe_latency     (snapshot_probe_latency),
    .config_request             (config_request),
    .config_ack                 (config_ack),
    .hold_combine_timeout       (hold_combine_timeout),
    .hold_verify_timeout        (hold_verify_timeout),
    .hold_reset_epoch           (hold_reset_epoch),
    .hold_dedup_disable         (hold_dedup_disable)
  );

endmodule
