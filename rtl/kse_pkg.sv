// Engine-wide sizes, flit format and configuration codes
package kse_pkg;

  // Router input buffer entries (accepted range 3 to 6)
  localparam int BUFFER_DEPTH = 6;

  // Topology
  localparam int LANES = 16;
  localparam int PORTS = 4;
  localparam int BANKS = 4;
  localparam int SUBBANKS = 4;

  // Reads and tags
  localparam int TAGS = 32;
  localparam int TAG_WIDTH = 5;
  localparam int BEAT_BASES = 32;
  localparam int BEAT_WIDTH = 64;
  localparam int KMER_BASES = 16;
  localparam int KMER_WIDTH = 32;
  localparam int POSITION_WIDTH = 4;

  // Forward flit: k-mer in [31:0], tag in [36:32], final flag in [37]
  localparam int FLIT_WIDTH = KMER_WIDTH + TAG_WIDTH + 1;

  typedef struct packed {
    logic final_kmer;
    logic [TAG_WIDTH-1:0] tag;
    logic [KMER_WIDTH-1:0] kmer;
  } flit_t;

  // Sub-bank table and counters
  localparam int KEY_WIDTH = 28;
  localparam int REMAINDER_WIDTH = 20;
  localparam int CLASS_WIDTH = 4;
  localparam int BUCKETS = 256;
  localparam int BUCKET_ADDR_WIDTH = 8;
  localparam int COUNTER_WORDS = 128;
  localparam int COUNTER_ADDR_WIDTH = 7;
  localparam int SCORE_WIDTH = 16;

  // Reverse path: one beat carries four 16-bit scores
  localparam int SCORE_LANES = 4;
  localparam int BEATS_PER_RESULT = 4;

  // Bank configuration bus
  localparam int CFG_ADDR_WIDTH = 11;
  localparam logic [1:0] CFG_OP_WRITE = 2'd1;
  localparam logic [1:0] CFG_OP_READ = 2'd2;
  localparam logic [1:0] CFG_OP_CLEAR = 2'd3;

  // Scan chains per level
  localparam int BANK_SCAN_CHAINS = 5;
  localparam int FABRIC_SCAN_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS = 10;
  localparam int SCAN_CHAINS = BANKS * BANK_SCAN_CHAINS + FABRIC_SCAN_CHAINS + TOP_SCAN_CHAINS;

endpackage
