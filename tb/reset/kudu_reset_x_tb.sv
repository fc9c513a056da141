// Control outputs after reset from an unknown start

`timescale 1ns/1ps

module kudu_reset_x_tb;

  localparam real CLK_PERIOD_NS = 0.6666;
  localparam real RING_PERIOD_NS = 10.0;

  // minimum reset lengths
  localparam int MAIN_RESET_CLK_CYCLES = 64;
  localparam int MAIN_RESET_RING_CYCLES = 4;
  localparam int RING_RESET_CYCLES = 8;

  // The configuration is sent again within 64 ring_clk cycles of the later reset, so the check runs well past that.
  localparam int CHECK_RING_CYCLES = 160;

  // clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // Hold every other input low, so that no handshake clears an output register that reset missed
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [23:0]  scan_in = '0;
  logic [23:0]  scan_out;
  logic [511:0] ingress_tdata = '0;
  logic [63:0]  ingress_tuser = '0;
  logic         ingress_tlast = 1'b0;
  logic         ingress_tvalid = 1'b0;
  logic         ingress_tready;
  logic [511:0] egress_tdata;
  logic [63:0]  egress_tuser;
  logic         egress_tlast;
  logic         egress_tvalid;
  logic         egress_tready = 1'b0;
  logic [127:0] descriptor_tdata;
  logic         descriptor_tvalid;
  logic         descriptor_tready = 1'b0;
  logic [31:0]  verify_tdata = '0;
  logic         verify_tvalid = 1'b0;
  logic         verify_tready;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_frame = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;

  kudu_dde u_dut (.*);

  always #(CLK_PERIOD_NS / 2) clk = ~clk;
  always #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;

  // control outputs, by clock
  localparam int MAIN_OUTPUTS = 5;
  localparam int RING_OUTPUTS = 9;
  localparam string MAIN_NAMES [MAIN_OUTPUTS] = '{"ingress_tready", "verify_tready", "egress_tvalid", "egress_tlast",
                                                  "descriptor_tvalid"};
  localparam string RING_NAMES [RING_OUTPUTS] = '{"ring_out_frame", "ring_out_data[0]", "ring_out_data[1]",
                                                  "ring_out_data[2]", "ring_out_data[3]", "ring_out_data[4]",
                                                  "ring_out_data[5]", "ring_out_data[6]", "ring_out_data[7]"};

  logic [MAIN_OUTPUTS-1:0] main_outputs;
  logic [RING_OUTPUTS-1:0] ring_outputs;

  assign main_outputs = {descriptor_tvalid, egress_tlast, egress_tvalid, verify_tready, ingress_tready};
  assign ring_outputs = {ring_out_data, ring_out_frame};

  // cycle counts
  int  clk_cycles = 0;
  int  ring_cycles = 0;
  int  main_reset_clk_cycles = 0;
  int  main_reset_ring_cycles = 0;
  int  ring_reset_cycles = 0;
  bit  main_checking = 1'b0;
  bit  ring_checking = 1'b0;
  int  main_start = 0;
  int  ring_start = 0;
  int  unknown_cycles [string];
  int  first_unknown [string];
  int  ingress_ready_cycle = -1;
  int  verify_ready_cycle = -1;

  always @(posedge clk) begin
    clk_cycles <= clk_cycles + 1;
    if (!rst_n) begin
      main_reset_clk_cycles <= main_reset_clk_cycles + 1;
    end
  end

  always @(posedge ring_clk) begin
    ring_cycles <= ring_cycles + 1;
    if (!rst_n) begin
      main_reset_ring_cycles <= main_reset_ring_cycles + 1;
    end
    if (!ring_rst_n) begin
      ring_reset_cycles <= ring_reset_cycles + 1;
    end
  end

  // Release each reset at its minimum length, on a falling edge of its clock
  initial begin
    wait (main_reset_clk_cycles >= MAIN_RESET_CLK_CYCLES && main_reset_ring_cycles >= MAIN_RESET_RING_CYCLES);
    @(negedge clk);
    rst_n = 1'b1;
    $display("reset-x: rst_n released after %0d clk and %0d ring_clk cycles", main_reset_clk_cycles,
             main_reset_ring_cycles);
    @(negedge clk);
    main_start = clk_cycles;
    main_checking = 1'b1;
  end

  initial begin
    wait (ring_reset_cycles >= RING_RESET_CYCLES);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    $display("reset-x: ring_rst_n released after %0d ring_clk cycles", ring_reset_cycles);
    @(negedge ring_clk);
    ring_start = ring_cycles;
    ring_checking = 1'b1;
  end

  // Count unknown control outputs in the middle of each cycle
  function automatic void note(string name, logic value, int cycle);
    if ($isunknown(value)) begin
      if (!unknown_cycles.exists(name)) begin
        unknown_cycles[name] = 0;
        first_unknown[name] = cycle;
      end
      unknown_cycles[name]++;
    end
  endfunction

  always @(negedge clk) begin
    if (main_checking) begin
      for (int index = 0; index < MAIN_OUTPUTS; index++) begin
        note(MAIN_NAMES[index], main_outputs[index], clk_cycles - main_start);
      end
      if (ingress_ready_cycle < 0 && ingress_tready === 1'b1) begin
        ingress_ready_cycle = clk_cycles - main_start;
      end
      if (verify_ready_cycle < 0 && verify_tready === 1'b1) begin
        verify_ready_cycle = clk_cycles - main_start;
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      for (int index = 0; index < RING_OUTPUTS; index++) begin
        note(RING_NAMES[index], ring_outputs[index], ring_cycles - ring_start);
      end
    end
  end

  initial begin
    // Run on past the end of the later reset
    wait (main_checking && ring_checking);
    $display("reset-x: checking %0d main and %0d ring outputs", MAIN_OUTPUTS, RING_OUTPUTS);
    for (int step = 1; step <= CHECK_RING_CYCLES; step++) begin
      @(posedge ring_clk);
      if (step % 40 == 0) begin
        $display("reset-x: %0d of %0d ring_clk cycles", step, CHECK_RING_CYCLES);
      end
    end
    @(negedge clk);
    main_checking = 1'b0;
    ring_checking = 1'b0;

    // Report
    if (ingress_ready_cycle >= 0) begin
      $display("reset-x: ingress_tready rose in clk cycle %0d after rst_n", ingress_ready_cycle);
    end
    if (verify_ready_cycle >= 0) begin
      $display("reset-x: verify_tready rose in clk cycle %0d after rst_n", verify_ready_cycle);
    end
    foreach (unknown_cycles[name]) begin
      $error("RESET-X FAIL %s unknown in %0d cycles, first in cycle %0d after its reset", name, unknown_cycles[name],
             first_unknown[name]);
    end
    if (unknown_cycles.num() == 0) begin
      $display("RESET-X PASS %0d control outputs known for %0d clk and %0d ring_clk cycles after reset",
               MAIN_OUTPUTS + RING_OUTPUTS, clk_cycles - main_start, ring_cycles - ring_start);
    end
    $finish;
  end

endmodule
