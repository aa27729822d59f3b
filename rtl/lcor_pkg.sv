// =============================================================================
// lcor_pkg.sv : correlator parameters and packet fields
// =============================================================================

package lcor_pkg;

  // ---------------------------------------------------------------------------
  // Array sizes
  // ---------------------------------------------------------------------------
  localparam int LANES       = 4;
  localparam int ZONES       = 16;
  localparam int PIXELS      = 6;
  localparam int LAGS        = 32;
  localparam int COUNT_BITS  = 12;
  localparam int CODE_CHIPS  = 1024;
  localparam int GATE_BITS   = 10;
  localparam int FIFO_DEPTH  = 8;

  // ---------------------------------------------------------------------------
  // Derived widths
  // ---------------------------------------------------------------------------
  localparam int ZONE_BITS   = 4;
  localparam int PIXEL_BITS  = 3;
  localparam int LAG_BITS    = 5;
  localparam int CHIP_BITS   = 10;
  localparam int CODE_WORDS  = CODE_CHIPS / 64;
  localparam int ROW_BITS    = LAGS * COUNT_BITS;
  localparam int BEAT_BITS   = 64;
  localparam int ROW_BEATS   = ROW_BITS / BEAT_BITS;
  localparam int PEAK_BEATS  = (PIXELS + 1) / 2;
  localparam int TILE_BEATS  = ROW_BEATS * PIXELS + PEAK_BEATS;
  localparam int FRAME_BEATS = TILE_BEATS * ZONES;
  localparam int BEAT_INDEX_BITS = 6;
  localparam int ROW_NUMBER_BITS = 8;

  // ---------------------------------------------------------------------------
  // Tile timing, in clock cycles
  // ---------------------------------------------------------------------------
  localparam int TILE_UPDATE_LATENCY = 3;
  localparam int TILE_DRAIN_LATENCY  = 3;

  // ---------------------------------------------------------------------------
  // Lane word types, bits 31:30
  // ---------------------------------------------------------------------------
  localparam logic [1:0] WORD_EVENT    = 2'b00;
  localparam logic [1:0] WORD_GATE     = 2'b01;
  localparam logic [1:0] WORD_CODE     = 2'b10;
  localparam logic [1:0] WORD_EXPOSURE = 2'b11;

  // ---------------------------------------------------------------------------
  // Exposure-control operations, bits 29:28
  // ---------------------------------------------------------------------------
  localparam logic [1:0] EXPOSE_ENABLE = 2'b00;
  localparam logic [1:0] EXPOSE_ROW_END   = 2'b01;
  localparam logic [1:0] EXPOSE_ROW_START = 2'b10;

  // ---------------------------------------------------------------------------
  // Counter limits
  // ---------------------------------------------------------------------------
  localparam logic signed [COUNT_BITS-1:0] COUNT_MAX = {1'b0, {(COUNT_BITS-1){1'b1}}};
  localparam logic signed [COUNT_BITS-1:0] COUNT_MIN = {1'b1, {(COUNT_BITS-1){1'b0}}};

endpackage
