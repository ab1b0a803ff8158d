// Azulite-HLE shared definitions

package hle_pkg;

  // Sizes
  localparam int KEY_W      = 104;
  localparam int XLAT_W     = 48;
  localparam int AGE_W      = 16;
  localparam int TAG_W      = 5;
  localparam int ROW_W      = 8;
  localparam int BUCKET_W   = 10;
  localparam int NODE_W     = 10;
  localparam int SLOT_W     = 5;
  localparam int ROB_DEPTH  = 32;
  localparam int CREDITS    = 64;
  localparam int KEY_WORD_W = 128;
  localparam int RES_WORD_W = 64;
  localparam int COUNT_W    = 48;
  localparam int NUM_COUNTERS = 10;

  // Port words
  localparam int REQ_W      = 160;
  localparam int RESP_W     = 64;
  localparam int CORE_REQ_W = 155;  // opcode, translation, key
  localparam int CORE_RSP_W = 59;   // status, nodes read, data

  // Opcodes
  typedef enum logic [2:0] {
    OP_LOOKUP    = 3'd0,
    OP_INSERT    = 3'd1,
    OP_DELETE    = 3'd2,
    OP_PROBE     = 3'd3,
    OP_CFG_WRITE = 3'd4,
    OP_CNT_READ  = 3'd5,
    OP_RSVD6     = 3'd6,
    OP_RSVD7     = 3'd7
  } opcode_e;

  // Response status
  typedef enum logic [2:0] {
    ST_OK     = 3'd0,
    ST_MISS   = 3'd1,
    ST_EXISTS = 3'd2,
    ST_FULL   = 3'd3,
    ST_BAD_OP = 3'd4,
    ST_ABORT  = 3'd5,
    ST_LOCKED = 3'd6
  } status_e;

  // Configuration addresses
  localparam logic [7:0] CFG_HASH_SEED   = 8'd0;
  localparam logic [7:0] CFG_AGE_TICK    = 8'd1;
  localparam logic [7:0] CFG_TABLE_CLEAR = 8'd2;
  localparam logic [7:0] CFG_UPDATE_LOCK = 8'd3;

  // Counter indices
  localparam logic [7:0] CNT_LOOKUPS       = 8'd0;
  localparam logic [7:0] CNT_LOOKUP_HITS   = 8'd1;
  localparam logic [7:0] CNT_INSERTS       = 8'd2;
  localparam logic [7:0] CNT_INSERT_EXISTS = 8'd3;
  localparam logic [7:0] CNT_INSERT_FULL   = 8'd4;
  localparam logic [7:0] CNT_DELETES       = 8'd5;
  localparam logic [7:0] CNT_DELETE_MISSES = 8'd6;
  localparam logic [7:0] CNT_PROBES        = 8'd7;
  localparam logic [7:0] CNT_NODE_READS    = 8'd8;
  localparam logic [7:0] CNT_STALL_CYCLES  = 8'd9;

  // Reset values
  localparam logic [31:0] HASH_SEED_RESET = 32'hFFFF_FFFF;
  localparam logic [31:0] AGE_TICK_RESET  = 32'd0;

  // Key word fields
  localparam int KW_VALID      = 127;
  localparam int KW_NEXT_VALID = 126;
  localparam int KW_NEXT_HI    = 125;
  localparam int KW_NEXT_LO    = 116;

  // CRC-32, reflected polynomial 0xEDB88320, key bit 0 first, no final inversion
  function automatic logic [31:0] crc32_key(input logic [31:0] seed, input logic [KEY_W-1:0] key);
    logic [31:0] crc;
    crc = seed;
    for (int i = 0; i < KEY_W; i++) begin
      if (crc[0] ^ key[i]) crc = (crc >> 1) ^ 32'hEDB8_8320;
      else crc = crc >> 1;
    end
    return crc;
  endfunction

  // Key bits that feed one hash bit, from a zero seed
  function automatic logic [KEY_W-1:0] crc_key_mask(input int hash_bit);
    logic [KEY_W-1:0] mask;
    logic [31:0] crc;
    for (int i = 0; i < KEY_W; i++) begin
      crc = crc32_key(32'd0, KEY_W'(1) << i);
      mask[i] = crc[hash_bit];
    end
    return mask;
  endfunction

  // Seed bits that feed one hash bit, from a zero key
  function automatic logic [31:0] crc_seed_mask(input int hash_bit);
    logic [31:0] mask;
    logic [31:0] crc;
    for (int i = 0; i < 32; i++) begin
      crc = crc32_key(32'd1 << i, '0);
      mask[i] = crc[hash_bit];
    end
    return mask;
  endfunction

endpackage
