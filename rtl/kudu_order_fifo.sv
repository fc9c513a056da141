// Ordering queue of slot numbers

module kudu_order_fifo #(
  parameter int WIDTH = 4,
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             not_empty,
  output logic [WIDTH-1:0] head
);

  localparam int POINTER_W = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] storage_q;
  logic [POINTER_W-1:0]        write_pointer_q;
  logic [POINTER_W-1:0]        read_pointer_q;
  logic [POINTER_W:0]          count_q;

  // store
  always_ff @(posedge clk) begin
    if (push) begin
      storage_q[write_pointer_q] <= push_data;
    end
  end

  // move pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        write_pointer_q <= write_pointer_q + POINTER_W'(1);
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + POINTER_W'(1);
      end
      if (push && !pop) begin
        count_q <= count_q + (POINTER_W + 1)'(1);
      end else if (pop && !push) begin
        count_q <= count_q - (POINTER_W + 1)'(1);
      end
    end
  end

  assign not_empty = count_q != '0;
  assign head = storage_q[read_pointer_q];

  // Every queue holds at most one entry for each of its slots, so it never fills.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && !pop && count_q == (POINTER_W + 1)'(DEPTH)));
      assert (!(pop && count_q == '0));
    end
  end

endmodule
