// =============================================================================
// lcor_top.sv : correlator top level with control strip and tiles
// =============================================================================

module lcor_top
  import lcor_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [LANES-1:0]      lane_valid,
  input  logic [32*LANES-1:0]   lane_data,
  output logic [LANES-1:0]      lane_ready,
  output logic                  res_tvalid,
  input  logic                  res_tready,
  output logic [BEAT_BITS-1:0]  res_tdata,
  output logic                  res_tlast,
  input  logic                  scan_en,
  input  logic [7:0]            scan_in,
  output logic [7:0]            scan_out
);

  localparam int COLUMNS   = 4;
  localparam int WORD_BITS = $clog2(CODE_WORDS);

  // Scan chains are stitched at layout.
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Reset pipeline
  // ---------------------------------------------------------------------------
  // The port registers enter reset first, the strip one cycle later and the
  // tiles two cycles after the strip, through a register per tile column and
  // the tile's pin register. lane_ready and res_tvalid are therefore low in
  // every cycle in which the logic behind them is in reset.
  logic               port_rst_n;
  logic               strip_rst_n;
  logic [COLUMNS-1:0] tile_rst_n;

  lcor_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_sync (port_rst_n)
  );

  always_ff @(posedge clk) begin
    strip_rst_n <= port_rst_n;
  end

  always_ff @(posedge clk) begin
    for (int column = 0; column < COLUMNS; column++) begin
      tile_rst_n[column] <= strip_rst_n;
    end
  end

  // ---------------------------------------------------------------------------
  // Lane FIFOs
  // ---------------------------------------------------------------------------
  logic [LANES-1:0]       head_valid;
  logic [LANES-1:0][31:0] head_word;
  logic [LANES-1:0]       pop;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_fifo
    lcor_lane_fifo u_fifo (
      .clk        (clk),
      .rst_n      (strip_rst_n),
      .port_rst_n (port_rst_n),
      .scan_en    (scan_en),
      .lane_valid (lane_valid[lane]),
      .lane_data  (lane_data[32*lane +: 32]),
      .lane_ready (lane_ready[lane]),
      .head_valid (head_valid[lane]),
      .head_word  (head_word[lane]),
      .pop        (pop[lane])
    );
  end

  // ---------------------------------------------------------------------------
  // Packet decoder
  // ---------------------------------------------------------------------------
  logic [LANES-1:0]                   read_enable;
  logic [LANES-1:0]                   grant;
  logic [LANES-1:0]                   grant_port;
  logic [LANES-1:0][GATE_BITS-1:0]    gate;
  logic                               write_valid;
  logic [ZONE_BITS-1:0]               write_zone;
  logic [WORD_BITS-1:0]               write_word;
  logic [CODE_CHIPS/CODE_WORDS-1:0]   write_data;
  logic                               drain_start;
  logic                               drain_done;
  logic                               tile_clear;

  lcor_packet_decoder u_decoder (
    .clk         (clk),
    .rst_n       (strip_rst_n),
    .scan_en     (scan_en),
    .head_valid  (head_valid),
    .head_word   (head_word),
    .pop         (pop),
    .read_enable (read_enable),
    .grant       (grant),
    .grant_port  (grant_port),
    .gate        (gate),
    .write_valid (write_valid),
    .write_zone  (write_zone),
    .write_word  (write_word),
    .write_data  (write_data),
    .drain_start (drain_start),
    .drain_done  (drain_done),
    .tile_clear  (tile_clear)
  );

  // ---------------------------------------------------------------------------
  // Code lookups
  // ---------------------------------------------------------------------------
  logic [LANES-1:0][ZONES-1:0][1:0]  window_select;
  logic [LANES-1:0][PIXEL_BITS-1:0]   window_pixel;
  logic [LANES-1:0][LAGS-1:0]         window_code;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lookup
    lcor_code_lookup u_lookup (
      .clk           (clk),
      .rst_n         (strip_rst_n),
      .scan_en       (scan_en),
      .read_enable   (read_enable[lane]),
      .grant         (grant[lane]),
      .grant_port    (grant_port[lane]),
      .zone          (head_word[lane][29:26]),
      .pixel         (head_word[lane][25:23]),
      .chip          (head_word[lane][CHIP_BITS-1:0]),
      .gate          (gate[lane]),
      .write_valid   (write_valid),
      .write_zone    (write_zone),
      .write_word    (write_word),
      .write_data    (write_data),
      .window_select (window_select[lane]),
      .window_pixel  (window_pixel[lane]),
      .window_code   (window_code[lane])
    );
  end

  // ---------------------------------------------------------------------------
  // Crossbar
  // ---------------------------------------------------------------------------
  logic [ZONES-1:0][1:0]                  upd_valid;
  logic [ZONES-1:0][1:0][PIXEL_BITS-1:0]  upd_pixel;
  logic [ZONES-1:0][1:0][LAGS-1:0]        upd_code;

  lcor_crossbar u_crossbar (
    .clk           (clk),
    .rst_n         (strip_rst_n),
    .scan_en       (scan_en),
    .window_select (window_select),
    .window_pixel  (window_pixel),
    .window_code   (window_code),
    .upd_valid     (upd_valid),
    .upd_pixel     (upd_pixel),
    .upd_code      (upd_code)
  );

  // ---------------------------------------------------------------------------
  // Drain collector
  // ---------------------------------------------------------------------------
  logic [ZONES-1:0]                         drn_req;
  logic [COLUMNS-1:0][BEAT_INDEX_BITS-1:0]  drn_beat;
  logic [ZONES-1:0]                         drn_valid;
  logic [ZONES-1:0][BEAT_BITS-1:0]          drn_data;

  lcor_drain_collector #(
    .COLUMNS (COLUMNS)
  ) u_collector (
    .clk         (clk),
    .rst_n       (strip_rst_n),
    .port_rst_n  (port_rst_n),
    .scan_en     (scan_en),
    .drain_start (drain_start),
    .drain_done  (drain_done),
    .drn_req     (drn_req),
    .drn_beat    (drn_beat),
    .drn_valid   (drn_valid),
    .drn_data    (drn_data),
    .res_tvalid  (res_tvalid),
    .res_tready  (res_tready),
    .res_tdata   (res_tdata),
    .res_tlast   (res_tlast)
  );

  // ---------------------------------------------------------------------------
  // Tiles
  // ---------------------------------------------------------------------------
  // Zone z sits in tile column z mod 4. The clear is registered once for each
  // column, as the reset is.
  logic [COLUMNS-1:0]       tile_clear_column;
  logic [ZONES-1:0][1:0]    tile_scan_out;

  always_ff @(posedge clk) begin
    if (!strip_rst_n) begin
      tile_clear_column <= '0;
    end else begin
      for (int column = 0; column < COLUMNS; column++) begin
        tile_clear_column[column] <= tile_clear;
      end
    end
  end

  for (genvar zone = 0; zone < ZONES; zone++) begin : g_tile
    lcor_tile u_tile (
      .clk       (clk),
      .rst_n     (tile_rst_n[zone % COLUMNS]),
      .upd_valid (upd_valid[zone]),
      .upd_pixel (upd_pixel[zone]),
      .upd_code  (upd_code[zone]),
      .ctl_clear (tile_clear_column[zone % COLUMNS]),
      .drn_req   (drn_req[zone]),
      .drn_beat  (drn_beat[zone % COLUMNS]),
      .drn_valid (drn_valid[zone]),
      .drn_data  (drn_data[zone]),
      .scan_en   (scan_en),
      .scan_in   (2'b00),
      .scan_out  (tile_scan_out[zone])
    );
  end

  // ---------------------------------------------------------------------------
  // Event latency check
  // ---------------------------------------------------------------------------
  // An event taken into an empty FIFO, at the head in row state with the
  // expose enable set, no code write and no other head for its zone, reaches
  // its tile's pins within seven cycles of acceptance, with no reset between.
  // The tile writes its counters three cycles later, within the ten cycles of
  // the specification.
  logic [LANES-1:0]                   accepted_into_empty;
  logic [LANES-1:0]                   head_event;
  logic [LANES-1:0][ZONE_BITS-1:0]    head_zone;
  logic [LANES*ZONES-1:0]             uncontended;
  logic [ZONES-1:0]                   tile_update;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_head
    assign accepted_into_empty[lane] = lane_valid[lane] & lane_ready[lane] & ~head_valid[lane];
    assign head_event[lane]          = head_valid[lane] & (head_word[lane][31:30] == WORD_EVENT);
    assign head_zone[lane]           = head_word[lane][29:26];
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int zone = 0; zone < ZONES; zone++) begin
        uncontended[ZONES*lane+zone] = read_enable[lane] & (head_zone[lane] == ZONE_BITS'(zone));
        for (int other = 0; other < LANES; other++) begin
          if (other != lane && head_event[other] && head_zone[other] == ZONE_BITS'(zone)) begin
            uncontended[ZONES*lane+zone] = 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    for (int zone = 0; zone < ZONES; zone++) begin
      tile_update[zone] = |upd_valid[zone];
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_check
    for (genvar zone = 0; zone < ZONES; zone++) begin : g_zone_check
      uncontended_event_latency : assert property (
        @(posedge clk) disable iff (!strip_rst_n)
        !($past(accepted_into_empty[lane], 7) & $past(uncontended[ZONES*lane+zone], 6))
        | !$past(strip_rst_n, 1) | !$past(strip_rst_n, 2) | !$past(strip_rst_n, 3)
        | !$past(strip_rst_n, 4) | !$past(strip_rst_n, 5) | !$past(strip_rst_n, 6)
        | tile_update[zone] | $past(tile_update[zone], 1) | $past(tile_update[zone], 2)
        | $past(tile_update[zone], 3) | $past(tile_update[zone], 4) | $past(tile_update[zone], 5)
      );
    end
  end

endmodule
