// Proof clock

// One clock edge at every second solver step, so that no step leaves the clock idle.
module formal_clock (
  output reg clk
);

  initial clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

endmodule
