// =============================================================================
// lcor_model_pkg.sv : reference model of the correlator block
// =============================================================================

package lcor_model_pkg;

  import lcor_pkg::*;

  // ---------------------------------------------------------------------------
  // Block states
  // ---------------------------------------------------------------------------
  typedef enum int {
    STATE_SYNC,
    STATE_IDLE,
    STATE_ROW
  } block_state_t;

  typedef logic [LANES-1:0] lane_set_t;

  // ---------------------------------------------------------------------------
  // Lane words
  // ---------------------------------------------------------------------------
  // Reserved bits take the matching bits of noise, which the block must ignore.

  function automatic logic [31:0] event_word(int zone, int pixel, int chip, logic [31:0] noise = '0);
    logic [31:0] word;
    word        = noise & 32'h007F_FC00;
    word[31:30] = WORD_EVENT;
    word[29:26] = zone[3:0];
    word[25:23] = pixel[2:0];
    word[9:0]   = chip[9:0];
    return word;
  endfunction

  function automatic logic [31:0] gate_word(int zone, int gate, logic [31:0] noise = '0);
    logic [31:0] word;
    word        = noise & 32'h03FF_FC00;
    word[31:30] = WORD_GATE;
    word[29:26] = zone[3:0];
    word[9:0]   = gate[9:0];
    return word;
  endfunction

  function automatic logic [31:0] code_word(int order, int zone, int index, logic [63:0] data,
                                            logic [31:0] noise = '0);
    logic [31:0] word;
    word        = '0;
    word[31:30] = WORD_CODE;
    word[29:28] = order[1:0];
    case (order)
      0: begin
        word[27:24] = zone[3:0];
        word[23:20] = index[3:0];
        word[19:0]  = data[19:0];
      end
      1: word[27:0] = data[47:20];
      2: begin
        word[27:16] = noise[27:16];
        word[15:0]  = data[63:48];
      end
      default: word[27:0] = noise[27:0];
    endcase
    return word;
  endfunction

  function automatic logic [31:0] enable_word(bit enable, logic [31:0] noise = '0);
    logic [31:0] word;
    word        = noise & 32'h0FFF_FFFE;
    word[31:30] = WORD_EXPOSURE;
    word[29:28] = EXPOSE_ENABLE;
    word[0]     = enable;
    return word;
  endfunction

  function automatic logic [31:0] row_end_word(int row, logic [31:0] noise = '0);
    logic [31:0] word;
    word        = noise & 32'h0FFF_FF00;
    word[31:30] = WORD_EXPOSURE;
    word[29:28] = EXPOSE_ROW_END;
    word[7:0]   = row[7:0];
    return word;
  endfunction

  function automatic logic [31:0] row_start_word(logic [31:0] noise = '0);
    logic [31:0] word;
    word        = noise & 32'h0FFF_FFFF;
    word[31:30] = WORD_EXPOSURE;
    word[29:28] = EXPOSE_ROW_START;
    return word;
  endfunction

  function automatic logic [31:0] reserved_word(logic [31:0] noise = '0);
    logic [31:0] word;
    word        = noise & 32'h0FFF_FFFF;
    word[31:30] = WORD_EXPOSURE;
    word[29:28] = 2'b11;
    return word;
  endfunction

  function automatic bit is_row_end(logic [31:0] word);
    return word[31:30] == WORD_EXPOSURE && word[29:28] == EXPOSE_ROW_END;
  endfunction

  function automatic bit is_row_start(logic [31:0] word);
    return word[31:30] == WORD_EXPOSURE && word[29:28] == EXPOSE_ROW_START;
  endfunction

  // ---------------------------------------------------------------------------
  // Code window
  // ---------------------------------------------------------------------------

  function automatic int window_start(int chip, int gate);
    return (chip - gate - (LAGS - 1) + 2 * CODE_CHIPS) % CODE_CHIPS;
  endfunction

  function automatic int chip_for_start(int start, int gate);
    return (start + gate + (LAGS - 1)) % CODE_CHIPS;
  endfunction

  // Row number a is ahead of b when it leads by 1 to 127, modulo 256.
  function automatic bit row_ahead(int a, int b);
    int lead;
    lead = (a - b + 256) % 256;
    return lead >= 1 && lead <= 127;
  endfunction

  // ---------------------------------------------------------------------------
  // Block model
  // ---------------------------------------------------------------------------
  // Words are handled in the order in which they reach their lane's head. The
  // lanes advance together, one word each per round, with lane 0 first, so the
  // highest lane's configuration of one round is the one that stays. The order
  // of configuration and events between lanes is free within a row, so a row
  // whose result depends on that order is reported as a test problem. So is a
  // counter that saturates under events of both signs, because its value then
  // depends on which events the block merges into one update.
  //
  // Between rows, two lanes that write one zone's gate or the expose enable
  // leave either value, because the order between lanes is free there. Only
  // words that arrive alone in one round, with nothing ahead of them, are
  // taken in one cycle, where the highest lane wins. Otherwise the model
  // counts the row a second time with the other value (other_beats), and a
  // frame may match either count.

  class lcor_model;

    // tables
    logic [63:0]          code        [ZONES][CODE_WORDS];
    bit                   code_loaded [ZONES][CODE_WORDS];
    logic [GATE_BITS-1:0] gate        [ZONES];
    bit                   expose;

    // counters
    int                   count       [ZONES][PIXELS][LAGS];
    bit                   raised      [ZONES][PIXELS][LAGS];
    bit                   lowered     [ZONES][PIXELS][LAGS];
    bit                   clipped     [ZONES][PIXELS][LAGS];

    // lanes
    block_state_t         state;
    logic [31:0]          lane_queue  [LANES][$];
    int                   packet_next [LANES];
    int                   packet_zone [LANES];
    int                   packet_index[LANES];
    logic [63:0]          packet_data [LANES];

    // writes of the next row's gates and enable, by lane
    int                   round;
    int                   lane_round     [LANES][$];
    bit                   lane_alone     [LANES][$];
    int                   last_push      [LANES];
    int                   word_round;
    bit                   word_alone;
    int                   gate_round     [ZONES][LANES];
    bit                   gate_alone     [ZONES][LANES];
    logic [GATE_BITS-1:0] gate_by_lane   [ZONES][LANES];
    int                   gate_last      [ZONES];
    int                   enable_round   [LANES];
    bit                   enable_alone   [LANES];
    bit                   enable_by_lane [LANES];
    int                   enable_last;

    // the row counted with the other value of a free write
    bit                   other_on;
    logic [GATE_BITS-1:0] other_gate  [ZONES];
    bit                   other_expose;
    int                   other_count [ZONES][PIXELS][LAGS];

    // order records of the row in progress
    lane_set_t            gate_lanes       [ZONES];
    lane_set_t            event_lanes      [ZONES];
    lane_set_t            code_write_lanes [ZONES][CODE_WORDS];
    lane_set_t            code_read_lanes  [ZONES][CODE_WORDS];
    lane_set_t            enable_lanes;
    lane_set_t            any_event_lanes;

    // results
    logic [63:0]          frame_beats [$];
    logic [63:0]          other_beats [$];
    int                   frame_rows  [$];
    string                problems    [$];

    // statistics
    int                   events_counted;
    int                   events_discarded;
    int                   row_events;
    int                   frames_made;
    int                   rows_lost;
    int                   syncs_done;
    int                   free_rows;
    int                   code_writes;
    int                   code_words_dropped;

    function new();
      for (int zone = 0; zone < ZONES; zone++) begin
        for (int index = 0; index < CODE_WORDS; index++) begin
          code[zone][index]        = '0;
          code_loaded[zone][index] = 1'b0;
        end
      end
      events_counted     = 0;
      events_discarded   = 0;
      frames_made        = 0;
      rows_lost          = 0;
      syncs_done         = 0;
      free_rows          = 0;
      round              = 0;
      code_writes        = 0;
      code_words_dropped = 0;
      reset_block();
    endfunction

    // -------------------------------------------------------------------------
    // Reset
    // -------------------------------------------------------------------------
    // Code tables keep their contents.

    function void reset_block();
      state  = STATE_SYNC;
      expose = 1'b0;
      for (int zone = 0; zone < ZONES; zone++) begin
        gate[zone] = '0;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        lane_queue[lane].delete();
        lane_round[lane].delete();
        lane_alone[lane].delete();
        last_push[lane] = -1000;
        packet_next[lane] = 0;
      end
      other_on     = 1'b0;
      other_expose = 1'b0;
      for (int zone = 0; zone < ZONES; zone++) begin
        other_gate[zone] = '0;
      end
      clear_counters();
      clear_order();
      clear_next_config();
    endfunction

    function void clear_next_config();
      for (int lane = 0; lane < LANES; lane++) begin
        for (int zone = 0; zone < ZONES; zone++) begin
          gate_round[zone][lane] = -1;
        end
        enable_round[lane] = -1;
      end
      for (int zone = 0; zone < ZONES; zone++) begin
        gate_last[zone] = 0;
      end
      enable_last = 0;
    endfunction

    function void clear_counters();
      for (int zone = 0; zone < ZONES; zone++) begin
        for (int pixel = 0; pixel < PIXELS; pixel++) begin
          for (int lag = 0; lag < LAGS; lag++) begin
            count[zone][pixel][lag]   = 0;
            other_count[zone][pixel][lag] = 0;
            raised[zone][pixel][lag]  = 1'b0;
            lowered[zone][pixel][lag] = 1'b0;
            clipped[zone][pixel][lag] = 1'b0;
          end
        end
      end
    endfunction

    function void clear_order();
      for (int zone = 0; zone < ZONES; zone++) begin
        gate_lanes[zone]  = '0;
        event_lanes[zone] = '0;
        for (int index = 0; index < CODE_WORDS; index++) begin
          code_write_lanes[zone][index] = '0;
          code_read_lanes[zone][index]  = '0;
        end
      end
      enable_lanes    = '0;
      any_event_lanes = '0;
      row_events      = 0;
    endfunction

    // -------------------------------------------------------------------------
    // Word intake
    // -------------------------------------------------------------------------

    function void push(int lane, logic [31:0] word);
      lane_queue[lane].push_back(word);
      lane_round[lane].push_back(round);
      lane_alone[lane].push_back(round - last_push[lane] > FIFO_DEPTH);
      last_push[lane] = round;
    endfunction

    function logic [31:0] pop_head(int lane);
      word_alone = lane_alone[lane].pop_front() && lane_round[lane][0] == round;
      word_round = lane_round[lane].pop_front();
      return lane_queue[lane].pop_front();
    endfunction

    function void advance();
      bit progress;
      do begin
        progress = 1'b0;
        for (int lane = 0; lane < LANES; lane++) begin
          if (lane_queue[lane].size() > 0 && !head_held(lane)) begin
            take(lane, pop_head(lane));
            progress = 1'b1;
          end
        end
        if (resolve_heads()) begin
          progress = 1'b1;
        end
      end while (progress);
      round++;
    endfunction

    function bit head_held(int lane);
      logic [31:0] word;
      word = lane_queue[lane][0];
      if (is_row_end(word)) begin
        return 1'b1;
      end
      return state == STATE_IDLE && is_row_start(word);
    endfunction

    // -------------------------------------------------------------------------
    // Words taken from a head
    // -------------------------------------------------------------------------

    function void take(int lane, logic [31:0] word);
      case (word[31:30])
        WORD_EVENT: take_event(lane, word);
        WORD_GATE: begin
          gate[word[29:26]]       = word[9:0];
          other_gate[word[29:26]] = word[9:0];
          if (state == STATE_ROW) begin
            gate_lanes[word[29:26]][lane] = 1'b1;
          end else begin
            gate_round[word[29:26]][lane]   = word_round;
            gate_alone[word[29:26]][lane]   = word_alone;
            gate_by_lane[word[29:26]][lane] = word[9:0];
            gate_last[word[29:26]]          = lane;
          end
        end
        WORD_CODE: take_code(lane, word);
        default: begin
          if (word[29:28] == EXPOSE_ENABLE) begin
            expose       = word[0];
            other_expose = word[0];
            if (state == STATE_ROW) begin
              enable_lanes[lane] = 1'b1;
            end else begin
              enable_round[lane]   = word_round;
              enable_alone[lane]   = word_alone;
              enable_by_lane[lane] = word[0];
              enable_last          = lane;
            end
          end
        end
      endcase
    endfunction

    function void take_event(int lane, logic [31:0] word);
      int                zone;
      int                pixel;
      int                chip;
      int                start;
      logic [LAGS-1:0]   window_bits;
      zone  = word[29:26];
      pixel = word[25:23];
      chip  = word[9:0];
      if (state != STATE_ROW || pixel >= PIXELS) begin
        events_discarded++;
        return;
      end
      any_event_lanes[lane] = 1'b1;
      if (other_on && other_expose) begin
        window_bits = window_at(zone, chip, other_gate[zone]);
        for (int lag = 0; lag < LAGS; lag++) begin
          other_count[zone][pixel][lag] = clip(other_count[zone][pixel][lag] + (window_bits[lag] ? 1 : -1));
        end
      end
      if (!expose) begin
        events_discarded++;
        return;
      end
      event_lanes[zone][lane] = 1'b1;
      start = window_start(chip, gate[zone]);
      read_code_word(lane, zone, start / 64);
      read_code_word(lane, zone, ((start + LAGS - 1) % CODE_CHIPS) / 64);
      window_bits = window(zone, chip);
      for (int lag = 0; lag < LAGS; lag++) begin
        add_count(zone, pixel, lag, window_bits[lag] ? 1 : -1);
      end
      events_counted++;
      row_events++;
    endfunction

    function void read_code_word(int lane, int zone, int index);
      code_read_lanes[zone][index][lane] = 1'b1;
      if (!code_loaded[zone][index]) begin
        problems.push_back($sformatf("event reads zone %0d code word %0d, which was never loaded", zone, index));
      end
    endfunction

    function void add_count(int zone, int pixel, int lag, int delta);
      int value;
      value = count[zone][pixel][lag] + delta;
      if (delta > 0) begin
        raised[zone][pixel][lag] = 1'b1;
      end else begin
        lowered[zone][pixel][lag] = 1'b1;
      end
      if (value > int'(COUNT_MAX)) begin
        value                     = COUNT_MAX;
        clipped[zone][pixel][lag] = 1'b1;
      end
      if (value < int'(COUNT_MIN)) begin
        value                     = COUNT_MIN;
        clipped[zone][pixel][lag] = 1'b1;
      end
      count[zone][pixel][lag] = value;
    endfunction

    // Code-write sequence, every word out of order dropped. Whether such a word
    // also ends a packet in progress is not specified, so a test must not rely
    // on it.
    function void take_code(int lane, logic [31:0] word);
      int order;
      order = word[29:28];
      if (order == 0) begin
        packet_zone[lane]        = word[27:24];
        packet_index[lane]       = word[23:20];
        packet_data[lane]        = '0;
        packet_data[lane][19:0]  = word[19:0];
        packet_next[lane]        = 1;
      end else if (order == 1 && packet_next[lane] == 1) begin
        packet_data[lane][47:20] = word[27:0];
        packet_next[lane]        = 2;
      end else if (order == 2 && packet_next[lane] == 2) begin
        packet_data[lane][63:48] = word[15:0];
        packet_next[lane]        = 0;
        write_code(lane, packet_zone[lane], packet_index[lane], packet_data[lane]);
      end else begin
        if (packet_next[lane] != 0) begin
          problems.push_back($sformatf("lane %0d: code-write word out of order inside a packet", lane));
        end
        packet_next[lane] = 0;
        code_words_dropped++;
      end
    endfunction

    function void write_code(int lane, int zone, int index, logic [63:0] data);
      code[zone][index]        = data;
      code_loaded[zone][index] = 1'b1;
      code_writes++;
      if (state == STATE_ROW) begin
        code_write_lanes[zone][index][lane] = 1'b1;
      end
    endfunction

    // W[L] = code[(c - g - L) mod 1024], chip i in bit i[5:0] of word i[9:6]
    function logic [LAGS-1:0] window_at(int zone, int chip, int gate_value);
      logic [LAGS-1:0] bits;
      for (int lag = 0; lag < LAGS; lag++) begin
        int index;
        index     = (chip - gate_value - lag + 2 * CODE_CHIPS) % CODE_CHIPS;
        bits[lag] = code[zone][index / 64][index % 64];
      end
      return bits;
    endfunction

    function logic [LAGS-1:0] window(int zone, int chip);
      return window_at(zone, chip, int'(gate[zone]));
    endfunction

    function int clip(int value);
      if (value > int'(COUNT_MAX)) begin
        return int'(COUNT_MAX);
      end
      if (value < int'(COUNT_MIN)) begin
        return int'(COUNT_MIN);
      end
      return value;
    endfunction

    // -------------------------------------------------------------------------
    // Free writes between rows
    // -------------------------------------------------------------------------
    // A lane's last value loses for certain only to a higher lane's word of the
    // same round when both arrived alone. Any other lane's last value can be
    // taken after the model's winner in the block, so it is the other outcome.
    // It stays until the target is written again, and only one target with
    // two outcomes is modelled at a time.

    function void settle_next_config();
      int winner;
      int targets;
      for (int zone = 0; zone < ZONES; zone++) begin
        winner = gate_last[zone];
        if (gate_round[zone][winner] >= 0) begin
          other_gate[zone] = gate[zone];
        end
        for (int lane = 0; lane < LANES; lane++) begin
          if (gate_round[zone][lane] >= 0 && lane != winner && gate_by_lane[zone][lane] != gate[zone]
              && !(gate_round[zone][lane] == gate_round[zone][winner] && gate_alone[zone][lane]
                   && gate_alone[zone][winner])) begin
            if (other_gate[zone] != gate[zone] && other_gate[zone] != gate_by_lane[zone][lane]) begin
              problems.push_back($sformatf("zone %0d gate written on three lanes between rows", zone));
            end
            other_gate[zone] = gate_by_lane[zone][lane];
          end
        end
      end
      winner = enable_last;
      if (enable_round[winner] >= 0) begin
        other_expose = expose;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (enable_round[lane] >= 0 && lane != winner && enable_by_lane[lane] != expose
            && !(enable_round[lane] == enable_round[winner] && enable_alone[lane] && enable_alone[winner])) begin
          other_expose = enable_by_lane[lane];
        end
      end
      targets = other_expose != expose;
      for (int zone = 0; zone < ZONES; zone++) begin
        targets += other_gate[zone] != gate[zone];
      end
      if (targets > 1) begin
        problems.push_back($sformatf("%0d targets with two outcomes at one row start", targets));
      end
      other_on = targets != 0;
      clear_next_config();
    endfunction

    // -------------------------------------------------------------------------
    // Held words
    // -------------------------------------------------------------------------

    function bit resolve_heads();
      bit all_start;
      bit all_end;
      bit any_end;
      bit same_row;
      int row_number [LANES];
      all_start = 1'b1;
      all_end   = 1'b1;
      any_end   = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_queue[lane].size() == 0) begin
          all_start = 1'b0;
          all_end   = 1'b0;
        end else begin
          if (!is_row_start(lane_queue[lane][0])) begin
            all_start = 1'b0;
          end
          if (is_row_end(lane_queue[lane][0])) begin
            any_end          = 1'b1;
            row_number[lane] = lane_queue[lane][0][7:0];
          end else begin
            all_end = 1'b0;
          end
        end
      end

      // idle
      if (state == STATE_IDLE) begin
        if (any_end) begin
          state = STATE_SYNC;
          return 1'b1;
        end
        if (all_start) begin
          for (int lane = 0; lane < LANES; lane++) begin
            void'(pop_head(lane));
          end
          clear_order();
          settle_next_config();
          state = STATE_ROW;
          return 1'b1;
        end
        return 1'b0;
      end

      // row and sync
      if (!all_end) begin
        return 1'b0;
      end
      same_row = 1'b1;
      for (int lane = 1; lane < LANES; lane++) begin
        if (row_number[lane] != row_number[0]) begin
          same_row = 1'b0;
        end
      end
      if (same_row) begin
        if (state == STATE_ROW) begin
          make_frame(row_number[0]);
        end else begin
          syncs_done++;
        end
        clear_counters();
        for (int lane = 0; lane < LANES; lane++) begin
          void'(pop_head(lane));
        end
        state = STATE_IDLE;
        return 1'b1;
      end
      drop_rows_behind(row_number);
      if (state == STATE_ROW) begin
        rows_lost++;
      end
      state = STATE_SYNC;
      return 1'b1;
    endfunction

    function void drop_rows_behind(int row_number [LANES]);
      bit behind [LANES];
      bit any_behind;
      any_behind = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        behind[lane] = 1'b0;
        for (int other = 0; other < LANES; other++) begin
          if (row_ahead(row_number[other], row_number[lane])) begin
            behind[lane] = 1'b1;
          end
        end
        any_behind |= behind[lane];
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (behind[lane] || !any_behind) begin
          void'(pop_head(lane));
        end
      end
    endfunction

    // -------------------------------------------------------------------------
    // Frame
    // -------------------------------------------------------------------------

    function void make_frame(int row);
      check_order(row);
      for (int zone = 0; zone < ZONES; zone++) begin
        for (int pixel = 0; pixel < PIXELS; pixel++) begin
          for (int lag = 0; lag < LAGS; lag++) begin
            if (clipped[zone][pixel][lag] && raised[zone][pixel][lag] && lowered[zone][pixel][lag]) begin
              problems.push_back($sformatf("row %0d zone %0d pixel %0d lag %0d saturates with mixed signs",
                                           row, zone, pixel, lag));
            end
          end
        end
        for (int beat = 0; beat < TILE_BEATS; beat++) begin
          frame_beats.push_back(zone_beat(zone, beat, 1'b0));
          other_beats.push_back(zone_beat(zone, beat, other_on));
        end
      end
      if (other_on) begin
        free_rows++;
      end
      frame_rows.push_back(row);
      frames_made++;
    endfunction

    function int value(int zone, int pixel, int lag, bit other);
      return other ? other_count[zone][pixel][lag] : count[zone][pixel][lag];
    endfunction

    function logic [63:0] zone_beat(int zone, int beat, bit other);
      logic [ROW_BITS-1:0] row_bits;
      logic [63:0]         peak_beat;
      int                  pixel;
      if (beat < ROW_BEATS * PIXELS) begin
        pixel = beat / ROW_BEATS;
        for (int lag = 0; lag < LAGS; lag++) begin
          row_bits[COUNT_BITS*lag +: COUNT_BITS] = COUNT_BITS'(value(zone, pixel, lag, other));
        end
        return row_bits[BEAT_BITS*(beat % ROW_BEATS) +: BEAT_BITS];
      end
      peak_beat = '0;
      for (int half = 0; half < 2; half++) begin
        pixel = 2 * (beat - ROW_BEATS * PIXELS) + half;
        if (pixel < PIXELS) begin
          peak_beat[32*half +: 32] = peak_field(zone, pixel, other);
        end
      end
      return peak_beat;
    endfunction

    // Largest count, lowest lag on a tie
    function logic [31:0] peak_field(int zone, int pixel, bit other);
      logic [31:0] field;
      int          best_lag;
      best_lag = 0;
      for (int lag = 1; lag < LAGS; lag++) begin
        if (value(zone, pixel, lag, other) > value(zone, pixel, best_lag, other)) begin
          best_lag = lag;
        end
      end
      field        = '0;
      field[4:0]   = best_lag[4:0];
      field[27:16] = COUNT_BITS'(value(zone, pixel, best_lag, other));
      return field;
    endfunction

    function void check_order(int row);
      for (int zone = 0; zone < ZONES; zone++) begin
        if (gate_lanes[zone] != 0 && $countones(gate_lanes[zone] | event_lanes[zone]) > 1) begin
          problems.push_back($sformatf("row %0d: zone %0d gate written and used on different lanes", row, zone));
        end
        for (int index = 0; index < CODE_WORDS; index++) begin
          if (code_write_lanes[zone][index] != 0
              && $countones(code_write_lanes[zone][index] | code_read_lanes[zone][index]) > 1) begin
            problems.push_back($sformatf("row %0d: zone %0d code word %0d written and read on different lanes",
                                         row, zone, index));
          end
        end
      end
      if (enable_lanes != 0 && $countones(enable_lanes | any_event_lanes) > 1) begin
        problems.push_back($sformatf("row %0d: expose enable written and used on different lanes", row));
      end
    endfunction

  endclass

endpackage
