// =============================================================================
// lcor_tile_drain.sv : drain beat selection and output registers
// =============================================================================

module lcor_tile_drain
  import lcor_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                reset_n,
  input  logic                                test_enable,
  input  logic                                drain_request,
  input  logic [BEAT_INDEX_BITS-1:0]          drain_beat,
  output logic [PIXELS-1:0]                   row_select,
  output logic [ROW_BEATS-1:0]                beat_select,
  output logic                                row_read,
  input  logic [ROW_BITS-1:0]                 drain_row,
  input  logic [PIXELS-1:0][LAG_BITS-1:0]     peak_lag,
  input  logic [PIXELS-1:0][COUNT_BITS-1:0]   peak_value,
  output logic                                drn_valid,
  output logic [BEAT_BITS-1:0]                drn_data
);

  localparam int ROW_BEAT_COUNT = ROW_BEATS * PIXELS;

  // ---------------------------------------------------------------------------
  // Beat decode
  // ---------------------------------------------------------------------------
  logic [PEAK_BEATS-1:0] peak_select;

  always_comb begin
    row_select  = '0;
    beat_select = '0;
    for (int index = 0; index < ROW_BEAT_COUNT; index++) begin
      if (drain_beat == BEAT_INDEX_BITS'(index)) begin
        row_select[index / ROW_BEATS]  = 1'b1;
        beat_select[index % ROW_BEATS] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int pair = 0; pair < PEAK_BEATS; pair++) begin
      peak_select[pair] = drain_beat == BEAT_INDEX_BITS'(ROW_BEAT_COUNT + pair);
    end
  end

  assign row_read = drain_request & |row_select;

  // ---------------------------------------------------------------------------
  // Read stage
  // ---------------------------------------------------------------------------
  logic                  read_valid;
  logic                  read_row;
  logic [PEAK_BEATS-1:0] read_peak;
  logic [BEAT_BITS-1:0]  beat_next;
  logic [BEAT_BITS-1:0]  beat_data;
  logic                  beat_enable;
  logic                  beat_clock;

  always_comb begin
    beat_next = '0;
    for (int beat = 0; beat < ROW_BEATS; beat++) begin
      beat_next = beat_next | ({BEAT_BITS{beat_select[beat]}} & drain_row[beat*BEAT_BITS +: BEAT_BITS]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      read_row   <= 1'b0;
      read_peak  <= '0;
    end else begin
      read_valid <= drain_request;
      read_row   <= row_read;
      read_peak  <= {PEAK_BEATS{drain_request}} & peak_select;
    end
  end

  assign beat_enable = row_read | ~reset_n;

  lcor_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_enable),
    .test_enable (test_enable),
    .gated_clk   (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_data <= beat_next;
  end

  // ---------------------------------------------------------------------------
  // Peak beats
  // ---------------------------------------------------------------------------
  logic [2*PEAK_BEATS-1:0][BEAT_BITS/2-1:0] peak_field;
  logic [BEAT_BITS-1:0]                     peak_data;

  for (genvar pixel = 0; pixel < 2*PEAK_BEATS; pixel++) begin : g_peak_field
    if (pixel < PIXELS) begin : g_pixel
      assign peak_field[pixel] = {4'b0, peak_value[pixel], 11'b0, peak_lag[pixel]};
    end else begin : g_empty
      assign peak_field[pixel] = '0;
    end
  end

  always_comb begin
    peak_data = '0;
    for (int pair = 0; pair < PEAK_BEATS; pair++) begin
      peak_data = peak_data | ({BEAT_BITS{read_peak[pair]}} & {peak_field[2*pair+1], peak_field[2*pair]});
    end
  end

  // ---------------------------------------------------------------------------
  // Output registers
  // ---------------------------------------------------------------------------
  // The outputs clear on the pin reset, one cycle ahead of the registered
  // reset, so drn_valid is low in every cycle in which the tile is in reset.
  logic output_live;

  assign output_live = rst_n & reset_n;

  always_ff @(posedge clk) begin
    if (!output_live) begin
      drn_valid <= 1'b0;
      drn_data  <= '0;
    end else begin
      drn_valid <= read_valid;
      drn_data  <= read_row ? beat_data : peak_data;
    end
  end

endmodule
