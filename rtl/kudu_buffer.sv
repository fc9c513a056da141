// Combining buffer

module kudu_buffer
  import kudu_pkg::*;
#(
  parameter int NUM_LANES = 4
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // ingress write
  input  logic                              write_valid,
  input  logic [SLOT_W-1:0]                 write_slot,
  input  logic [WORD_W-1:0]                 write_word,
  input  logic [DATA_W-1:0]                 write_data,
  output logic                              write_ready,

  // lane reads
  input  logic [NUM_LANES-1:0]              lane_read_valid,
  input  logic [NUM_LANES-1:0][SLOT_W-1:0]  lane_read_slot,
  input  logic [NUM_LANES-1:0][WORD_W-1:0]  lane_read_word,
  output logic [NUM_LANES-1:0]              lane_read_ready,
  output logic [DATA_W-1:0]                 lane_read_data,
  output logic [NUM_LANES-1:0]              lane_read_data_valid,

  // egress read
  input  logic                              egress_read_valid,
  input  logic [SLOT_W-1:0]                 egress_read_slot,
  input  logic [WORD_W-1:0]                 egress_read_word,
  output logic                              egress_read_ready,
  output logic [DATA_W-1:0]                 egress_read_data,
  output logic                              egress_read_data_valid
);

  localparam int GROUP_W = 128;
  localparam int GROUPS = DATA_W / GROUP_W;
  localparam int ROW_W = 8;

  // arbitrate the three ports
  logic [NUM_LANES-1:0][1:0] lane_bank;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane_bank
    assign lane_bank[lane] = lane_read_slot[lane][SLOT_W-1:SLOT_W-2];
  end

  kudu_buffer_arbiter #(
    .NUM_LANES (NUM_LANES)
  ) u_arbiter (
    .clk          (clk),
    .rst_n        (rst_n),
    .egress_valid (egress_read_valid),
    .egress_bank  (egress_read_slot[SLOT_W-1:SLOT_W-2]),
    .egress_ready (egress_read_ready),
    .write_valid  (write_valid),
    .write_bank   (write_slot[SLOT_W-1:SLOT_W-2]),
    .write_ready  (write_ready),
    .lane_valid   (lane_read_valid),
    .lane_bank    (lane_bank),
    .lane_ready   (lane_read_ready)
  );

  logic                 egress_take;
  logic                 write_take;
  logic [NUM_LANES-1:0] lane_take;

  assign egress_take = egress_read_valid & egress_read_ready;
  assign write_take = write_valid & write_ready;
  assign lane_take = lane_read_valid & lane_read_ready;

  // decode the bank of each request
  logic [BANKS-1:0]                  egress_hit;
  logic [BANKS-1:0]                  write_hit;
  logic [NUM_LANES-1:0][BANKS-1:0]   lane_hit;
  logic [BANKS-1:0]                  bank_hit;
  logic [1:0]                        lane_granted_bank;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_hit
    assign egress_hit[bank] = egress_take && egress_read_slot[SLOT_W-1:SLOT_W-2] == 2'(bank);
    assign write_hit[bank] = write_take && write_slot[SLOT_W-1:SLOT_W-2] == 2'(bank);
    for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
      assign lane_hit[lane][bank] = lane_take[lane] && lane_bank[lane] == 2'(bank);
    end
  end

  always_comb begin
    bank_hit = egress_hit | write_hit;
    lane_granted_bank = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      bank_hit = bank_hit | lane_hit[lane];
      lane_granted_bank = lane_granted_bank | (lane_take[lane] ? lane_bank[lane] : 2'd0);
    end
  end

  // register the granted bank address
  logic [BANKS-1:0]            bank_enable_q1;
  logic [BANKS-1:0]            bank_write_q1;
  logic [BANKS-1:0][ROW_W-1:0] bank_row_q1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable_q1 <= '0;
      bank_write_q1 <= '0;
    end else begin
      bank_enable_q1 <= bank_hit;
      bank_write_q1 <= write_hit;
    end
  end

  // The row is steered from all six sources at once, so that the lane row mux does not wait for the grant.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_row
    logic [ROW_W-1:0] row;

    always_comb begin
      row = ({ROW_W{egress_hit[bank]}} & {egress_read_slot[1:0], egress_read_word})
          | ({ROW_W{write_hit[bank]}} & {write_slot[1:0], write_word});
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        row = row | ({ROW_W{lane_hit[lane][bank]}} & {lane_read_slot[lane][1:0], lane_read_word[lane]});
      end
    end

    always_ff @(posedge clk) begin
      bank_row_q1[bank] <= row;
    end
  end

  // register the write data
  logic              write_data_clk;
  logic [DATA_W-1:0] write_data_q1;

  kudu_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_take),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data_q1 <= write_data;
  end

  // track reads in flight
  logic                 egress_read_q1;
  logic                 egress_read_q2;
  logic                 egress_read_q3;
  logic [1:0]           egress_bank_q1;
  logic [1:0]           egress_bank_q2;
  logic [NUM_LANES-1:0] lane_take_q1;
  logic [NUM_LANES-1:0] lane_take_q2;
  logic [NUM_LANES-1:0] lane_take_q3;
  logic [1:0]           lane_bank_q1;
  logic [1:0]           lane_bank_q2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_read_q1 <= 1'b0;
      egress_read_q2 <= 1'b0;
      egress_read_q3 <= 1'b0;
      egress_read_data_valid <= 1'b0;
      lane_take_q1 <= '0;
      lane_take_q2 <= '0;
      lane_take_q3 <= '0;
      lane_read_data_valid <= '0;
    end else begin
      egress_read_q1 <= egress_take;
      egress_read_q2 <= egress_read_q1;
      egress_read_q3 <= egress_read_q2;
      egress_read_data_valid <= egress_read_q3;
      lane_take_q1 <= lane_take;
      lane_take_q2 <= lane_take_q1;
      lane_take_q3 <= lane_take_q2;
      lane_read_data_valid <= lane_take_q3;
    end
  end

  always_ff @(posedge clk) begin
    egress_bank_q1 <= egress_read_slot[SLOT_W-1:SLOT_W-2];
    egress_bank_q2 <= egress_bank_q1;
    lane_bank_q1 <= lane_granted_bank;
    lane_bank_q2 <= lane_bank_q1;
  end

  // slice groups
  logic [GROUPS-1:0][GROUP_W-1:0]             group_write_data;
  logic [BANKS-1:0][GROUPS-1:0][GROUP_W-1:0]  macro_read_data;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    // register write data beside the group
    logic               write_group_clk;
    logic [GROUP_W-1:0] write_data_q2;

    kudu_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (|bank_write_q1),
      .test_enable (scan_en),
      .gated_clk   (write_group_clk)
    );

    always_ff @(posedge write_group_clk) begin
      write_data_q2 <= write_data_q1[group*GROUP_W +: GROUP_W];
    end

    assign group_write_data[group] = write_data_q2;

    // decode the read bank for each port
    logic [BANKS-1:0] egress_select_q3;
    logic [BANKS-1:0] lane_select_q3;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        egress_select_q3 <= '0;
        lane_select_q3 <= '0;
      end else begin
        egress_select_q3 <= {BANKS{egress_read_q2}} & (BANKS'(1) << egress_bank_q2);
        lane_select_q3 <= {BANKS{|lane_take_q2}} & (BANKS'(1) << lane_bank_q2);
      end
    end

    // capture read data after the bank mux
    logic               egress_data_clk;
    logic               lane_data_clk;
    logic [GROUP_W-1:0] egress_mux;
    logic [GROUP_W-1:0] lane_mux;

    always_comb begin
      egress_mux = '0;
      lane_mux = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        egress_mux = egress_mux | ({GROUP_W{egress_select_q3[bank]}} & macro_read_data[bank][group]);
        lane_mux = lane_mux | ({GROUP_W{lane_select_q3[bank]}} & macro_read_data[bank][group]);
      end
    end

    kudu_clock_gate u_egress_gate (
      .clk         (clk),
      .enable      (|egress_select_q3),
      .test_enable (scan_en),
      .gated_clk   (egress_data_clk)
    );

    kudu_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (|lane_select_q3),
      .test_enable (scan_en),
      .gated_clk   (lane_data_clk)
    );

    logic [GROUP_W-1:0] egress_data_q4;
    logic [GROUP_W-1:0] lane_data_q4;

    always_ff @(posedge egress_data_clk) begin
      egress_data_q4 <= egress_mux;
    end

    always_ff @(posedge lane_data_clk) begin
      lane_data_q4 <= lane_mux;
    end

    assign egress_read_data[group*GROUP_W +: GROUP_W] = egress_data_q4;
    assign lane_read_data[group*GROUP_W +: GROUP_W] = lane_data_q4;
  end

  // banks of macros
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    for (genvar group = 0; group < GROUPS; group++) begin : g_slice
      // register the macro pins beside the macro
      logic             macro_enable;
      logic             macro_write;
      logic [ROW_W-1:0] macro_row;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          macro_enable <= 1'b0;
          macro_write <= 1'b0;
        end else begin
          macro_enable <= bank_enable_q1[bank];
          macro_write <= bank_write_q1[bank];
        end
      end

      always_ff @(posedge clk) begin
        if (bank_enable_q1[bank]) begin
          macro_row <= bank_row_q1[bank];
        end
      end

      kudu_sram_256x128 u_sram (
        .clk        (clk),
        .enable     (macro_enable),
        .write      (macro_write),
        .address    (macro_row),
        .write_data (group_write_data[group]),
        .read_data  (macro_read_data[bank][group])
      );
    end
  end

endmodule
