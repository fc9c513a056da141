--- a/rtl/kudu_dde.sv
+++ b/rtl/kudu_dde.sv
@@ -93,6 +93,7 @@
   logic [31:0] cfg_combine_timeout;
   logic [31:0] cfg_verify_timeout;
   logic [3:0]  cfg_reset_epoch;
+  logic        cfg_dedup_disable;
 
   logic        event_unique;
   logic        event_reference;
@@ -268,7 +269,8 @@
     .ref_request_ready     (ref_request_ready),
     .ref_request_value     (ref_request_value),
     .latency_probe_cycles  (latency_probe_cycles),
-    .latency_probe_bank    (latency_probe_bank)
+    .latency_probe_bank    (latency_probe_bank),
+    .dedup_disable         (cfg_dedup_disable)
   );
 
   kudu_order #(
@@ -358,6 +360,7 @@
     .cfg_combine_timeout   (cfg_combine_timeout),
     .cfg_verify_timeout    (cfg_verify_timeout),
     .cfg_reset_epoch       (cfg_reset_epoch),
+    .cfg_dedup_disable     (cfg_dedup_disable),
     .event_unique          (event_unique),
     .event_reference       (event_reference),
     .event_partial         (event_partial),
--- a/rtl/kudu_ring.sv
+++ b/rtl/kudu_ring.sv
@@ -19,6 +19,7 @@
   output logic [31:0] cfg_combine_timeout,
   output logic [31:0] cfg_verify_timeout,
   output logic [3:0]  cfg_reset_epoch,
+  output logic        cfg_dedup_disable,
 
   // events and latencies
   input  logic        event_unique,
@@ -62,6 +63,7 @@
   logic [31:0] hold_combine_timeout;
   logic [31:0] hold_verify_timeout;
   logic [3:0]  hold_reset_epoch;
+  logic        hold_dedup_disable;
 
   kudu_ring_node u_node (
     .ring_clk       (ring_clk),
@@ -101,7 +103,8 @@
     .config_ack                 (config_ack),
     .hold_combine_timeout       (hold_combine_timeout),
     .hold_verify_timeout        (hold_verify_timeout),
-    .hold_reset_epoch           (hold_reset_epoch)
+    .hold_reset_epoch           (hold_reset_epoch),
+    .hold_dedup_disable         (hold_dedup_disable)
   );
 
   kudu_ring_main u_main (
@@ -112,6 +115,7 @@
     .cfg_combine_timeout        (cfg_combine_timeout),
     .cfg_verify_timeout         (cfg_verify_timeout),
     .cfg_reset_epoch            (cfg_reset_epoch),
+    .cfg_dedup_disable          (cfg_dedup_disable),
     .event_unique               (event_unique),
     .event_reference            (event_reference),
     .event_partial              (event_partial),
@@ -138,7 +142,8 @@
     .config_ack                 (config_ack),
     .hold_combine_timeout       (hold_combine_timeout),
     .hold_verify_timeout        (hold_verify_timeout),
-    .hold_reset_epoch           (hold_reset_epoch)
+    .hold_reset_epoch           (hold_reset_epoch),
+    .hold_dedup_disable         (hold_dedup_disable)
   );
 
 endmodule
--- a/rtl/kudu_ring_main.sv
+++ b/rtl/kudu_ring_main.sv
@@ -10,6 +10,7 @@
   output logic [31:0] cfg_combine_timeout,
   output logic [31:0] cfg_verify_timeout,
   output logic [3:0]  cfg_reset_epoch,
+  output logic        cfg_dedup_disable,
 
   // events and latencies from the engine
   input  logic        event_unique,
@@ -44,7 +45,8 @@
   output logic        config_ack,
   input  logic [31:0] hold_combine_timeout,
   input  logic [31:0] hold_verify_timeout,
-  input  logic [3:0]  hold_reset_epoch
+  input  logic [3:0]  hold_reset_epoch,
+  input  logic        hold_dedup_disable
 );
 
   localparam int COUNTERS = 4;
@@ -197,6 +199,7 @@
     cfg_combine_timeout <= hold_combine_timeout;
     cfg_verify_timeout <= hold_verify_timeout;
     cfg_reset_epoch <= hold_reset_epoch;
+    cfg_dedup_disable <= hold_dedup_disable;
   end
 
   // ring side reset status
--- a/rtl/kudu_ring_registers.sv
+++ b/rtl/kudu_ring_registers.sv
@@ -32,7 +32,8 @@
   input  logic        config_ack,
   output logic [31:0] hold_combine_timeout,
   output logic [31:0] hold_verify_timeout,
-  output logic [3:0]  hold_reset_epoch
+  output logic [3:0]  hold_reset_epoch,
+  output logic        hold_dedup_disable
 );
 
   localparam logic [31:0] ENGINE_ID = 32'h4B444445;
@@ -50,6 +51,7 @@
   localparam logic [7:0] ADDRESS_BUFFER_LATENCY = 8'h20;
   localparam logic [7:0] ADDRESS_PROBE_LATENCY = 8'h24;
   localparam logic [7:0] ADDRESS_EPOCH = 8'h28;
+  localparam logic [7:0] ADDRESS_CONTROL = 8'h2C;
 
   logic        main_ready_sync;
   logic        main_ready_last;
@@ -62,6 +64,8 @@
   logic        config_clk;
   logic [31:0] combine_timeout;
   logic [31:0] verify_timeout;
+  logic        control_write;
+  logic        dedup_disable;
 
   logic        status_request_sync;
   logic        status_capture;
@@ -146,6 +150,17 @@
     end
   end
 
+  // CONTROL, kept apart from the time-outs' gated clock
+  assign control_write = write_enable && write_address == ADDRESS_CONTROL;
+
+  always_ff @(posedge ring_clk) begin
+    if (!ring_rst_n) begin
+      dedup_disable <= 1'b0;
+    end else if (control_write) begin
+      dedup_disable <= write_data[0];
+    end
+  end
+
   // Status snapshot receiver. The main side holds the snapshot and its request until the ack comes back, and
   // the ack follows the synchronized request, so a capture happens once per request and after the data settled.
   // A ring reset holds the ack low, and the main side may then load the next snapshot while its last request
@@ -225,7 +240,7 @@
   always_ff @(posedge ring_clk) begin
     if (!ring_rst_n) begin
       config_pending <= 1'b1;
-    end else if (config_write || main_reset_ended) begin
+    end else if (config_write || control_write || main_reset_ended) begin
       config_pending <= 1'b1;
     end else if (config_start) begin
       config_pending <= 1'b0;
@@ -245,6 +260,7 @@
     hold_combine_timeout <= combine_timeout;
     hold_verify_timeout <= verify_timeout;
     hold_reset_epoch <= reset_epoch;
+    hold_dedup_disable <= dedup_disable;
   end
 
   // Drop the request when the main side goes into reset. The main side neither captures nor acks in reset,
@@ -275,6 +291,7 @@
       ADDRESS_VERIFY_TIMEOUT: local_read = verify_timeout;
       ADDRESS_STATUS: local_read = {29'd0, status_sticky};
       ADDRESS_EPOCH: local_read = {28'd0, reset_epoch};
+      ADDRESS_CONTROL: local_read = {31'd0, dedup_disable};
       default: local_read = '0;
     endcase
   end
--- a/rtl/kudu_table.sv
+++ b/rtl/kudu_table.sv
@@ -29,7 +29,10 @@
 
   // probe latency monitor
   output logic [7:0]                        latency_probe_cycles,
-  output logic [2:0]                        latency_probe_bank
+  output logic [2:0]                        latency_probe_bank,
+
+  // configuration
+  input  logic                              dedup_disable
 );
 
   localparam int BUCKET_W = 8;
@@ -466,20 +469,31 @@
     end
 
     // find the hit, lowest way first
+    logic             found;
     logic             hit;
     logic [REF_W-1:0] hit_ref;
 
     always_comb begin
-      hit = 1'b0;
+      found = 1'b0;
       hit_ref = '0;
       for (int w = WAYS - 1; w >= 0; w--) begin
         if (way_match[w]) begin
-          hit = 1'b1;
+          found = 1'b1;
           hit_ref = way_ref[w];
         end
       end
     end
 
+    // Register the control bit at the bank, because it comes from the ring's corner of the die
+    logic dedup_disable_q;
+
+    always_ff @(posedge clk) begin
+      dedup_disable_q <= dedup_disable;
+    end
+
+    // Take every probe as a miss while deduplication is off, so the bucket is written as on a miss
+    assign hit = found && !dedup_disable_q;
+
     // choose the victim: lowest empty way, else oldest, lowest on a tie
     logic [1:0] oldest_low;
     logic [1:0] oldest_high;
