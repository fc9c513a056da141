// Oldest slot search

module kudu_ingress_oldest
  import kudu_pkg::*;
(
  input  logic [SLOTS-1:0]             candidates,
  input  logic [SLOTS-1:0][SLOTS-1:0]  older,
  output logic [SLOTS-1:0]             oldest
);

  // keep a candidate that is older than every other candidate
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    assign oldest[slot] = candidates[slot] & (&(older[slot] | ~candidates));
  end

endmodule
