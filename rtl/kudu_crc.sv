// Reflected CRC over a data block

module kudu_crc #(
  parameter int                WIDTH  = 64,
  parameter logic [WIDTH-1:0]  POLY   = 64'hC96C5795D7870F42,
  parameter int                DATA_W = 128
) (
  input  logic [WIDTH-1:0]   state,
  input  logic [DATA_W-1:0]  data,
  output logic [WIDTH-1:0]   next_state
);

  // The state is held complemented, so the register starts at zero and
  // already carries the final XOR. POLY is the reflected polynomial.

  // step the register bit by bit, data bit 0 first
  function automatic logic [WIDTH-1:0] serial(logic [WIDTH-1:0] crc, logic [DATA_W-1:0] bits);
    for (int i = 0; i < DATA_W; i++) begin
      crc = (crc >> 1) ^ ({WIDTH{crc[0] ^ bits[i]}} & POLY);
    end
    return crc;
  endfunction

  // find which state and data bits feed each output bit
  function automatic logic [WIDTH-1:0][WIDTH+DATA_W-1:0] build_masks();
    logic [WIDTH-1:0][WIDTH+DATA_W-1:0] masks;
    logic [WIDTH-1:0] column;
    for (int j = 0; j < WIDTH; j++) begin
      masks[j] = '0;
    end
    for (int k = 0; k < WIDTH + DATA_W; k++) begin
      if (k < WIDTH) begin
        column = serial(WIDTH'(1) << k, '0);
      end else begin
        column = serial('0, DATA_W'(1) << (k - WIDTH));
      end
      for (int j = 0; j < WIDTH; j++) begin
        masks[j][k] = column[j];
      end
    end
    return masks;
  endfunction

  localparam logic [WIDTH-1:0][WIDTH+DATA_W-1:0] MASKS = build_masks();
  localparam logic [WIDTH-1:0] OFFSET = ~serial('1, '0);

  // reduce each output bit as one balanced XOR tree
  always_comb begin
    for (int j = 0; j < WIDTH; j++) begin
      next_state[j] = ^(MASKS[j] & {data, state}) ^ OFFSET[j];
    end
  end

endmodule
