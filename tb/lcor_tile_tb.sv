// =============================================================================
// lcor_tile_tb.sv : self-checking testbench of the correlator tile
// =============================================================================

module lcor_tile_tb;

  import lcor_pkg::*;

  // ---------------------------------------------------------------------------
  // Bench constants
  // ---------------------------------------------------------------------------
  localparam int UPDATE_LATENCY  = 3;
  localparam int DRAIN_LATENCY   = 3;
  localparam int PORTS           = 2;
  localparam int ROW_DRAIN_BEATS = ROW_BEATS * PIXELS;
  localparam int BEAT_RANGE      = 2 ** BEAT_INDEX_BITS;
  localparam int COUNT_HIGH      = 2 ** (COUNT_BITS - 1) - 1;
  localparam int COUNT_LOW       = -(2 ** (COUNT_BITS - 1));
  localparam int SLOTS           = 8;
  localparam int WATCHDOG_CYCLES = 60000;
  localparam int PRINTED_ERRORS     = 8;
  localparam int START_CHECK     = 4;
  localparam int TIE_BITS        = COUNT_BITS - 2;
  localparam int LOW_TIE_BITS    = 4;
  localparam int MIXED_ROUNDS    = 8;
  localparam int PLACED_ROUNDS   = (LAGS + PIXELS - 1) / PIXELS;
  localparam int FIRST_MIXED     = 3;
  localparam int FIRST_PLACED    = FIRST_MIXED + MIXED_ROUNDS;
  localparam int FIRST_HIGH      = FIRST_PLACED + LOW_TIE_BITS * PLACED_ROUNDS;
  localparam int SPLIT_BITS      = COUNT_BITS - 2;
  localparam int SPLIT_PLACES    = 3;
  localparam int SPLIT_ROUNDS    = (SPLIT_BITS * SPLIT_PLACES + PIXELS - 1) / PIXELS;
  localparam int FIRST_SPLIT     = FIRST_HIGH + TIE_BITS - LOW_TIE_BITS;
  localparam int PATTERNS        = FIRST_SPLIT + SPLIT_ROUNDS;

  typedef logic signed [COUNT_BITS-1:0] count_t;
  typedef logic [ROW_BITS-1:0]          row_t;
  typedef logic [BEAT_BITS-1:0]         beat_t;

  typedef struct packed {
    logic [PORTS-1:0]            valid;
    logic [PORTS*PIXEL_BITS-1:0] pixel;
    logic [PORTS*LAGS-1:0]       code;
    logic                        clear;
  } operation_t;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------
  logic                        clk;
  logic                        rst_n;
  logic [PORTS-1:0]            upd_valid;
  logic [PORTS*PIXEL_BITS-1:0] upd_pixel;
  logic [PORTS*LAGS-1:0]       upd_code;
  logic                        ctl_clear;
  logic                        drn_req;
  logic [BEAT_INDEX_BITS-1:0]  drn_beat;
  logic                        drn_valid;
  logic [BEAT_BITS-1:0]        drn_data;
  logic                        scan_en;
  logic [1:0]                  scan_in;
  logic [1:0]                  scan_out;

  lcor_tile dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .upd_valid (upd_valid),
    .upd_pixel (upd_pixel),
    .upd_code  (upd_code),
    .ctl_clear (ctl_clear),
    .drn_req   (drn_req),
    .drn_beat  (drn_beat),
    .drn_valid (drn_valid),
    .drn_data  (drn_data),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clock and watchdog
  // ---------------------------------------------------------------------------
  real         period_ns;
  longint      high_ps;
  longint      low_ps;
  int unsigned clock_count;

  initial begin
    clk         = 1'b0;
    clock_count = 0;
    period_ns   = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ps = longint'(period_ns * 1000.0) / 2;
    low_ps  = longint'(period_ns * 1000.0) - high_ps;

    forever begin
      #(low_ps * 1ps);
      clk = 1'b1;
      clock_count++;
      if (clock_count > WATCHDOG_CYCLES) begin
        $display("BENCH FAIL watchdog after %0d cycles", clock_count);
        $finish;
      end
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Scoreboard state
  // ---------------------------------------------------------------------------
  int          cycle;
  int          errors;
  bit          checking;
  bit          reset_previous;
  int          retire_pct;
  int          updates_offered;
  logic [31:0] random_state;

  count_t      seen_count   [PIXELS][LAGS];
  count_t      future_count [PIXELS][LAGS];
  operation_t  pending      [2];
  row_t        read_row     [PIXELS];
  bit          expect_valid [SLOTS];
  beat_t       expect_data  [SLOTS];
  int          expect_beat  [SLOTS];
  beat_t       received     [TILE_BEATS];
  int          target       [PIXELS][LAGS];

  // ---------------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------------
  function automatic void finish_run();
    if (retire_pct >= 0)
      $display("FIGURE retire_pct %0d", retire_pct);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endfunction

  function automatic void report_error(string text);
    errors++;
    if (errors <= PRINTED_ERRORS)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------
  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  // Each bit is 1 with a chance of 15 in 16, or 1 in 16 when toward_high is 0.
  function automatic logic [31:0] biased_code(bit toward_high);
    logic [31:0] mask;
    mask = random_word() & random_word() & random_word() & random_word();
    return toward_high ? ~mask : mask;
  endfunction

  // ---------------------------------------------------------------------------
  // Counter model
  // ---------------------------------------------------------------------------
  function automatic count_t next_count(count_t value, operation_t operation, int pixel, int lag);
    int sum;
    sum = int'(value);
    for (int port = 0; port < PORTS; port++) begin
      if (operation.valid[port] && int'(operation.pixel[port*PIXEL_BITS +: PIXEL_BITS]) == pixel)
        sum += operation.code[port*LAGS + lag] ? 1 : -1;
    end
    if (operation.clear)
      sum = 0;
    if (sum > COUNT_HIGH)
      sum = COUNT_HIGH;
    if (sum < COUNT_LOW)
      sum = COUNT_LOW;
    return count_t'(sum);
  endfunction

  function automatic void clear_model();
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      read_row[pixel] = '0;
      for (int lag = 0; lag < LAGS; lag++) begin
        seen_count[pixel][lag]   = '0;
        future_count[pixel][lag] = '0;
      end
    end
    pending[0] = '0;
    pending[1] = '0;
  endfunction

  function automatic row_t model_row(int pixel);
    row_t row;
    for (int lag = 0; lag < LAGS; lag++)
      row[lag*COUNT_BITS +: COUNT_BITS] = seen_count[pixel][lag];
    return row;
  endfunction

  // Peak field of one drained row, lowest lag on a tie
  function automatic logic [31:0] peak_field(row_t row);
    count_t best;
    int     best_lag;
    best     = row[COUNT_BITS-1:0];
    best_lag = 0;
    for (int lag = 1; lag < LAGS; lag++) begin
      if ($signed(row[lag*COUNT_BITS +: COUNT_BITS]) > best) begin
        best     = row[lag*COUNT_BITS +: COUNT_BITS];
        best_lag = lag;
      end
    end
    return {4'b0, best, 11'b0, 5'(best_lag)};
  endfunction

  function automatic beat_t beat_value(int beat);
    beat_t data;
    int    pixel;
    data = '0;
    if (beat < ROW_DRAIN_BEATS) begin
      pixel = beat / ROW_BEATS;
      data  = model_row(pixel) >> (BEAT_BITS * (beat % ROW_BEATS));
      read_row[pixel][BEAT_BITS*(beat % ROW_BEATS) +: BEAT_BITS] = data;
    end
    else if (beat < TILE_BEATS) begin
      for (int half = 0; half < 2; half++) begin
        pixel = 2 * (beat - ROW_DRAIN_BEATS) + half;
        if (pixel < PIXELS)
          data[32*half +: 32] = peak_field(read_row[pixel]);
      end
    end
    return data;
  endfunction

  // Inputs of the cycle now ending.  A drain request reads the counters after
  // every operation of two cycles earlier, so the model applies operations
  // with that delay before it forms the expected beat.
  function automatic void record_cycle();
    operation_t operation;
    int         slot;

    operation.valid = upd_valid;
    operation.pixel = upd_pixel;
    operation.code  = upd_code;
    operation.clear = ctl_clear;

    if (!rst_n) begin
      clear_model();
      for (int ahead = 1; ahead <= DRAIN_LATENCY; ahead++) begin
        slot               = (cycle + ahead) % SLOTS;
        expect_valid[slot] = 1'b0;
        expect_data[slot]  = '0;
        expect_beat[slot]  = -1;
      end
      reset_previous = 1'b1;
      return;
    end

    if (reset_previous && (upd_valid != '0 || ctl_clear || drn_req))
      report_error("bench drove an input in the last cycle of reset");
    reset_previous = 1'b0;

    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      for (int lag = 0; lag < LAGS; lag++) begin
        seen_count[pixel][lag]   = next_count(seen_count[pixel][lag], pending[1], pixel, lag);
        future_count[pixel][lag] = next_count(future_count[pixel][lag], operation, pixel, lag);
      end
    end
    pending[1] = pending[0];
    pending[0] = operation;

    for (int port = 0; port < PORTS; port++)
      updates_offered += int'(upd_valid[port]);

    if (drn_req) begin
      slot               = (cycle + DRAIN_LATENCY) % SLOTS;
      expect_valid[slot] = 1'b1;
      expect_data[slot]  = beat_value(int'(drn_beat));
      expect_beat[slot]  = int'(drn_beat);
    end
  endfunction

  function automatic void check_outputs();
    int slot;
    slot = cycle % SLOTS;

    if (checking) begin
      if (drn_valid !== expect_valid[slot])
        report_error($sformatf("drn_valid %b, expected %b (beat %0d)",
                               drn_valid, expect_valid[slot], expect_beat[slot]));
      else if (drn_data !== expect_data[slot])
        report_error($sformatf("beat %0d drn_data %h, expected %h",
                               expect_beat[slot], drn_data, expect_data[slot]));
    end

    if (expect_valid[slot] && expect_beat[slot] < TILE_BEATS)
      received[expect_beat[slot]] = drn_data;

    expect_valid[slot] = 1'b0;
    expect_data[slot]  = '0;
    expect_beat[slot]  = -1;
  endfunction

  always @(posedge clk) begin
    record_cycle();
    cycle++;
  end

  always @(negedge clk)
    check_outputs();

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------
  function automatic void drive_idle();
    upd_valid = '0;
    upd_pixel = '0;
    upd_code  = '0;
    ctl_clear = 1'b0;
    drn_req   = 1'b0;
    drn_beat  = '0;
    scan_en   = 1'b0;
    scan_in   = '0;
  endfunction

  // Values on fields that no valid bit qualifies
  function automatic void drive_unused_fields();
    for (int port = 0; port < PORTS; port++) begin
      if (!upd_valid[port]) begin
        upd_pixel[port*PIXEL_BITS +: PIXEL_BITS] = PIXEL_BITS'(random_word());
        upd_code[port*LAGS +: LAGS]              = random_word();
      end
    end
    if (!drn_req)
      drn_beat = BEAT_INDEX_BITS'(random_word());
  endfunction

  function automatic void drive_update(int port, int pixel, logic [31:0] code);
    upd_valid[port]                          = 1'b1;
    upd_pixel[port*PIXEL_BITS +: PIXEL_BITS] = PIXEL_BITS'(pixel);
    upd_code[port*LAGS +: LAGS]              = code;
  endfunction

  function automatic void drive_request(int beat);
    drn_req  = 1'b1;
    drn_beat = BEAT_INDEX_BITS'(beat);
  endfunction

  // Inputs change only at the falling edge, clear of the clock gates' latches
  // and of the edge that samples them.
  task automatic next_cycle();
    @(negedge clk);
    drive_idle();
  endtask

  task automatic idle(int cycles);
    repeat (cycles)
      next_cycle();
  endtask

  // rst_n low for low_cycles, then one idle cycle, in which the tile is still
  // in reset.
  task automatic apply_reset(int low_cycles, bit with_traffic);
    repeat (low_cycles) begin
      rst_n = 1'b0;
      if (with_traffic) begin
        upd_valid = PORTS'(random_word());
        upd_pixel = (PORTS * PIXEL_BITS)'(random_word());
        upd_code  = {random_word(), random_word()};
        ctl_clear = random_word() % 4 == 0;
        drn_req   = random_word() % 2 == 0;
        drn_beat  = BEAT_INDEX_BITS'(random_word());
      end
      next_cycle();
    end
    rst_n = 1'b1;
    next_cycle();
  endtask

  task automatic drain_all();
    for (int beat = 0; beat < TILE_BEATS; beat++) begin
      drive_request(beat);
      next_cycle();
    end
    idle(DRAIN_LATENCY + 1);
  endtask

  task automatic drain_with_gaps(int gap_limit);
    for (int beat = 0; beat < TILE_BEATS; beat++) begin
      drive_request(beat);
      next_cycle();
      idle(beat % (gap_limit + 1));
    end
    idle(DRAIN_LATENCY + 1);
  endtask

  task automatic clear_counters();
    ctl_clear = 1'b1;
    next_cycle();
    idle(UPDATE_LATENCY);
  endtask

  // Drives every row of the model toward target[][].  Every update moves
  // every lag of its row by one, so all targets of a row need one parity.
  task automatic load_rows();
    logic [31:0] code_up;
    logic [31:0] code_down;
    int          difference;
    bit          done;

    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      if (((target[pixel][0] - int'(future_count[pixel][0])) & 1) != 0) begin
        for (int lag = 0; lag < LAGS; lag++)
          code_up[lag] = target[pixel][lag] > int'(future_count[pixel][lag]);
        drive_update(0, pixel, code_up);
        next_cycle();
      end

      done = 1'b0;
      while (!done) begin
        done = 1'b1;
        for (int lag = 0; lag < LAGS; lag++) begin
          difference     = target[pixel][lag] - int'(future_count[pixel][lag]);
          code_up[lag]   = difference >= 0;
          code_down[lag] = difference > 0;
          if (difference != 0)
            done = 1'b0;
          if (difference == 1 || difference == -1) begin
            report_error($sformatf("row target of pixel %0d lag %0d has the wrong parity", pixel, lag));
            done = 1'b1;
          end
        end
        if (!done) begin
          drive_update(0, pixel, code_up);
          drive_update(1, pixel, code_down);
          next_cycle();
        end
      end
    end
    idle(UPDATE_LATENCY);
  endtask

  // ---------------------------------------------------------------------------
  // Test workload
  // ---------------------------------------------------------------------------
  // Two updates in every cycle.  Lag 0 of every code is 1, so lag 0 of each
  // drained row counts the updates that reached it.
  task automatic test_workload();
    localparam int PHASE = 300;
    int          retired;
    int          pixel;
    logic [31:0] code;

    updates_offered = 0;

    for (int step = 0; step < 4 * PHASE; step++) begin
      for (int port = 0; port < PORTS; port++) begin
        case (step / PHASE)
          0:       pixel = (step / (PHASE / PIXELS)) % PIXELS;
          1:       pixel = (step + port) % PIXELS;
          2:       pixel = (port == 0) ? PIXELS / 2 : random_below(PIXELS);
          default: pixel = random_below(PIXELS);
        endcase
        code    = random_word();
        code[0] = 1'b1;
        drive_update(port, pixel, code);
      end
      next_cycle();
    end

    idle(UPDATE_LATENCY);
    drain_all();

    retired = 0;
    for (int beat = 0; beat < ROW_DRAIN_BEATS; beat += ROW_BEATS)
      retired += int'($signed(received[beat][COUNT_BITS-1:0]));
    retire_pct = (updates_offered > 0) ? (100 * retired) / updates_offered : 0;
  endtask

  // ---------------------------------------------------------------------------
  // Test saturate
  // ---------------------------------------------------------------------------
  task automatic drive_both(int pixel, logic [31:0] code_0, logic [31:0] code_1, int cycles);
    repeat (cycles) begin
      drive_update(0, pixel, code_0);
      drive_update(1, pixel, code_1);
      next_cycle();
    end
  endtask

  task automatic test_saturate();
    localparam int FILL = (COUNT_HIGH + 1) / 2 + 6;
    logic [31:0] alternate;
    logic [31:0] inward;

    alternate = 32'h5555_5555;

    // Fill every row to both limits and past them
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      case (pixel % 4)
        0:       drive_both(pixel, alternate, alternate, FILL);
        1:       drive_both(pixel, ~alternate, ~alternate, FILL);
        2:       drive_both(pixel, '1, '1, FILL);
        default: drive_both(pixel, '0, '0, FILL);
      endcase
    end
    idle(UPDATE_LATENCY);
    drain_all();

    // Peaks that differ from the rest of the row in bit 0 alone, on every
    // lag: 2047 over 2046 in row 2, -2047 over -2048 in row 3
    for (int lag = 0; lag < LAGS; lag++) begin
      drive_update(0, 2 % PIXELS, 32'b1 << lag);
      drive_update(1, 3 % PIXELS, 32'b1 << (LAGS - 1 - lag));
      next_cycle();
      idle(UPDATE_LATENCY);
      drain_all();
      drive_update(0, 2 % PIXELS, '1);
      drive_update(1, 3 % PIXELS, '0);
      next_cycle();
    end
    idle(UPDATE_LATENCY);

    // Single steps and merged steps at the limits
    drive_update(0, 0, '1);
    next_cycle();
    drive_update(1, 0, '0);
    next_cycle();
    drive_both(0, '1, '1, 1);
    idle(UPDATE_LATENCY);
    drain_all();

    drive_update(1, 0, '0);
    next_cycle();
    drive_both(0, '0, '0, 1);
    idle(UPDATE_LATENCY);
    drain_all();
    drive_both(0, '0, '0, 1);
    idle(UPDATE_LATENCY);
    drain_all();

    // Opposite steps of one cycle cancel, even at a limit
    drive_both(2 % PIXELS, '1, '0, 2);
    drive_both(3 % PIXELS, '0, '1, 2);
    drive_update(0, 2 % PIXELS, '1);
    next_cycle();
    drive_update(1, 3 % PIXELS, '0);
    next_cycle();
    drive_both(2 % PIXELS, '1, '1, 1);
    drive_both(3 % PIXELS, '0, '0, 1);
    idle(UPDATE_LATENCY);
    drain_all();

    // Mixed codes near the limits
    for (int step = 0; step < 40; step++) begin
      drive_update(0, step % PIXELS, random_word());
      drive_update(1, (step + step / 8) % PIXELS, random_word());
      next_cycle();
    end
    idle(UPDATE_LATENCY);
    drain_all();

    // Pixels beyond the tile change nothing.  The last case would cancel
    // the update of row 0 if the pixel were decoded as row 0.
    for (int step = 0; step < 8 * PORTS; step++) begin
      for (int port = 0; port < PORTS; port++)
        drive_update(port, PIXELS + (step + port) % (2 ** PIXEL_BITS - PIXELS), random_word());
      next_cycle();
    end
    for (int lag = 0; lag < LAGS; lag++)
      inward[lag] = future_count[0][lag] < 0;
    drive_update(0, PIXELS, ~inward);
    drive_update(1, 0, inward);
    next_cycle();
    drive_update(0, 1, random_word());
    drive_update(1, 2 ** PIXEL_BITS - 1, random_word());
    next_cycle();
    idle(UPDATE_LATENCY);
    drain_all();
  endtask

  // ---------------------------------------------------------------------------
  // Test drain
  // ---------------------------------------------------------------------------
  // Row contents: distinct lags (0), peak cases (1), flat rows (2), then
  // near ties, in which every lag holds one of two values that differ in a
  // single bit.  Mixed rounds choose the lags of the higher value at random.
  // Placed rounds put it on one lag, every lag in turn for the low bits, and
  // for the high bits on one row only, because a large count takes many
  // cycles to build.
  // Split rounds put the peak on lag 0, 2 or 4 of a row and one lower value
  // on every other lag. The two differ in one of bits 2 to 11 and in bit 1,
  // where the lower value is the higher, so a comparison that misses the
  // upper bit moves the peak. The three places set the peak against each
  // comparison of the first beat, and the next beat against the running peak.
  function automatic void set_targets(int pattern);
    int          round;
    int          bit_index;
    int          peak_value;
    int          split_case;
    int          split_high;
    logic [31:0] choice;

    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      for (int lag = 0; lag < LAGS; lag++) begin
        case (pattern)
          0:       target[pixel][lag] = 2 * (lag - LAGS / 2) * (pixel + 2) + pixel % 2;
          1:       target[pixel][lag] = (pixel % 4 == 0) ? -20 : (pixel % 4 == 1) ? -5 : (pixel % 4 == 2) ? -30 : 1;
          2:       target[pixel][lag] = (pixel % 4 == 0) ? -7 : (pixel % 4 == 1) ? 9 : (pixel % 4 == 2) ? 0 : -1;
          default: target[pixel][lag] = 0;
        endcase
      end

      // Unique peak, three-way tie, negative tie, signed comparison
      if (pattern == 1) begin
        case (pixel % 4)
          0: target[pixel][17] = 40;
          1: begin
            target[pixel][5]  = 33;
            target[pixel][12] = 33;
            target[pixel][31] = 33;
          end
          2: begin
            target[pixel][0]  = -100;
            target[pixel][9]  = -4;
            target[pixel][20] = -4;
          end
          default: begin
            target[pixel][3]  = -99;
            target[pixel][20] = 15;
            target[pixel][31] = 15;
          end
        endcase
      end

      // Equal rows, and a single peak at either end
      if (pattern == 2 && pixel % 4 == 2)
        target[pixel][LAGS-1] = 2;
      if (pattern == 2 && pixel % 4 == 3)
        target[pixel][0] = 3;

      round     = 0;
      bit_index = 0;
      choice    = '0;
      if (pattern >= FIRST_MIXED && pattern < FIRST_PLACED) begin
        round     = pattern - FIRST_MIXED;
        bit_index = 1 + (pixel + round * PIXELS) % (LOW_TIE_BITS + 2);
        choice    = random_word() & random_word();
      end
      if (pattern >= FIRST_PLACED && pattern < FIRST_HIGH) begin
        round     = pattern - FIRST_PLACED;
        bit_index = 1 + round / PLACED_ROUNDS;
        choice    = 32'b1 << ((round % PLACED_ROUNDS * PIXELS + pixel) % LAGS);
      end
      if (pattern >= FIRST_HIGH && pattern < FIRST_SPLIT && pixel == pattern % PIXELS) begin
        round     = pattern - FIRST_HIGH;
        bit_index = LOW_TIE_BITS + 1 + round;
        choice    = 32'b1 << (7 * pattern % LAGS);
      end
      if (bit_index > 0) begin
        peak_value = (round % 2 == 0) ? (1 << bit_index) | 2 : -2;
        for (int lag = 0; lag < LAGS; lag++)
          target[pixel][lag] = choice[lag] ? peak_value : peak_value - (1 << bit_index);
      end

      // Split rounds, with the sign bit as 1024 over -1022
      split_case = (pattern - FIRST_SPLIT) * PIXELS + pixel;
      if (pattern >= FIRST_SPLIT && split_case < SPLIT_BITS * SPLIT_PLACES) begin
        bit_index  = 2 + split_case / SPLIT_PLACES;
        split_high = 1 << ((bit_index < COUNT_BITS - 1) ? bit_index : COUNT_BITS - 2);
        for (int lag = 0; lag < LAGS; lag++)
          target[pixel][lag] = split_high - (1 << bit_index) + 2;
        target[pixel][2 * (split_case % SPLIT_PLACES)] = split_high;
      end
    end
  endfunction

  task automatic test_drain();
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      if (pattern > 0)
        clear_counters();
      set_targets(pattern);
      load_rows();

      case (pattern)
        // Row layout, back to back and with gaps
        0: begin
          drain_all();
          drain_with_gaps(3);
        end

        // Peaks, then rows of zeros
        1: begin
          drain_all();
          clear_counters();
          drain_all();
        end

        // Peak beats long after the last row beat
        2: begin
          for (int beat = 0; beat < ROW_DRAIN_BEATS; beat++) begin
            drive_request(beat);
            next_cycle();
          end
          idle(5);
          for (int beat = ROW_DRAIN_BEATS; beat < TILE_BEATS; beat++) begin
            drive_request(beat);
            next_cycle();
            idle(3);
          end
          idle(DRAIN_LATENCY + 1);
        end

        default:
          drain_all();
      endcase
    end

    // Single row beats with gaps, and fields without a request
    for (int beat = 1; beat < ROW_DRAIN_BEATS; beat += 5) begin
      drive_request(beat);
      next_cycle();
      repeat (beat % 7) begin
        drn_beat = BEAT_INDEX_BITS'(random_word());
        next_cycle();
      end
    end
    idle(DRAIN_LATENCY + 1);

    // Beat indices past the tile's part
    for (int beat = TILE_BEATS; beat < BEAT_RANGE; beat++) begin
      drive_request(beat);
      next_cycle();
    end
    for (int beat = TILE_BEATS + 3; beat < BEAT_RANGE; beat += 9) begin
      drive_request(beat);
      next_cycle();
      idle(2);
    end
    idle(DRAIN_LATENCY + 1);

    // A request sees the updates of two cycles before it and no later ones
    for (int step = 0; step < 8; step++) begin
      drive_update(0, PIXELS - 1, random_word());
      drive_update(1, PIXELS - 1, random_word());
      drive_request(ROW_BEATS * (PIXELS - 1) + step % ROW_BEATS);
      next_cycle();
    end
    for (int step = 0; step < 4; step++) begin
      drive_request(ROW_BEATS * (PIXELS - 1) + step);
      next_cycle();
    end
    idle(DRAIN_LATENCY + 1);
    drain_all();
  endtask

  // ---------------------------------------------------------------------------
  // Test clear_reset
  // ---------------------------------------------------------------------------
  task automatic random_traffic(int cycles);
    repeat (cycles) begin
      for (int port = 0; port < PORTS; port++)
        drive_update(port, random_below(PIXELS), random_word());
      next_cycle();
    end
  endtask

  task automatic test_clear_reset();
    // Clear timing against requests on either side
    random_traffic(40);
    idle(UPDATE_LATENCY);
    for (int step = 0; step < 6; step++) begin
      drive_request(step * (ROW_BEATS + 1) % ROW_DRAIN_BEATS);
      if (step == 2)
        ctl_clear = 1'b1;
      next_cycle();
    end
    idle(DRAIN_LATENCY + 1);
    drain_all();

    // Clear and update in one cycle
    random_traffic(30);
    ctl_clear = 1'b1;
    drive_update(0, 0, random_word());
    drive_update(1, 1 % PIXELS, random_word());
    next_cycle();
    idle(UPDATE_LATENCY);
    drain_all();

    // Update in the cycle before and the cycle after a clear
    random_traffic(30);
    drive_update(0, 0, random_word());
    drive_update(1, 0, random_word());
    next_cycle();
    ctl_clear = 1'b1;
    next_cycle();
    drive_update(0, 2 % PIXELS, random_word());
    drive_update(1, 2 % PIXELS, random_word());
    next_cycle();
    idle(UPDATE_LATENCY);
    drain_all();

    // Clear held over traffic
    random_traffic(20);
    for (int step = 0; step < 4; step++) begin
      ctl_clear = 1'b1;
      for (int port = 0; port < PORTS; port++)
        drive_update(port, random_below(PIXELS), random_word());
      next_cycle();
    end
    random_traffic(3);
    idle(UPDATE_LATENCY);
    drain_all();

    // Reset in mid-traffic with requests in flight, then an update and a
    // request in the first cycle after reset
    random_traffic(30);
    for (int step = 0; step < 8; step++) begin
      for (int port = 0; port < PORTS; port++)
        drive_update(port, random_below(PIXELS), random_word());
      drive_request(step);
      next_cycle();
    end
    apply_reset(4, 1'b1);
    drive_update(0, 1 % PIXELS, random_word());
    drive_update(1, 3 % PIXELS, random_word());
    drive_request(0);
    next_cycle();
    idle(UPDATE_LATENCY);
    drain_all();

    // Reset during a drain
    random_traffic(20);
    idle(UPDATE_LATENCY);
    for (int beat = 0; beat < 10; beat++) begin
      drive_request(beat);
      next_cycle();
    end
    apply_reset(3, 1'b0);
    drain_all();

    // Reset while a clear is held
    random_traffic(20);
    ctl_clear = 1'b1;
    next_cycle();
    ctl_clear = 1'b1;
    apply_reset(2, 1'b1);
    random_traffic(10);
    idle(UPDATE_LATENCY);
    drain_all();
  endtask

  // ---------------------------------------------------------------------------
  // Test reset_after_events
  // ---------------------------------------------------------------------------
  // Reset must clear rows whose clock gates have been closed for a while.
  task automatic test_reset_after_events();
    random_traffic(150);
    idle(20);
    apply_reset(3, 1'b0);
    drain_all();

    repeat (150) begin
      drive_update(0, 1 % PIXELS, random_word());
      drive_update(1, 1 % PIXELS, random_word());
      next_cycle();
    end
    idle(40);
    apply_reset(1, 1'b0);
    drain_all();

    repeat (150) begin
      drive_update(0, 2 % PIXELS, random_word());
      drive_update(1, PIXELS - 1, random_word());
      next_cycle();
    end
    apply_reset(1, 1'b1);
    random_traffic(10);
    idle(UPDATE_LATENCY);
    drain_all();
  endtask

  // ---------------------------------------------------------------------------
  // Test random
  // ---------------------------------------------------------------------------
  function automatic int random_pixel();
    return (random_below(8) == 0) ? PIXELS + random_below(2 ** PIXEL_BITS - PIXELS) : random_below(PIXELS);
  endfunction

  task automatic random_segment(int cycles, int bias_pixel, bit toward_high);
    int          pixel [PORTS];
    logic [31:0] code;
    int          beat;

    repeat (cycles) begin
      for (int port = 0; port < PORTS; port++) begin
        pixel[port] = random_pixel();
        if (port == 1 && random_below(4) == 0)
          pixel[port] = pixel[0];
        if (bias_pixel >= 0 && random_below(8) != 0)
          pixel[port] = bias_pixel;
        code = (bias_pixel >= 0 && pixel[port] == bias_pixel) ? biased_code(toward_high) : random_word();
        if (bias_pixel >= 0 || random_below(4) != 0)
          drive_update(port, pixel[port], code);
      end
      if (bias_pixel < 0 && random_below(64) == 0)
        ctl_clear = 1'b1;
      if (random_below(6) == 0) begin
        beat = random_below(ROW_DRAIN_BEATS);
        if (random_below(8) == 0)
          beat = TILE_BEATS + random_below(BEAT_RANGE - TILE_BEATS);
        drive_request(beat);
      end
      drive_unused_fields();
      next_cycle();
    end
  endtask

  // A whole drain with random gaps.  Updates go only to rows that no request
  // in progress is reading, because the peak is taken from the beats as read.
  task automatic random_drain();
    int schedule_beat [BEAT_RANGE];
    int schedule_at   [BEAT_RANGE];
    int row_first     [PIXELS];
    int row_last      [PIXELS];
    int requests;
    int length;
    int next;
    int pixel;

    requests = 0;
    length   = 0;
    for (int beat = 0; beat < BEAT_RANGE; beat++) begin
      if (beat >= TILE_BEATS && random_below(6) != 0)
        continue;
      if (random_below(4) == 0)
        length += random_below(4);
      schedule_beat[requests] = beat;
      schedule_at[requests]   = length;
      requests++;
      length++;
    end
    for (int row = 0; row < PIXELS; row++) begin
      row_first[row] = schedule_at[ROW_BEATS * row];
      row_last[row]  = schedule_at[ROW_BEATS * row + ROW_BEATS - 1];
    end

    next = 0;
    for (int step = 0; step < length + DRAIN_LATENCY + 1; step++) begin
      if (next < requests && schedule_at[next] == step) begin
        drive_request(schedule_beat[next]);
        next++;
      end
      for (int port = 0; port < PORTS; port++) begin
        pixel = random_pixel();
        if (random_below(2) == 0 &&
            (pixel >= PIXELS || step + 2 <= row_first[pixel] || step + 1 >= row_last[pixel]))
          drive_update(port, pixel, random_word());
      end
      drive_unused_fields();
      next_cycle();
    end
  endtask

  // Segments of traffic, whole drains and resets.  The first traffic
  // segments are long and biased, to drive rows 0 and PIXELS - 1 into
  // saturation.
  task automatic test_random();
    int kind;
    int bias_pixel;

    for (int segment = 0; segment < 124; segment++) begin
      kind       = random_below(16);
      bias_pixel = -1;
      if (segment < 4)
        kind = (segment % 2 == 0) ? 0 : 10;
      if (segment == 0)
        bias_pixel = 0;
      if (segment == 2)
        bias_pixel = PIXELS - 1;

      if (kind < 10)
        random_segment((bias_pixel >= 0) ? 1600 : 10 + random_below(70), bias_pixel, segment == 0);
      else if (kind < 15)
        random_drain();
      else
        apply_reset(1 + random_below(6), random_below(2) == 1);
    end
    idle(UPDATE_LATENCY);
    drain_all();
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  initial begin
    string test_name;
    int    seed;

    cycle           = 0;
    errors          = 0;
    checking        = 1'b0;
    reset_previous  = 1'b0;
    retire_pct      = -1;
    updates_offered = 0;
    seed            = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ 32'(seed);
    if (random_state == 0)
      random_state = 1;

    clear_model();
    for (int slot = 0; slot < SLOTS; slot++) begin
      expect_valid[slot] = 1'b0;
      expect_data[slot]  = '0;
      expect_beat[slot]  = -1;
    end
    for (int beat = 0; beat < TILE_BEATS; beat++)
      received[beat] = '0;
    set_targets(-1);

    // Power-up reset, outputs judged once it has acted
    drive_idle();
    rst_n = 1'b0;
    for (int step = 0; step < 6; step++) begin
      if (step == START_CHECK - 1)
        checking = 1'b1;
      next_cycle();
    end
    rst_n = 1'b1;
    next_cycle();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    case (test_name)
      "workload":           test_workload();
      "saturate":           test_saturate();
      "drain":              test_drain();
      "clear_reset":        test_clear_reset();
      "reset_after_events": test_reset_after_events();
      "random":             test_random();
      default:              report_error($sformatf("unknown test %s", test_name));
    endcase

    idle(DRAIN_LATENCY + 2);
    finish_run();
  end

endmodule
