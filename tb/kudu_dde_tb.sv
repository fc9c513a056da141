// kudu-dde top-level testbench

module kudu_dde_tb;
  import kudu_tb_pkg::*;

  // register addresses
  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_COMBINE_TIMEOUT = 8'h04;
  localparam bit [7:0] REG_VERIFY_TIMEOUT = 8'h08;
  localparam bit [7:0] REG_STATUS = 8'h0C;
  localparam bit [7:0] REG_UNIQUE_COUNT = 8'h10;
  localparam bit [7:0] REG_REFERENCE_COUNT = 8'h14;
  localparam bit [7:0] REG_PARTIAL_COUNT = 8'h18;
  localparam bit [7:0] REG_VERIFY_FAIL_COUNT = 8'h1C;
  localparam bit [7:0] REG_BUFFER_LATENCY = 8'h20;
  localparam bit [7:0] REG_PROBE_LATENCY = 8'h24;
  localparam bit [7:0] REG_EPOCH = 8'h28;
  localparam bit [31:0] ID_VALUE = 32'h4B444445;

  // Set a lane count below four with the define KUDU_NUM_LANES. Without it the engine is instantiated with no
  // parameters, because the netlists have none and the sign-off's bench may override none.
`ifdef KUDU_NUM_LANES
  localparam int NUM_LANES = `KUDU_NUM_LANES;
`define KUDU_DUT_PARAMETERS #(.NUM_LANES(NUM_LANES))
`else
  localparam int NUM_LANES = 4;
`define KUDU_DUT_PARAMETERS
`endif

  // Each lane hashes a chunk in 256 cycles, and ingress takes a chunk in 64.
  localparam real CHUNK_INTERVAL = (256.0 / NUM_LANES > 64.0) ? 256.0 / NUM_LANES : 64.0;
  localparam int  CHUNK_CYCLES = int'($ceil(CHUNK_INTERVAL));

  // Stretch a wait that is set for four lanes and spent mostly on hashing.
  function automatic int lane_bound(int cycles);
    return cycles * CHUNK_CYCLES / 64;
  endfunction

  // Status copies may be 2 us old; 3,300 cycles at 1.5 GHz with margin.
  localparam int STATUS_SETTLE_CYCLES = 3300;

  // run settings
  string  test_name = "workload";
  int     seed = 1;
  real    period_ns = 0.6666;
  real    ring_period_ns = 10.0;
  int     buffer_bank = 3;
  int     table_bank = 7;
  int     sweep_step = 3;
  longint watchdog_cycles = 0;

  // clocks, resets and cycle counts
  logic   clk = 1'b0;
  logic   ring_clk = 1'b0;
  logic   rst_n = 1'b0;
  logic   ring_rst_n = 1'b0;
  longint cycle = 0;
  longint ring_cycle = 0;

  // ports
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
  logic [23:0]  scan_out;

  // values the drivers pick at a rising edge, applied at the falling edge after it
  logic [511:0] ingress_tdata_next = '0;
  logic [63:0]  ingress_tuser_next = '0;
  logic         ingress_tlast_next = 1'b0;
  logic         ingress_tvalid_next = 1'b0;
  logic         egress_tready_next = 1'b0;
  logic         descriptor_tready_next = 1'b0;
  logic [31:0]  verify_tdata_next = '0;
  logic         verify_tvalid_next = 1'b0;

  kudu_dde `KUDU_DUT_PARAMETERS dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .scan_en           (1'b0),
    .scan_mode         (1'b0),
    .scan_in           (24'h0),
    .scan_out          (scan_out),
    .ingress_tdata     (ingress_tdata),
    .ingress_tuser     (ingress_tuser),
    .ingress_tlast     (ingress_tlast),
    .ingress_tvalid    (ingress_tvalid),
    .ingress_tready    (ingress_tready),
    .egress_tdata      (egress_tdata),
    .egress_tuser      (egress_tuser),
    .egress_tlast      (egress_tlast),
    .egress_tvalid     (egress_tvalid),
    .egress_tready     (egress_tready),
    .descriptor_tdata  (descriptor_tdata),
    .descriptor_tvalid (descriptor_tvalid),
    .descriptor_tready (descriptor_tready),
    .verify_tdata      (verify_tdata),
    .verify_tvalid     (verify_tvalid),
    .verify_tready     (verify_tready),
    .ring_in_data      (ring_in_data),
    .ring_in_frame     (ring_in_frame),
    .ring_out_data     (ring_out_data),
    .ring_out_frame    (ring_out_frame)
  );

  // ---------------------------------------------------------------------------
  // errors and progress

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= 10) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // ---------------------------------------------------------------------------
  // clocks

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns * 1.0ns / 2.0) clk = ~clk;
  end

  initial begin
    void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
    #(1.7ns);
    forever #(ring_period_ns * 1.0ns / 2.0) ring_clk = ~ring_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Sample every output 50 ps ahead of the rising edge that takes it, when all ports have settled,
  // so that no monitor depends on the order of processes at the edge itself.
  logic clk_strobe = 1'b0;
  logic ring_strobe = 1'b0;

  always @(negedge clk) begin
    #(period_ns * 1.0ns / 2.0 - 0.05ns);
    clk_strobe = ~clk_strobe;
  end

  always @(negedge ring_clk) begin
    #(ring_period_ns * 1.0ns / 2.0 - 0.05ns);
    ring_strobe = ~ring_strobe;
  end

  // Change every input at the falling edge, away from the edge that samples it. With an input
  // written just after a rising edge, the timing scheduler can let the engine's flops and the
  // monitors disagree on which edge took it.
  always @(negedge clk) begin
    ingress_tdata <= ingress_tdata_next;
    ingress_tuser <= ingress_tuser_next;
    ingress_tlast <= ingress_tlast_next;
    ingress_tvalid <= ingress_tvalid_next;
    egress_tready <= egress_tready_next;
    descriptor_tready <= descriptor_tready_next;
    verify_tdata <= verify_tdata_next;
    verify_tvalid <= verify_tvalid_next;
  end

  // ---------------------------------------------------------------------------
  // scoreboard records

  class WriteRecord;
    bit [31:0] key = 0;
    bit [63:0] patch = 0;
    int        sector = 0;
    bit [7:0]  stream = 0;
    int        reset_epoch = 0;
    int        timeout_epoch = 0;
    longint    accepted = 0;
    bit        undefined = 0;
  endclass

  class LbaHistory;
    WriteRecord writes [$];
  endclass

  class EgressChunk;
    bit [63:0]  header = 0;
    bit [1:0]   kind = 0;
    bit [27:0]  reference = 0;
    bit [15:0]  tag = 0;
    bit [7:0]   mask = 0;
    bit [511:0] words [64];
    int         count = 0;
    longint     first_cycle = 0;
    longint     last_cycle = 0;
    bit [95:0]  fp = 0;
    bit [31:0]  first_key = 0;
    int         response = -1;
    longint     response_cycle = 0;
    bit         held = 0;
  endclass

  class DescriptorEvent;
    bit [44:0] lba = 0;
    bit [1:0]  kind = 0;
    bit        timed_out = 0;
    bit [27:0] reference = 0;
    bit [15:0] tag = 0;
    bit [7:0]  mask = 0;
    bit [7:0]  stream = 0;
    bit [1:0]  egress_kind = 0;
    longint    cycle = 0;
    longint    egress_first = 0;
    longint    egress_last = 0;
    longint    last_write = 0;
  endclass

  class Response;
    longint     due = 0;
    bit [31:0]  data = 0;
    bit         stray = 0;
    EgressChunk chunk;
  endclass

  class Packet;
    bit [47:0] lba = 0;
    bit [7:0]  stream = 0;
    bit [7:0]  length = 1;
    int        beats = 8;
    bit        drop = 0;
    bit [31:0] key [8];
    bit [63:0] patch [8];
  endclass

  // host-side history and engine-side outcomes
  LbaHistory      history [bit [44:0]];
  EgressChunk     egress_by_tag [bit [15:0]];
  EgressChunk     stored_by_ref [bit [27:0]];
  bit             reference_seen [bit [27:0]];
  bit             unique_committed [bit [27:0]];
  bit             reference_named [bit [27:0]];
  bit [31:0]      key_by_signature [bit [31:0]];
  int             hold_keys [bit [31:0]];
  int             mismatch_keys [bit [31:0]];
  EgressChunk     held_chunks [$];
  DescriptorEvent descriptor_log [$];
  longint         descriptor_cycles [$];
  int             sequence_count [256];

  // fingerprint table model
  bit [31:0] table_tag [8][256][4];
  bit [27:0] table_ref [8][256][4];
  bit [3:0]  table_age [8][256][4];

  // expectations since the last main reset
  int unique_commits = 0;
  int reference_commits = 0;
  int partial_commits = 0;
  int verify_fails = 0;
  int timeouts = 0;
  int descriptors_total = 0;
  int egress_chunks_total = 0;
  int hits_total = 0;
  bit [2:0] status_expected = 0;
  bit [2:0] status_unknown = 0;
  int expected_reset_epoch = 0;

  // configuration as the bench last wrote it
  int combine_timeout_cfg = 4096;
  int verify_timeout_cfg = 65536;

  // reset windows: outputs are not judged while a main reset is in progress
  bit     main_reset_active = 0;
  bit     ring_reset_active = 0;
  longint main_reset_start = 0;
  longint ring_reset_start = 0;
  longint ring_reset_start_clk = 0;
  int     ring_resets_seen = 0;

  // traffic generator stop, and a packet presented in the first cycle after a main reset
  bit        traffic_stop = 0;
  bit        first_access = 0;
  bit [44:0] first_access_lba = 0;

  // ---------------------------------------------------------------------------
  // random sources, one per process so that their order does not matter

  Random rng_case = new(64'd1);
  Random rng_ingress = new(64'd2);
  Random rng_egress = new(64'd3);
  Random rng_descriptor = new(64'd4);
  Random rng_verify = new(64'd5);

  // traffic shaping knobs
  int     ingress_gap_pct = 0;
  bit     ingress_pause = 0;
  int     egress_ready_pct = 100;
  longint egress_stall_until = 0;
  bit     egress_hold = 0;
  int     egress_dip_step = 0;
  int     descriptor_ready_pct = 100;
  bit     descriptor_hold = 0;
  int     verify_delay_min = 2;
  int     verify_delay_max = 20;

  // ---------------------------------------------------------------------------
  // contents

  int key_counter = 1;

  function automatic bit [31:0] fresh_key();
    bit [31:0] key;
    do begin
      key = mix32(32'(key_counter) ^ mix32(32'(seed) + 32'h51ED270B));
      key_counter++;
    end while (key == 0);
    return key;
  endfunction

  function automatic ChunkContent fresh_content();
    ChunkContent content = new();
    for (int s = 0; s < 8; s++) content.key[s] = fresh_key();
    content.patch = 0;
    return content;
  endfunction

  function automatic ChunkContent zero_content();
    ChunkContent content = new();
    for (int s = 0; s < 8; s++) content.key[s] = 0;
    content.patch = 0;
    return content;
  endfunction

  function automatic void print_fingerprint(string label, ChunkContent content);
    bit [95:0] fp;
    fp = fingerprint_content(content);
    $display("FINGERPRINT %s keys=%08h,%08h,%08h,%08h,%08h,%08h,%08h,%08h patch=%016h fp=%024h bank=%0d bucket=%0d",
             label, content.key[0], content.key[1], content.key[2], content.key[3], content.key[4],
             content.key[5], content.key[6], content.key[7], content.patch, fp, fp_bank(fp), fp_bucket(fp));
  endfunction

  // ---------------------------------------------------------------------------
  // ingress driver

  Packet  ingress_queue [$];
  // Keep an explicit busy flag beside each handle: release 5.046 of Verilator dropped a null test
  // on ingress_current from the clocked block and popped a packet every cycle.
  Packet  ingress_current;
  bit     ingress_busy = 0;
  int     ingress_beat = 0;
  bit     ingress_abort = 0;
  longint ingress_beats_accepted = 0;
  longint last_ingress_accept = 0;

  // A sector cut short by an early tlast is recorded as undefined: it leaves a present sector with
  // undefined data and an absent one absent.
  function automatic void record_write(Packet packet, int index, bit undefined = 0);
    bit [47:0]  lba;
    bit [44:0]  chunk_lba;
    WriteRecord record;
    lba = packet.lba + 48'(index);
    chunk_lba = lba[47:3];
    record = new();
    record.key = packet.key[index];
    record.patch = packet.patch[index];
    record.sector = int'(lba[2:0]);
    record.stream = packet.stream;
    record.reset_epoch = expected_reset_epoch;
    record.timeout_epoch = timeouts;
    record.accepted = cycle;
    record.undefined = undefined;
    if (!history.exists(chunk_lba)) history[chunk_lba] = new();
    history[chunk_lba].writes.push_back(record);
    if (!undefined) key_by_signature[sector_signature(record.key)] = record.key;
  endfunction

  function automatic bit [511:0] packet_beat(Packet packet, int beat);
    int index;
    index = beat / 8;
    if (index < 8 && index < int'(packet.length)) return sector_beat(packet.key[index], packet.patch[index], beat % 8);
    return {16{mix32(32'(beat) ^ 32'hDEAD0000)}};
  endfunction

  always @(clk_strobe) begin
    if (ingress_abort) begin
      ingress_abort = 0;
      ingress_busy = 0;
      ingress_tvalid_next <= 1'b0;
      ingress_tlast_next <= 1'b0;
    end else begin
      if (ingress_tvalid && ingress_tready) begin
        if (main_reset_active) fail("ingress transfer accepted during rst_n");
        ingress_beats_accepted++;
        last_ingress_accept = cycle;
        if (!ingress_current.drop && ingress_beat % 8 == 7 && ingress_beat / 8 < int'(ingress_current.length)) begin
          record_write(ingress_current, ingress_beat / 8);
        end
        if (ingress_beat == ingress_current.beats - 1) begin
          if (!ingress_current.drop && ingress_beat % 8 != 7 && ingress_beat / 8 < int'(ingress_current.length)) begin
            record_write(ingress_current, ingress_beat / 8, 1);
          end
          if (ingress_current.drop || ingress_current.beats != 8 * int'(ingress_current.length)) status_expected[1] = 1'b1;
          ingress_busy = 0;
        end else begin
          ingress_beat++;
        end
        ingress_tvalid_next <= 1'b0;
      end
      if (!(ingress_tvalid && !ingress_tready)) begin
        if (!ingress_busy && ingress_queue.size() > 0 && !ingress_pause) begin
          ingress_current = ingress_queue.pop_front();
          ingress_busy = 1;
          ingress_beat = 0;
        end
        if (ingress_busy && !ingress_pause && !rng_ingress.percent(ingress_gap_pct)) begin
          ingress_tvalid_next <= 1'b1;
          ingress_tdata_next <= packet_beat(ingress_current, ingress_beat);
          ingress_tuser_next <= {ingress_current.length, ingress_current.stream, ingress_current.lba};
          ingress_tlast_next <= (ingress_beat == ingress_current.beats - 1);
        end else begin
          ingress_tvalid_next <= 1'b0;
        end
      end
    end
  end

  function automatic bit ingress_idle();
    return ingress_queue.size() == 0 && !ingress_busy;
  endfunction

  function automatic void queue_sector(bit [44:0] chunk_lba, int sector, bit [7:0] stream, bit [31:0] key,
                                       bit [63:0] patch = 0);
    Packet packet = new();
    packet.lba = {chunk_lba, 3'(sector)};
    packet.stream = stream;
    packet.length = 1;
    packet.beats = 8;
    packet.key[0] = key;
    packet.patch[0] = patch;
    ingress_queue.push_back(packet);
  endfunction

  // one packet of several sectors; beats other than 8 x length give an early or late tlast
  function automatic Packet make_packet(bit [44:0] chunk_lba, int first, int length, bit [7:0] stream,
                                        ChunkContent content);
    Packet packet = new();
    packet.lba = {chunk_lba, 3'(first)};
    packet.stream = stream;
    packet.length = 8'(length);
    packet.beats = 8 * length;
    for (int i = 0; i < 8; i++) begin
      packet.key[i] = (first + i < 8) ? content.key[first + i] : 32'h0;
      packet.patch[i] = (first + i == 7) ? content.patch : 64'h0;
    end
    return packet;
  endfunction

  function automatic void queue_chunk(bit [44:0] chunk_lba, bit [7:0] stream, ChunkContent content,
                                      bit whole = 0);
    if (whole) begin
      ingress_queue.push_back(make_packet(chunk_lba, 0, 8, stream, content));
    end else begin
      for (int s = 0; s < 8; s++) queue_sector(chunk_lba, s, stream, content.key[s], (s == 7) ? content.patch : 64'h0);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // fingerprint table model, replayed in egress order

  function automatic void table_clear();
    for (int b = 0; b < 8; b++)
      for (int k = 0; k < 256; k++)
        for (int w = 0; w < 4; w++) begin
          table_tag[b][k][w] = 0;
          table_ref[b][k][w] = 0;
          table_age[b][k][w] = 0;
        end
  endfunction

  // returns the hit way, or -1 for a miss
  function automatic int table_lookup(bit [95:0] fp);
    int bank;
    int bucket;
    bank = fp_bank(fp);
    bucket = fp_bucket(fp);
    for (int w = 0; w < 4; w++) begin
      if (table_age[bank][bucket][w] != 0 && table_tag[bank][bucket][w] == fp_tag(fp)) return w;
    end
    return -1;
  endfunction

  function automatic void table_insert(bit [95:0] fp, bit [27:0] reference);
    int bank;
    int bucket;
    int victim;
    bank = fp_bank(fp);
    bucket = fp_bucket(fp);
    victim = -1;
    for (int w = 0; w < 4; w++) begin
      if (victim < 0 && table_age[bank][bucket][w] == 0) victim = w;
    end
    if (victim < 0) begin
      victim = 0;
      for (int w = 1; w < 4; w++) begin
        if (table_age[bank][bucket][w] > table_age[bank][bucket][victim]) victim = w;
      end
    end
    for (int w = 0; w < 4; w++) begin
      if (w != victim && table_age[bank][bucket][w] != 0 && table_age[bank][bucket][w] != 15) begin
        table_age[bank][bucket][w] = table_age[bank][bucket][w] + 1;
      end
    end
    table_tag[bank][bucket][victim] = fp_tag(fp);
    table_ref[bank][bucket][victim] = reference;
    table_age[bank][bucket][victim] = 1;
  endfunction

  // ---------------------------------------------------------------------------
  // references: every allocation is new since the last main reset

  function automatic void allocate_reference(bit [27:0] reference, string what);
    if (reference_seen.exists(reference)) fail($sformatf("%s reference %0d is not fresh", what, reference));
    reference_seen[reference] = 1;
  endfunction

  // ---------------------------------------------------------------------------
  // egress sink and verify back end

  EgressChunk egress_current;
  bit         egress_busy = 0;
  bit         egress_last_valid = 0;
  bit         egress_last_ready = 0;
  bit [511:0] egress_last_data = 0;
  bit [63:0]  egress_last_user = 0;
  bit         egress_last_tlast = 0;
  int         egress_dip_left = 0;
  int         egress_dip_offset = 0;
  Response    response_queue [$];

  function automatic void schedule_response(EgressChunk chunk, bit match, int delay);
    Response response = new();
    response.due = cycle + delay;
    response.data = {15'h0, match, chunk.tag};
    response.chunk = chunk;
    response_queue.push_back(response);
  endfunction

  // send a response the engine must discard (unknown, timed-out or old tag)
  function automatic void send_stray_response(bit [15:0] tag, bit match);
    Response response = new();
    response.due = cycle;
    response.data = {15'h0, match, tag};
    response.stray = 1;
    response_queue.push_back(response);
  endfunction

  function automatic bit same_data(EgressChunk a, EgressChunk b);
    for (int w = 0; w < 64; w++) begin
      if (a.words[w] != b.words[w]) return 0;
    end
    return 1;
  endfunction

  function automatic void complete_egress(EgressChunk chunk);
    int  expected_words;
    int  way;
    bit  match;
    string label;

    chunk.last_cycle = cycle;
    egress_chunks_total++;
    expected_words = (chunk.kind == 2) ? 8 * $countones(chunk.mask) : 64;
    if (chunk.count != expected_words) begin
      fail($sformatf("egress chunk tag %04h kind %0d mask %02h has %0d words, expected %0d", chunk.tag, chunk.kind,
                     chunk.mask, chunk.count, expected_words));
    end
    if (egress_by_tag.exists(chunk.tag)) fail($sformatf("egress tag %04h reused before its descriptor", chunk.tag));
    egress_by_tag[chunk.tag] = chunk;
    chunk.first_key = key_by_signature.exists(chunk.words[0][31:0]) ? key_by_signature[chunk.words[0][31:0]] : 32'h0;

    // partial chunks are not fingerprinted
    if (chunk.kind == 2) begin
      allocate_reference(chunk.reference, "partial chunk");
      return;
    end

    // replay the probe
    chunk.fp = fingerprint_words(chunk.words);
    way = table_lookup(chunk.fp);
    label = $sformatf("egress tag %04h bank %0d bucket %0d", chunk.tag, fp_bank(chunk.fp), fp_bucket(chunk.fp));
    if (way >= 0) begin
      hits_total++;
      if (chunk.kind != 1) fail($sformatf("%s: expected a hit (verify) but got kind %0d", label, chunk.kind));
      if (chunk.reference != table_ref[fp_bank(chunk.fp)][fp_bucket(chunk.fp)][way]) begin
        fail($sformatf("%s: hit names reference %0d, table holds %0d", label, chunk.reference,
                       table_ref[fp_bank(chunk.fp)][fp_bucket(chunk.fp)][way]));
      end
    end else begin
      if (chunk.kind != 0) fail($sformatf("%s: expected a miss (unique) but got kind %0d", label, chunk.kind));
      allocate_reference(chunk.reference, "table miss");
      table_insert(chunk.fp, chunk.reference);
    end

    // the back end keeps unique chunks by reference and answers verify chunks
    if (chunk.kind == 0) begin
      stored_by_ref[chunk.reference] = chunk;
    end else if (chunk.kind == 1) begin
      match = 0;
      if (stored_by_ref.exists(chunk.reference)) begin
        match = same_data(chunk, stored_by_ref[chunk.reference]);
      end else begin
        fail($sformatf("%s: verify chunk names reference %0d before any unique chunk was sent with it", label, chunk.reference));
      end
      if (mismatch_keys.exists(chunk.first_key) && mismatch_keys[chunk.first_key] > 0) begin
        mismatch_keys[chunk.first_key]--;
        match = 0;
      end
      if (hold_keys.exists(chunk.first_key) && hold_keys[chunk.first_key] > 0) begin
        hold_keys[chunk.first_key]--;
        chunk.held = 1;
        held_chunks.push_back(chunk);
      end else begin
        schedule_response(chunk, match, rng_verify.range(verify_delay_min, verify_delay_max));
      end
    end
  endfunction

  always @(clk_strobe) begin
    bit ready;

    // a stalled beat must hold until taken
    if (!main_reset_active && egress_last_valid && !egress_last_ready) begin
      if (egress_tvalid !== 1'b1 || egress_tdata !== egress_last_data || egress_tuser !== egress_last_user ||
          egress_tlast !== egress_last_tlast) begin
        fail("egress beat changed or dropped while egress_tready was low");
      end
    end
    if (!main_reset_active && $isunknown(egress_tvalid)) fail("egress_tvalid unknown");
    if (main_reset_active && cycle > main_reset_start + 4 && egress_tvalid === 1'b1) fail("egress_tvalid high during rst_n");
    egress_last_valid = (egress_tvalid === 1'b1);
    egress_last_ready = egress_tready;
    egress_last_data = egress_tdata;
    egress_last_user = egress_tuser;
    egress_last_tlast = egress_tlast;

    // take a beat
    if (egress_tvalid === 1'b1 && egress_tready) begin
      if (main_reset_active) begin
        egress_busy = 0;
      end else begin
        if ($isunknown(egress_tdata) || $isunknown(egress_tuser) || $isunknown(egress_tlast)) begin
          fail("egress beat has unknown bits");
        end
        if (!egress_busy) begin
          egress_current = new();
          egress_busy = 1;
          egress_current.header = egress_tuser;
          egress_current.reference = egress_tuser[27:0];
          egress_current.tag = egress_tuser[43:28];
          egress_current.mask = egress_tuser[51:44];
          egress_current.kind = egress_tuser[53:52];
          egress_current.first_cycle = cycle;
          if (egress_tuser[63:54] != 0) fail("egress_tuser reserved bits set");
          if (egress_tuser[53:52] == 2'd3) fail("egress chunk kind 3");
          if (egress_tuser[53:52] != 2'd2 && egress_tuser[51:44] != 8'hFF) fail("full egress chunk without a full mask");
          if (egress_tuser[53:52] == 2'd2 && egress_tuser[51:44] == 8'h00) fail("partial egress chunk with an empty mask");
        end else if (egress_tuser != egress_current.header) begin
          fail($sformatf("egress_tuser changed inside chunk tag %04h", egress_current.tag));
        end
        if (egress_current.count < 64) egress_current.words[egress_current.count] = egress_tdata;
        egress_current.count++;
        if (egress_dip_step > 0 && egress_current.count == egress_dip_offset + 1) egress_dip_left = 2;
        if (egress_tlast) begin
          complete_egress(egress_current);
          egress_busy = 0;
          if (egress_dip_step > 0) egress_dip_offset = (egress_dip_offset + egress_dip_step) % 64;
        end else if (egress_current.count >= 64 + 8) begin
          fail("egress chunk without tlast");
          egress_busy = 0;
        end
      end
    end

    // drive ready
    ready = (cycle + 1 >= egress_stall_until) && !egress_hold && rng_egress.percent(egress_ready_pct);
    if (egress_dip_left > 0) begin
      ready = 0;
      egress_dip_left--;
    end
    egress_tready_next <= ready;
  end

  // verify responses, earliest due first
  always @(clk_strobe) begin
    int pick;
    if (verify_tvalid && verify_tready) begin
      if (main_reset_active && cycle > main_reset_start + 4) fail("verify transfer accepted during rst_n");
      if (response_queue.size() > 0 && response_queue[0].data == verify_tdata) begin
        if (!response_queue[0].stray) begin
          response_queue[0].chunk.response = int'(verify_tdata[16]);
          response_queue[0].chunk.response_cycle = cycle;
        end else begin
          status_expected[2] = 1'b1;
        end
        response_queue.delete(0);
      end
      verify_tvalid_next <= 1'b0;
    end
    if (main_reset_active) begin
      response_queue.delete();
      verify_tvalid_next <= 1'b0;
    end else if (!(verify_tvalid && !verify_tready)) begin
      pick = -1;
      for (int i = 0; i < response_queue.size(); i++) begin
        if (response_queue[i].due <= cycle && (pick < 0 || response_queue[i].due < response_queue[pick].due)) pick = i;
      end
      if (pick >= 0) begin
        Response chosen;
        chosen = response_queue[pick];
        response_queue.delete(pick);
        response_queue.push_front(chosen);
        verify_tvalid_next <= 1'b1;
        verify_tdata_next <= chosen.data;
      end else begin
        verify_tvalid_next <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // descriptors

  bit [127:0] descriptor_last_data = 0;
  bit         descriptor_last_valid = 0;
  bit         descriptor_last_ready = 0;

  // Match a commit with the oldest writes of its LBA: a full chunk takes the writes up to the first
  // point where all eight sectors are present, a partial one the shortest prefix that explains it.
  // Sectors that a cut rewrite left undefined are not compared.
  function automatic WriteRecord match_prefix(bit [44:0] lba, EgressChunk chunk, bit [7:0] stream, output bit ok);
    LbaHistory  h;
    WriteRecord latest [8];
    WriteRecord last;
    WriteRecord opener;
    bit [7:0]   mask;
    bit [7:0]   undefined;
    int         sector;
    int         taken;
    bit         data_ok;
    int         word;

    ok = 0;
    taken = -1;
    last = null;
    if (!history.exists(lba) || history[lba].writes.size() == 0) begin
      fail($sformatf("commit for LBA %0h that has no outstanding writes", lba));
      return null;
    end
    h = history[lba];
    for (int s = 0; s < 8; s++) latest[s] = null;
    mask = 0;
    undefined = 0;
    for (int k = 0; k < h.writes.size(); k++) begin
      sector = h.writes[k].sector;
      if (!h.writes[k].undefined) begin
        latest[sector] = h.writes[k];
        mask[sector] = 1'b1;
        undefined[sector] = 1'b0;
      end else if (mask[sector]) begin
        undefined[sector] = 1'b1;
      end
      if (chunk.kind != 2 && mask != 8'hFF) continue;
      if (chunk.kind == 2 && mask != chunk.mask) continue;

      // compare data for this prefix
      data_ok = 1;
      word = 0;
      for (int s = 0; s < 8 && data_ok; s++) begin
        if (!chunk.mask[s]) continue;
        if (undefined[s]) begin
          word += 8;
          continue;
        end
        for (int b = 0; b < 8; b++) begin
          if (word >= 64 || chunk.words[word] != sector_beat(latest[s].key, latest[s].patch, b)) data_ok = 0;
          word++;
        end
      end
      if (data_ok) begin
        taken = k + 1;
        break;
      end
      if (chunk.kind != 2) break;
    end

    if (taken < 0) begin
      fail($sformatf("LBA %0h commit tag %04h kind %0d mask %02h does not match the oldest %0d writes of that LBA",
                     lba, chunk.tag, chunk.kind, chunk.mask, h.writes.size()));
      return null;
    end

    // stream of the write that opened the chunk, then consume the writes
    opener = null;
    for (int k = 0; k < taken && opener == null; k++) begin
      if (!h.writes[k].undefined) opener = h.writes[k];
    end
    if (opener.stream != stream) begin
      fail($sformatf("LBA %0h descriptor stream %02h, the chunk was opened by stream %02h", lba, stream,
                     opener.stream));
    end
    last = h.writes[taken - 1];
    for (int k = 0; k < taken; k++) void'(h.writes.pop_front());
    if (h.writes.size() == 0) history.delete(lba);
    ok = 1;
    return last;
  endfunction

  function automatic void process_descriptor(bit [127:0] d);
    DescriptorEvent event_record;
    EgressChunk     chunk;
    WriteRecord     last;
    bit             ok;
    bit [3:0]       tag_reset_epoch;
    int             tag_timeout_epoch;
    string          label;

    event_record = new();
    event_record.lba = d[44:0];
    event_record.mask = d[55:48];
    event_record.stream = d[63:56];
    event_record.reference = d[91:64];
    event_record.kind = d[93:92];
    event_record.timed_out = d[94];
    event_record.tag = d[111:96];
    event_record.cycle = cycle;
    label = $sformatf("descriptor LBA %0h tag %04h kind %0d", event_record.lba, event_record.tag, event_record.kind);

    if (d[47:45] != 0 || d[95] != 0 || d[127:112] != 0) fail($sformatf("%s: reserved bits set", label));
    descriptors_total++;
    descriptor_cycles.push_back(cycle);
    sequence_count[event_record.tag[7:0]]++;

    // pair with the egress chunk of the same tag
    if (!egress_by_tag.exists(event_record.tag)) begin
      fail($sformatf("%s: no egress chunk was sent with this tag", label));
      return;
    end
    chunk = egress_by_tag[event_record.tag];
    egress_by_tag.delete(event_record.tag);
    event_record.egress_kind = chunk.kind;
    event_record.egress_first = chunk.first_cycle;
    event_record.egress_last = chunk.last_cycle;
    if (event_record.mask != chunk.mask) fail($sformatf("%s: mask %02h, egress mask %02h", label, event_record.mask, chunk.mask));

    // kind and reference rules
    case (chunk.kind)
      2'd0: begin
        if (event_record.kind != 0 || event_record.timed_out) fail($sformatf("%s: unique chunk committed otherwise", label));
        if (event_record.reference != chunk.reference) fail($sformatf("%s: reference differs from egress header", label));
        unique_commits++;
        unique_committed[event_record.reference] = 1;
      end
      2'd2: begin
        if (event_record.kind != 2 || event_record.timed_out) fail($sformatf("%s: partial chunk committed otherwise", label));
        if (event_record.reference != chunk.reference) fail($sformatf("%s: reference differs from egress header", label));
        partial_commits++;
      end
      default: begin
        if (chunk.response == 1) begin
          if (event_record.kind != 1 || event_record.timed_out) fail($sformatf("%s: verify passed, expected a reference", label));
          if (event_record.reference != chunk.reference) fail($sformatf("%s: reference commit names another reference", label));
          if (!stored_by_ref.exists(chunk.reference) || !same_data(chunk, stored_by_ref[chunk.reference])) begin
            fail($sformatf("%s: reference %0d was not sent with equal data", label, chunk.reference));
          end
          if (cycle <= chunk.response_cycle) fail($sformatf("%s: committed before its response", label));
          reference_named[event_record.reference] = 1;
          reference_commits++;
        end else if (chunk.response == 0) begin
          if (event_record.kind != 0 || event_record.timed_out) fail($sformatf("%s: verify failed, expected unique", label));
          if (cycle <= chunk.response_cycle) fail($sformatf("%s: committed before its response", label));
          allocate_reference(event_record.reference, "failed verify");
          unique_commits++;
          verify_fails++;
          unique_committed[event_record.reference] = 1;
        end else begin
          if (event_record.kind != 0 || !event_record.timed_out) fail($sformatf("%s: no response sent, expected a time-out", label));
          if (cycle - chunk.last_cycle < longint'(verify_timeout_cfg)) begin
            fail($sformatf("%s: timed out after %0d cycles, VERIFY_TIMEOUT is %0d", label, cycle - chunk.last_cycle,
                           verify_timeout_cfg));
          end
          allocate_reference(event_record.reference, "timed-out verify");
          unique_commits++;
          timeouts++;
          status_expected[0] = 1'b1;
          unique_committed[event_record.reference] = 1;
        end
      end
    endcase

    // per-LBA order and data
    last = match_prefix(event_record.lba, chunk, event_record.stream, ok);
    if (ok) begin
      event_record.last_write = last.accepted;
      tag_reset_epoch = event_record.tag[15:12];
      if (int'(tag_reset_epoch) != last.reset_epoch % 16 && int'(tag_reset_epoch) != expected_reset_epoch % 16) begin
        fail($sformatf("%s: tag reset epoch %0d, expected %0d", label, tag_reset_epoch, expected_reset_epoch % 16));
      end
      tag_timeout_epoch = int'(event_record.tag[11:8]);
      if (((tag_timeout_epoch - last.timeout_epoch) & 15) > ((timeouts - last.timeout_epoch) & 15)) begin
        fail($sformatf("%s: tag time-out epoch %0d outside %0d..%0d", label, tag_timeout_epoch, last.timeout_epoch % 16,
                       timeouts % 16));
      end
    end
    descriptor_log.push_back(event_record);
  endfunction

  always @(clk_strobe) begin
    if (!main_reset_active && descriptor_last_valid && !descriptor_last_ready) begin
      if (descriptor_tvalid !== 1'b1 || descriptor_tdata !== descriptor_last_data) begin
        fail("descriptor changed or dropped while descriptor_tready was low");
      end
    end
    if (!main_reset_active && $isunknown(descriptor_tvalid)) fail("descriptor_tvalid unknown");
    if (main_reset_active && cycle > main_reset_start + 4 && descriptor_tvalid === 1'b1) fail("descriptor_tvalid high during rst_n");
    descriptor_last_valid = (descriptor_tvalid === 1'b1);
    descriptor_last_ready = descriptor_tready;
    descriptor_last_data = descriptor_tdata;

    if (descriptor_tvalid === 1'b1 && descriptor_tready && !main_reset_active) begin
      if ($isunknown(descriptor_tdata)) fail("descriptor has unknown bits");
      else process_descriptor(descriptor_tdata);
    end

    descriptor_tready_next <= !descriptor_hold && rng_descriptor.percent(descriptor_ready_pct);
  end

  // ready outputs stay low while the logic behind them is in reset
  always @(clk_strobe) begin
    if (main_reset_active && cycle > main_reset_start + 4) begin
      if (ingress_tready !== 1'b0) fail("ingress_tready not low during rst_n");
      if (verify_tready !== 1'b0) fail("verify_tready not low during rst_n");
    end
    if (!main_reset_active && ring_reset_active && cycle > ring_reset_start_clk + 70 && ingress_tready !== 1'b0) begin
      fail("ingress_tready not low during ring_rst_n");
    end
    if (!main_reset_active && cycle > main_reset_start + 4 && $isunknown(ingress_tready)) fail("ingress_tready unknown");
  end

  // ---------------------------------------------------------------------------
  // register ring master

  bit        ring_busy = 0;
  bit [7:0]  ring_rx_bytes [6];
  int        ring_rx_count = 0;
  longint    ring_rx_start = 0;
  bit [47:0] ring_rx_packet [$];
  longint    ring_rx_packet_start [$];

  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  always @(ring_strobe) begin
    if (ring_reset_active && ring_cycle > ring_reset_start + 3) begin
      if (ring_out_frame !== 1'b0) fail("ring_out_frame high during ring_rst_n");
      ring_rx_count = 0;
    end else begin
      if (ring_out_frame === 1'b1) begin
        if (ring_rx_count == 0) ring_rx_start = ring_cycle;
        if (ring_rx_count < 6) ring_rx_bytes[ring_rx_count] = ring_out_data;
        ring_rx_count++;
        if (ring_rx_count == 6) begin
          ring_rx_packet.push_back({ring_rx_bytes[5], ring_rx_bytes[4], ring_rx_bytes[3], ring_rx_bytes[2],
                                    ring_rx_bytes[1], ring_rx_bytes[0]});
          ring_rx_packet_start.push_back(ring_rx_start);
        end
      end else begin
        if (!ring_reset_active && ring_out_data !== 8'h00) fail("ring_out_data not zero between frames");
        if (ring_rx_count != 0 && ring_rx_count != 6 && (ring_resets_seen == 0 || ring_cycle > ring_reset_start + 12)) begin
          fail($sformatf("ring_out frame of %0d bytes", ring_rx_count));
        end
        ring_rx_count = 0;
      end
      if (ring_rx_count > 6) begin
        fail("ring_out frame longer than 6 bytes");
        ring_rx_count = 0;
      end
    end
  end

  // One process drives every ring packet, so that its code is not copied into each caller.
  bit        ring_request = 0;
  bit [47:0] ring_request_packet = 0;
  bit [47:0] ring_reply = 0;
  bit        ring_reply_ok = 0;

  initial begin
    bit [47:0] packet;
    longint    sampled;
    bit        reset_seen;
    forever begin
      wait (ring_request);
      packet = ring_request_packet;
      ring_rx_packet.delete();
      ring_rx_packet_start.delete();
      reset_seen = ring_reset_active;

      // drive the frame at falling edges, so byte 0 is sampled at the rising edge that counts sampled
      @(negedge ring_clk);
      sampled = ring_cycle;
      for (int i = 0; i < 6; i++) begin
        ring_in_frame <= 1'b1;
        ring_in_data <= packet[8*i +: 8];
        @(negedge ring_clk);
        reset_seen |= ring_reset_active;
      end
      ring_in_frame <= 1'b0;
      ring_in_data <= 8'h00;

      // wait for the returned packet
      ring_reply_ok = 0;
      ring_reply = '0;
      for (int waited = 0; waited < 12 && !ring_reply_ok; waited++) begin
        @(posedge ring_clk);
        reset_seen |= ring_reset_active;
        if (ring_rx_packet.size() > 0) begin
          ring_reply = ring_rx_packet.pop_front();
          if (ring_rx_packet_start.pop_front() != sampled + 2 && !reset_seen) begin
            fail("ring node latency is not 2 ring_clk cycles");
          end
          ring_reply_ok = 1;
        end
      end
      if (!ring_reply_ok && !reset_seen) fail($sformatf("ring packet to address %02h did not return", packet[15:8]));
      ring_request = 0;
    end
  end

  // Send one packet and wait for it to come back. Returns 0 if it never came back. Byte 0 is
  // driven at the next falling ring_clk edge.
  task automatic ring_packet(input bit [7:0] head, input bit [7:0] address, input bit [31:0] data,
                             output bit [47:0] returned, output bit ok);
    while (ring_busy) @(posedge ring_clk);
    ring_busy = 1;
    ring_request_packet = {data, address, head};
    ring_request = 1;
    wait (!ring_request);
    returned = ring_reply;
    ok = ring_reply_ok;
    ring_busy = 0;
  endtask

  task automatic ring_read(input bit [7:0] address, output bit [31:0] value, output bit ok);
    bit [47:0] returned;
    ring_packet({2'b00, 6'h01}, address, 32'h0, returned, ok);
    value = returned[47:16];
    if (ok && (returned[7:0] != {2'b01, 6'h01} || returned[15:8] != address)) begin
      fail($sformatf("ring read of %02h returned header %02h address %02h", address, returned[7:0], returned[15:8]));
      ok = 0;
    end
  endtask

  task automatic ring_write(input bit [7:0] address, input bit [31:0] value, output bit ok);
    bit [47:0] returned;
    ring_packet({2'b10, 6'h01}, address, value, returned, ok);
    if (ok && returned != {value, address, 2'b11, 6'h01}) begin
      fail($sformatf("ring write of %02h returned %012h", address, returned));
      ok = 0;
    end
    if (ok && address == REG_COMBINE_TIMEOUT) combine_timeout_cfg = value;
    if (ok && address == REG_VERIFY_TIMEOUT) verify_timeout_cfg = value;
  endtask

  task automatic ring_expect(input bit [7:0] address, input bit [31:0] expected, input bit [31:0] mask, input string what);
    bit [31:0] value;
    bit        ok;
    ring_read(address, value, ok);
    if (ok && (value & mask) != (expected & mask)) begin
      fail($sformatf("%s: register %02h reads %08h, expected %08h", what, address, value & mask, expected & mask));
    end
  endtask

  task automatic configure(input int combine_timeout, input int verify_timeout);
    bit ok;
    ring_write(REG_COMBINE_TIMEOUT, combine_timeout, ok);
    ring_write(REG_VERIFY_TIMEOUT, verify_timeout, ok);
  endtask

  // ---------------------------------------------------------------------------
  // resets

  function automatic void scoreboard_clear();
    history.delete();
    egress_by_tag.delete();
    stored_by_ref.delete();
    reference_seen.delete();
    unique_committed.delete();
    reference_named.delete();
    held_chunks.delete();
    descriptor_cycles.delete();
    for (int i = 0; i < 256; i++) sequence_count[i] = 0;
    table_clear();
    unique_commits = 0;
    reference_commits = 0;
    partial_commits = 0;
    verify_fails = 0;
    timeouts = 0;
    descriptors_total = 0;
    status_unknown = status_unknown | status_expected;
    status_expected = 0;
    egress_busy = 0;
  endfunction

  function automatic int main_reset_cycles();
    int ring_part;
    ring_part = int'($ceil(4.0 * ring_period_ns / period_ns));
    return (ring_part > 64) ? ring_part : 64;
  endfunction

  // Assert rst_n at a falling clk edge for the given number of cycles. The ingress driver is
  // released one cycle early so that a waiting packet is presented in the first cycle after.
  task automatic main_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    main_reset_active = 1;
    main_reset_start = cycle;
    ingress_abort = 1;
    ingress_pause = 1;
    ingress_queue.delete();
    scoreboard_clear();
    repeat (length - 1) @(negedge clk);
    if (first_access) begin
      queue_chunk(first_access_lba, 8'd7, fresh_content(), 1);
      first_access = 0;
    end
    ingress_pause = 0;
    @(negedge clk);
    rst_n = 1'b1;
    main_reset_active = 0;
    expected_reset_epoch = (expected_reset_epoch + 1) % 16;
    note($sformatf("rst_n released after %0d cycles", length));
  endtask

  task automatic ring_reset(input int length);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_reset_active = 1;
    ring_reset_start = ring_cycle;
    ring_reset_start_clk = cycle;
    ring_resets_seen++;
    repeat (length) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_reset_active = 0;
    combine_timeout_cfg = 4096;
    verify_timeout_cfg = 65536;
    expected_reset_epoch = 0;
    note($sformatf("ring_rst_n released after %0d ring cycles", length));
  endtask

  task automatic wait_ingress_ready(input int limit, input string what);
    longint start;
    start = cycle;
    while (ingress_tready !== 1'b1) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: ingress_tready still low after %0d cycles", what, limit));
        break;
      end
    end
  endtask

  task automatic read_epoch();
    bit [31:0] value;
    bit        ok;
    ring_read(REG_EPOCH, value, ok);
    if (ok) expected_reset_epoch = int'(value[3:0]);
  endtask

  // both resets together from power-up, each at its minimum length
  task automatic power_up();
    fork
      begin
        rst_n = 1'b0;
        main_reset_active = 1;
        main_reset_start = 0;
        repeat (main_reset_cycles()) @(negedge clk);
        rst_n = 1'b1;
        main_reset_active = 0;
      end
      begin
        ring_rst_n = 1'b0;
        ring_reset_active = 1;
        ring_reset_start = 0;
        ring_resets_seen = 1;
        repeat (8) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_reset_active = 0;
      end
    join
    scoreboard_clear();
    wait_ingress_ready(4000, "power-up");
    note("engine ready after power-up");
    read_epoch();
    ring_expect(REG_ID, ID_VALUE, '1, "ID");
  endtask

  // ---------------------------------------------------------------------------
  // waits

  // LBAs with writes still to commit. A cut first write alone leaves nothing to commit.
  function automatic int open_lbas();
    int count;
    bit defined;
    count = 0;
    foreach (history[lba]) begin
      defined = 0;
      for (int k = 0; k < history[lba].writes.size() && !defined; k++) defined = !history[lba].writes[k].undefined;
      if (defined) count++;
    end
    return count;
  endfunction

  function automatic bit engine_idle();
    return ingress_idle() && open_lbas() == 0 && egress_by_tag.size() == 0 && response_queue.size() == 0 &&
           !egress_busy;
  endfunction

  task automatic wait_idle(input longint limit, input string what);
    longint start;
    start = cycle;
    while (!engine_idle()) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: not idle after %0d cycles (%0d LBAs open, %0d chunks without descriptor, %0d queued packets)",
                       what, limit, open_lbas(), egress_by_tag.size(), ingress_queue.size()));
        break;
      end
    end
  endtask

  task automatic wait_ingress_drained(input longint limit, input string what);
    longint start;
    start = cycle;
    while (!ingress_idle()) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: ingress not drained after %0d cycles", what, limit));
        break;
      end
    end
  endtask

  task automatic wait_descriptors(input int count, input longint limit, input string what);
    longint start;
    start = cycle;
    while (descriptors_total < count) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: %0d of %0d descriptors after %0d cycles", what, descriptors_total, count, limit));
        break;
      end
    end
  endtask

  task automatic wait_lba_descriptor(input bit [44:0] lba, input longint limit, input string what,
                                     output DescriptorEvent found);
    longint start;
    start = cycle;
    found = null;
    while (found == null) begin
      foreach (descriptor_log[i]) begin
        if (found == null && descriptor_log[i].lba == lba) begin
          found = descriptor_log[i];
          descriptor_log.delete(i);
          break;
        end
      end
      if (found != null) break;
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: no descriptor for LBA %0h after %0d cycles", what, lba, limit));
        break;
      end
    end
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // end-of-run checks

  task automatic check_counters(input string what);
    idle_cycles(STATUS_SETTLE_CYCLES);
    ring_expect(REG_UNIQUE_COUNT, unique_commits, '1, {what, " UNIQUE_COUNT"});
    ring_expect(REG_REFERENCE_COUNT, reference_commits, '1, {what, " REFERENCE_COUNT"});
    ring_expect(REG_PARTIAL_COUNT, partial_commits, '1, {what, " PARTIAL_COUNT"});
    ring_expect(REG_VERIFY_FAIL_COUNT, verify_fails, '1, {what, " VERIFY_FAIL_COUNT"});
    ring_expect(REG_STATUS, {29'h0, status_expected}, {29'h0, ~status_unknown}, {what, " STATUS"});
  endtask

  function automatic void check_allocations(string what);
    int references;
    int expected;
    references = reference_seen.size();
    for (int r = 0; r < references; r++) begin
      if (!reference_seen.exists(28'(r))) begin
        fail($sformatf("%s: references are not 0..%0d in allocation order (%0d missing)", what, references - 1, r));
        break;
      end
    end
    foreach (reference_named[r]) begin
      if (!unique_committed.exists(r)) fail($sformatf("%s: reference %0d committed but never committed as unique", what, r));
    end
    for (int s = 0; s < 256; s++) begin
      expected = descriptors_total / 256 + ((s < descriptors_total % 256) ? 1 : 0);
      if (sequence_count[s] != expected) begin
        fail($sformatf("%s: sequence %0d seen %0d times in %0d commits", what, s, sequence_count[s], descriptors_total));
        break;
      end
    end
  endfunction

  task automatic finish_run();
    wait_idle(200000, "end of run");
    check_allocations("end of run");
    check_counters("end of run");
    note($sformatf("totals: %0d descriptors (%0d unique, %0d reference, %0d partial), %0d verify fails, %0d time-outs, %0d hits",
                   descriptors_total, unique_commits, reference_commits, partial_commits, verify_fails, timeouts,
                   hits_total));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // cases

  function automatic bit [44:0] lba_of(int region, int index);
    return 45'(region) * 45'h10_0000 + 45'(index) + 45'h1000;
  endfunction

  // Spread host stream numbers over all eight bits of the field.
  function automatic bit [7:0] stream_code(int index);
    return 8'(index * 53 + 7);
  endfunction

  // interval between descriptors over a window of commits
  function automatic real interval(int first, int count);
    return real'(descriptor_cycles[first + count - 1] - descriptor_cycles[first - 1]) / real'(count);
  endfunction

  // Full-rate streams interleaved by sector, all unique. Measure after warm-up, then stall egress
  // and measure again once the bound has passed.
  task automatic case_stream_rate(input int streams, input int warm, input int measured, input bit print_figure);
    int     total;
    int     start;
    real    steady;
    real    after;
    longint stall_end;
    int     recovery_start;
    int     rounded;
    int     window;
    localparam int STALL_CYCLES = 280;
    localparam int RECOVERY_BOUND = 1024;
    localparam int REPEAT = (4 % NUM_LANES == 0) ? 4 : 4 * NUM_LANES;
    localparam int RECOVERY_WINDOW = 32 - 32 % REPEAT;

    note($sformatf("CASE rate: %0d stream(s) at full rate, all unique", streams));
    total = warm + measured + (STALL_CYCLES + RECOVERY_BOUND) / CHUNK_CYCLES + RECOVERY_WINDOW + 24;
    total = (total + streams - 1) / streams * streams;
    ingress_gap_pct = 0;
    egress_ready_pct = 100;
    descriptor_ready_pct = 100;
    start = descriptors_total;
    for (int n = 0; n < total / streams; n++) begin
      ChunkContent contents [4];
      for (int s = 0; s < streams; s++) contents[s] = fresh_content();
      for (int sector = 0; sector < 8; sector++) begin
        for (int s = 0; s < streams; s++) queue_sector(lba_of(s + 1, n), sector, stream_code(s), contents[s].key[sector]);
      end
    end

    // steady state
    wait_descriptors(start + warm + measured, 40 * (warm + measured) * CHUNK_CYCLES, "rate");
    // Measure whole repeats of the descriptor pattern. Lanes that run in step finish together and a bank
    // takes four chunks, so the pattern repeats every REPEAT chunks (12 at three lanes, 1,024 cycles).
    window = measured - measured % REPEAT;
    steady = interval(start + warm, window);
    rounded = int'(steady);
    note($sformatf("rate: %0d streams, %0.2f cycles per chunk over %0d chunks after %0d warm-up", streams, steady,
                   window, warm));
    if (print_figure) $display("FIGURE chunk_interval_cycles %0d", rounded);
    if (rounded > CHUNK_CYCLES || rounded < int'($floor(CHUNK_INTERVAL))) begin
      fail($sformatf("chunk interval %0.2f cycles, expected %0.2f with NUM_LANES %0d", steady, CHUNK_INTERVAL, NUM_LANES));
    end

    // output stall and recovery
    egress_stall_until = cycle + STALL_CYCLES;
    stall_end = egress_stall_until;
    note($sformatf("rate: egress_tready low for %0d cycles", STALL_CYCLES));
    while (cycle < stall_end + RECOVERY_BOUND) @(posedge clk);
    recovery_start = descriptors_total;
    wait_descriptors(recovery_start + RECOVERY_WINDOW + 1, 40 * RECOVERY_WINDOW * CHUNK_CYCLES, "recovery");
    after = interval(recovery_start + 1, RECOVERY_WINDOW);
    note($sformatf("rate: %0.2f cycles per chunk over %0d chunks from %0d cycles after the stall", after, RECOVERY_WINDOW,
                   RECOVERY_BOUND));
    if (int'(after) > CHUNK_CYCLES) begin
      fail($sformatf("interval %0.2f cycles after the output stall, expected %0.2f", after, CHUNK_INTERVAL));
    end
    wait_idle(40 * total * CHUNK_CYCLES, "rate");
  endtask

  // R1: one chunk alone reaches its descriptor
  task automatic case_single_chunk();
    DescriptorEvent found;
    bit [44:0] lba;
    note("CASE R1: single chunk at queue depth 1");
    lba = lba_of(9, rng_case.range(0, 1000));
    queue_chunk(lba, 8'd3, fresh_content());
    wait_lba_descriptor(lba, 3000, "R1", found);
    if (found != null) note($sformatf("R1: descriptor %0d cycles after the last sector", found.cycle - found.last_write));
    wait_idle(2000, "R1");
  endtask

  // Farthest buffer and table banks. Sixteen open chunks of one sector take every slot, bank by
  // bank, and the four in the measured bank are then completed and drained. The full chunk that
  // follows is placed in that bank, the only one wholly free, and is the only chunk in flight.
  task automatic case_latency();
    bit [31:0]   buffer_value;
    bit [31:0]   probe_value;
    bit          ok;
    ChunkContent fillers [16];
    ChunkContent content;
    bit [95:0]   fp;
    DescriptorEvent found;

    note($sformatf("CASE latency: farthest buffer bank %0d, farthest table bank %0d", buffer_bank, table_bank));
    configure(0, 20000);
    for (int i = 0; i < 16; i++) begin
      fillers[i] = fresh_content();
      queue_sector(lba_of(5, 100 + i), 0, 8'd1, fillers[i].key[0]);
    end
    wait_ingress_drained(2000, "latency fillers");
    idle_cycles(50);
    for (int i = 4 * buffer_bank; i < 4 * buffer_bank + 4; i++) begin
      for (int sector = 1; sector < 8; sector++) queue_sector(lba_of(5, 100 + i), sector, 8'd1, fillers[i].key[sector]);
    end
    for (int i = 4 * buffer_bank; i < 4 * buffer_bank + 4; i++) begin
      wait_lba_descriptor(lba_of(5, 100 + i), 8000, "latency bank fillers", found);
    end
    idle_cycles(200);

    // one chunk whose fingerprint falls in the table bank
    content = fresh_content();
    content.patch = solve_patch(fingerprint_content(content), 96'(table_bank), 96'h7, 32'h0);
    fp = fingerprint_content(content);
    if (fp_bank(fp) != table_bank) fail("latency: patched chunk misses its table bank");
    print_fingerprint("latency", content);
    queue_chunk(lba_of(5, 0), 8'd0, content);
    wait_lba_descriptor(lba_of(5, 0), 4000, "latency", found);
    idle_cycles(STATUS_SETTLE_CYCLES);
    ring_read(REG_BUFFER_LATENCY, buffer_value, ok);
    ring_read(REG_PROBE_LATENCY, probe_value, ok);
    note($sformatf("latency: buffer bank %0d, %0d cycles; table bank %0d, %0d cycles", buffer_value[9:8],
                   buffer_value[7:0], probe_value[10:8], probe_value[7:0]));
    $display("FIGURE buffer_read_cycles %0d", buffer_value[7:0]);
    $display("FIGURE probe_cycles %0d", probe_value[7:0]);
    if (int'(buffer_value[9:8]) != buffer_bank) fail($sformatf("latency: chunk was read from buffer bank %0d", buffer_value[9:8]));
    if (int'(probe_value[10:8]) != table_bank) fail($sformatf("latency: last probe went to table bank %0d", probe_value[10:8]));
    if (buffer_value[7:0] == 0 || buffer_value[7:0] > 9) fail($sformatf("buffer read %0d cycles, limit 9", buffer_value[7:0]));
    if (probe_value[7:0] == 0 || probe_value[7:0] > 9) fail($sformatf("table probe %0d cycles, limit 9", probe_value[7:0]));

    // complete the other fillers
    for (int i = 0; i < 16; i++) begin
      if (i / 4 == buffer_bank) continue;
      for (int sector = 1; sector < 8; sector++) queue_sector(lba_of(5, 100 + i), sector, 8'd1, fillers[i].key[sector]);
    end
    wait_idle(20000, "latency fillers");
    configure(4096, 20000);
  endtask

  // A chunk whose fingerprint falls in the given table bank and bucket.
  function automatic ChunkContent content_in_bucket(int bank, int bucket);
    ChunkContent content;
    content = fresh_content();
    content.patch = solve_patch(fingerprint_content(content), 96'({8'(bucket), 3'(bank)}), 96'h7FF, fresh_key());
    return content;
  endfunction

  // Every way of every table bank, filled and then refilled by eviction, each entry probed again before it is
  // replaced. Run from reset, the four insert orders give each way of each bank references whose low six bits
  // take both values.
  task automatic case_table_ways();
    ChunkContent entries [4][8][4];
    int          bucket [2][8];
    int          bank;
    int          way;
    int          baseline;

    note("CASE table ways: two buckets in every bank, filled, probed, refilled by eviction and probed again");
    for (int b = 0; b < 8; b++) begin
      bucket[0][b] = rng_case.range(0, 255);
      bucket[1][b] = (bucket[0][b] + rng_case.range(1, 255)) % 256;
    end

    for (int round = 0; round < 4; round++) begin
      for (int b = 0; b < 8; b++) begin
        for (int w = 0; w < 4; w++) entries[round][b][w] = content_in_bucket(b, bucket[round % 2][b]);
      end
    end

    for (int pass = 0; pass < 2; pass++) begin
      // insert two rounds: ways in step across the banks, then bank after bank
      baseline = unique_commits;
      for (int k = 0; k < 32; k++) begin
        bank = (pass == 0) ? k % 8 : 7 - k % 8;
        way = k / 8;
        queue_chunk(lba_of(26, 64 * pass + k), 8'd6, entries[2 * pass][bank][way], k % 2);
      end
      for (int k = 0; k < 32; k++) begin
        bank = (pass == 0) ? 7 - k / 4 : k / 4;
        way = k % 4;
        queue_chunk(lba_of(26, 64 * pass + 32 + k), 8'd6, entries[2 * pass + 1][bank][way], k % 2);
      end
      wait_idle(40000, "table ways insert");
      if (unique_commits - baseline != 64) fail($sformatf("table ways: %0d misses of 64 inserts", unique_commits - baseline));

      // probe every entry again; the second time a third of the verifies fail
      baseline = reference_commits + verify_fails;
      verify_delay_min = 0;
      verify_delay_max = 1500;
      for (int b = 0; b < 8; b++) begin
        for (int w = 0; w < 4; w++) begin
          for (int round = 2 * pass; round < 2 * pass + 2; round++) begin
            if (pass == 1 && (b + w + round) % 3 == 0) mismatch_keys[entries[round][b][w].key[0]] = 1;
            queue_chunk(lba_of(27, 64 * pass + 8 * b + 2 * w + round % 2), 8'd6, entries[round][b][w], w % 2);
          end
        end
      end
      wait_idle(80000, "table ways probe");
      if (reference_commits + verify_fails - baseline != 64) begin
        fail($sformatf("table ways: %0d hits of 64 probes", reference_commits + verify_fails - baseline));
      end
    end
    verify_delay_min = 2;
    verify_delay_max = 20;
  endtask

  // duplicates, verify pass and fail, aliases in 43 bits, eviction by age
  task automatic case_dedup();
    ChunkContent originals [6];
    ChunkContent alias_base;
    ChunkContent alias_copy;
    ChunkContent bucket_mates [6];
    bit [95:0]   fp_base;
    bit [95:0]   fp_alias;
    int          baseline;

    note("CASE dedup: duplicates with verify pass and forced mismatch");
    verify_delay_min = 0;
    verify_delay_max = 300;
    for (int i = 0; i < 6; i++) begin
      originals[i] = fresh_content();
      queue_chunk(lba_of(1, i), 8'd1, originals[i], i % 2);
    end
    wait_idle(20000, "dedup originals");
    mismatch_keys[originals[1].key[0]] = 1;
    mismatch_keys[originals[4].key[0]] = 1;
    baseline = reference_commits;
    for (int i = 0; i < 6; i++) queue_chunk(lba_of(2, i), 8'd2, originals[i]);
    wait_idle(20000, "dedup duplicates");
    if (reference_commits - baseline != 4) fail($sformatf("dedup: %0d reference commits, expected 4", reference_commits - baseline));

    // R6 and R7: fingerprints equal in bits 42:0, data different
    note("CASE R6/R7: chunks whose fingerprints agree in bits 42:0");
    alias_base = fresh_content();
    alias_copy = new();
    alias_copy.key = alias_base.key;
    fp_base = fingerprint_content(alias_base);
    alias_copy.patch = solve_patch(fp_base, fp_base, {53'h0, {43{1'b1}}}, 32'h1234);
    fp_alias = fingerprint_content(alias_copy);
    print_fingerprint("alias_base", alias_base);
    print_fingerprint("alias_copy", alias_copy);
    if (alias_copy.patch == 0 || fp_alias[42:0] != fp_base[42:0] || fp_alias == fp_base) begin
      fail("R6: could not build an alias");
    end
    baseline = verify_fails;
    queue_chunk(lba_of(3, 0), 8'd4, alias_base);
    wait_idle(8000, "R6 base");
    queue_chunk(lba_of(3, 1), 8'd4, alias_copy);
    wait_idle(8000, "R6 alias");
    queue_chunk(lba_of(3, 2), 8'd4, alias_copy);
    wait_idle(8000, "R6 alias again");
    queue_chunk(lba_of(3, 3), 8'd4, alias_base);
    wait_idle(8000, "R6 true duplicate");
    if (verify_fails - baseline != 2) fail($sformatf("R6: %0d verify failures, expected 2", verify_fails - baseline));

    // six chunks in one bucket: four ways, then eviction of the oldest
    note("CASE eviction: six chunks in one bucket");
    bucket_mates[0] = fresh_content();
    fp_base = fingerprint_content(bucket_mates[0]);
    for (int i = 1; i < 6; i++) begin
      bucket_mates[i] = fresh_content();
      bucket_mates[i].patch = solve_patch(fingerprint_content(bucket_mates[i]), fp_base, 96'h7FF, 32'(i));
      fp_alias = fingerprint_content(bucket_mates[i]);
      if (fp_alias[10:0] != fp_base[10:0]) fail("eviction: patch missed the bucket");
    end
    print_fingerprint("bucket_0", bucket_mates[0]);
    print_fingerprint("bucket_5", bucket_mates[5]);
    for (int i = 0; i < 6; i++) queue_chunk(lba_of(4, i), 8'd5, bucket_mates[i]);
    wait_idle(20000, "eviction fill");
    baseline = reference_commits;
    queue_chunk(lba_of(4, 10), 8'd5, bucket_mates[0]);
    queue_chunk(lba_of(4, 11), 8'd5, bucket_mates[3]);
    queue_chunk(lba_of(4, 12), 8'd5, bucket_mates[5]);
    wait_idle(20000, "eviction probe");
    if (reference_commits - baseline != 2) fail($sformatf("eviction: %0d hits after eviction, expected 2", reference_commits - baseline));
  endtask

  // mixed random traffic; returns after all of it has committed
  task automatic case_random_traffic(input int chunks, input int streams, input int duplicate_pct,
                                     input int mismatch_pct, input int partial_pct, input int rewrite_pct);
    ChunkContent seen [$];
    int          stream_next [32];
    bit [44:0]   open_lba [32];
    ChunkContent open_content [32];
    int          open_sector [32];
    int          open_last [32];
    int          queued;
    int          s;

    note($sformatf("CASE random: %0d chunks over %0d streams, %0d%% duplicates", chunks, streams, duplicate_pct));
    for (int i = 0; i < streams; i++) begin
      stream_next[i] = 0;
      open_content[i] = null;
    end
    queued = 0;
    forever begin
      bit any_open;
      any_open = 0;
      for (int i = 0; i < streams; i++) any_open |= (open_content[i] != null);
      if ((queued >= chunks && !any_open) || traffic_stop) break;

      // pick a stream and give it a chunk if it has none
      s = rng_case.range(0, streams - 1);
      if (open_content[s] == null) begin
        if (queued >= chunks) continue;
        queued++;
        if (seen.size() > 0 && rng_case.percent(duplicate_pct)) begin
          open_content[s] = seen[rng_case.range(0, seen.size() - 1)];
          if (rng_case.percent(mismatch_pct)) mismatch_keys[open_content[s].key[0]] = 1;
        end else begin
          open_content[s] = fresh_content();
          seen.push_back(open_content[s]);
        end
        if (rng_case.percent(rewrite_pct) && stream_next[s] > 0) begin
          open_lba[s] = lba_of(10 + s, stream_next[s] - 1);
        end else begin
          open_lba[s] = lba_of(10 + s, stream_next[s]);
          stream_next[s]++;
        end
        open_sector[s] = 0;
        open_last[s] = rng_case.percent(partial_pct) ? rng_case.range(0, 6) : 7;
      end

      // one sector, sometimes a packet of several
      if (rng_case.percent(20) && open_sector[s] < open_last[s]) begin
        int length;
        length = rng_case.range(2, open_last[s] - open_sector[s] + 1);
        ingress_queue.push_back(make_packet(open_lba[s], open_sector[s], length, stream_code(s), open_content[s]));
        open_sector[s] += length;
      end else begin
        queue_sector(open_lba[s], open_sector[s], stream_code(s), open_content[s].key[open_sector[s]],
                     (open_sector[s] == 7) ? open_content[s].patch : 64'h0);
        open_sector[s]++;
      end
      if (open_sector[s] > open_last[s]) open_content[s] = null;

      // keep the queue short so that streams interleave in time
      while (ingress_queue.size() > 8 && !traffic_stop) @(posedge clk);
    end
  endtask

  task automatic case_dedup_random();
    note("CASE dedup random: duplicates under back-pressure, ring reads during traffic");
    egress_ready_pct = 70;
    descriptor_ready_pct = 70;
    ingress_gap_pct = 10;
    verify_delay_min = 0;
    verify_delay_max = 400;
    fork
      case_random_traffic(60, 4, 35, 10, 0, 20);
      begin
        for (int i = 0; i < 8; i++) begin
          idle_cycles(500);
          ring_expect(REG_ID, ID_VALUE, '1, "ID during traffic");
        end
      end
    join
    wait_idle(60000, "dedup random");
    egress_ready_pct = 100;
    descriptor_ready_pct = 100;
    ingress_gap_pct = 0;
  endtask

  // R4: C0 (LBA K, zeros), C1 (LBA L, zeros), C2 (LBA L rewrite); C1's verify answered late
  task automatic case_r4();
    bit [44:0]   lba_k;
    bit [44:0]   lba_l;
    bit [44:0]   lba_m;
    ChunkContent other;
    EgressChunk  held;
    DescriptorEvent found;
    longint      release_cycle;

    int          egress_start;
    note("CASE R4: C0 C1 C2 with C1 waiting for its verify");
    descriptor_log.delete();
    egress_start = egress_chunks_total;
    lba_k = lba_of(6, 1);
    lba_l = lba_of(6, 2);
    lba_m = lba_of(6, 3);
    other = fresh_content();
    hold_keys[32'h0] = 1;
    queue_chunk(lba_k, 8'd1, zero_content(), 1);
    queue_chunk(lba_l, 8'd2, zero_content(), 1);
    queue_chunk(lba_l, 8'd2, other, 1);
    for (int i = 0; i < 6; i++) queue_chunk(lba_of(6, 10 + i), 8'd3, fresh_content(), 1);

    // hold C1's response until every other chunk has been sent
    while (held_chunks.size() == 0) @(posedge clk);
    held = held_chunks.pop_front();
    while (egress_chunks_total < egress_start + 9 && cycle < held.last_cycle + 3000) @(posedge clk);
    idle_cycles(400);
    foreach (descriptor_log[i]) begin
      if (descriptor_log[i].lba == lba_l) fail("R4: LBA L committed while C1 waits for its verify");
    end
    if (descriptors_total < 7) fail($sformatf("R4: only %0d commits passed the waiting verify", descriptors_total));
    release_cycle = cycle;
    schedule_response(held, 1, 0);
    wait_lba_descriptor(lba_l, 2000, "R4 C1", found);
    if (found != null && found.egress_kind != 1) fail("R4: C1 is not the first commit of LBA L");
    wait_lba_descriptor(lba_l, 2000, "R4 C2", found);
    if (found != null && found.egress_kind != 0) fail("R4: C2 is not the second commit of LBA L");
    wait_idle(5000, "R4");
  endtask

  // rewrites while combining and after close, many versions of one LBA, egress dips
  task automatic case_rewrites();
    bit [44:0]   lba;
    ChunkContent first;
    ChunkContent second;
    ChunkContent versions [3];
    int          order [10];

    note("CASE rewrite: sectors replaced while the chunk combines");
    lba = lba_of(7, 1);
    first = fresh_content();
    second = fresh_content();
    order = '{0, 1, 2, 1, 3, 4, 0, 5, 6, 7};
    foreach (order[i]) begin
      queue_sector(lba, order[i], 8'd1, (i == 3 || i == 6) ? second.key[order[i]] : first.key[order[i]]);
    end
    wait_idle(5000, "rewrite while combining");

    note("CASE rewrite: sector rewritten after close opens a new chunk");
    queue_chunk(lba, 8'd1, first);
    queue_sector(lba, 3, 8'd1, second.key[3]);
    for (int s = 0; s < 8; s++) if (s != 3) queue_sector(lba, s, 8'd1, second.key[s]);
    wait_idle(5000, "rewrite after close");

    // The new chunk must carry the stream of the packet, not of the sectors that complete it.
    note("CASE rewrite: a packet that completes its chunk sends its later sectors to a new chunk");
    lba = lba_of(7, 3);
    first = fresh_content();
    second = fresh_content();
    queue_sector(lba, 0, 8'h5A, first.key[0]);
    for (int s = 4; s < 8; s++) queue_sector(lba, s, 8'h5A, first.key[s]);
    ingress_queue.push_back(make_packet(lba, 1, 7, 8'hA7, second));
    for (int s = 0; s < 4; s++) queue_sector(lba, s, 8'h5A, first.key[s]);
    wait_idle(5000, "packet across a full chunk");

    note("CASE order: six versions of one LBA, duplicates among them");
    egress_dip_step = 7;
    verify_delay_min = 0;
    verify_delay_max = 500;
    versions[0] = fresh_content();
    versions[1] = fresh_content();
    versions[2] = zero_content();
    lba = lba_of(7, 2);
    for (int v = 0; v < 9; v++) queue_chunk(lba, 8'd2, versions[v % 3], v % 2);
    wait_idle(20000, "versions");
    egress_dip_step = 0;
  endtask

  // One LBA written 128 times in a row, so that each commit queue entry in turn holds back the next chunk of
  // its LBA. Every other chunk repeats the one before and gets its verify response only after the next chunk
  // has been sent, first on the even entries, then on the odd ones.
  task automatic case_lba_chain();
    bit [44:0]   lba;
    ChunkContent previous;
    EgressChunk  held;
    int          baseline;
    int          egress_start;
    int          close_number;
    bit          chain_sent;
    localparam int CHUNKS = 128;

    note($sformatf("CASE order: %0d chunks of one LBA in flight together, verifies answered after the next chunk", CHUNKS));
    wait_idle(20000, "LBA chain start");
    lba = lba_of(25, 0);
    descriptor_ready_pct = 80;
    baseline = descriptors_total;
    egress_start = egress_chunks_total;
    previous = null;
    for (int n = 0; n < CHUNKS; n++) begin
      close_number = descriptors_total + n;
      if (previous != null && close_number % 2 == n / 64) begin
        hold_keys[previous.key[0]] = 1;
        queue_chunk(lba, 8'd9, previous, n % 2);
        previous = null;
      end else begin
        previous = fresh_content();
        queue_chunk(lba, 8'd9, previous, n % 2);
      end
    end

    // Answer each held verify once the chunk closed after it has left. Egress order may differ from close
    // order, so the successor is found by its tag.
    chain_sent = 0;
    while (!chain_sent || held_chunks.size() > 0) begin
      @(posedge clk);
      chain_sent = egress_chunks_total >= egress_start + CHUNKS;
      foreach (held_chunks[i]) begin
        if (chain_sent || egress_by_tag.exists({held_chunks[i].tag[15:8], held_chunks[i].tag[7:0] + 8'd1})) begin
          held = held_chunks[i];
          held_chunks.delete(i);
          schedule_response(held, 1, rng_verify.range(0, 20));
          break;
        end
      end
    end
    wait_idle(40000, "LBA chain");
    if (descriptors_total - baseline != CHUNKS) fail($sformatf("LBA chain: %0d of %0d commits", descriptors_total - baseline, CHUNKS));
    descriptor_ready_pct = 100;
  endtask

  // S4: a lane held off its bank for 256 cycles goes ahead of egress and ingress. Chunk X closes in the bank
  // that ingress keeps writing (rewrites of sector 0 of chunk Y, and seven-sector chunks P that time out and
  // are drained by egress from the same bank), so its lane gets the bank only through the promotion, once
  // for each of its 64 words.
  task automatic case_lane_promotion();
    localparam int REWRITES = 24;
    localparam int WORD_WAIT = 256;
    ChunkContent    chunk;
    ChunkContent    kept;
    ChunkContent    filler;
    DescriptorEvent found;
    bit [44:0]      lba_x;
    bit [44:0]      lba_y;
    longint         x_closed;
    longint         hashed;
    longint         bound;
    longint         beats_before;
    int             partials_before;
    int             fillers;

    note("CASE S4: a lane held off its bank by ingress and egress takes it after 256 cycles");
    wait_idle(20000, "S4 start");
    configure(96, 20000);
    ingress_gap_pct = 0;
    egress_ready_pct = 100;
    lba_x = lba_of(30, 0);
    lba_y = lba_of(30, 1);
    chunk = fresh_content();
    kept = fresh_content();

    // open X and Y in one bank, then close X
    queue_sector(lba_x, 0, 8'd30, chunk.key[0]);
    queue_sector(lba_y, 0, 8'd31, kept.key[0]);
    for (int s = 1; s < 8; s++) queue_sector(lba_x, s, 8'd30, chunk.key[s], (s == 7) ? chunk.patch : 64'h0);
    wait_ingress_drained(2000, "S4 open");
    x_closed = last_ingress_accept;
    beats_before = ingress_beats_accepted;
    partials_before = partial_commits;

    // keep ingress and egress on the bank until X is committed
    bound = 64 * (WORD_WAIT + 16) + 2000;
    found = null;
    fillers = 0;
    while (found == null && cycle - x_closed < bound) begin
      filler = fresh_content();
      for (int s = 0; s < 7; s++) queue_sector(lba_of(30, 2 + fillers), s, 8'd32, filler.key[s]);
      fillers++;
      for (int n = 0; n < REWRITES; n++) begin
        kept.key[0] = fresh_key();
        queue_sector(lba_y, 0, 8'd31, kept.key[0]);
      end
      while (ingress_queue.size() > 4 && found == null) begin
        @(posedge clk);
        foreach (descriptor_log[i]) if (descriptor_log[i].lba == lba_x) found = descriptor_log[i];
      end
    end
    hashed = (found != null) ? found.cycle - x_closed : cycle - x_closed;
    note($sformatf("S4: X committed %0d cycles after its last sector, %0d beats taken and %0d partial chunks meanwhile",
                   hashed, ingress_beats_accepted - beats_before, partial_commits - partials_before));

    // The lane waits 256 cycles for each of its 64 words, so X cannot be hashed sooner than that.
    if (found == null) fail($sformatf("S4: X not committed within %0d cycles while ingress and egress held its bank", bound));
    else if (hashed < 64 * WORD_WAIT) fail($sformatf("S4: X committed after %0d cycles, so its lane was never held off the bank", hashed));
    if (partial_commits - partials_before < 8) fail("S4: fewer than 8 partial chunks drained from the bank meanwhile");
    if (ingress_beats_accepted - beats_before < 64'(bound / 4)) fail("S4: ingress starved while the lane was promoted");

    // complete Y and let everything drain
    for (int s = 1; s < 8; s++) queue_sector(lba_y, s, 8'd31, kept.key[s], (s == 7) ? kept.patch : 64'h0);
    wait_idle(40000, "S4 drain");
    configure(4096, 20000);
  endtask

  // Commit counters carry from their low half into the high half, which no short run reaches. One-sector
  // chunks closed by a short time-out count PARTIAL_COUNT up to 65,535 and then across the carry.
  task automatic case_counter_carry();
    localparam int CARRY = 65536;
    int queued;
    int target;

    note($sformatf("CASE counters: PARTIAL_COUNT up to %0d and across it", CARRY));
    configure(4, 20000);
    queued = 0;
    for (int step = 0; step < 3; step++) begin
      target = CARRY - 1 + step;
      while (queued < target) begin
        queue_sector(lba_of(31, queued), 0, 8'(queued), fresh_key());
        queued++;
        while (ingress_queue.size() > 16) @(posedge clk);
        if (queued % 8192 == 0) note($sformatf("counters: %0d chunks written, %0d partial commits", queued, partial_commits));
      end
      wait_idle(20000, "counters");
      if (partial_commits != target) fail($sformatf("counters: %0d partial commits, expected %0d", partial_commits, target));
      check_counters($sformatf("counters at %0d", target));
    end
    configure(4096, 20000);
  endtask

  // R5: egress_tready falls for two cycles at every word position
  task automatic case_r5();
    note("CASE R5: egress_tready low for two cycles at each word position");
    egress_dip_step = 1;
    egress_dip_offset = 0;
    for (int i = 0; i < 16; i++) queue_chunk(lba_of(8, i), 8'd1, fresh_content(), 1);
    wait_idle(20000, "R5");
    egress_dip_step = 5;
    for (int i = 16; i < 32; i++) queue_chunk(lba_of(8, i), 8'd1, fresh_content(), 1);
    wait_idle(20000, "R5");
    egress_dip_step = 0;
  endtask

  // partial chunks from the time-out, with rewrites and multi-sector packets
  task automatic case_timeout_partials();
    bit [44:0]   lba;
    ChunkContent content;
    DescriptorEvent found;
    longint      delay;
    bit          ok;

    note("CASE partial: time-out flush");
    configure(200, 20000);
    lba = lba_of(11, 1);
    content = fresh_content();
    queue_sector(lba, 0, 8'd1, content.key[0]);
    queue_sector(lba, 2, 8'd1, content.key[2]);
    queue_sector(lba, 5, 8'd1, content.key[5]);
    wait_lba_descriptor(lba, 3000, "time-out partial", found);
    if (found != null) begin
      delay = found.egress_first - found.last_write;
      note($sformatf("partial: mask %02h, first egress beat %0d cycles after the last sector", found.mask, delay));
      if (found.kind != 2 || found.mask != 8'h25) fail("time-out partial has the wrong kind or mask");
      if (delay < 200) fail($sformatf("partial flushed after %0d idle cycles, COMBINE_TIMEOUT is 200", delay));
      if (delay > 200 + 600) fail($sformatf("partial flushed %0d cycles after the last sector", delay));
    end

    note("CASE partial: rewrite inside an open partial chunk, packets of several sectors");
    lba = lba_of(11, 2);
    content = fresh_content();
    queue_sector(lba, 1, 8'd2, content.key[1]);
    queue_sector(lba, 1, 8'd2, content.key[2]);
    ingress_queue.push_back(make_packet(lba, 3, 3, 8'd2, content));
    ingress_queue.push_back(make_packet(lba_of(11, 3), 0, 8, 8'd2, fresh_content()));
    ingress_queue.push_back(make_packet(lba_of(11, 4), 2, 6, 8'd2, fresh_content()));
    wait_idle(4000, "partial rewrite");

    note("CASE protocol: dropped packets, early and late tlast");
    begin
      Packet bad;
      bad = make_packet(lba_of(11, 5), 0, 1, 8'd3, fresh_content());
      bad.length = 0;
      bad.beats = 8;
      bad.drop = 1;
      ingress_queue.push_back(bad);
      bad = make_packet(lba_of(11, 6), 6, 4, 8'd3, fresh_content());
      bad.length = 4;
      bad.beats = 32;
      bad.drop = 1;
      ingress_queue.push_back(bad);
      content = fresh_content();
      bad = make_packet(lba_of(11, 7), 0, 3, 8'd3, content);
      bad.beats = 20;
      ingress_queue.push_back(bad);
      bad = make_packet(lba_of(11, 7), 2, 6, 8'd3, content);
      bad.beats = 56;
      ingress_queue.push_back(bad);

      // a one-beat packet, and the same sector again on the next beat
      content = fresh_content();
      bad = make_packet(lba_of(11, 8), 3, 1, 8'd3, content);
      bad.beats = 1;
      ingress_queue.push_back(bad);
      ingress_queue.push_back(make_packet(lba_of(11, 8), 3, 1, 8'd3, content));
    end
    wait_idle(4000, "protocol errors");
    idle_cycles(STATUS_SETTLE_CYCLES);
    ring_expect(REG_STATUS, 32'h2, 32'h2, "protocol_error");
    ring_write(REG_STATUS, 32'h7, ok);
    status_expected = 0;
    status_unknown = 0;
  endtask

  // Packets cut short by an early tlast. A cut rewrite keeps its sector's mask bit with undefined data, and a
  // cut first write leaves its fresh chunk empty, so the slot is freed and nothing is sent.
  task automatic case_early_tlast();
    ChunkContent    content;
    ChunkContent    rewrite;
    ChunkContent    openers [17];
    Packet          cut;
    DescriptorEvent found;
    bit [44:0]      lba;
    bit [44:0]      cut_lba;
    int             egress_before;
    int             partials_before;
    longint         delay;

    note("CASE early tlast: sector 2 of a combining chunk rewritten and cut at beat 4");
    configure(200, 20000);
    wait_idle(4000, "early tlast start");
    lba = lba_of(29, 0);
    content = fresh_content();
    rewrite = fresh_content();
    for (int s = 0; s < 7; s++) queue_sector(lba, s, 8'd4, content.key[s]);
    cut = make_packet(lba, 2, 1, 8'd4, rewrite);
    cut.beats = 4;
    ingress_queue.push_back(cut);
    queue_sector(lba, 7, 8'd4, content.key[7]);
    wait_lba_descriptor(lba, 3000, "early tlast rewrite", found);
    if (found != null && (found.egress_kind == 2 || found.mask != 8'hFF)) begin
      fail($sformatf("early tlast: chunk with a cut rewrite sent as kind %0d mask %02h, expected a full chunk",
                     found.egress_kind, found.mask));
    end

    note("CASE early tlast: a lone sector 4 rewritten and cut at beat 3");
    lba = lba_of(29, 1);
    content = fresh_content();
    queue_sector(lba, 4, 8'd4, content.key[4]);
    cut = make_packet(lba, 4, 1, 8'd4, rewrite);
    cut.beats = 3;
    ingress_queue.push_back(cut);
    wait_lba_descriptor(lba, 3000, "early tlast lone sector", found);
    if (found != null) begin
      delay = found.egress_first - found.last_write;
      note($sformatf("early tlast: mask %02h, first egress beat %0d cycles after the cut packet", found.mask, delay));
      if (found.egress_kind != 2 || found.mask != 8'h10) begin
        fail($sformatf("early tlast: lone sector sent as kind %0d mask %02h, expected partial 10", found.egress_kind,
                       found.mask));
      end
      if (delay < 200) fail($sformatf("early tlast: partial sent %0d cycles after the cut packet, COMBINE_TIMEOUT is 200", delay));
    end
    wait_idle(4000, "early tlast lone sector");

    // With 15 chunks open, the cut chunk and one more fill the 16 slots only if the cut chunk was not freed,
    // and the oldest open chunk would then be flushed.
    note("CASE early tlast: a first write cut at beat 5 beside 15 open chunks");
    configure(0, 20000);
    descriptor_log.delete();
    egress_before = egress_chunks_total;
    partials_before = partial_commits;
    cut_lba = lba_of(29, 2);
    for (int i = 0; i < 17; i++) openers[i] = fresh_content();
    for (int i = 0; i < 15; i++) queue_sector(lba_of(29, 10 + i), 0, stream_code(i), openers[i].key[0]);
    cut = make_packet(cut_lba, 5, 1, 8'd5, fresh_content());
    cut.beats = 5;
    ingress_queue.push_back(cut);

    // Give the cut packet 16 cycles to retire. The release has no stated cycle, and a sector that
    // follows within 3 cycles still finds the cut chunk holding its slot, which flushes the oldest.
    wait_ingress_drained(2000, "early tlast first write");
    idle_cycles(16);
    queue_sector(lba_of(29, 25), 0, stream_code(15), openers[15].key[0]);
    wait_ingress_drained(2000, "early tlast first write");
    idle_cycles(600);
    if (egress_chunks_total != egress_before || descriptor_log.size() != 0) begin
      fail($sformatf("early tlast: %0d egress chunks and %0d descriptors with 16 chunks open after a cut first write",
                     egress_chunks_total - egress_before, descriptor_log.size()));
    end

    // complete the open chunks, then write the cut chunk's LBA again
    for (int i = 0; i < 16; i++) begin
      for (int s = 1; s < 8; s++) queue_sector(lba_of(29, 10 + i), s, stream_code(i), openers[i].key[s]);
    end
    queue_chunk(cut_lba, 8'd6, openers[16], 1);
    wait_lba_descriptor(cut_lba, lane_bound(4000), "early tlast after the cut first write", found);
    if (found != null && (found.egress_kind == 2 || found.stream != 8'd6)) begin
      fail($sformatf("early tlast: LBA written after a cut first write committed as kind %0d stream %02h",
                     found.egress_kind, found.stream));
    end
    wait_idle(20000, "early tlast drain");
    if (partial_commits != partials_before) fail("early tlast: an open chunk was flushed");
    configure(200, 20000);
  endtask

  // the flush rule: with closed chunks in slots a new chunk waits; with all 16 open the oldest goes
  task automatic case_flush_rule();
    ChunkContent contents [17];
    longint      accepted_before;
    DescriptorEvent found;
    int          partials_before;

    note("CASE flush rule: some slots closed, a sector waits and nothing is flushed");
    descriptor_log.delete();
    configure(0, 20000);
    egress_hold = 1;
    for (int i = 0; i < 4; i++) queue_chunk(lba_of(12, i), 8'd1, fresh_content(), 1);
    wait_ingress_drained(2000, "flush rule closed chunks");
    idle_cycles(600);
    for (int i = 0; i < 12; i++) begin
      contents[i] = fresh_content();
      queue_sector(lba_of(13, i), 0, 8'(i), contents[i].key[0]);
    end
    wait_ingress_drained(2000, "flush rule open chunks");
    contents[12] = fresh_content();
    queue_sector(lba_of(13, 12), 0, 8'd12, contents[12].key[0]);
    accepted_before = ingress_beats_accepted;
    idle_cycles(500);
    if (ingress_beats_accepted - accepted_before >= 8) fail("flush rule: a 17th chunk took a slot while 16 were in use");
    partials_before = partial_commits;
    egress_hold = 0;
    for (int i = 0; i < 13; i++) begin
      for (int s = 1; s < 8; s++) queue_sector(lba_of(13, i), s, 8'(i), contents[i].key[s]);
    end
    wait_idle(20000, "flush rule drain");
    if (partial_commits != partials_before) fail("flush rule: open chunks were flushed while slots were closed");

    note("CASE flush rule: all 16 slots open, the oldest is flushed at once");
    descriptor_log.delete();
    for (int i = 0; i < 17; i++) contents[i] = fresh_content();
    for (int i = 0; i < 16; i++) queue_sector(lba_of(14, i), 1, 8'(i), contents[i].key[1]);
    wait_ingress_drained(2000, "sixteen open");
    idle_cycles(50);
    queue_sector(lba_of(14, 16), 1, 8'd16, contents[16].key[1]);
    wait_lba_descriptor(lba_of(14, 0), 2000, "oldest flush", found);
    if (found != null && (found.kind != 2 || found.mask != 8'h02)) fail("oldest open chunk not flushed as a partial");
    foreach (descriptor_log[i]) begin
      if (descriptor_log[i].kind == 2) fail($sformatf("flush rule: LBA %0h flushed instead of the oldest", descriptor_log[i].lba));
    end
    for (int i = 1; i < 17; i++) begin
      for (int s = 0; s < 8; s++) if (s != 1) queue_sector(lba_of(14, i), s, 8'(i), contents[i].key[s]);
    end
    wait_idle(20000, "sixteen complete");
    configure(200, 20000);
  endtask

  // The oldest open chunk is flushed, and no other. The chunks opened sixth and fourteenth stay open while
  // the rest complete and reopen, so that they are the oldest pair among 16 open chunks.
  task automatic case_flush_oldest();
    ChunkContent    contents [31];
    DescriptorEvent found;
    int             kept [2];
    int             baseline;

    note("CASE flush rule: the oldest of 16 open chunks goes, the second oldest stays");
    configure(0, 20000);
    descriptor_log.delete();
    kept = '{5, 13};
    for (int i = 0; i < 31; i++) contents[i] = fresh_content();

    // open sixteen, complete all but two
    for (int i = 0; i < 16; i++) queue_sector(lba_of(24, i), 0, stream_code(i), contents[i].key[0]);
    wait_ingress_drained(2000, "flush oldest open");
    baseline = descriptors_total;
    for (int i = 0; i < 16; i++) begin
      if (i == kept[0] || i == kept[1]) continue;
      for (int sector = 1; sector < 8; sector++) queue_sector(lba_of(24, i), sector, stream_code(i), contents[i].key[sector]);
    end
    wait_descriptors(baseline + 14, 20000, "flush oldest complete");

    // reopen fourteen, then ask for a seventeenth
    for (int i = 16; i < 30; i++) queue_sector(lba_of(24, i), 0, stream_code(i), contents[i].key[0]);
    wait_ingress_drained(2000, "flush oldest reopen");
    idle_cycles(50);
    descriptor_log.delete();
    queue_sector(lba_of(24, 30), 0, stream_code(30), contents[30].key[0]);
    wait_lba_descriptor(lba_of(24, kept[0]), 2000, "flush oldest", found);
    if (found != null && (found.kind != 2 || found.mask != 8'h01)) fail("flush oldest: oldest open chunk not flushed as a partial");
    idle_cycles(400);
    foreach (descriptor_log[i]) fail($sformatf("flush oldest: LBA %0h committed beside the oldest", descriptor_log[i].lba));

    // complete the rest
    for (int i = 0; i < 31; i++) begin
      if (i == kept[0] || (i < 16 && i != kept[1])) continue;
      for (int sector = 1; sector < 8; sector++) queue_sector(lba_of(24, i), sector, stream_code(i), contents[i].key[sector]);
    end
    wait_idle(20000, "flush oldest drain");
  endtask

  // A partial chunk that closes while a full chunk misses in the table takes a reference in the same cycle,
  // and the two values must still be consecutive. Lone chunks calibrate both paths, then the time-out is
  // swept so that the close passes the miss one cycle at a time.
  task automatic case_reference_pair();
    DescriptorEvent found;
    longint         partial_delay;
    longint         full_delay;
    int             centre;
    localparam int CALIBRATION_TIMEOUT = 300;

    note("CASE partial: a partial close swept across a table miss");
    configure(CALIBRATION_TIMEOUT, 20000);
    flush_delay(lba_of(28, 0), 3000, partial_delay);
    queue_chunk(lba_of(28, 1), 8'd1, fresh_content(), 1);
    wait_lba_descriptor(lba_of(28, 1), 3000, "reference pair full chunk", found);
    full_delay = (found == null) ? 0 : found.egress_first - found.last_write;

    // the full chunk's last word follows the partial sector by 64 beats
    centre = int'(64 + full_delay - (partial_delay - CALIBRATION_TIMEOUT));
    note($sformatf("reference pair: partial %0d cycles after COMBINE_TIMEOUT, full chunk %0d, sweep around %0d",
                   partial_delay - CALIBRATION_TIMEOUT, full_delay, centre));
    for (int offset = -6; offset <= 6; offset++) begin
      configure(centre + offset, 20000);
      wait_idle(4000, "reference pair settle");
      queue_sector(lba_of(28, 10 + 2 * (offset + 6)), 0, 8'd2, fresh_key());
      queue_chunk(lba_of(28, 11 + 2 * (offset + 6)), 8'd2, fresh_content(), 1);
      wait_idle(4000, "reference pair");
    end
    check_allocations("reference pair");
    configure(200, 20000);
  endtask

  // R2: more open streams than slots
  task automatic case_many_streams();
    int     start_descriptors;
    int     start_partials;
    longint start_cycle;
    note("CASE R2: 20 interleaved streams");
    configure(150, 20000);
    egress_ready_pct = 80;
    descriptor_ready_pct = 80;
    start_descriptors = descriptors_total;
    start_partials = partial_commits;
    start_cycle = cycle;
    case_random_traffic(80, 20, 10, 0, 10, 0);
    wait_idle(60000, "R2");
    note($sformatf("R2: %0d chunks in %0d cycles (%0.1f cycles each), %0d partial", descriptors_total - start_descriptors,
                   cycle - start_cycle, real'(cycle - start_cycle) / real'(descriptors_total - start_descriptors),
                   partial_commits - start_partials));
    egress_ready_pct = 100;
    descriptor_ready_pct = 100;
  endtask

  // withheld verify response: time-out, fresh reference, late response discarded
  task automatic case_verify_timeout();
    ChunkContent original;
    ChunkContent later;
    EgressChunk  held;
    DescriptorEvent found;
    bit [44:0]   lba;
    bit          ok;

    note("CASE time-out: verify response withheld");
    configure(4096, 600);
    original = fresh_content();
    later = fresh_content();
    lba = lba_of(15, 1);
    queue_chunk(lba_of(15, 0), 8'd1, original);
    wait_idle(4000, "time-out original");
    hold_keys[original.key[0]] = 1;
    queue_chunk(lba, 8'd1, original);
    queue_chunk(lba, 8'd1, later);
    wait_lba_descriptor(lba, 5000, "time-out", found);
    if (found != null) begin
      if (!found.timed_out || found.kind != 0) fail("time-out: commit is not unique with timed_out");
      note($sformatf("time-out: committed %0d cycles after the last word", found.cycle - found.egress_last));
      if (found.cycle - found.egress_last > 600 + 400) fail("time-out: commit long after VERIFY_TIMEOUT");
    end
    wait_idle(4000, "time-out later write");
    held = held_chunks.pop_front();

    note("CASE time-out: late and unknown responses are discarded");
    descriptor_log.delete();
    send_stray_response(held.tag, 1);
    send_stray_response(16'hBEEF, 1);
    idle_cycles(200);
    if (egress_by_tag.size() != 0 || descriptor_log.size() != 0) fail("late response produced a commit");
    check_counters("after time-out");
    ring_write(REG_STATUS, 32'h7, ok);
    status_expected = 0;
    status_unknown = 0;
    idle_cycles(STATUS_SETTLE_CYCLES);
    ring_expect(REG_STATUS, 32'h0, 32'h7, "STATUS after clear");
  endtask

  // a response held across rst_n must not complete a chunk of the new epoch with the same sequence
  task automatic case_epoch();
    ChunkContent original;
    EgressChunk  old_chunk;
    EgressChunk  new_chunk;
    DescriptorEvent found;
    bit [15:0]   old_tag;
    int          filler;

    note("CASE epoch: verify response from before rst_n");
    configure(4096, 20000);
    original = fresh_content();
    queue_chunk(lba_of(16, 0), 8'd1, original);
    queue_chunk(lba_of(16, 1), 8'd1, fresh_content());
    hold_keys[original.key[0]] = 1;
    queue_chunk(lba_of(16, 2), 8'd1, original);
    while (held_chunks.size() == 0) @(posedge clk);
    old_chunk = held_chunks.pop_front();
    old_tag = old_chunk.tag;
    note($sformatf("epoch: holding tag %04h", old_tag));
    main_reset(main_reset_cycles());
    wait_ingress_ready(4000, "epoch reset");

    // the same sequence number again, on a verify chunk
    filler = int'(old_tag[7:0]) - 1;
    original = fresh_content();
    for (int i = 0; i < filler; i++) queue_chunk(lba_of(16, 10 + i), 8'd1, fresh_content(), 1);
    queue_chunk(lba_of(16, 8), 8'd1, original, 1);
    hold_keys[original.key[0]] = 1;
    queue_chunk(lba_of(16, 9), 8'd1, original, 1);
    while (held_chunks.size() == 0) @(posedge clk);
    new_chunk = held_chunks.pop_front();
    note($sformatf("epoch: new chunk tag %04h", new_chunk.tag));
    if (new_chunk.tag[7:0] != old_tag[7:0]) fail("epoch: sequence numbers did not restart at 0 after rst_n");
    if (new_chunk.tag == old_tag) fail("epoch: tag repeated across rst_n");
    idle_cycles(100);
    send_stray_response(old_tag, 1);
    idle_cycles(400);
    foreach (descriptor_log[i]) begin
      if (descriptor_log[i].lba == lba_of(16, 9)) fail("epoch: an old response completed a new chunk");
    end
    schedule_response(new_chunk, 1, 0);
    wait_lba_descriptor(lba_of(16, 9), 2000, "epoch", found);
    if (found != null && found.kind != 1) fail("epoch: new chunk not committed as a reference");
  endtask

  // reference reuse: after rst_n references restart and old contents miss
  task automatic case_reference_reuse();
    ChunkContent content;
    DescriptorEvent found;
    note("CASE reference reuse: rst_n empties the table and restarts references");
    content = fresh_content();
    queue_chunk(lba_of(17, 0), 8'd1, content);
    wait_idle(4000, "reuse first chunk");
    main_reset(main_reset_cycles());
    wait_ingress_ready(4000, "reuse reset");
    queue_chunk(lba_of(17, 1), 8'd1, content);
    wait_lba_descriptor(lba_of(17, 1), 4000, "reuse after", found);
    if (found != null && (found.kind != 0 || found.reference != 0)) begin
      fail($sformatf("reuse: first chunk after rst_n got kind %0d reference %0d, expected unique 0", found.kind,
                     found.reference));
    end
  endtask

  // a reset of each kind in mid-traffic, then an access in the first cycle after
  task automatic case_main_reset_traffic(input int length);
    bit [31:0] value;
    bit        ok;
    int        epoch_before;
    longint    released;

    note($sformatf("CASE reset: rst_n for %0d cycles in mid-traffic", length));
    configure(200, 20000);
    egress_ready_pct = 70;
    descriptor_ready_pct = 80;
    traffic_stop = 0;
    fork
      case_random_traffic(40, 6, 30, 10, 20, 10);
    join_none
    wait_descriptors(descriptors_total + 12, 20000, "reset traffic");
    idle_cycles(rng_case.range(0, 200));
    epoch_before = expected_reset_epoch;
    traffic_stop = 1;
    first_access = 1;
    first_access_lba = lba_of(18, rng_case.range(0, 999));
    main_reset(length);
    released = cycle;
    @(negedge clk);
    fork
      begin
        ring_read(REG_COMBINE_TIMEOUT, value, ok);
        if (ok && value != 200) fail($sformatf("COMBINE_TIMEOUT %0d after rst_n, expected 200", value));
      end
      wait_ingress_ready(4000, "after rst_n");
    join
    note($sformatf("reset: ingress_tready rose %0d cycles after rst_n", cycle - released));
    idle_cycles(STATUS_SETTLE_CYCLES);
    ring_expect(REG_EPOCH, (epoch_before + 1) % 16, 32'hF, "EPOCH after rst_n");
    ring_expect(REG_UNIQUE_COUNT, unique_commits, '1, "UNIQUE_COUNT cleared by rst_n");
    egress_ready_pct = 100;
    descriptor_ready_pct = 100;
    wait_idle(6000, "after rst_n");
  endtask

  task automatic case_ring_reset_traffic(input int length);
    bit [31:0] value;
    bit        ok;
    bit [44:0] lba;
    int        baseline;

    note($sformatf("CASE reset: ring_rst_n for %0d ring cycles in mid-traffic", length));
    configure(200, 20000);
    baseline = descriptors_total;
    for (int i = 0; i < 12; i++) queue_chunk(lba_of(19, i), 8'(i % 4), fresh_content(), i % 2);
    wait_descriptors(baseline + 3, 20000, "ring reset traffic");

    // the chunks in flight must complete across the ring reset
    fork
      ring_reset(length);
      // A packet that starts as the reset ends may be served or dropped, but only whole. The
      // ring monitor fails on any shorter frame.
      begin
        @(negedge ring_clk);
        repeat (length - 1) @(posedge ring_clk);
        ring_read(REG_ID, value, ok);
        if (!ok) note("ring: read in the first cycle after ring_rst_n was dropped whole");
        else if (value != ID_VALUE) fail($sformatf("ID %08h in the first cycle after ring_rst_n", value));
      end
    join
    lba = lba_of(19, 100);
    queue_chunk(lba, 8'd1, fresh_content(), 1);
    wait_ingress_ready(4000, "after ring_rst_n");
    ring_expect(REG_COMBINE_TIMEOUT, 4096, '1, "COMBINE_TIMEOUT after ring_rst_n");
    ring_expect(REG_VERIFY_TIMEOUT, 65536, '1, "VERIFY_TIMEOUT after ring_rst_n");
    ring_expect(REG_EPOCH, 0, 32'hF, "EPOCH after ring_rst_n");
    expected_reset_epoch = 0;
    wait_idle(8000, "after ring_rst_n");
    if (descriptors_total - baseline != 13) fail($sformatf("%0d of 13 chunks committed across ring_rst_n", descriptors_total - baseline));
    configure(200, 20000);
  endtask

  task automatic case_both_resets();
    bit [31:0] value;
    bit        ok;
    note("CASE reset: both resets together at minimum length in mid-traffic");
    for (int i = 0; i < 8; i++) queue_chunk(lba_of(20, i), 8'(i % 4), fresh_content());
    idle_cycles(rng_case.range(100, 500));
    fork
      main_reset(main_reset_cycles());
      ring_reset(8);
    join
    queue_chunk(lba_of(20, 100), 8'd1, fresh_content());
    wait_ingress_ready(4000, "after both resets");
    read_epoch();
    ring_expect(REG_COMBINE_TIMEOUT, 4096, '1, "COMBINE_TIMEOUT after both resets");
    wait_idle(8000, "after both resets");
    configure(200, 20000);
  endtask

  // Flush delay of a single sector with the current COMBINE_TIMEOUT.
  task automatic flush_delay(input bit [44:0] lba, input int limit, output longint delay);
    DescriptorEvent found;
    queue_sector(lba, 0, 8'd1, fresh_key());
    wait_lba_descriptor(lba, limit, "flush delay", found);
    delay = (found == null) ? -1 : found.egress_first - found.last_write;
  endtask

  // rst_n and ring_rst_n swept across a configuration write
  task automatic case_reset_sweep();
    longint delay_a;
    longint delay_b;
    longint delay;
    DescriptorEvent found;
    int     points;
    int     value;
    int     other;
    bit     ok;
    localparam int TIMEOUT_A = 120;
    localparam int TIMEOUT_B = 240;

    note("CASE sweep: calibrate the flush delay");
    configure(TIMEOUT_A, 20000);
    flush_delay(lba_of(21, 0), 3000, delay_a);
    configure(TIMEOUT_B, 20000);
    flush_delay(lba_of(21, 1), 3000, delay_b);
    note($sformatf("sweep: flush delay %0d at %0d, %0d at %0d", delay_a, TIMEOUT_A, delay_b, TIMEOUT_B));
    if (delay_b - delay_a < TIMEOUT_B - TIMEOUT_A - 8 || delay_b - delay_a > TIMEOUT_B - TIMEOUT_A + 8) begin
      fail("sweep: flush delay does not follow COMBINE_TIMEOUT");
    end

    // rst_n at every offset from the start of the write packet
    points = 0;
    for (int offset = 0; offset < 8 * 15 + 60; offset += sweep_step) begin
      value = (points % 2 == 0) ? TIMEOUT_A : TIMEOUT_B;
      other = (value == TIMEOUT_A) ? TIMEOUT_B : TIMEOUT_A;
      fork
        ring_write(REG_COMBINE_TIMEOUT, value, ok);
        begin
          while (!ring_in_frame) @(posedge clk);
          repeat (offset) @(posedge clk);
          main_reset(main_reset_cycles());
        end
      join
      wait_ingress_ready(4000, "sweep rst_n");
      flush_delay(lba_of(21, 10 + points), 3000, delay);
      if (delay < 0 || delay > ((value == TIMEOUT_A) ? delay_a : delay_b) + 8 ||
          delay < ((value == TIMEOUT_A) ? delay_a : delay_b) - 8) begin
        fail($sformatf("sweep: rst_n %0d cycles into a write of %0d: flush after %0d cycles (%0d expected, %0d stale)",
                       offset, value, delay, (value == TIMEOUT_A) ? delay_a : delay_b,
                       (other == TIMEOUT_A) ? delay_a : delay_b));
      end
      points++;
    end
    note($sformatf("sweep: rst_n at %0d offsets across a COMBINE_TIMEOUT write", points));

    // ring_rst_n at every ring cycle of a write and its crossing
    for (int offset = 0; offset < 14; offset++) begin
      configure(TIMEOUT_B, 20000);
      fork
        ring_write(REG_COMBINE_TIMEOUT, TIMEOUT_A, ok);
        begin
          while (!ring_in_frame) @(posedge ring_clk);
          repeat (offset) @(posedge ring_clk);
          ring_reset(8);
        end
      join
      wait_ingress_ready(4000, "sweep ring_rst_n");
      ring_expect(REG_COMBINE_TIMEOUT, 4096, '1, "COMBINE_TIMEOUT after ring_rst_n");
      queue_sector(lba_of(22, offset), 0, 8'd1, fresh_key());
      idle_cycles(delay_b + 200);
      if (history.size() == 0) fail($sformatf("sweep: ring_rst_n %0d ring cycles into a write left a stale COMBINE_TIMEOUT", offset));

      // expect the 4096 loaded at the last write, since a new time-out applies only from the next write
      configure(TIMEOUT_A, 20000);
      wait_lba_descriptor(lba_of(22, offset), 4096 + 600, "sweep ring_rst_n flush", found);
      if (found != null && found.egress_first - found.last_write > 4096 + 600) begin
        fail($sformatf("sweep: chunk written under COMBINE_TIMEOUT 4096 flushed after %0d idle cycles",
                       found.egress_first - found.last_write));
      end
      flush_delay(lba_of(23, offset), 3000, delay);
      if (delay < delay_a - 8 || delay > delay_a + 8) begin
        fail($sformatf("sweep: after ring_rst_n %0d ring cycles into a write, a rewritten COMBINE_TIMEOUT gave a flush after %0d cycles, expected %0d",
                       offset, delay, delay_a));
      end
    end
    note("sweep: ring_rst_n at 14 offsets across a COMBINE_TIMEOUT write");
    expected_reset_epoch = 0;
    read_epoch();
  endtask

  // packets for other nodes, returned packets and unknown registers
  task automatic case_ring_protocol();
    bit [47:0] returned;
    bit [31:0] value;
    bit        ok;
    note("CASE ring: pass-through, unknown address, read-only write");
    ring_packet({2'b00, 6'h02}, REG_ID, 32'h12345678, returned, ok);
    if (ok && returned != {32'h12345678, REG_ID, 2'b00, 6'h02}) fail("ring packet for node 2 was changed");
    ring_packet({2'b01, 6'h01}, REG_ID, 32'h0BADF00D, returned, ok);
    if (ok && returned != {32'h0BADF00D, REG_ID, 2'b01, 6'h01}) fail("ring packet with done set was changed");
    ring_packet({2'b11, 6'h01}, REG_COMBINE_TIMEOUT, 32'h777, returned, ok);
    if (ok && returned != {32'h777, REG_COMBINE_TIMEOUT, 2'b11, 6'h01}) fail("ring write with done set was changed");
    ring_expect(REG_COMBINE_TIMEOUT, combine_timeout_cfg, '1, "write with done set must be ignored");
    ring_expect(8'h3C, 32'h0, '1, "unknown address");
    ring_write(8'h3C, 32'hFFFF_FFFF, ok);
    ring_expect(8'h3C, 32'h0, '1, "unknown address after a write");
    ring_write(REG_ID, 32'h0, ok);
    ring_expect(REG_ID, ID_VALUE, '1, "ID after a write");
    ring_write(REG_EPOCH, 32'hF, ok);
    ring_read(REG_EPOCH, value, ok);
    if (ok && int'(value[3:0]) != expected_reset_epoch) fail("EPOCH changed by a write");
    ring_write(REG_COMBINE_TIMEOUT, 32'h0001_2345, ok);
    ring_expect(REG_COMBINE_TIMEOUT, 32'h0001_2345, '1, "COMBINE_TIMEOUT write");
    configure(4096, 20000);
  endtask

  // ---------------------------------------------------------------------------
  // run selection

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("buffer_bank=%d", buffer_bank));
    void'($value$plusargs("table_bank=%d", table_bank));
    void'($value$plusargs("sweep_step=%d", sweep_step));
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
    rng_case = new(64'(seed) * 64'd1000003 + 1);
    rng_ingress = new(64'(seed) * 64'd1000003 + 2);
    rng_egress = new(64'(seed) * 64'd1000003 + 3);
    rng_descriptor = new(64'(seed) * 64'd1000003 + 4);
    rng_verify = new(64'(seed) * 64'd1000003 + 5);
    table_clear();
    for (int i = 0; i < 256; i++) sequence_count[i] = 0;
    $display("BENCH test=%s seed=%0d period_ns=%0.4f ring_period_ns=%0.2f", test_name, seed, period_ns, ring_period_ns);
    if (NUM_LANES != 4) note($sformatf("NUM_LANES %0d, %0.2f cycles per chunk expected", NUM_LANES, CHUNK_INTERVAL));
    if (NUM_LANES < 1 || NUM_LANES > 4) fail($sformatf("NUM_LANES %0d is outside 1 to 4", NUM_LANES));
    if (!crc_self_check()) fail("CRC-64/XZ or CRC-32C check value wrong");

    power_up();
    case (test_name)
      "workload": begin
        case_stream_rate(4, 32, 64, 1);
      end
      "single": begin
        case_single_chunk();
        case_stream_rate(1, 32, 32, 0);
      end
      "latency": begin
        case_latency();
      end
      "dedup": begin
        configure(4096, 20000);
        case_table_ways();
        case_dedup();
        case_dedup_random();
      end
      "order": begin
        configure(4096, 20000);
        case_r4();
        case_rewrites();
        case_lba_chain();
        case_r5();
        case_lane_promotion();
      end
      "partial": begin
        case_flush_oldest();
        case_timeout_partials();
        case_early_tlast();
        case_reference_pair();
        case_flush_rule();
        case_many_streams();
      end
      "timeout": begin
        case_ring_protocol();
        case_verify_timeout();
        case_epoch();
        case_reference_reuse();
      end
      "reset": begin
        case_main_reset_traffic(main_reset_cycles());
        case_ring_reset_traffic(8);
        case_both_resets();
        case_main_reset_traffic(main_reset_cycles() + 37);
      end
      "sweep": begin
        case_reset_sweep();
      end
      "counters": begin
        case_counter_carry();
      end
      "random": begin
        configure(rng_case.range(100, 400), 20000);
        egress_ready_pct = rng_case.range(40, 100);
        descriptor_ready_pct = rng_case.range(40, 100);
        ingress_gap_pct = rng_case.range(0, 30);
        verify_delay_max = rng_case.range(10, 600);
        case_random_traffic(120, rng_case.range(1, 20), 30, 10, 15, 15);
      end
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

  // watchdog
  initial begin
    longint limit;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
    limit = (watchdog_cycles > 0) ? watchdog_cycles : 400000;
    wait (cycle >= limit);
    $display("BENCH FAIL: watchdog at cycle %0d in test %s", cycle, test_name);
    $finish;
  end

endmodule
