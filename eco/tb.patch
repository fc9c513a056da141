--- a/tb/kudu_dde_tb.sv
+++ b/tb/kudu_dde_tb.sv
@@ -15,6 +15,7 @@ module kudu_dde_tb;
   localparam bit [7:0] REG_BUFFER_LATENCY = 8'h20;
   localparam bit [7:0] REG_PROBE_LATENCY = 8'h24;
   localparam bit [7:0] REG_EPOCH = 8'h28;
+  localparam bit [7:0] REG_CONTROL = 8'h2C;
   localparam bit [31:0] ID_VALUE = 32'h4B444445;
 
   // Set a lane count below four with the define KUDU_NUM_LANES. Without it the engine is instantiated with no
@@ -217,6 +218,8 @@ module kudu_dde_tb;
     int         response = -1;
     longint     response_cycle = 0;
     bit         held = 0;
+    longint     offered = 0;
+    bit         table_hit = 0;
   endclass
 
   class DescriptorEvent;
@@ -280,6 +283,7 @@ module kudu_dde_tb;
   int descriptors_total = 0;
   int egress_chunks_total = 0;
   int hits_total = 0;
+  int verify_chunks_total = 0;
   bit [2:0] status_expected = 0;
   bit [2:0] status_unknown = 0;
   int expected_reset_epoch = 0;
@@ -288,6 +292,32 @@ module kudu_dde_tb;
   int combine_timeout_cfg = 4096;
   int verify_timeout_cfg = 65536;
 
+  // CONTROL.dedup_disable changes, each with the clk cycles between which the engine may use either value
+  class ControlChange;
+    longint start = 0;
+    longint finish = 0;
+    bit     from_value = 0;
+    bit     to_value = 0;
+  endclass
+
+  localparam longint WINDOW_OPEN = 64'h7FFF_FFFF_FFFF_FFFF;
+
+  ControlChange control_changes [$];
+  bit           control_value = 0;
+  bit           control_set_seen = 0;
+  ControlChange ring_reset_changes [$];
+  bit           ring_reset_change_open = 0;
+  bit           ring_ready_pending = 0;
+  longint       ring_ready_cycle = 0;
+  longint       ring_last_byte = 0;
+  longint       ring_edge_clk [64];
+
+  // duplicates judged at their descriptor: bit clear, bit set, or inside a window
+  int duplicates_enabled = 0;
+  int duplicates_disabled = 0;
+  int duplicates_window_hit = 0;
+  int duplicates_window_unique = 0;
+
   // reset windows: outputs are not judged while a main reset is in progress
   bit     main_reset_active = 0;
   bit     ring_reset_active = 0;
@@ -309,6 +339,7 @@ module kudu_dde_tb;
   Random rng_egress = new(64'd3);
   Random rng_descriptor = new(64'd4);
   Random rng_verify = new(64'd5);
+  Random rng_control = new(64'd6);
 
   // traffic shaping knobs
   int     ingress_gap_pct = 0;
@@ -542,6 +573,61 @@ module kudu_dde_tb;
     reference_seen[reference] = 1;
   endfunction
 
+  // ---------------------------------------------------------------------------
+  // dedup_disable windows
+
+  // Open a change of the engine's dedup_disable. Its window stays open until the caller closes it.
+  function automatic ControlChange control_change(bit value);
+    ControlChange change = new();
+    change.start = cycle;
+    change.finish = WINDOW_OPEN;
+    change.from_value = control_value;
+    change.to_value = value;
+    control_changes.push_back(change);
+    control_value = value;
+    if (value) control_set_seen = 1;
+    return change;
+  endfunction
+
+  // Values that a probe made between two clk cycles may have used. A change that ended before the first
+  // cycle fixes the value, and every window that overlaps the span adds both of its values.
+  function automatic void dedup_states(longint first, longint last, output bit may_set, output bit may_clear);
+    bit value;
+    close_ring_windows();
+    value = 0;
+    foreach (control_changes[i]) begin
+      if (control_changes[i].finish < first) value = control_changes[i].to_value;
+    end
+    may_set = value;
+    may_clear = !value;
+    foreach (control_changes[i]) begin
+      if (control_changes[i].start <= last && control_changes[i].finish >= first) begin
+        may_set |= control_changes[i].from_value | control_changes[i].to_value;
+        may_clear |= !control_changes[i].from_value | !control_changes[i].to_value;
+      end
+    end
+  endfunction
+
+  // A ring reset's window ends when ingress_tready first rises after the release. A reset that comes
+  // before that keeps the earlier window open. The monitor keeps only the cycle, and the windows are
+  // closed by the next process that reads them.
+  always @(clk_strobe) begin
+    if (ring_reset_change_open && !ring_reset_active && ingress_tready === 1'b1) begin
+      ring_ready_cycle = cycle;
+      ring_ready_pending = 1;
+      ring_reset_change_open = 0;
+      note("ring_rst_n: configuration resent, CONTROL window closed");
+    end
+  end
+
+  function automatic void close_ring_windows();
+    if (ring_ready_pending) begin
+      foreach (ring_reset_changes[i]) ring_reset_changes[i].finish = ring_ready_cycle;
+      ring_reset_changes.delete();
+      ring_ready_pending = 0;
+    end
+  endfunction
+
   // ---------------------------------------------------------------------------
   // egress sink and verify back end
 
@@ -554,6 +640,7 @@ module kudu_dde_tb;
   bit         egress_last_tlast = 0;
   int         egress_dip_left = 0;
   int         egress_dip_offset = 0;
+  longint     egress_offer_cycle = -1;
   Response    response_queue [$];
 
   function automatic void schedule_response(EgressChunk chunk, bit match, int delay);
@@ -608,11 +695,19 @@ module kudu_dde_tb;
     way = table_lookup(chunk.fp);
     label = $sformatf("egress tag %04h bank %0d bucket %0d", chunk.tag, fp_bank(chunk.fp), fp_bucket(chunk.fp));
     if (way >= 0) begin
-      hits_total++;
-      if (chunk.kind != 1) fail($sformatf("%s: expected a hit (verify) but got kind %0d", label, chunk.kind));
-      if (chunk.reference != table_ref[fp_bank(chunk.fp)][fp_bucket(chunk.fp)][way]) begin
-        fail($sformatf("%s: hit names reference %0d, table holds %0d", label, chunk.reference,
-                       table_ref[fp_bank(chunk.fp)][fp_bucket(chunk.fp)][way]));
+      chunk.table_hit = 1;
+      if (chunk.kind == 0 && control_set_seen) begin
+        // A duplicate may leave as unique once dedup_disable has been set. Its descriptor judges that
+        // against the windows, and the miss is replayed here.
+        allocate_reference(chunk.reference, "duplicate sent as unique");
+        table_insert(chunk.fp, chunk.reference);
+      end else begin
+        hits_total++;
+        if (chunk.kind != 1) fail($sformatf("%s: expected a hit (verify) but got kind %0d", label, chunk.kind));
+        if (chunk.reference != table_ref[fp_bank(chunk.fp)][fp_bucket(chunk.fp)][way]) begin
+          fail($sformatf("%s: hit names reference %0d, table holds %0d", label, chunk.reference,
+                         table_ref[fp_bank(chunk.fp)][fp_bucket(chunk.fp)][way]));
+        end
       end
     end else begin
       if (chunk.kind != 0) fail($sformatf("%s: expected a miss (unique) but got kind %0d", label, chunk.kind));
@@ -624,6 +719,7 @@ module kudu_dde_tb;
     if (chunk.kind == 0) begin
       stored_by_ref[chunk.reference] = chunk;
     end else if (chunk.kind == 1) begin
+      verify_chunks_total++;
       match = 0;
       if (stored_by_ref.exists(chunk.reference)) begin
         match = same_data(chunk, stored_by_ref[chunk.reference]);
@@ -662,6 +758,9 @@ module kudu_dde_tb;
     egress_last_user = egress_tuser;
     egress_last_tlast = egress_tlast;
 
+    // first cycle in which the next chunk is offered
+    if (!main_reset_active && !egress_busy && egress_tvalid === 1'b1 && egress_offer_cycle < 0) egress_offer_cycle = cycle;
+
     // take a beat
     if (egress_tvalid === 1'b1 && egress_tready) begin
       if (main_reset_active) begin
@@ -679,6 +778,8 @@ module kudu_dde_tb;
           egress_current.mask = egress_tuser[51:44];
           egress_current.kind = egress_tuser[53:52];
           egress_current.first_cycle = cycle;
+          egress_current.offered = (egress_offer_cycle >= 0) ? egress_offer_cycle : cycle;
+          egress_offer_cycle = -1;
           if (egress_tuser[63:54] != 0) fail("egress_tuser reserved bits set");
           if (egress_tuser[53:52] == 2'd3) fail("egress chunk kind 3");
           if (egress_tuser[53:52] != 2'd2 && egress_tuser[51:44] != 8'hFF) fail("full egress chunk without a full mask");
@@ -842,6 +943,8 @@ module kudu_dde_tb;
     bit [3:0]       tag_reset_epoch;
     int             tag_timeout_epoch;
     string          label;
+    bit             may_set;
+    bit             may_clear;
 
     event_record = new();
     event_record.lba = d[44:0];
@@ -918,6 +1021,28 @@ module kudu_dde_tb;
 
     // per-LBA order and data
     last = match_prefix(event_record.lba, chunk, event_record.stream, ok);
+
+    // The probe of a duplicate lies between its last sector and the first offer of its first beat.
+    if (ok && chunk.table_hit) begin
+      dedup_states(last.accepted, chunk.offered, may_set, may_clear);
+      if (chunk.kind == 1 && !may_clear) begin
+        fail($sformatf("%s: verify chunk made although dedup_disable was set from its last sector (cycle %0d) to its egress (cycle %0d)",
+                       label, last.accepted, chunk.offered));
+      end
+      if (chunk.kind == 0 && !may_set) begin
+        fail($sformatf("%s: duplicate sent as unique although dedup_disable was clear from its last sector (cycle %0d) to its egress (cycle %0d)",
+                       label, last.accepted, chunk.offered));
+      end
+      if (may_set && may_clear) begin
+        if (chunk.kind == 1) duplicates_window_hit++;
+        else duplicates_window_unique++;
+      end else if (may_set) begin
+        duplicates_disabled++;
+      end else begin
+        duplicates_enabled++;
+      end
+    end
+
     if (ok) begin
       event_record.last_write = last.accepted;
       tag_reset_epoch = event_record.tag[15:12];
@@ -977,6 +1102,9 @@ module kudu_dde_tb;
 
   always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;
 
+  // clk cycle count at each of the last 64 ring_clk edges, indexed by ring_cycle after the edge
+  always @(posedge ring_clk) ring_edge_clk[int'((ring_cycle + 1) % 64)] = cycle;
+
   always @(ring_strobe) begin
     if (ring_reset_active && ring_cycle > ring_reset_start + 3) begin
       if (ring_out_frame !== 1'b0) fail("ring_out_frame high during ring_rst_n");
@@ -1031,6 +1159,7 @@ module kudu_dde_tb;
         @(negedge ring_clk);
         reset_seen |= ring_reset_active;
       end
+      ring_last_byte = ring_cycle;
       ring_in_frame <= 1'b0;
       ring_in_data <= 8'h00;
 
@@ -1078,7 +1207,9 @@ module kudu_dde_tb;
   endtask
 
   task automatic ring_write(input bit [7:0] address, input bit [31:0] value, output bit ok);
-    bit [47:0] returned;
+    bit [47:0]    returned;
+    ControlChange change;
+    if (address == REG_CONTROL) change = control_change(value[0]);
     ring_packet({2'b10, 6'h01}, address, value, returned, ok);
     if (ok && returned != {value, address, 2'b11, 6'h01}) begin
       fail($sformatf("ring write of %02h returned %012h", address, returned));
@@ -1086,6 +1217,66 @@ module kudu_dde_tb;
     end
     if (ok && address == REG_COMBINE_TIMEOUT) combine_timeout_cfg = value;
     if (ok && address == REG_VERIFY_TIMEOUT) verify_timeout_cfg = value;
+    if (address == REG_CONTROL) control_settle(change);
+  endtask
+
+  // A CONTROL write's window runs from the ring_clk edge that samples its last byte to 16 ring_clk cycles
+  // after that edge.
+  task automatic control_settle(input ControlChange change);
+    change.start = ring_edge_clk[int'(ring_last_byte % 64)];
+    wait (ring_cycle >= ring_last_byte + 16);
+    change.finish = ring_edge_clk[int'((ring_last_byte + 16) % 64)];
+  endtask
+
+  // A write and then a read of one register, with one idle ring_clk cycle between the two packets
+  task automatic ring_write_read(input bit [7:0] address, input bit [31:0] value, output bit [31:0] read_value,
+                                 output bit ok);
+    bit [47:0]    packets [2];
+    bit [47:0]    returned [2];
+    ControlChange change;
+
+    while (ring_busy) @(posedge ring_clk);
+    ring_busy = 1;
+    if (address == REG_CONTROL) change = control_change(value[0]);
+    packets[0] = {value, address, 2'b10, 6'h01};
+    packets[1] = {32'h0, address, 2'b00, 6'h01};
+    ring_rx_packet.delete();
+    ring_rx_packet_start.delete();
+
+    // drive both packets
+    @(negedge ring_clk);
+    for (int p = 0; p < 2; p++) begin
+      for (int i = 0; i < 6; i++) begin
+        ring_in_frame <= 1'b1;
+        ring_in_data <= packets[p][8*i +: 8];
+        @(negedge ring_clk);
+      end
+      if (p == 0) ring_last_byte = ring_cycle;
+      ring_in_frame <= 1'b0;
+      ring_in_data <= 8'h00;
+      @(negedge ring_clk);
+    end
+
+    // collect both replies
+    for (int waited = 0; waited < 12 && ring_rx_packet.size() < 2; waited++) @(posedge ring_clk);
+    ok = (ring_rx_packet.size() == 2);
+    read_value = 0;
+    if (!ok) begin
+      fail($sformatf("write and read of %02h: %0d of 2 packets returned", address, ring_rx_packet.size()));
+    end else begin
+      returned[0] = ring_rx_packet.pop_front();
+      returned[1] = ring_rx_packet.pop_front();
+      if (returned[0] != {value, address, 2'b11, 6'h01}) begin
+        fail($sformatf("write of %02h before a read returned %012h", address, returned[0]));
+      end
+      if (returned[1][15:0] != {address, 2'b01, 6'h01}) begin
+        fail($sformatf("read of %02h right after a write returned header %04h", address, returned[1][15:0]));
+      end
+      read_value = returned[1][47:16];
+    end
+    ring_rx_packet_start.delete();
+    if (address == REG_CONTROL) control_settle(change);
+    ring_busy = 0;
   endtask
 
   task automatic ring_expect(input bit [7:0] address, input bit [31:0] expected, input bit [31:0] mask, input string what);
@@ -1126,6 +1317,7 @@ module kudu_dde_tb;
     status_unknown = status_unknown | status_expected;
     status_expected = 0;
     egress_busy = 0;
+    egress_offer_cycle = -1;
   endfunction
 
   function automatic int main_reset_cycles();
@@ -1165,9 +1357,13 @@ module kudu_dde_tb;
     ring_reset_start = ring_cycle;
     ring_reset_start_clk = cycle;
     ring_resets_seen++;
+    close_ring_windows();
+    ring_reset_changes.push_back(control_change(0));
+    ring_reset_change_open = 0;
     repeat (length) @(negedge ring_clk);
     ring_rst_n = 1'b1;
     ring_reset_active = 0;
+    ring_reset_change_open = 1;
     combine_timeout_cfg = 4096;
     verify_timeout_cfg = 65536;
     expected_reset_epoch = 0;
@@ -1215,6 +1411,12 @@ module kudu_dde_tb;
       end
     join
     scoreboard_clear();
+    control_changes.delete();
+    ring_reset_changes.delete();
+    ring_reset_change_open = 0;
+    ring_ready_pending = 0;
+    control_value = 0;
+    control_set_seen = 0;
     wait_ingress_ready(4000, "power-up");
     note("engine ready after power-up");
     read_epoch();
@@ -1371,9 +1573,10 @@ module kudu_dde_tb;
     return real'(descriptor_cycles[first + count - 1] - descriptor_cycles[first - 1]) / real'(count);
   endfunction
 
-  // Full-rate streams interleaved by sector, all unique. Measure after warm-up, then stall egress
-  // and measure again once the bound has passed.
-  task automatic case_stream_rate(input int streams, input int warm, input int measured, input bit print_figure);
+  // Full-rate streams interleaved by sector, all unique unless one content is repeated. Measure after
+  // warm-up, then stall egress and measure again once the bound has passed.
+  task automatic case_stream_rate(input int streams, input int warm, input int measured, input bit print_figure,
+                                  input ChunkContent repeated = null, input string figure = "chunk_interval_cycles");
     int     total;
     int     start;
     real    steady;
@@ -1387,7 +1590,8 @@ module kudu_dde_tb;
     localparam int REPEAT = (4 % NUM_LANES == 0) ? 4 : 4 * NUM_LANES;
     localparam int RECOVERY_WINDOW = 32 - 32 % REPEAT;
 
-    note($sformatf("CASE rate: %0d stream(s) at full rate, all unique", streams));
+    if (repeated == null) note($sformatf("CASE rate: %0d stream(s) at full rate, all unique", streams));
+    else note($sformatf("CASE rate: %0d stream(s) at full rate, every chunk the same data", streams));
     total = warm + measured + (STALL_CYCLES + RECOVERY_BOUND) / CHUNK_CYCLES + RECOVERY_WINDOW + 24;
     total = (total + streams - 1) / streams * streams;
     ingress_gap_pct = 0;
@@ -1396,7 +1600,7 @@ module kudu_dde_tb;
     start = descriptors_total;
     for (int n = 0; n < total / streams; n++) begin
       ChunkContent contents [4];
-      for (int s = 0; s < streams; s++) contents[s] = fresh_content();
+      for (int s = 0; s < streams; s++) contents[s] = (repeated == null) ? fresh_content() : repeated;
       for (int sector = 0; sector < 8; sector++) begin
         for (int s = 0; s < streams; s++) queue_sector(lba_of(s + 1, n), sector, stream_code(s), contents[s].key[sector]);
       end
@@ -1411,9 +1615,10 @@ module kudu_dde_tb;
     rounded = int'(steady);
     note($sformatf("rate: %0d streams, %0.2f cycles per chunk over %0d chunks after %0d warm-up", streams, steady,
                    window, warm));
-    if (print_figure) $display("FIGURE chunk_interval_cycles %0d", rounded);
+    if (print_figure) $display("FIGURE %s %0d", figure, rounded);
     if (rounded > CHUNK_CYCLES || rounded < int'($floor(CHUNK_INTERVAL))) begin
-      fail($sformatf("chunk interval %0.2f cycles, expected %0.2f with NUM_LANES %0d", steady, CHUNK_INTERVAL, NUM_LANES));
+      fail($sformatf("%s: chunk interval %0.2f cycles, expected %0.2f with NUM_LANES %0d", figure, steady, CHUNK_INTERVAL,
+                     NUM_LANES));
     end
 
     // output stall and recovery
@@ -1427,7 +1632,7 @@ module kudu_dde_tb;
     note($sformatf("rate: %0.2f cycles per chunk over %0d chunks from %0d cycles after the stall", after, RECOVERY_WINDOW,
                    RECOVERY_BOUND));
     if (int'(after) > CHUNK_CYCLES) begin
-      fail($sformatf("interval %0.2f cycles after the output stall, expected %0.2f", after, CHUNK_INTERVAL));
+      fail($sformatf("%s: interval %0.2f cycles after the output stall, expected %0.2f", figure, after, CHUNK_INTERVAL));
     end
     wait_idle(40 * total * CHUNK_CYCLES, "rate");
   endtask
@@ -2603,6 +2808,571 @@ module kudu_dde_tb;
     configure(4096, 20000);
   endtask
 
+  // ---------------------------------------------------------------------------
+  // dedup_disable cases
+
+  task automatic set_dedup_disable(input bit value, input string what);
+    bit ok;
+    ring_write(REG_CONTROL, {31'h0, value}, ok);
+    if (!ok) fail($sformatf("%s: CONTROL write of %0d did not return", what, value));
+    if (value) note($sformatf("%s: dedup_disable set", what));
+    else note($sformatf("%s: dedup_disable cleared", what));
+  endtask
+
+  // The bank and bucket of a chunk already written.
+  function automatic ChunkContent content_beside(ChunkContent other);
+    bit [95:0] fp;
+    fp = fingerprint_content(other);
+    return content_in_bucket(fp_bank(fp), fp_bucket(fp));
+  endfunction
+
+  task automatic wait_held(input int count, input int limit, input string what);
+    longint start;
+    start = cycle;
+    while (held_chunks.size() < count) begin
+      @(posedge clk);
+      if (cycle - start > limit) begin
+        fail($sformatf("%s: %0d of %0d verify chunks held after %0d cycles", what, held_chunks.size(), count, limit));
+        break;
+      end
+    end
+  endtask
+
+  // CONTROL as a register, then bit 0 alone deciding the outcome of a duplicate
+  task automatic case_control_register();
+    bit [31:0]   patterns [8];
+    bit [31:0]   value;
+    bit [47:0]   returned;
+    bit          ok;
+    ChunkContent content;
+    int          verify_before;
+
+    note("CASE control: reset value, bit 0 read and write, bits 31:1 read as zero");
+    ring_expect(REG_CONTROL, 32'h0, '1, "CONTROL after reset");
+    patterns = '{32'h0000_0001, 32'hFFFF_FFFF, 32'hFFFF_FFFE, 32'h8000_0001, 32'h0000_0000, 32'hAAAA_AAAB,
+                 32'h5555_5554, 32'h0000_0002};
+    foreach (patterns[i]) begin
+      ring_write_read(REG_CONTROL, patterns[i], value, ok);
+      if (ok && value != {31'h0, patterns[i][0]}) begin
+        fail($sformatf("CONTROL reads %08h right after a write of %08h, expected %08h", value, patterns[i],
+                       {31'h0, patterns[i][0]}));
+      end
+      ring_expect(REG_CONTROL, {31'h0, patterns[i][0]}, '1, $sformatf("CONTROL after a write of %08h", patterns[i]));
+    end
+
+    // the other registers keep their values
+    ring_expect(REG_ID, ID_VALUE, '1, "ID after CONTROL writes");
+    ring_expect(REG_COMBINE_TIMEOUT, combine_timeout_cfg, '1, "COMBINE_TIMEOUT after CONTROL writes");
+    ring_expect(REG_VERIFY_TIMEOUT, verify_timeout_cfg, '1, "VERIFY_TIMEOUT after CONTROL writes");
+    ring_expect(REG_EPOCH, expected_reset_epoch, 32'hF, "EPOCH after CONTROL writes");
+
+    note("CASE control: writes that must not reach CONTROL");
+    ring_packet({2'b11, 6'h01}, REG_CONTROL, 32'h1, returned, ok);
+    if (ok && returned != {32'h1, REG_CONTROL, 2'b11, 6'h01}) fail("CONTROL write with done set was changed");
+    ring_packet({2'b10, 6'h02}, REG_CONTROL, 32'h1, returned, ok);
+    if (ok && returned != {32'h1, REG_CONTROL, 2'b10, 6'h02}) fail("CONTROL write for node 2 was changed");
+    ring_packet({2'b00, 6'h02}, REG_CONTROL, 32'h0, returned, ok);
+    if (ok && returned != {32'h0, REG_CONTROL, 2'b00, 6'h02}) fail("CONTROL read for node 2 was changed");
+    for (int address = 'h2D; address <= 'h30; address++) ring_write(8'(address), 32'hFFFF_FFFF, ok);
+    ring_expect(REG_CONTROL, 32'h0, '1, "CONTROL after writes with done set, for node 2 and to 2D to 30");
+    for (int address = 'h2D; address <= 'h30; address++) ring_expect(8'(address), 32'h0, '1, "unknown address beside CONTROL");
+
+    // The hold register of the transfer cannot load during rst_n, so this read shows the ring side's value.
+    note("CASE control: CONTROL written and read while rst_n is asserted");
+    fork
+      main_reset(800);
+      begin
+        repeat (2) @(negedge clk);
+        ring_write_read(REG_CONTROL, 32'h1, value, ok);
+        if (!main_reset_active) fail("control: rst_n ended before the CONTROL write and read");
+        if (ok && value != 32'h1) fail($sformatf("CONTROL reads %08h right after a write of 1 during rst_n, expected 1", value));
+      end
+    join
+    wait_ingress_ready(4000, "control after rst_n");
+    ring_expect(REG_CONTROL, 32'h1, '1, "CONTROL written during rst_n");
+    ring_write(REG_CONTROL, 32'h0, ok);
+
+    note("CASE control: bit 0 alone sets dedup_disable");
+    content = fresh_content();
+    queue_chunk(lba_of(42, 0), 8'd1, content, 1);
+    wait_idle(8000, "control original");
+    ring_write(REG_CONTROL, 32'hFFFF_FFFF, ok);
+    verify_before = verify_chunks_total;
+    queue_chunk(lba_of(42, 1), 8'd1, content, 1);
+    wait_idle(8000, "control duplicate with all ones");
+    if (verify_chunks_total != verify_before) fail("control: a duplicate became a verify chunk after CONTROL was written with FFFFFFFF");
+    ring_write(REG_CONTROL, 32'hFFFF_FFFE, ok);
+    queue_chunk(lba_of(42, 2), 8'd1, content, 1);
+    wait_idle(8000, "control duplicate with bit 0 clear");
+    if (verify_chunks_total != verify_before + 1) begin
+      fail("control: a duplicate did not become a verify chunk after CONTROL was written with FFFFFFFE");
+    end
+  endtask
+
+  // Two buckets in every bank are filled with the bit clear. With the bit set, copies of those entries and
+  // new chunks repeated among themselves all leave as unique. Cleared again, all of them hit, some on entries
+  // inserted while it was set.
+  task automatic case_dedup_disable();
+    ChunkContent kept [8][2];
+    ChunkContent fresh [8];
+    int          unique_before;
+    int          verify_before;
+    int          reference_before;
+    int          bucket;
+
+    note("CASE disable: duplicates in every table bank with dedup_disable set, then cleared");
+    verify_delay_min = 0;
+    verify_delay_max = 300;
+    egress_ready_pct = 90;
+    descriptor_ready_pct = 90;
+    for (int b = 0; b < 8; b++) begin
+      bucket = rng_case.range(0, 255);
+      kept[b][0] = content_in_bucket(b, bucket);
+      kept[b][1] = content_in_bucket(b, (bucket + rng_case.range(1, 255)) % 256);
+      fresh[b] = content_in_bucket(b, bucket);
+    end
+
+    // insert with the bit clear
+    unique_before = unique_commits;
+    for (int b = 0; b < 8; b++) begin
+      for (int j = 0; j < 2; j++) queue_chunk(lba_of(40, 2 * b + j), stream_code(b), kept[b][j], j);
+    end
+    wait_idle(20000, "disable inserts");
+    if (unique_commits - unique_before != 16) fail($sformatf("disable: %0d unique commits of 16 first chunks", unique_commits - unique_before));
+
+    // every chunk unique while set
+    set_dedup_disable(1, "disable");
+    ring_expect(REG_CONTROL, 32'h1, '1, "CONTROL after setting dedup_disable");
+    unique_before = unique_commits;
+    verify_before = verify_chunks_total;
+    for (int b = 0; b < 8; b++) begin
+      queue_chunk(lba_of(41, 8 * b), stream_code(b), kept[b][0], 1);
+      queue_chunk(lba_of(41, 8 * b + 1), stream_code(b), kept[b][1], 0);
+      queue_chunk(lba_of(41, 8 * b + 2), stream_code(b), fresh[b], 1);
+      queue_chunk(lba_of(41, 8 * b + 3), stream_code(b), fresh[b], 1);
+      queue_chunk(lba_of(41, 8 * b + 4), stream_code(b), kept[b][0], 0);
+    end
+    wait_idle(40000, "disable duplicates in flight");
+    for (int b = 0; b < 8; b++) begin
+      queue_chunk(lba_of(41, 8 * b + 5), stream_code(b), fresh[b], 1);
+      queue_chunk(lba_of(41, 8 * b + 6), stream_code(b), kept[b][1], 1);
+    end
+    wait_idle(40000, "disable duplicates after commit");
+    if (verify_chunks_total != verify_before) begin
+      fail($sformatf("disable: %0d verify chunks made while dedup_disable was set", verify_chunks_total - verify_before));
+    end
+    if (unique_commits - unique_before != 56) begin
+      fail($sformatf("disable: %0d unique commits of 56 duplicates while dedup_disable was set", unique_commits - unique_before));
+    end
+
+    // hits again, also on entries inserted while set
+    set_dedup_disable(0, "disable");
+    ring_expect(REG_CONTROL, 32'h0, '1, "CONTROL after clearing dedup_disable");
+    verify_before = verify_chunks_total;
+    reference_before = reference_commits;
+    for (int b = 0; b < 8; b++) begin
+      queue_chunk(lba_of(41, 8 * b + 7), stream_code(b), kept[b][0], 1);
+      queue_chunk(lba_of(43, 2 * b), stream_code(b), kept[b][1], 0);
+      queue_chunk(lba_of(43, 2 * b + 1), stream_code(b), fresh[b], 1);
+    end
+    wait_idle(40000, "disable cleared");
+    if (verify_chunks_total - verify_before != 24 || reference_commits - reference_before != 24) begin
+      fail($sformatf("disable: %0d verify chunks and %0d references of 24 duplicates after dedup_disable was cleared",
+                     verify_chunks_total - verify_before, reference_commits - reference_before));
+    end
+    egress_ready_pct = 100;
+    descriptor_ready_pct = 100;
+  endtask
+
+  // Random duplicates under back-pressure while CONTROL is set and cleared. Each duplicate is judged at its
+  // descriptor against the windows of the writes.
+  task automatic case_dedup_switch();
+    bit stop;
+    int toggles;
+
+    note("CASE switch: dedup_disable set and cleared while duplicates flow");
+    configure(400, 20000);
+    egress_ready_pct = 85;
+    descriptor_ready_pct = 85;
+    ingress_gap_pct = 5;
+    verify_delay_min = 0;
+    verify_delay_max = 200;
+    stop = 0;
+    toggles = 0;
+    fork
+      begin
+        case_random_traffic(320, 4, 60, 10, 5, 10);
+        stop = 1;
+      end
+      begin
+        while (!stop) begin
+          idle_cycles(rng_control.range(1000, 3000));
+          if (stop) break;
+          set_dedup_disable(!control_value, "switch");
+          toggles++;
+          ring_expect(REG_CONTROL, {31'h0, control_value}, '1, "CONTROL read during traffic");
+        end
+      end
+    join
+    wait_idle(60000, "switch");
+    note($sformatf("switch: %0d writes; duplicates with the bit clear %0d, set %0d, inside a window %0d hit and %0d unique",
+                   toggles, duplicates_enabled, duplicates_disabled, duplicates_window_hit, duplicates_window_unique));
+    if (toggles < 4) fail($sformatf("switch: only %0d CONTROL writes during traffic", toggles));
+    if (duplicates_enabled == 0 || duplicates_disabled == 0) begin
+      fail("switch: no duplicate was judged outside a window with the bit clear, or none with it set");
+    end
+    egress_ready_pct = 100;
+    descriptor_ready_pct = 100;
+    ingress_gap_pct = 0;
+  endtask
+
+  // Two copies of a new chunk and a copy of an older entry, all in one bucket, with the write of CONTROL
+  // swept across their probes. The copies then probe again with the bit clear.
+  task automatic case_disable_same_bucket();
+    localparam int STEPS = 40;
+    ChunkContent entries [STEPS];
+    ChunkContent pairs [STEPS];
+    int          shift;
+    int          verify_before;
+    int          window_before;
+
+    note("CASE meet: dedup_disable written while probes of one bucket are in flight");
+    verify_delay_min = 0;
+    verify_delay_max = 100;
+    for (int k = 0; k < STEPS; k++) begin
+      entries[k] = content_in_bucket(k % 8, 50 * (k / 8) + rng_case.range(0, 49));
+      pairs[k] = content_beside(entries[k]);
+      queue_chunk(lba_of(47, k), stream_code(k), entries[k], 1);
+    end
+    wait_idle(40000, "meet entries");
+
+    window_before = duplicates_window_hit + duplicates_window_unique;
+    for (int k = 0; k < STEPS; k++) begin
+      shift = -100 + 12 * k;
+      fork
+        begin
+          idle_cycles((shift > 0) ? shift : 0);
+          set_dedup_disable(k % 2 == 0, $sformatf("meet step %0d", k));
+        end
+        begin
+          idle_cycles((shift < 0) ? -shift : 0);
+          queue_chunk(lba_of(48, 4 * k), 8'd1, pairs[k], 1);
+          queue_chunk(lba_of(48, 4 * k + 1), 8'd2, pairs[k], 1);
+          queue_chunk(lba_of(48, 4 * k + 2), 8'd3, entries[k], 1);
+        end
+      join
+      wait_idle(8000, "meet step");
+    end
+    note($sformatf("meet: %0d duplicates probed inside a window (%0d hit, %0d unique in all)",
+                   duplicates_window_hit + duplicates_window_unique - window_before, duplicates_window_hit,
+                   duplicates_window_unique));
+    if (duplicates_window_hit + duplicates_window_unique == window_before) fail("meet: no probe fell inside a CONTROL window");
+
+    // every bucket still holds what the egress order gave it
+    set_dedup_disable(0, "meet");
+    verify_before = verify_chunks_total;
+    for (int k = 0; k < STEPS; k++) begin
+      queue_chunk(lba_of(48, 4 * k + 3), 8'd4, pairs[k], 1);
+      queue_chunk(lba_of(49, k), 8'd4, entries[k], 1);
+    end
+    wait_idle(40000, "meet probes again");
+    if (verify_chunks_total - verify_before != 2 * STEPS) begin
+      fail($sformatf("meet: %0d of %0d chunks hit after the sweep", verify_chunks_total - verify_before, 2 * STEPS));
+    end
+  endtask
+
+  // One verify chunk answered and one left to time out, both waiting while the bit is set
+  task automatic case_disable_verify_waits();
+    ChunkContent    answered;
+    ChunkContent    unanswered;
+    DescriptorEvent found;
+    EgressChunk     held;
+    localparam int TIMEOUT = 3000;
+
+    note("CASE meet: dedup_disable set while verify chunks wait for their responses");
+    configure(4096, TIMEOUT);
+    descriptor_log.delete();
+    answered = fresh_content();
+    unanswered = fresh_content();
+    queue_chunk(lba_of(50, 0), 8'd1, answered, 1);
+    queue_chunk(lba_of(50, 1), 8'd1, unanswered, 1);
+    wait_idle(8000, "meet verify originals");
+    hold_keys[answered.key[0]] = 1;
+    hold_keys[unanswered.key[0]] = 1;
+    queue_chunk(lba_of(50, 2), 8'd1, answered, 1);
+    queue_chunk(lba_of(50, 3), 8'd1, unanswered, 1);
+    wait_held(2, 4000, "meet verify");
+    set_dedup_disable(1, "meet verify");
+
+    // a third copy leaves as unique
+    queue_chunk(lba_of(50, 4), 8'd1, answered, 1);
+    wait_lba_descriptor(lba_of(50, 4), 4000, "meet copy while set", found);
+    if (found != null && found.egress_kind != 0) fail("meet: a copy written while dedup_disable was set left as a verify chunk");
+
+    // answer one, let the other time out
+    for (int i = 0; i < held_chunks.size(); i++) begin
+      if (held_chunks[i].first_key == answered.key[0]) begin
+        held = held_chunks[i];
+        held_chunks.delete(i);
+        schedule_response(held, 1, 0);
+        break;
+      end
+    end
+    wait_lba_descriptor(lba_of(50, 2), 2000, "meet answered verify", found);
+    if (found != null && (found.kind != 1 || found.timed_out)) fail("meet: response taken while dedup_disable was set did not commit a reference");
+    wait_lba_descriptor(lba_of(50, 3), TIMEOUT + 2000, "meet unanswered verify", found);
+    if (found != null && (found.kind != 0 || !found.timed_out)) fail("meet: verify time-out did not fire while dedup_disable was set");
+    held_chunks.delete();
+    wait_idle(8000, "meet verify");
+    set_dedup_disable(0, "meet verify");
+    configure(4096, 20000);
+  endtask
+
+  // ring_rst_n alone clears the bit, and chunks in flight may use either value until the resend
+  task automatic case_disable_ring_reset();
+    ChunkContent entries [8];
+    int          verify_before;
+    int          baseline;
+
+    note("CASE reset: ring_rst_n alone with dedup_disable set");
+    for (int b = 0; b < 8; b++) begin
+      entries[b] = content_in_bucket(b, rng_case.range(0, 255));
+      queue_chunk(lba_of(51, b), stream_code(b), entries[b], 1);
+    end
+    wait_idle(20000, "ring reset entries");
+    set_dedup_disable(1, "ring reset");
+
+    // duplicates in flight across the reset
+    baseline = descriptors_total;
+    for (int b = 0; b < 8; b++) begin
+      queue_chunk(lba_of(51, 8 + b), stream_code(b), entries[b], 1);
+      queue_chunk(lba_of(51, 16 + b), stream_code(b), fresh_content(), 0);
+    end
+    wait_descriptors(baseline + 3, 20000, "ring reset traffic");
+    ring_reset(8);
+    repeat (5) @(posedge ring_clk);
+    ring_expect(REG_CONTROL, 32'h0, '1, "CONTROL after ring_rst_n");
+    wait_ingress_ready(4000, "after ring_rst_n with dedup_disable set");
+    ring_expect(REG_CONTROL, 32'h0, '1, "CONTROL after the resend");
+    wait_idle(20000, "ring reset traffic");
+    if (descriptors_total - baseline != 16) fail($sformatf("ring reset: %0d of 16 chunks committed across ring_rst_n", descriptors_total - baseline));
+
+    // deduplicated again
+    verify_before = verify_chunks_total;
+    for (int b = 0; b < 8; b++) queue_chunk(lba_of(51, 24 + b), stream_code(b), entries[b], b % 2);
+    wait_idle(20000, "after ring_rst_n");
+    if (verify_chunks_total - verify_before != 8) begin
+      fail($sformatf("ring reset: %0d of 8 duplicates hit after ring_rst_n cleared dedup_disable", verify_chunks_total - verify_before));
+    end
+    configure(4096, 20000);
+  endtask
+
+  // rst_n alone keeps the bit, so every chunk after it leaves as unique
+  task automatic case_disable_main_reset();
+    ChunkContent contents [8];
+    int          unique_before;
+    int          verify_before;
+
+    note("CASE reset: rst_n alone with dedup_disable set");
+    set_dedup_disable(1, "main reset");
+    for (int i = 0; i < 8; i++) queue_chunk(lba_of(52, i), stream_code(i), fresh_content(), i % 2);
+    wait_descriptors(descriptors_total + 2, 20000, "main reset traffic");
+    main_reset(main_reset_cycles());
+    ring_expect(REG_CONTROL, 32'h1, '1, "CONTROL after rst_n");
+    wait_ingress_ready(4000, "after rst_n with dedup_disable set");
+
+    // three copies in every bank
+    unique_before = unique_commits;
+    verify_before = verify_chunks_total;
+    for (int b = 0; b < 8; b++) begin
+      contents[b] = content_in_bucket(b, rng_case.range(0, 255));
+      for (int copy = 0; copy < 3; copy++) queue_chunk(lba_of(52, 16 + 3 * b + copy), stream_code(b), contents[b], copy % 2);
+    end
+    wait_idle(40000, "after rst_n");
+    if (verify_chunks_total != verify_before) begin
+      fail($sformatf("main reset: %0d verify chunks after rst_n while dedup_disable stayed set", verify_chunks_total - verify_before));
+    end
+    if (unique_commits - unique_before != 24) begin
+      fail($sformatf("main reset: %0d unique commits of 24 chunks after rst_n", unique_commits - unique_before));
+    end
+    ring_expect(REG_CONTROL, 32'h1, '1, "CONTROL after traffic that followed rst_n");
+
+    // cleared, the same contents hit
+    set_dedup_disable(0, "main reset");
+    for (int b = 0; b < 8; b++) queue_chunk(lba_of(52, 48 + b), stream_code(b), contents[b], 1);
+    wait_idle(20000, "after rst_n cleared");
+    if (verify_chunks_total - verify_before != 8) begin
+      fail($sformatf("main reset: %0d of 8 duplicates hit after dedup_disable was cleared", verify_chunks_total - verify_before));
+    end
+  endtask
+
+  // CONTROL written at each point of the configuration resend that follows rst_n
+  task automatic case_disable_resend();
+    ChunkContent early;
+    ChunkContent late;
+    bit          target;
+    int          verify_before;
+
+    note("CASE reset: CONTROL set and cleared during the configuration resend after rst_n");
+    for (int step = 0; step < 18; step++) begin
+      target = (step % 2 == 0);
+      main_reset(main_reset_cycles());
+      early = content_in_bucket(step % 8, rng_case.range(0, 255));
+      late = content_in_bucket((step + 3) % 8, rng_case.range(0, 255));
+      fork
+        begin
+          repeat (4 * step) @(posedge ring_clk);
+          set_dedup_disable(target, $sformatf("resend %0d ring cycles after rst_n", 4 * step));
+        end
+        begin
+          queue_chunk(lba_of(53, 4 * step), 8'd1, early, 1);
+          queue_chunk(lba_of(53, 4 * step + 1), 8'd1, early, 1);
+        end
+      join
+      ring_expect(REG_CONTROL, {31'h0, target}, '1, "CONTROL after a write during the resend");
+      wait_idle(8000, "resend early chunks");
+      verify_before = verify_chunks_total;
+      queue_chunk(lba_of(53, 4 * step + 2), 8'd2, late, 1);
+      queue_chunk(lba_of(53, 4 * step + 3), 8'd2, late, 1);
+      wait_idle(8000, "resend");
+      if (verify_chunks_total - verify_before != (target ? 0 : 1)) begin
+        fail($sformatf("resend: CONTROL written with %0d %0d ring cycles after rst_n, then %0d verify chunks of a repeated chunk, expected %0d",
+                       target, 4 * step, verify_chunks_total - verify_before, target ? 0 : 1));
+      end
+    end
+  endtask
+
+  // both resets together clear the bit
+  task automatic case_disable_both_resets();
+    ChunkContent content;
+    int          verify_before;
+
+    note("CASE reset: both resets together with dedup_disable set");
+    set_dedup_disable(1, "both resets");
+    fork
+      main_reset(main_reset_cycles());
+      ring_reset(8);
+    join
+    repeat (5) @(posedge ring_clk);
+    ring_expect(REG_CONTROL, 32'h0, '1, "CONTROL after both resets");
+    wait_ingress_ready(4000, "after both resets with dedup_disable set");
+    read_epoch();
+    verify_before = verify_chunks_total;
+    content = fresh_content();
+    queue_chunk(lba_of(54, 0), 8'd1, content, 1);
+    queue_chunk(lba_of(54, 1), 8'd1, content, 1);
+    wait_idle(8000, "after both resets");
+    if (verify_chunks_total - verify_before != 1) fail("both resets: a repeated chunk did not hit after both resets cleared dedup_disable");
+  endtask
+
+  // the chunk rate with the bit set and every chunk a copy of one entry
+  task automatic case_disable_rate();
+    ChunkContent repeated;
+    int          verify_before;
+    note("CASE rate: dedup_disable set, every chunk a copy of one entry");
+    verify_before = verify_chunks_total;
+    repeated = fresh_content();
+    queue_chunk(lba_of(55, 0), 8'd1, repeated, 1);
+    wait_idle(8000, "rate entry");
+    set_dedup_disable(1, "rate");
+    case_stream_rate(4, 32, 64, 1, repeated, "chunk_interval_disabled_cycles");
+    if (verify_chunks_total != verify_before)
+      fail($sformatf("rate: %0d verify chunks while dedup_disable was set", verify_chunks_total - verify_before));
+  endtask
+
+  // Full-rate streams interleaved by sector, all unique, with stream s joining the round robin s x offset
+  // packets after stream 0, so that the streams complete their chunks at different sectors. Stream s has
+  // stream field 0x10 + s and writes chunks from lba_of(region + s, 0) on. Measured as in workload, with
+  // the same output stall and recovery.
+  task automatic case_offset_rate(input int streams, input int offset, input int region, output real steady);
+    ChunkContent contents [4];
+    int          chunks;
+    int          rounds;
+    int          position;
+    int          start;
+    int          window;
+    int          rounded;
+    int          recovery_start;
+    real         after;
+    longint      stall_end;
+    localparam int WARM = 32;
+    localparam int MEASURED = 160;
+    localparam int STALL_CYCLES = 280;
+    localparam int RECOVERY_BOUND = 1024;
+    localparam int REPEAT = (4 % NUM_LANES == 0) ? 4 : 4 * NUM_LANES;
+    localparam int RECOVERY_WINDOW = 32 - 32 % REPEAT;
+
+    note($sformatf("CASE rate: %0d streams by sector, stream s joins %0d x s packets after stream 0", streams, offset));
+    ingress_gap_pct = 0;
+    egress_ready_pct = 100;
+    descriptor_ready_pct = 100;
+
+    // Queue every packet. Each stream writes enough chunks that all streams still run at the end of the
+    // recovery window.
+    chunks = WARM + MEASURED + (STALL_CYCLES + RECOVERY_BOUND) / CHUNK_CYCLES + RECOVERY_WINDOW + 24;
+    chunks = (chunks + streams - 1) / streams + offset;
+    rounds = 8 * chunks + (streams - 1) * offset;
+    start = descriptors_total;
+    for (int round = 0; round < rounds; round++) begin
+      for (int s = 0; s < streams; s++) begin
+        position = round - s * offset;
+        if (position >= 0 && position < 8 * chunks) begin
+          if (position % 8 == 0) contents[s] = fresh_content();
+          queue_sector(lba_of(region + s, position / 8), position % 8, 8'(8'h10 + s), contents[s].key[position % 8]);
+        end
+      end
+    end
+
+    // steady state
+    wait_descriptors(start + WARM + MEASURED, 40 * (WARM + MEASURED) * CHUNK_CYCLES, "offset rate");
+    window = MEASURED - MEASURED % REPEAT;
+    steady = interval(start + WARM, window);
+    rounded = int'(steady);
+    note($sformatf("rate: %0d streams, offset %0d, %0.2f cycles per chunk over %0d chunks after %0d warm-up", streams,
+                   offset, steady, window, WARM));
+    if (rounded > CHUNK_CYCLES || rounded < int'($floor(CHUNK_INTERVAL))) begin
+      fail($sformatf("offset rate: %0d streams, offset %0d, chunk interval %0.2f cycles, expected %0.2f with NUM_LANES %0d",
+                     streams, offset, steady, CHUNK_INTERVAL, NUM_LANES));
+    end
+
+    // output stall and recovery
+    egress_stall_until = cycle + STALL_CYCLES;
+    stall_end = egress_stall_until;
+    while (cycle < stall_end + RECOVERY_BOUND) @(posedge clk);
+    recovery_start = descriptors_total;
+    wait_descriptors(recovery_start + RECOVERY_WINDOW + 1, 40 * RECOVERY_WINDOW * CHUNK_CYCLES, "offset recovery");
+    after = interval(recovery_start + 1, RECOVERY_WINDOW);
+    note($sformatf("rate: %0.2f cycles per chunk over %0d chunks from %0d cycles after a stall of %0d", after,
+                   RECOVERY_WINDOW, RECOVERY_BOUND, STALL_CYCLES));
+    if (int'(after) > CHUNK_CYCLES) begin
+      fail($sformatf("offset rate: %0d streams, offset %0d, interval %0.2f cycles after the output stall, expected %0.2f",
+                     streams, offset, after, CHUNK_INTERVAL));
+    end
+    wait_idle(40 * chunks * streams * CHUNK_CYCLES, "offset rate");
+    descriptor_log.delete();
+  endtask
+
+  // Three streams in step, then two to four streams with every offset from 1 to 7 packets. The worst
+  // pattern gives the figure, rounded as in workload.
+  task automatic case_offset_rates();
+    real steady;
+    real worst;
+    int  region;
+
+    case_offset_rate(3, 0, 0, steady);
+    worst = steady;
+    region = 100;
+    for (int streams = 2; streams <= 4; streams++) begin
+      for (int offset = 1; offset <= 7; offset++) begin
+        case_offset_rate(streams, offset, region, steady);
+        if (steady > worst) worst = steady;
+        region += 4;
+      end
+    end
+    note($sformatf("rate: worst of 22 offset patterns %0.2f cycles per chunk", worst));
+    $display("FIGURE chunk_interval_cycles %0d", int'(worst));
+  endtask
+
   // ---------------------------------------------------------------------------
   // run selection
 
@@ -2618,6 +3388,7 @@ module kudu_dde_tb;
     rng_egress = new(64'(seed) * 64'd1000003 + 3);
     rng_descriptor = new(64'(seed) * 64'd1000003 + 4);
     rng_verify = new(64'(seed) * 64'd1000003 + 5);
+    rng_control = new(64'(seed) * 64'd1000003 + 6);
     table_clear();
     for (int i = 0; i < 256; i++) sequence_count[i] = 0;
     $display("BENCH test=%s seed=%0d period_ns=%0.4f ring_period_ns=%0.2f", test_name, seed, period_ns, ring_period_ns);
@@ -2685,6 +3456,51 @@ module kudu_dde_tb;
         verify_delay_max = rng_case.range(10, 600);
         case_random_traffic(120, rng_case.range(1, 20), 30, 10, 15, 15);
       end
+      "control": begin
+        configure(4096, 20000);
+        case_control_register();
+      end
+      "disable": begin
+        configure(4096, 20000);
+        case_dedup_disable();
+      end
+      "disable_switch": begin
+        case_dedup_switch();
+      end
+      "disable_meet": begin
+        configure(4096, 20000);
+        case_disable_same_bucket();
+        case_disable_verify_waits();
+      end
+      "disable_reset": begin
+        configure(4096, 20000);
+        case_disable_ring_reset();
+        case_disable_main_reset();
+        case_disable_resend();
+        case_disable_both_resets();
+      end
+      "disable_rate": begin
+        case_disable_rate();
+      end
+      "offsets": begin
+        configure(4096, 20000);
+        case_offset_rates();
+      end
+      "dedup_disable": begin
+        configure(4096, 20000);
+        case_control_register();
+        case_disable_rate();
+        set_dedup_disable(0, "after rate");
+        case_offset_rates();
+        case_dedup_disable();
+        case_dedup_switch();
+        case_disable_same_bucket();
+        case_disable_verify_waits();
+        case_disable_ring_reset();
+        case_disable_main_reset();
+        case_disable_resend();
+        case_disable_both_resets();
+      end
       default: fail({"unknown test ", test_name});
     endcase
     finish_run();
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -9,3 +9,4 @@
 +test=sweep +seed=9
 +test=random +seed=10
 +test=random +seed=11
++test=offsets +seed=13 +watchdog_cycles=1000000
--- a/tb/runs_lanes.txt
+++ b/tb/runs_lanes.txt
@@ -6,3 +6,4 @@
 +test=partial +seed=6
 +test=random +seed=10
 +test=random +seed=11
++test=offsets +seed=13 +watchdog_cycles=4000000
