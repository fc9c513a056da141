// kudu-dde shared types

package kudu_pkg;

  // buffer geometry
  localparam int SLOTS = 16;
  localparam int SLOT_W = 4;
  localparam int BANKS = 4;
  localparam int WORDS_PER_CHUNK = 64;
  localparam int WORD_W = 6;
  localparam int DATA_W = 512;

  // addresses, references and fingerprints
  localparam int LBA_W = 48;
  localparam int CHUNK_LBA_W = 45;
  localparam int REF_W = 28;
  localparam int FP_W = 96;
  localparam int TAG_W = 16;
  localparam int TABLE_BANKS = 8;

  // read latency of the combining buffer, from an accepted request to read data valid
  localparam int BUFFER_READ_LATENCY = 4;

  // chunk kinds in the egress header
  localparam logic [1:0] CHUNK_UNIQUE = 2'd0;
  localparam logic [1:0] CHUNK_VERIFY = 2'd1;
  localparam logic [1:0] CHUNK_PARTIAL = 2'd2;

  // commit kinds in the descriptor
  localparam logic [1:0] COMMIT_UNIQUE = 2'd0;
  localparam logic [1:0] COMMIT_REFERENCE = 2'd1;
  localparam logic [1:0] COMMIT_PARTIAL = 2'd2;

  // ingress_tuser
  typedef struct packed {
    logic [7:0]  length;
    logic [7:0]  stream;
    logic [47:0] lba;
  } sector_header_t;

  // egress_tuser
  typedef struct packed {
    logic [9:0]  reserved;
    logic [1:0]  kind;
    logic [7:0]  mask;
    logic [15:0] tag;
    logic [27:0] chunk_ref;
  } chunk_header_t;

  // descriptor_tdata
  typedef struct packed {
    logic [15:0] reserved_high;
    logic [15:0] tag;
    logic        reserved_mid;
    logic        timed_out;
    logic [1:0]  kind;
    logic [27:0] chunk_ref;
    logic [7:0]  stream;
    logic [7:0]  mask;
    logic [2:0]  reserved_low;
    logic [44:0] chunk_lba;
  } descriptor_t;

  // verify_tdata
  typedef struct packed {
    logic [14:0] reserved;
    logic        match;
    logic [15:0] tag;
  } verify_response_t;

endpackage
