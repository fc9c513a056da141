// kudu-dde testbench helpers

package kudu_tb_pkg;

  // pseudo-random numbers, identical in every simulator
  class Random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 64'h1;
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    // uniform in [low, high]
    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next() % (32'(high - low + 1)));
    endfunction

    function bit percent(int pct);
      return range(0, 99) < pct;
    endfunction
  endclass

  // Content and fingerprint arithmetic lives in static class methods, which Verilator keeps as
  // functions instead of inlining them at every call.
  class Calc;
    static bit [63:0] crc64_table [256];
    static bit [31:0] crc32_table [256];
    static bit        crc_ready = 0;

    // sector content generator, mirrored by the reference model
    static function bit [31:0] mix32(bit [31:0] x);
      x = x ^ (x >> 16);
      x = x * 32'h7feb352d;
      x = x ^ (x >> 15);
      x = x * 32'h846ca68b;
      x = x ^ (x >> 16);
      return x;
    endfunction

    // Key 0 gives a sector of zeros. The patch is XORed into the last 8 bytes of the sector.
    static function bit [511:0] sector_beat(bit [31:0] key, bit [63:0] patch, int beat);
      bit [511:0] word;
      word = '0;
      if (key != 0) begin
        for (int lane = 0; lane < 16; lane++) begin
          word[32*lane +: 32] = mix32(key + 32'h9E3779B9 * 32'(beat * 16 + lane + 1));
        end
      end
      if (beat == 7) word[511:448] = word[511:448] ^ patch;
      return word;
    endfunction

    // CRC-64/XZ and CRC-32C, reflected, table driven
    static function void crc_init();
      bit [63:0] c64;
      bit [31:0] c32;
      for (int n = 0; n < 256; n++) begin
        c64 = 64'(n);
        c32 = 32'(n);
        for (int k = 0; k < 8; k++) begin
          c64 = c64[0] ? ((c64 >> 1) ^ 64'hC96C5795D7870F42) : (c64 >> 1);
          c32 = c32[0] ? ((c32 >> 1) ^ 32'h82F63B78) : (c32 >> 1);
        end
        crc64_table[n] = c64;
        crc32_table[n] = c32;
      end
      crc_ready = 1;
    endfunction

    // both registers advanced by one byte
    static function bit [95:0] crc_byte(bit [95:0] state, bit [7:0] data);
      bit [63:0] c64;
      bit [31:0] c32;
      c64 = state[95:32];
      c32 = state[31:0];
      c64 = crc64_table[c64[7:0] ^ data] ^ (c64 >> 8);
      c32 = crc32_table[c32[7:0] ^ data] ^ (c32 >> 8);
      return {c64, c32};
    endfunction

    // check values over "123456789"
    static function bit crc_self_check();
      bit [95:0] state;
      string     text;
      if (!crc_ready) crc_init();
      text = "123456789";
      state = '1;
      for (int i = 0; i < text.len(); i++) state = crc_byte(state, text[i]);
      state = ~state;
      return (state[95:32] == 64'h995DC9BBDF1939FA) && (state[31:0] == 32'hE3069283);
    endfunction

    // fingerprint of a 4 KiB chunk given as 64 words
    static function bit [95:0] fingerprint_words(bit [511:0] words [64]);
      bit [95:0] state;
      if (!crc_ready) crc_init();
      state = '1;
      for (int w = 0; w < 64; w++) begin
        for (int b = 0; b < 64; b++) state = crc_byte(state, words[w][8*b +: 8]);
      end
      return ~state;
    endfunction

    // Change of the fingerprint when a patch is XORed into the last 8 bytes of a chunk. Both CRCs
    // are affine, and leading zero bytes keep a zero register at zero, so 8 bytes from zero suffice.
    static function bit [95:0] patch_effect(bit [63:0] patch);
      bit [95:0] state;
      if (!crc_ready) crc_init();
      state = '0;
      for (int b = 0; b < 8; b++) state = crc_byte(state, patch[8*b +: 8]);
      return state;
    endfunction

    // Find a patch that moves the masked fingerprint bits from base to target, by elimination
    // over GF(2). Kernel vectors picked by the seed are added, so a zero move still gives a
    // nonzero patch. Returns 0 when there is no solution.
    static function bit [63:0] solve_patch(bit [95:0] base, bit [95:0] target, bit [95:0] mask, bit [31:0] seed);
      bit [95:0] pivot_value [96];
      bit [63:0] pivot_patch [96];
      bit        pivot_used [96];
      bit [63:0] kernel [$];
      bit [95:0] value;
      bit [63:0] combination;
      bit [95:0] goal;
      bit [63:0] patch;
      bit        placed;

      for (int i = 0; i < 96; i++) pivot_used[i] = 0;

      // reduce each patch bit's effect
      for (int i = 0; i < 64; i++) begin
        value = patch_effect(64'h1 << i) & mask;
        combination = 64'h1 << i;
        placed = 0;
        for (int bit_index = 95; bit_index >= 0; bit_index--) begin
          if (!placed && value[bit_index]) begin
            if (!pivot_used[bit_index]) begin
              pivot_used[bit_index] = 1;
              pivot_value[bit_index] = value;
              pivot_patch[bit_index] = combination;
              placed = 1;
            end else begin
              value = value ^ pivot_value[bit_index];
              combination = combination ^ pivot_patch[bit_index];
            end
          end
        end
        if (!placed && value == 0) kernel.push_back(combination);
      end

      // solve for the wanted change
      goal = (base ^ target) & mask;
      patch = '0;
      for (int bit_index = 95; bit_index >= 0; bit_index--) begin
        if (goal[bit_index]) begin
          if (!pivot_used[bit_index]) return 64'h0;
          goal = goal ^ pivot_value[bit_index];
          patch = patch ^ pivot_patch[bit_index];
        end
      end

      // add kernel vectors for a varied, nonzero result
      for (int i = 0; i < kernel.size(); i++) begin
        if (seed[i % 32] ^ (i == 0)) patch = patch ^ kernel[i];
      end
      return patch;
    endfunction
  endclass

  function automatic bit [31:0] mix32(bit [31:0] x);
    return Calc::mix32(x);
  endfunction

  function automatic bit [511:0] sector_beat(bit [31:0] key, bit [63:0] patch, int beat);
    return Calc::sector_beat(key, patch, beat);
  endfunction

  // first 32 bits of a sector, used to recognise its key at egress
  function automatic bit [31:0] sector_signature(bit [31:0] key);
    return (key == 0) ? 32'h0 : Calc::mix32(key + 32'h9E3779B9);
  endfunction

  function automatic bit crc_self_check();
    return Calc::crc_self_check();
  endfunction

  function automatic bit [95:0] fingerprint_words(bit [511:0] words [64]);
    return Calc::fingerprint_words(words);
  endfunction

  function automatic bit [95:0] patch_effect(bit [63:0] patch);
    return Calc::patch_effect(patch);
  endfunction

  function automatic bit [63:0] solve_patch(bit [95:0] base, bit [95:0] target, bit [95:0] mask, bit [31:0] seed);
    return Calc::solve_patch(base, target, mask, seed);
  endfunction

  // chunk contents as the host writes them
  class ChunkContent;
    bit [31:0] key [8];
    bit [63:0] patch;

    function bit [511:0] word(int index);
      return Calc::sector_beat(key[index / 8], (index / 8 == 7) ? patch : 64'h0, index % 8);
    endfunction

    function bit [95:0] fingerprint();
      bit [511:0] words [64];
      for (int w = 0; w < 64; w++) words[w] = word(w);
      return Calc::fingerprint_words(words);
    endfunction
  endclass

  function automatic bit [95:0] fingerprint_content(ChunkContent content);
    return content.fingerprint();
  endfunction

  // table geometry taken from the fingerprint
  function automatic int fp_bank(bit [95:0] fp);
    return int'(fp[2:0]);
  endfunction

  function automatic int fp_bucket(bit [95:0] fp);
    return int'(fp[10:3]);
  endfunction

  function automatic bit [31:0] fp_tag(bit [95:0] fp);
    return fp[42:11];
  endfunction

endpackage
