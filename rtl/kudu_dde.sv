// kudu-dde top level

module kudu_dde
  import kudu_pkg::*;
#(
  parameter int NUM_LANES = 4
) (
  // clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out,

  // ingress stream
  input  logic [511:0] ingress_tdata,
  input  logic [63:0]  ingress_tuser,
  input  logic         ingress_tlast,
  input  logic         ingress_tvalid,
  output logic         ingress_tready,

  // egress data stream
  output logic [511:0] egress_tdata,
  output logic [63:0]  egress_tuser,
  output logic         egress_tlast,
  output logic         egress_tvalid,
  input  logic         egress_tready,

  // descriptor stream
  output logic [127:0] descriptor_tdata,
  output logic         descriptor_tvalid,
  input  logic         descriptor_tready,

  // verify-response stream
  input  logic [31:0]  verify_tdata,
  input  logic         verify_tvalid,
  output logic         verify_tready,

  // register ring
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame
);

  // Scan chains are stitched after placement; until then the outputs are held low.
  assign scan_out = '0;

  // reset synchronizers
  logic main_rst_n_sync;
  logic ring_rst_n_sync;

  kudu_reset_sync u_main_reset_sync (
    .clk        (clk),
    .rst_n_in   (rst_n),
    .test_mode  (scan_mode),
    .rst_n_out  (main_rst_n_sync)
  );

  kudu_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_n_in   (ring_rst_n),
    .test_mode  (scan_mode),
    .rst_n_out  (ring_rst_n_sync)
  );

  // reset tree, one register stage for each unit
  logic ingress_rst_n;
  logic buffer_rst_n;
  logic lane_rst_n;
  logic table_rst_n;
  logic order_rst_n;
  logic egress_rst_n;
  logic ring_main_rst_n;

  always_ff @(posedge clk) begin
    ingress_rst_n <= main_rst_n_sync;
    buffer_rst_n <= main_rst_n_sync;
    lane_rst_n <= main_rst_n_sync;
    table_rst_n <= main_rst_n_sync;
    order_rst_n <= main_rst_n_sync;
    egress_rst_n <= main_rst_n_sync;
    ring_main_rst_n <= main_rst_n_sync;
  end

  // configuration and status between the ring and the engine
  logic        cfg_valid;
  logic [31:0] cfg_combine_timeout;
  logic [31:0] cfg_verify_timeout;
  logic [3:0]  cfg_reset_epoch;
  logic        cfg_dedup_disable;

  logic        event_unique;
  logic        event_reference;
  logic        event_partial;
  logic        event_verify_fail;
  logic        event_verify_timeout;
  logic        event_protocol_error;
  logic        event_late_response;
  logic [7:0]  latency_buffer_cycles;
  logic [1:0]  latency_buffer_bank;
  logic [7:0]  latency_probe_cycles;
  logic [2:0]  latency_probe_bank;

  // ingress to buffer
  logic                  write_valid;
  logic [SLOT_W-1:0]     write_slot;
  logic [WORD_W-1:0]     write_word;
  logic [DATA_W-1:0]     write_data;
  logic                  write_ready;

  // lanes to buffer
  logic [NUM_LANES-1:0]              lane_read_valid;
  logic [NUM_LANES-1:0][SLOT_W-1:0]  lane_read_slot;
  logic [NUM_LANES-1:0][WORD_W-1:0]  lane_read_word;
  logic [NUM_LANES-1:0]              lane_read_ready;
  logic [DATA_W-1:0]                 lane_read_data;
  logic [NUM_LANES-1:0]              lane_read_data_valid;

  // egress to buffer
  logic                  egress_read_valid;
  logic [SLOT_W-1:0]     egress_read_slot;
  logic [WORD_W-1:0]     egress_read_word;
  logic                  egress_read_ready;
  logic [DATA_W-1:0]     egress_read_data;
  logic                  egress_read_data_valid;

  // chunk close, ingress to ordering
  logic                    close_valid;
  logic [SLOT_W-1:0]       close_slot;
  logic [CHUNK_LBA_W-1:0]  close_lba;
  logic [7:0]              close_stream;
  logic [7:0]              close_mask;
  logic                    close_ready;

  // slot release, ordering to ingress
  logic                  free_valid;
  logic [SLOT_W-1:0]     free_slot;

  // lane dispatch, ordering to lanes
  logic [NUM_LANES-1:0]  lane_start_valid;
  logic [SLOT_W-1:0]     lane_start_slot;
  logic [NUM_LANES-1:0]  lane_start_ready;

  // probes, lanes to table
  logic [NUM_LANES-1:0]              probe_valid;
  logic [NUM_LANES-1:0][FP_W-1:0]    probe_fingerprint;
  logic [NUM_LANES-1:0][SLOT_W-1:0]  probe_slot;
  logic [NUM_LANES-1:0]              probe_ready;

  // probe results, table to ordering
  logic                  result_valid;
  logic [SLOT_W-1:0]     result_slot;
  logic                  result_hit;
  logic [REF_W-1:0]      result_ref;
  logic                  result_ready;

  // fresh references, table to ordering
  logic                  ref_request_valid;
  logic                  ref_request_ready;
  logic [REF_W-1:0]      ref_request_value;

  // egress jobs, ordering to egress
  logic                  job_valid;
  logic [SLOT_W-1:0]     job_slot;
  chunk_header_t         job_header;
  logic                  job_ready;

  // chunk sent, egress to ordering
  logic                  sent_valid;
  logic [SLOT_W-1:0]     sent_slot;

  kudu_ingress #(
    .NUM_LANES (NUM_LANES)
  ) u_ingress (
    .clk                  (clk),
    .rst_n                (ingress_rst_n),
    .scan_en              (scan_en),
    .ingress_tdata        (ingress_tdata),
    .ingress_tuser        (ingress_tuser),
    .ingress_tlast        (ingress_tlast),
    .ingress_tvalid       (ingress_tvalid),
    .ingress_tready       (ingress_tready),
    .cfg_valid            (cfg_valid),
    .cfg_combine_timeout  (cfg_combine_timeout),
    .write_valid          (write_valid),
    .write_slot           (write_slot),
    .write_word           (write_word),
    .write_data           (write_data),
    .write_ready          (write_ready),
    .close_valid          (close_valid),
    .close_slot           (close_slot),
    .close_lba            (close_lba),
    .close_stream         (close_stream),
    .close_mask           (close_mask),
    .close_ready          (close_ready),
    .free_valid           (free_valid),
    .free_slot            (free_slot),
    .event_protocol_error (event_protocol_error)
  );

  kudu_buffer #(
    .NUM_LANES (NUM_LANES)
  ) u_buffer (
    .clk                    (clk),
    .rst_n                  (buffer_rst_n),
    .scan_en                (scan_en),
    .write_valid            (write_valid),
    .write_slot             (write_slot),
    .write_word             (write_word),
    .write_data             (write_data),
    .write_ready            (write_ready),
    .lane_read_valid        (lane_read_valid),
    .lane_read_slot         (lane_read_slot),
    .lane_read_word         (lane_read_word),
    .lane_read_ready        (lane_read_ready),
    .lane_read_data         (lane_read_data),
    .lane_read_data_valid   (lane_read_data_valid),
    .egress_read_valid      (egress_read_valid),
    .egress_read_slot       (egress_read_slot),
    .egress_read_word       (egress_read_word),
    .egress_read_ready      (egress_read_ready),
    .egress_read_data       (egress_read_data),
    .egress_read_data_valid (egress_read_data_valid)
  );

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    kudu_lane u_lane (
      .clk               (clk),
      .rst_n             (lane_rst_n),
      .scan_en           (scan_en),
      .start_valid       (lane_start_valid[lane]),
      .start_slot        (lane_start_slot),
      .start_ready       (lane_start_ready[lane]),
      .read_valid        (lane_read_valid[lane]),
      .read_slot         (lane_read_slot[lane]),
      .read_word         (lane_read_word[lane]),
      .read_ready        (lane_read_ready[lane]),
      .read_data         (lane_read_data),
      .read_data_valid   (lane_read_data_valid[lane]),
      .probe_valid       (probe_valid[lane]),
      .probe_fingerprint (probe_fingerprint[lane]),
      .probe_slot        (probe_slot[lane]),
      .probe_ready       (probe_ready[lane])
    );
  end

  kudu_table #(
    .NUM_LANES (NUM_LANES)
  ) u_table (
    .clk                   (clk),
    .rst_n                 (table_rst_n),
    .scan_en               (scan_en),
    .probe_valid           (probe_valid),
    .probe_fingerprint     (probe_fingerprint),
    .probe_slot            (probe_slot),
    .probe_ready           (probe_ready),
    .result_valid          (result_valid),
    .result_slot           (result_slot),
    .result_hit            (result_hit),
    .result_ref            (result_ref),
    .result_ready          (result_ready),
    .ref_request_valid     (ref_request_valid),
    .ref_request_ready     (ref_request_ready),
    .ref_request_value     (ref_request_value),
    .latency_probe_cycles  (latency_probe_cycles),
    .latency_probe_bank    (latency_probe_bank),
    .dedup_disable         (cfg_dedup_disable)
  );

  kudu_order #(
    .NUM_LANES (NUM_LANES)
  ) u_order (
    .clk                  (clk),
    .rst_n                (order_rst_n),
    .scan_en              (scan_en),
    .cfg_valid            (cfg_valid),
    .cfg_verify_timeout   (cfg_verify_timeout),
    .cfg_reset_epoch      (cfg_reset_epoch),
    .close_valid          (close_valid),
    .close_slot           (close_slot),
    .close_lba            (close_lba),
    .close_stream         (close_stream),
    .close_mask           (close_mask),
    .close_ready          (close_ready),
    .free_valid           (free_valid),
    .free_slot            (free_slot),
    .lane_start_valid     (lane_start_valid),
    .lane_start_slot      (lane_start_slot),
    .lane_start_ready     (lane_start_ready),
    .result_valid         (result_valid),
    .result_slot          (result_slot),
    .result_hit           (result_hit),
    .result_ref           (result_ref),
    .result_ready         (result_ready),
    .ref_request_valid    (ref_request_valid),
    .ref_request_ready    (ref_request_ready),
    .ref_request_value    (ref_request_value),
    .job_valid            (job_valid),
    .job_slot             (job_slot),
    .job_header           (job_header),
    .job_ready            (job_ready),
    .sent_valid           (sent_valid),
    .sent_slot            (sent_slot),
    .verify_tdata         (verify_tdata),
    .verify_tvalid        (verify_tvalid),
    .verify_tready        (verify_tready),
    .descriptor_tdata     (descriptor_tdata),
    .descriptor_tvalid    (descriptor_tvalid),
    .descriptor_tready    (descriptor_tready),
    .event_unique         (event_unique),
    .event_reference      (event_reference),
    .event_partial        (event_partial),
    .event_verify_fail    (event_verify_fail),
    .event_verify_timeout (event_verify_timeout),
    .event_late_response  (event_late_response)
  );

  kudu_egress u_egress (
    .clk                    (clk),
    .rst_n                  (egress_rst_n),
    .scan_en                (scan_en),
    .job_valid              (job_valid),
    .job_slot               (job_slot),
    .job_header             (job_header),
    .job_ready              (job_ready),
    .read_valid             (egress_read_valid),
    .read_slot              (egress_read_slot),
    .read_word              (egress_read_word),
    .read_ready             (egress_read_ready),
    .read_data              (egress_read_data),
    .read_data_valid        (egress_read_data_valid),
    .egress_tdata           (egress_tdata),
    .egress_tuser           (egress_tuser),
    .egress_tlast           (egress_tlast),
    .egress_tvalid          (egress_tvalid),
    .egress_tready          (egress_tready),
    .sent_valid             (sent_valid),
    .sent_slot              (sent_slot),
    .latency_buffer_cycles  (latency_buffer_cycles),
    .latency_buffer_bank    (latency_buffer_bank)
  );

  kudu_ring u_ring (
    .ring_clk              (ring_clk),
    .ring_rst_n            (ring_rst_n_sync),
    .ring_in_data          (ring_in_data),
    .ring_in_frame         (ring_in_frame),
    .ring_out_data         (ring_out_data),
    .ring_out_frame        (ring_out_frame),
    .clk                   (clk),
    .rst_n                 (ring_main_rst_n),
    .scan_en               (scan_en),
    .cfg_valid             (cfg_valid),
    .cfg_combine_timeout   (cfg_combine_timeout),
    .cfg_verify_timeout    (cfg_verify_timeout),
    .cfg_reset_epoch       (cfg_reset_epoch),
    .cfg_dedup_disable     (cfg_dedup_disable),
    .event_unique          (event_unique),
    .event_reference       (event_reference),
    .event_partial         (event_partial),
    .event_verify_fail     (event_verify_fail),
    .event_verify_timeout  (event_verify_timeout),
    .event_protocol_error  (event_protocol_error),
    .event_late_response   (event_late_response),
    .latency_buffer_cycles (latency_buffer_cycles),
    .latency_buffer_bank   (latency_buffer_bank),
    .latency_probe_cycles  (latency_probe_cycles),
    .latency_probe_bank    (latency_probe_bank)
  );

endmodule
