// ============================================================================
// cta_pkg.sv
// Shared sizes and field positions
// ============================================================================

package cta_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  localparam int TILES          = 8;
  localparam int THREADS        = 2;
  localparam int ENTRIES        = 8;
  localparam int WINDOW         = 8;
  localparam int CHECK_DELAY    = 8;
  localparam int LONG_LIMIT     = 64;
  localparam int HOME_QUEUE     = 8;
  localparam int PENDING        = 4;
  localparam int CHECK_SLOTS    = 4;
  localparam int VERSION_WINDOW = 64;
  localparam int FIFO_DEPTH     = TILES * PENDING;
  localparam int TW             = $clog2(THREADS);

  localparam int REQ_W          = 192;
  localparam int RSP_W          = 144;
  localparam int REC_W          = 170;
  localparam int ROW_W          = 512;

  // ---------------------------------------------------------------------------
  // Request flit
  // ---------------------------------------------------------------------------

  localparam logic [1:0] REQ_LOAD  = 2'b01;
  localparam logic [1:0] REQ_STORE = 2'b10;

  localparam int REQ_TYPE_LO   = 0;
  localparam int REQ_ADDR_LO   = 2;
  localparam int REQ_MASK_LO   = 42;
  localparam int REQ_TAG_LO    = 58;
  localparam int REQ_DATA_LO   = 63;
  localparam int REQ_PARITY    = 191;

  // ---------------------------------------------------------------------------
  // Response flit
  // ---------------------------------------------------------------------------

  localparam logic [1:0] RSP_DATA = 2'b01;
  localparam logic [1:0] RSP_ACK  = 2'b10;

  localparam int RSP_TYPE_LO   = 0;
  localparam int RSP_TAG_LO    = 2;
  localparam int RSP_STATUS_LO = 7;
  localparam int RSP_DATA_LO   = 16;

  // ---------------------------------------------------------------------------
  // Record
  // ---------------------------------------------------------------------------

  localparam logic [1:0] REC_ISSUE  = 2'b01;
  localparam logic [1:0] REC_COMMIT = 2'b10;
  localparam logic [1:0] REC_CHECK  = 2'b11;

  localparam int REC_TYPE_LO   = 0;
  localparam int REC_TILE_LO   = 2;
  localparam int REC_THREAD_LO = 5;
  localparam int REC_ENTRY_LO  = 7;
  localparam int REC_LINE_LO   = 10;
  localparam int REC_CHUNK_LO  = 15;
  localparam int REC_MASK_LO   = 17;
  localparam int REC_LONG      = 33;
  localparam int REC_SEQ_LO    = 34;
  localparam int REC_PARITY_LO = 38;
  localparam int REC_DATA_LO   = 42;

  // ---------------------------------------------------------------------------
  // Tile registers
  // ---------------------------------------------------------------------------

  localparam logic [3:0] REG_CTRL     = 4'd0;
  localparam logic [3:0] REG_SEED     = 4'd1;
  localparam logic [3:0] REG_BASE     = 4'd2;
  localparam logic [3:0] REG_HOT      = 4'd3;
  localparam logic [3:0] REG_REQUESTS = 4'd4;
  localparam logic [3:0] REG_CHECKS   = 4'd5;
  localparam logic [3:0] REG_ERRORS   = 4'd6;
  localparam logic [3:0] REG_UNVERIF  = 4'd7;
  localparam logic [3:0] REG_COMMITS  = 4'd8;
  localparam logic [3:0] REG_STALLS   = 4'd9;
  localparam logic [3:0] REG_DROPPED  = 4'd10;
  localparam logic [3:0] REG_FABRIC   = 4'd11;
  localparam logic [3:0] REG_LINK     = 4'd12;
  localparam logic [3:0] REG_ERR0     = 4'd13;
  localparam logic [3:0] REG_ERR1     = 4'd14;
  localparam logic [3:0] REG_LONG     = 4'd15;

endpackage
