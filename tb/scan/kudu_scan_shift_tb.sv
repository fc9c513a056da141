// Scan shift through every chain

`timescale 1ns/1ps

module kudu_scan_shift_tb;

  localparam int CHAINS = 24;
  localparam real PERIOD_NS = 10.0;
  localparam int RESET_CYCLES = 8;
  localparam int PATTERN_BITS = 256;
  localparam int MAX_LENGTH = 4096;

  // clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // scan
  logic               scan_en = 1'b0;
  logic               scan_mode = 1'b1;
  logic [CHAINS-1:0]  scan_in = '0;
  logic [CHAINS-1:0]  scan_out;

  // functional ports, held idle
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

  // Run both clocks in phase from the tester
  always #(PERIOD_NS / 2) clk = ~clk;
  always #(PERIOD_NS / 2) ring_clk = ~ring_clk;

  // chain lengths and polarities from the netlist
  int   chain_length [CHAINS];
  logic chain_inverted [CHAINS];

  // patterns, one pseudo-random sequence for each chain
  logic pattern [CHAINS][PATTERN_BITS];
  int   errors [CHAINS];
  int   first_error [CHAINS];
  logic first_value [CHAINS];

  function automatic logic expected(int chain, int cycle);
    return pattern[chain][cycle - chain_length[chain]] ^ chain_inverted[chain];
  endfunction

  initial begin
    string table_file;
    int    file;
    int    number;
    int    length;
    int    inverted;
    int    longest;
    int    cycles;
    int    passed;
    logic [31:0] state;

    // Read the chain table
    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "SCAN FAIL no chain table, give +chains=FILE");
    end
    file = $fopen(table_file, "r");
    if (file == 0) begin
      $fatal(1, "SCAN FAIL cannot read %s", table_file);
    end
    for (int line = 0; line < CHAINS; line++) begin
      if ($fscanf(file, "%d %d %d", number, length, inverted) != 3 || number != line) begin
        $fatal(1, "SCAN FAIL %s has no line for chain %0d", table_file, line);
      end
      chain_length[line] = length;
      chain_inverted[line] = inverted[0];
    end
    $fclose(file);

    // Fill the patterns from a Galois LFSR seeded by the chain number
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h1234_5678 ^ (32'(chain + 1) * 32'h9E37_79B9);
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
        state = {1'b0, state[31:1]} ^ (state[0] ? 32'h8020_0003 : 32'h0);
        pattern[chain][bit_index] = state[0];
      end
      errors[chain] = 0;
      if (chain_length[chain] > longest) begin
        longest = chain_length[chain];
      end
    end
    if (longest == 0 || longest > MAX_LENGTH) begin
      $fatal(1, "SCAN FAIL longest chain is %0d flops", longest);
    end
    cycles = longest + PATTERN_BITS;
    $display("scan shift: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, longest, cycles);

    // Reset in test mode, where the reset pins act directly
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Shift, checking each output once its chain is full
    // At the negedge after shift clock k, the last flop holds the bit driven before shift clock k - length + 1.
    scan_en = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= chain_length[chain] && cycle < chain_length[chain] + PATTERN_BITS) begin
          if (scan_out[chain] !== expected(chain, cycle)) begin
            if (errors[chain] == 0) begin
              first_error[chain] = cycle;
              first_value[chain] = scan_out[chain];
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = cycle < PATTERN_BITS ? pattern[chain][cycle] : 1'b0;
      end
      if (cycle % 500 == 499) begin
        $display("scan shift: %0d of %0d cycles", cycle + 1, cycles);
      end
      @(negedge clk);
    end

    // Report each chain
    passed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0) begin
        passed++;
      end else begin
        $error("SCAN FAIL chain %0d: %0d of %0d bits wrong, first at shift %0d (%b, expected %b)", chain,
               errors[chain], PATTERN_BITS, first_error[chain], first_value[chain],
               expected(chain, first_error[chain]));
      end
    end
    $display("scan shift: %0d of %0d chains give the pattern back", passed, CHAINS);
    if (passed == CHAINS) begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
