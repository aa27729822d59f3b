// =============================================================================
// lcor_peak_finder.sv : peak lag and value per macro-pixel
// =============================================================================

module lcor_peak_finder
  import lcor_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset_n,
  input  logic                                test_enable,
  input  logic                                row_read,
  input  logic [PIXELS-1:0]                   row_select,
  input  logic [ROW_BEATS-1:0]                beat_select,
  input  logic [ROW_BITS-1:0]                 row,
  output logic [PIXELS-1:0][LAG_BITS-1:0]     peak_lag,
  output logic [PIXELS-1:0][COUNT_BITS-1:0]   peak_value
);

  // Each row beat takes the lags whose low bit it carries, five or six of
  // them, so slots 0 to 4 are always filled and slot 5 only in some beats.
  localparam int SLOTS = (BEAT_BITS + COUNT_BITS - 1) / COUNT_BITS;
  localparam int PAIRS = SLOTS / 2;

  function automatic int first_lag(int beat);
    return (beat * BEAT_BITS + COUNT_BITS - 1) / COUNT_BITS;
  endfunction

  // Signed compare as a tree of greater and equal terms, with the sense of
  // the sign bit reversed, so that synthesis does not build a carry chain.
  localparam int COMPARE_WIDTH = 16;

  function automatic logic above(logic [COUNT_BITS-1:0] left, logic [COUNT_BITS-1:0] right);
    logic [COMPARE_WIDTH-1:0] greater;
    logic [COMPARE_WIDTH-1:0] equal;

    greater = '0;
    equal   = '1;
    for (int index = 0; index < COUNT_BITS; index++) begin
      greater[index] = left[index] & ~right[index];
      equal[index]   = left[index] ~^ right[index];
    end
    greater[COUNT_BITS-1] = ~left[COUNT_BITS-1] & right[COUNT_BITS-1];

    for (int width = COMPARE_WIDTH; width > 1; width = width / 2) begin
      for (int index = 0; index < width / 2; index++) begin
        greater[index] = greater[2*index+1] | (equal[2*index+1] & greater[2*index]);
        equal[index]   = equal[2*index+1] & equal[2*index];
      end
    end
    return greater[0];
  endfunction

  logic [SLOTS-1:0][COUNT_BITS-1:0] slot_value;
  logic [SLOTS-1:0][LAG_BITS-1:0]   slot_lag;
  logic [SLOTS-1:0]                 slot_present;
  logic [PAIRS-1:0][COUNT_BITS-1:0] pair_value_next;
  logic [PAIRS-1:0][LAG_BITS-1:0]   pair_lag_next;

  // ---------------------------------------------------------------------------
  // Lags of the beat being read
  // ---------------------------------------------------------------------------
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic [ROW_BEATS-1:0][COUNT_BITS-1:0] beat_value;
    logic [ROW_BEATS-1:0][LAG_BITS-1:0]   beat_lag;
    logic [ROW_BEATS-1:0]                 beat_present;

    for (genvar beat = 0; beat < ROW_BEATS; beat++) begin : g_beat
      localparam int LAG = first_lag(beat) + slot;

      if (LAG < first_lag(beat + 1)) begin : g_present
        assign beat_value[beat]   = row[LAG*COUNT_BITS +: COUNT_BITS];
        assign beat_lag[beat]     = LAG_BITS'(LAG);
        assign beat_present[beat] = beat_select[beat];
      end else begin : g_absent
        assign beat_value[beat]   = '0;
        assign beat_lag[beat]     = '0;
        assign beat_present[beat] = 1'b0;
      end
    end

    always_comb begin
      slot_value[slot]   = '0;
      slot_lag[slot]     = '0;
      slot_present[slot] = |beat_present;
      for (int beat = 0; beat < ROW_BEATS; beat++) begin
        slot_value[slot] = slot_value[slot] | ({COUNT_BITS{beat_select[beat]}} & beat_value[beat]);
        slot_lag[slot]   = slot_lag[slot] | ({LAG_BITS{beat_select[beat]}} & beat_lag[beat]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // First level, pairs of neighbouring lags
  // ---------------------------------------------------------------------------
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    logic take_upper;

    assign take_upper            = slot_present[2*pair+1] & above(slot_value[2*pair+1], slot_value[2*pair]);
    assign pair_value_next[pair] = take_upper ? slot_value[2*pair+1] : slot_value[2*pair];
    assign pair_lag_next[pair]   = take_upper ? slot_lag[2*pair+1] : slot_lag[2*pair];
  end

  // ---------------------------------------------------------------------------
  // Stage register
  // ---------------------------------------------------------------------------
  logic                             stage_valid;
  logic                             stage_enable;
  logic                             stage_clock;
  logic                             stage_first;
  logic [PIXELS-1:0]                stage_pixel;
  logic [PAIRS-1:0][COUNT_BITS-1:0] pair_value;
  logic [PAIRS-1:0][LAG_BITS-1:0]   pair_lag;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= row_read;
    end
  end

  assign stage_enable = row_read | ~reset_n;

  lcor_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (test_enable),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_first <= beat_select[0];
    stage_pixel <= row_select;
    pair_value  <= pair_value_next;
    pair_lag    <= pair_lag_next;
  end

  // ---------------------------------------------------------------------------
  // Second level and running peak
  // ---------------------------------------------------------------------------
  // The running peak and pair 0 hold lower lags than pairs 1 and 2. A
  // candidate with higher lags wins only with a greater count, so a tie goes
  // to the lowest lag.
  logic                  keep_running;
  logic                  take_last;
  logic                  take_high;
  logic [COUNT_BITS-1:0] low_value;
  logic [LAG_BITS-1:0]   low_lag;
  logic [COUNT_BITS-1:0] high_value;
  logic [LAG_BITS-1:0]   high_lag;
  logic [COUNT_BITS-1:0] result_value;
  logic [LAG_BITS-1:0]   result_lag;
  logic [COUNT_BITS-1:0] running_value;
  logic [LAG_BITS-1:0]   running_lag;
  logic                  running_enable;
  logic                  running_clock;

  assign keep_running = ~stage_first & ~above(pair_value[0], running_value);
  assign low_value    = keep_running ? running_value : pair_value[0];
  assign low_lag      = keep_running ? running_lag : pair_lag[0];

  assign take_last  = above(pair_value[2], pair_value[1]);
  assign high_value = take_last ? pair_value[2] : pair_value[1];
  assign high_lag   = take_last ? pair_lag[2] : pair_lag[1];

  assign take_high    = above(high_value, low_value);
  assign result_value = take_high ? high_value : low_value;
  assign result_lag   = take_high ? high_lag : low_lag;

  assign running_enable = stage_valid | ~reset_n;

  lcor_clock_gate u_running_gate (
    .clk         (clk),
    .enable      (running_enable),
    .test_enable (test_enable),
    .gated_clk   (running_clock)
  );

  always_ff @(posedge running_clock) begin
    if (!reset_n) begin
      running_value <= '0;
      running_lag   <= '0;
    end else begin
      running_value <= result_value;
      running_lag   <= result_lag;
    end
  end

  // ---------------------------------------------------------------------------
  // Held peaks
  // ---------------------------------------------------------------------------
  for (genvar pixel = 0; pixel < PIXELS; pixel++) begin : g_pixel
    logic                  held_enable;
    logic                  held_clock;
    logic [COUNT_BITS-1:0] held_value;
    logic [LAG_BITS-1:0]   held_lag;

    assign held_enable = (stage_valid & stage_pixel[pixel]) | ~reset_n;

    lcor_clock_gate u_held_gate (
      .clk         (clk),
      .enable      (held_enable),
      .test_enable (test_enable),
      .gated_clk   (held_clock)
    );

    always_ff @(posedge held_clock) begin
      if (!reset_n) begin
        held_value <= '0;
        held_lag   <= '0;
      end else begin
        held_value <= result_value;
        held_lag   <= result_lag;
      end
    end

    assign peak_value[pixel] = held_value;
    assign peak_lag[pixel]   = held_lag;
  end

endmodule
