// Buffer bank arbiter

module kudu_buffer_arbiter #(
  parameter int NUM_LANES = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       egress_valid,
  input  logic [1:0]                 egress_bank,
  output logic                       egress_ready,

  input  logic                       write_valid,
  input  logic [1:0]                 write_bank,
  output logic                       write_ready,

  input  logic [NUM_LANES-1:0]       lane_valid,
  input  logic [NUM_LANES-1:0][1:0]  lane_bank,
  output logic [NUM_LANES-1:0]       lane_ready
);

  // count the cycles each lane request has waited
  logic [NUM_LANES-1:0]      lane_done;
  logic [NUM_LANES-1:0][8:0] lane_wait;
  logic [NUM_LANES-1:0][1:0] lane_bank_q;
  logic [NUM_LANES-1:0]      lane_urgent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_done <= '1;
    end else begin
      lane_done <= ~lane_valid | lane_ready;
    end
  end

  always_ff @(posedge clk) begin
    lane_bank_q <= lane_bank;
  end

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_wait
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_wait[lane] <= '0;
      end else if (lane_valid[lane] && lane_done[lane]) begin
        lane_wait[lane] <= 9'd1;
      end else if (lane_valid[lane] && !lane_wait[lane][8]) begin
        lane_wait[lane] <= lane_wait[lane] + 9'd1;
      end
    end

    // A waiting lane holds its request, so last cycle's bank is still its bank.
    assign lane_urgent[lane] = ~lane_done[lane] & lane_wait[lane][8];
  end

  // pick the lowest urgent lane
  logic [NUM_LANES-1:0] urgent_grant;
  logic                 urgent_any;
  logic [1:0]           urgent_bank;

  assign urgent_grant = lane_urgent & (~lane_urgent + 1'b1);
  assign urgent_any = |lane_urgent;

  always_comb begin
    urgent_bank = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      urgent_bank = urgent_bank | (urgent_grant[lane] ? lane_bank_q[lane] : 2'd0);
    end
  end

  // find lanes whose bank ingress does not take
  logic [NUM_LANES-1:0] lane_eligible;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_eligible
    assign lane_eligible[lane] = lane_valid[lane] & ~(write_valid & (lane_bank[lane] == write_bank));
  end

  // pick a lane round-robin
  logic [NUM_LANES-1:0] priority_mask;
  logic [NUM_LANES-1:0] eligible_high;
  logic [NUM_LANES-1:0] pick_high;
  logic [NUM_LANES-1:0] pick_low;
  logic [NUM_LANES-1:0] rotate_grant;

  assign eligible_high = lane_eligible & priority_mask;
  assign pick_high = eligible_high & (~eligible_high + 1'b1);
  assign pick_low = lane_eligible & (~lane_eligible + 1'b1);
  assign rotate_grant = (|eligible_high) ? pick_high : pick_low;

  assign lane_ready = urgent_any ? urgent_grant : rotate_grant;

  // advance the round-robin pointer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '0;
    end else if (|lane_ready) begin
      priority_mask <= ~((lane_ready - 1'b1) | lane_ready);
    end
  end

  // A granted lane goes ahead of egress, and egress ahead of ingress. A lane reads no faster than one word
  // in four cycles, so a cycle that it waits delays its chunk for good.
  logic urgent_on_egress;
  logic urgent_on_write;
  logic lane_on_egress;

  assign urgent_on_egress = urgent_any & (urgent_bank == egress_bank);
  assign urgent_on_write = urgent_any & (urgent_bank == write_bank);

  always_comb begin
    lane_on_egress = 1'b0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      lane_on_egress = lane_on_egress | (lane_ready[lane] & (lane_bank[lane] == egress_bank));
    end
  end

  assign egress_ready = ~urgent_on_egress & ~lane_on_egress;
  assign write_ready = ~urgent_on_write & ~(egress_valid & (egress_bank == write_bank));

endmodule
