// =============================================================================
// lcor_code_lookup.sv : code SRAM pair and window cut of one lane
// =============================================================================

module lcor_code_lookup
  import lcor_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  input  logic                                  read_enable,
  input  logic                                  grant,
  input  logic                                  grant_port,
  input  logic [ZONE_BITS-1:0]                  zone,
  input  logic [PIXEL_BITS-1:0]                 pixel,
  input  logic [CHIP_BITS-1:0]                  chip,
  input  logic [GATE_BITS-1:0]                  gate,

  input  logic                                  write_valid,
  input  logic [ZONE_BITS-1:0]                  write_zone,
  input  logic [$clog2(CODE_WORDS)-1:0]         write_word,
  input  logic [CODE_CHIPS/CODE_WORDS-1:0]      write_data,

  output logic [ZONES-1:0][1:0]                 window_select,
  output logic [PIXEL_BITS-1:0]                 window_pixel,
  output logic [LAGS-1:0]                       window_code
);

  localparam int WORD_BITS    = $clog2(CODE_WORDS);
  localparam int WORD_CHIPS   = CODE_CHIPS / CODE_WORDS;
  localparam int OFFSET_BITS  = $clog2(WORD_CHIPS);
  localparam int ADDRESS_BITS = ZONE_BITS + WORD_BITS - 1;

  // ---------------------------------------------------------------------------
  // Address stage
  // ---------------------------------------------------------------------------
  // The window starts at chip s = c - g - 31 and covers words w and w + 1,
  // which wraps within the zone. The odd SRAM is read at w[3:1] and the even
  // SRAM at (w + 1)[3:1], which is w[3:1] + w[0], so both words are read for
  // either parity of w. Addresses and enables are registered beside the SRAMs
  // and used in the next cycle, which gives the wire to the macros its own
  // cycle.
  logic [CHIP_BITS-1:0]    start;
  logic [WORD_BITS-1:0]    first_word;
  logic [WORD_BITS-2:0]    odd_row;
  logic [WORD_BITS-2:0]    even_row;
  logic [ADDRESS_BITS-1:0] write_address;
  logic [ADDRESS_BITS-1:0] odd_address;
  logic [ADDRESS_BITS-1:0] even_address;
  logic                    odd_enable;
  logic                    even_enable;
  logic                    sram_write;

  assign start      = chip - gate - CHIP_BITS'(LAGS - 1);
  assign first_word = start[CHIP_BITS-1:OFFSET_BITS];
  assign odd_row    = first_word[WORD_BITS-1:1];
  assign even_row   = first_word[WORD_BITS-1:1] + first_word[0];

  assign write_address = {write_zone, write_word[WORD_BITS-1:1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      odd_enable  <= 1'b0;
      even_enable <= 1'b0;
      sram_write  <= 1'b0;
    end else begin
      odd_enable  <= write_valid ? write_word[0] : read_enable;
      even_enable <= write_valid ? ~write_word[0] : read_enable;
      sram_write  <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    odd_address  <= write_valid ? write_address : {zone, odd_row};
    even_address <= write_valid ? write_address : {zone, even_row};
  end

  logic                   lookup_valid;
  logic                   lookup_port;
  logic [ZONE_BITS-1:0]   lookup_zone;
  logic [PIXEL_BITS-1:0]  lookup_pixel;
  logic [OFFSET_BITS:0]   lookup_offset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= grant;
    end
  end

  always_ff @(posedge clk) begin
    lookup_port   <= grant_port;
    lookup_zone   <= zone;
    lookup_pixel  <= pixel;
    lookup_offset <= start[OFFSET_BITS:0];
  end

  // ---------------------------------------------------------------------------
  // Code SRAMs
  // ---------------------------------------------------------------------------
  logic [WORD_CHIPS-1:0] odd_data;
  logic [WORD_CHIPS-1:0] even_data;

  lcor_code_sram u_odd_sram (
    .clk        (clk),
    .enable     (odd_enable),
    .write      (sram_write),
    .address    (odd_address),
    .write_data (write_data),
    .read_data  (odd_data)
  );

  lcor_code_sram u_even_sram (
    .clk        (clk),
    .enable     (even_enable),
    .write      (sram_write),
    .address    (even_address),
    .write_data (write_data),
    .read_data  (even_data)
  );

  logic                   access_valid;
  logic                   access_port;
  logic [ZONE_BITS-1:0]   access_zone;
  logic [PIXEL_BITS-1:0]  access_pixel;
  logic [OFFSET_BITS:0]   access_offset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_port   <= lookup_port;
    access_zone   <= lookup_zone;
    access_pixel  <= lookup_pixel;
    access_offset <= lookup_offset;
  end

  // ---------------------------------------------------------------------------
  // Read register
  // ---------------------------------------------------------------------------
  // SRAM data arrive late in the cycle, so they are registered with no logic.
  logic                   read_valid;
  logic                   read_clock;
  logic                   read_port;
  logic [ZONE_BITS-1:0]   read_zone;
  logic [PIXEL_BITS-1:0]  read_pixel;
  logic [OFFSET_BITS:0]   read_offset;
  logic [WORD_CHIPS-1:0]  read_odd;
  logic [WORD_CHIPS-1:0]  read_even;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= access_valid;
    end
  end

  lcor_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (access_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_port   <= access_port;
    read_zone   <= access_zone;
    read_pixel  <= access_pixel;
    read_offset <= access_offset;
    read_odd    <= odd_data;
    read_even   <= even_data;
  end

  // ---------------------------------------------------------------------------
  // Window cut
  // ---------------------------------------------------------------------------
  // Word w is the low half of the pair. Bit L of the window is chip
  // s + 31 - L, so the 32 chips from offset s[5:0] are taken in reverse.
  logic [2*WORD_CHIPS-1:0] pair;
  logic [2*WORD_CHIPS-1:0] shifted;
  logic [LAGS-1:0]         window_next;

  assign pair    = read_offset[OFFSET_BITS] ? {read_even, read_odd} : {read_odd, read_even};
  assign shifted = pair >> read_offset[OFFSET_BITS-1:0];

  always_comb begin
    for (int lag = 0; lag < LAGS; lag++) begin
      window_next[lag] = shifted[LAGS-1-lag];
    end
  end

  // The window's tile port is decoded here, a stage ahead of the crossbar:
  // bit [z][p] is set when the window goes to port p of zone z. Each bit
  // then drives one bus of the crossbar, rather than one valid, zone and
  // port driving the match logic of all 32 buses across the strip.
  logic window_clock;
  logic [ZONES-1:0][1:0] select_next;

  for (genvar zone = 0; zone < ZONES; zone++) begin : g_select
    for (genvar port = 0; port < 2; port++) begin : g_port
      assign select_next[zone][port] = read_valid && read_zone == ZONE_BITS'(zone) && read_port == 1'(port);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_select <= '0;
    end else begin
      window_select <= select_next;
    end
  end

  lcor_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (read_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (window_clock)
  );

  always_ff @(posedge window_clock) begin
    window_pixel <= read_pixel;
    window_code  <= window_next;
  end

endmodule
