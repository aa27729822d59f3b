// =============================================================================
// lcor_top_tb.sv : self-checking testbench of the correlator block
// =============================================================================

module lcor_top_tb;

  import lcor_pkg::*;
  import lcor_model_pkg::*;

  // ---------------------------------------------------------------------------
  // Block ports
  // ---------------------------------------------------------------------------
  logic                  clk        = 1'b0;
  logic                  rst_n      = 1'b0;
  logic [LANES-1:0]      lane_valid = '0;
  logic [32*LANES-1:0]   lane_data  = '0;
  logic [LANES-1:0]      lane_ready;
  logic                  res_tvalid;
  logic                  res_tready = 1'b0;
  logic [BEAT_BITS-1:0]  res_tdata;
  logic                  res_tlast;
  logic                  scan_en    = 1'b0;
  logic [7:0]            scan_in    = '0;
  logic [7:0]            scan_out;

  lcor_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .lane_valid (lane_valid),
    .lane_data  (lane_data),
    .lane_ready (lane_ready),
    .res_tvalid (res_tvalid),
    .res_tready (res_tready),
    .res_tdata  (res_tdata),
    .res_tlast  (res_tlast),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Run settings
  // ---------------------------------------------------------------------------
  // The ports must be quiet from the fourth clock edge of a reset on. Two edges
  // pass the synchronizer and one more reaches the port registers, so this
  // leaves one edge for the reset tree.
  localparam int RESET_QUIET_EDGES = 4;
  localparam int RESET_MIN_EDGES   = 8;
  localparam int RELEASE_EDGES     = 2;
  localparam int MAX_ERRORS        = 12;
  localparam int STALL_LIMIT       = 3000;
  localparam int SATURATE_VISITS   = 64 - int'(COUNT_MIN);
  localparam int GUARD_CYCLES      = 640;
  localparam int SHARE_SETTLE      = 40;
  localparam int SHARE_WINDOW      = 200;

  // Worst drain behind full FIFOs. At most 7 words wait ahead of each row
  // end. The slowest are the last word of a code-write packet, whose write
  // blocks event allocation for a cycle, and events for one zone, two a
  // cycle, so 4 writes and 24 events take 16 cycles. The drain starts 4
  // cycles after the last grant and lasts 630.
  localparam int BACKLOG_DRAIN_CYCLES = 650;
  localparam int BACKLOG_BURST        = 40;
  localparam int BACKLOG_EVENTS       = 6;
  localparam int BACKLOG_NEXT_EVENTS  = 40;
  localparam int BACKLOG_ZONE         = 2;
  localparam int BACKLOG_WRITE_ZONE   = 12;
  localparam int BACKLOG_WRITE_WORD   = 3;

  real          period_ns   = 0.941;
  string        test_name   = "workload";
  string        test_parts [$];
  string        test_part;
  int           part_start  = 0;
  int           seed        = 1;
  longint       cycle_limit = 40000;

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------
  lcor_model    model;

  int           gap_percent[LANES];

  // result stalls
  int           stall_percent       = 0;
  int           stall_burst_percent = 0;
  int           stall_left          = 0;
  int           last_beat_stall     = 0;
  int           last_beat_stalled   = 0;

  // reset tracking
  int           fall_events       = 0;
  int           fall_seen         = 0;
  int           low_edges         = 0;
  int           high_edges        = 0;
  bit           armed             = 1'b0;
  bit           frame_cut_pending = 1'b0;
  bit           previous_reset    = 1'b1;
  int           quiet_edges_max   = 0;
  int           release_edges_min = 1000;
  bit           quiet_seen        = 1'b0;
  bit           release_seen      = 1'b1;
  int           first_ready_fall  = 0;
  int           first_accesses    = 0;

  // result stream
  int           beat_index        = 0;
  int           frames_checked    = 0;
  int           frames_cut        = 0;
  int           frames_other      = 0;
  bit           frame_main_ok     = 1'b1;
  bit           frame_other_ok    = 1'b1;
  bit           hold_ready        = 1'b0;
  int           rows_received     [$];

  // the SoC's receiver, which frames by res_tlast and drops its partial
  // frame when it releases the block's reset
  int           receiver_beats    = 0;
  int           receiver_frames   = 0;
  int           receiver_dropped  = 0;
  int           receiver_cut      = 0;
  int           withdrawn         = 0;
  bit           previous_stalled  = 1'b0;
  logic [63:0]  previous_data     = '0;
  logic         previous_last     = 1'b0;

  // statistics
  longint       cycle             = 0;
  int           errors            = 0;
  int           words_accepted    = 0;
  int           words_lost        = 0;
  int           beats_taken       = 0;
  longint       progress_cycle    = 0;
  int           next_row          = 0;
  longint       accept_cycle      [LANES];
  int           accept_count      [LANES];
  logic [31:0]  accept_word       [LANES];
  int           accept_tag        [LANES];
  longint       row_end_cycle     [LANES];
  int           drain_cycles_max  = 0;
  int           drain_cycles_frame [$];
  int           ready_low_run     = 0;
  int           ready_low_max     = 0;

  // measurement window, opened by a tag accepted on lane 0
  int           window_open_tag   = -1;
  int           window_length     = 0;
  bit           window_on         = 1'b0;
  int           window_cycles     = 0;
  int           window_words      = 0;
  int           window_events     = 0;
  int           window_slots      = 0;

  // ---------------------------------------------------------------------------
  // Clock and reset edges
  // ---------------------------------------------------------------------------

  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // every reset, power-up included, lasts the specification's 8 edges or more
  always @(posedge rst_n) begin
    if (low_edges < RESET_MIN_EDGES) begin
      fail($sformatf("rst_n released after %0d rising edges low, under %0d", low_edges, RESET_MIN_EDGES));
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      high_edges <= high_edges + 1;
      low_edges  <= 0;
    end else begin
      low_edges  <= low_edges + 1;
      high_edges <= 0;
    end
  end

  // ---------------------------------------------------------------------------
  // Word source
  // ---------------------------------------------------------------------------
  // Word building and the lane queues live in a class because Verilator inlines
  // module functions into every unrolled test loop, which makes the bench take
  // minutes to compile. Each queued word carries the idle cycles to leave ahead
  // of it and a tag for measurement.

  class lane_source;

    int unsigned state;
    bit          use_noise;
    logic [31:0] word [LANES][$];
    int          gap  [LANES][$];
    int          tag  [LANES][$];

    function new(int unsigned seed);
      state     = seed == 0 ? 32'd1 : seed;
      use_noise = 1'b0;
    endfunction

    // random numbers
    function int unsigned next_random();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int pick(int low, int high);
      return low + int'(next_random() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next_random() % 100) < percent;
    endfunction

    function logic [63:0] random_code();
      return {next_random(), next_random()};
    endfunction

    function logic [31:0] noise();
      return use_noise ? next_random() : 32'd0;
    endfunction

    // words, with random reserved bits when noise is on
    function logic [31:0] event_word(int zone, int pixel, int chip);
      return lcor_model_pkg::event_word(zone, pixel, chip, noise());
    endfunction

    function logic [31:0] random_event(int zone);
      return event_word(zone, pick(0, PIXELS - 1), pick(0, CODE_CHIPS - 1));
    endfunction

    // event for a macro-pixel past the last, which the block discards
    function logic [31:0] stray_event(int zone);
      return event_word(zone, pick(PIXELS, 7), pick(0, CODE_CHIPS - 1));
    endfunction

    // event whose window starts at chip start of its zone's code
    function logic [31:0] window_event(int zone, int pixel, int start, int gate);
      return event_word(zone, pixel, chip_for_start(start, gate));
    endfunction

    function logic [31:0] gate_word(int zone, int gate);
      return lcor_model_pkg::gate_word(zone, gate, noise());
    endfunction

    function logic [31:0] code_word(int order, int zone, int index, logic [63:0] data);
      return lcor_model_pkg::code_word(order, zone, index, data, noise());
    endfunction

    function logic [31:0] enable_word(bit enable);
      return lcor_model_pkg::enable_word(enable, noise());
    endfunction

    function logic [31:0] row_end_word(int row);
      return lcor_model_pkg::row_end_word(row, noise());
    endfunction

    function logic [31:0] row_start_word();
      return lcor_model_pkg::row_start_word(noise());
    endfunction

    function logic [31:0] reserved_word();
      return lcor_model_pkg::reserved_word(noise());
    endfunction

    // lane queues
    function void send(int lane, logic [31:0] value, int idle = 0, int label = 0);
      word[lane].push_back(value);
      gap[lane].push_back(idle);
      tag[lane].push_back(label);
    endfunction

    function void send_all(logic [31:0] value);
      for (int lane = 0; lane < LANES; lane++) begin
        send(lane, value);
      end
    endfunction

    function void send_code(int lane, int zone, int index, logic [63:0] data, int idle = 0);
      for (int order = 0; order < 3; order++) begin
        send(lane, code_word(order, zone, index, data), order == 0 ? idle : 0);
      end
    endfunction

    function void clear();
      for (int lane = 0; lane < LANES; lane++) begin
        word[lane].delete();
        gap[lane].delete();
        tag[lane].delete();
      end
    endfunction

    function bit empty();
      for (int lane = 0; lane < LANES; lane++) begin
        if (word[lane].size() != 0) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // all 16 codes, distinct words, spread over the lanes in step
    function void load_codes();
      logic [63:0] data [ZONES * CODE_WORDS];
      for (int item = 0; item < ZONES * CODE_WORDS; item++) begin
        bit repeated;
        do begin
          data[item] = random_code();
          repeated   = 1'b0;
          for (int other = 0; other < item; other++) begin
            if (data[other] == data[item]) begin
              repeated = 1'b1;
            end
          end
        end while (repeated);
        send_code(item % LANES, item / CODE_WORDS, item % CODE_WORDS, data[item]);
      end
    endfunction

    function void set_random_gates(output int gate [ZONES]);
      for (int zone = 0; zone < ZONES; zone++) begin
        gate[zone] = pick(0, CODE_CHIPS - 1);
        send(zone % LANES, gate_word(zone, gate[zone]));
      end
    endfunction

  endclass

  lane_source source;

  // ---------------------------------------------------------------------------
  // Errors and end of run
  // ---------------------------------------------------------------------------

  // The calling process then waits forever, so that nothing prints after the verdict.
  event never;
  bit   stopped = 1'b0;

  task automatic stop_run(string reason);
    if (!stopped) begin
      $display("BENCH FAIL %s", reason);
    end
    stopped = 1'b1;
    $finish;
    @(never);
  endtask

  task automatic fail(string message);
    if (stopped) begin
      return;
    end
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) begin
      stop_run($sformatf("%0d errors, run stopped", errors));
    end
  endtask

  function automatic string beat_place(int index);
    int zone;
    int part;
    zone = index / TILE_BEATS;
    part = index % TILE_BEATS;
    if (part < ROW_BEATS * PIXELS) begin
      return $sformatf("beat %0d (zone %0d pixel %0d row beat %0d, lags %0d to %0d)", index, zone,
                       part / ROW_BEATS, part % ROW_BEATS, (BEAT_BITS * (part % ROW_BEATS)) / COUNT_BITS,
                       (BEAT_BITS * (part % ROW_BEATS) + BEAT_BITS - 1) / COUNT_BITS);
    end
    return $sformatf("beat %0d (zone %0d peak beat %0d)", index, zone, part - ROW_BEATS * PIXELS);
  endfunction

  // ---------------------------------------------------------------------------
  // One clock cycle
  // ---------------------------------------------------------------------------
  // Every input is driven at the falling edge. The registered outputs sampled
  // there are the ones seen at the next rising edge, so each transfer is known
  // when its inputs are driven. The test sequence runs after this work in each
  // cycle and waits for the next one with tick.

  event cycle_done;

  always @(negedge clk) begin
    cycle_work();
    ->cycle_done;
  end

  task automatic tick();
    @(cycle_done);
  endtask

  task automatic cycle_work();
    logic [LANES-1:0] ready;
    logic             valid;
    logic [63:0]      data;
    logic             last;

    cycle++;
    if (cycle > cycle_limit) begin
      stop_run($sformatf("watchdog: %0d cycles without finishing", cycle_limit));
    end
    ready = lane_ready;
    valid = res_tvalid;
    data  = res_tdata;
    last  = res_tlast;

    // progress while words wait or beats are due
    if (source.empty() && model.frame_beats.size() == 0) begin
      progress_cycle = cycle;
    end else if (cycle - progress_cycle > STALL_LIMIT) begin
      stop_run($sformatf("no word taken and no beat for %0d cycles: lanes hold %0d/%0d/%0d/%0d words, %0d beats due",
                         STALL_LIMIT, source.word[0].size(), source.word[1].size(), source.word[2].size(),
                         source.word[3].size(), model.frame_beats.size()));
    end

    // reset edges
    if (fall_events != fall_seen) begin
      fall_seen         = fall_events;
      frame_cut_pending = 1'b1;
      model.reset_block();
    end
    if (rst_n && frame_cut_pending) begin
      cut_frames();
    end
    if (!armed && !rst_n && low_edges >= RESET_QUIET_EDGES) begin
      armed = 1'b1;
    end

    // edges from each rst_n edge to the ports' reaction, for the summary
    if (armed && !rst_n && !quiet_seen && ready == '0 && !valid) begin
      quiet_seen = 1'b1;
      if (fall_seen > 0 && low_edges > quiet_edges_max) begin
        quiet_edges_max = low_edges;
      end
    end
    if (!rst_n) begin
      release_seen = 1'b0;
    end else begin
      quiet_seen = 1'b0;
      if (!release_seen && ready != '0) begin
        release_seen = 1'b1;
        if (high_edges < release_edges_min) begin
          release_edges_min = high_edges;
        end
      end
    end

    // ports of logic in reset
    if (armed && !rst_n && low_edges >= RESET_QUIET_EDGES) begin
      if (ready != '0 || valid) begin
        fail($sformatf("%0d edges into reset: lane_ready %b res_tvalid %b", low_edges, ready, valid));
      end
    end
    if (armed && rst_n && high_edges < RELEASE_EDGES) begin
      if (ready != '0 || valid) begin
        fail($sformatf("%0d edges after reset release: lane_ready %b res_tvalid %b", high_edges, ready,
                       valid));
      end
    end

    drive_lanes(ready);
    model.advance();
    drive_result(valid, data, last);
    previous_reset = !rst_n;
  endtask

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------
  // A word taken while rst_n is low is lost in the block, so it is offered
  // again, as a neighbor that is not reset would send its next word.

  task automatic drive_lanes(logic [LANES-1:0] ready);
    int               taken;
    int               events;
    bit               offered_zone [ZONES];
    int               zones;
    bit               any_low;

    taken  = 0;
    events = 0;
    zones  = 0;
    for (int zone = 0; zone < ZONES; zone++) begin
      offered_zone[zone] = 1'b0;
    end

    for (int lane = 0; lane < LANES; lane++) begin
      bit          offer;
      logic [31:0] word;
      int          tag;
      offer = 1'b0;
      if (armed && source.word[lane].size() > 0) begin
        if (source.gap[lane][0] > 0) begin
          source.gap[lane][0] = source.gap[lane][0] - 1;
        end else if (!source.chance(gap_percent[lane])) begin
          offer = 1'b1;
        end
      end
      word = offer ? source.word[lane][0] : source.next_random();
      lane_valid[lane]         = offer;
      lane_data[32*lane +: 32] = word;
      if (offer && word[31:30] == WORD_EVENT && !offered_zone[word[29:26]]) begin
        offered_zone[word[29:26]] = 1'b1;
        zones++;
      end
      if (offer && ready[lane]) begin
        if (!rst_n) begin
          words_lost++;
        end else begin
          void'(source.word[lane].pop_front());
          void'(source.gap[lane].pop_front());
          tag = source.tag[lane].pop_front();
          model.push(lane, word);
          words_accepted++;
          progress_cycle = cycle;
          taken++;
          if (word[31:30] == WORD_EVENT) begin
            events++;
          end
          accept_cycle[lane] = cycle;
          accept_word[lane]  = word;
          accept_tag[lane]   = tag;
          accept_count[lane]++;
          if (is_row_end(word)) begin
            row_end_cycle[lane] = cycle;
          end
          if (lane == 0 && tag == window_open_tag && window_cycles == 0) begin
            window_on = 1'b1;
          end
        end
      end
    end

    // a word taken in the first cycle in which lane_ready is high after a reset
    if (fall_seen > first_ready_fall && rst_n && ready != '0) begin
      first_ready_fall = fall_seen;
      if (taken != 0) begin
        first_accesses++;
      end
    end

    // throughput window
    if (window_on) begin
      window_cycles++;
      window_words  += taken;
      window_events += events;
      window_slots  += 2 * zones;
      if (window_cycles == window_length) begin
        window_on = 1'b0;
      end
    end

    // longest run of cycles with a lane not ready
    any_low = armed && rst_n && ready != '1;
    if (any_low) begin
      ready_low_run++;
      if (ready_low_run > ready_low_max) begin
        ready_low_max = ready_low_run;
      end
    end else begin
      ready_low_run = 0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Result stream
  // ---------------------------------------------------------------------------

  task automatic drive_result(logic valid, logic [63:0] data, logic last);
    bit ready_out;
    bit near_reset;

    near_reset = !rst_n || previous_reset || frame_cut_pending;
    if (armed && previous_stalled && near_reset && !valid) begin
      withdrawn++;
    end
    if (armed && previous_stalled && !near_reset) begin
      if (!valid) begin
        fail($sformatf("res_tvalid fell without a transfer at %s", beat_place(beat_index)));
      end else if (data !== previous_data || last !== previous_last) begin
        fail($sformatf("res_tdata or res_tlast changed while stalled at %s: %h/%b then %h/%b",
                       beat_place(beat_index), previous_data, previous_last, data, last));
      end
    end

    // stall pattern
    if (stall_left > 0) begin
      stall_left--;
      ready_out = 1'b0;
    end else if (source.chance(stall_burst_percent)) begin
      stall_left = source.pick(4, 40);
      ready_out  = 1'b0;
    end else begin
      ready_out = !source.chance(stall_percent);
    end
    if (valid && beat_index == FRAME_BEATS - 1 && last_beat_stalled < last_beat_stall) begin
      last_beat_stalled++;
      ready_out = 1'b0;
    end
    if (!armed || hold_ready) begin
      ready_out = 1'b0;
    end
    res_tready = ready_out;

    if (valid && ready_out) begin
      check_beat(data, last);
      receive_beat(last);
      last_beat_stalled = 0;
    end
    previous_stalled = armed && valid && !ready_out;
    previous_data    = data;
    previous_last    = last;
  endtask

  // A frame matches the model's count or, after a free write between rows,
  // the other count, but never a mix of the two.
  task automatic check_beat(logic [63:0] data, logic last);
    logic [63:0] expected;
    logic [63:0] other;
    logic        expected_last;
    beats_taken++;
    progress_cycle = cycle;
    if (model.frame_beats.size() == 0) begin
      fail($sformatf("result beat %h (last %b) with no frame due", data, last));
      return;
    end
    expected      = model.frame_beats.pop_front();
    other         = model.other_beats.pop_front();
    expected_last = beat_index == FRAME_BEATS - 1;
    if (beat_index == 0) begin
      frame_main_ok  = 1'b1;
      frame_other_ok = 1'b1;
    end
    frame_main_ok  = frame_main_ok && data === expected;
    frame_other_ok = frame_other_ok && data === other;
    if ((!frame_main_ok && !frame_other_ok) || last !== expected_last) begin
      fail($sformatf("frame of row %0d %s: got %h last %b, expected %h last %b%s", model.frame_rows[0],
                     beat_place(beat_index), data, last, expected, expected_last,
                     other === expected ? "" : $sformatf(" (or %h)", other)));
      frame_main_ok  = 1'b1;
      frame_other_ok = 1'b1;
    end
    beat_index++;
    if (beat_index == FRAME_BEATS) begin
      longint row_end_last;
      row_end_last = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (row_end_cycle[lane] > row_end_last) begin
          row_end_last = row_end_cycle[lane];
        end
      end
      drain_cycles_frame.push_back(int'(cycle - row_end_last));
      if (int'(cycle - row_end_last) > drain_cycles_max) begin
        drain_cycles_max = int'(cycle - row_end_last);
      end
      if (!frame_main_ok) begin
        frames_other++;
      end
      beat_index = 0;
      frames_checked++;
      rows_received.push_back(model.frame_rows.pop_front());
    end
  endtask

  task automatic receive_beat(logic last);
    receiver_beats++;
    if (last) begin
      if (receiver_beats != FRAME_BEATS) begin
        fail($sformatf("receiver: frame of %0d beats ended by res_tlast", receiver_beats));
      end
      receiver_frames++;
      receiver_beats = 0;
    end
  endtask

  // A frame that a reset interrupts ends there, and frames not yet begun are lost.
  // The receiver drops its partial frame here, when rst_n rises.
  function automatic void cut_frames();
    if (beat_index != 0 || model.frame_beats.size() != 0) begin
      frames_cut++;
    end
    model.frame_beats.delete();
    model.other_beats.delete();
    model.frame_rows.delete();
    beat_index        = 0;
    frame_cut_pending = 1'b0;
    if (receiver_beats != 0) begin
      receiver_dropped++;
      receiver_cut   = receiver_beats;
      receiver_beats = 0;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------
  // rst_n falls fall_phase of a period after a rising edge and rises
  // rise_phase of a period after the edge that ends low_cycles.

  task automatic pulse_reset(real fall_phase, int low_cycles, real rise_phase);
    if (low_cycles < RESET_MIN_EDGES) begin
      stop_run($sformatf("test asks for a reset of %0d edges", low_cycles));
    end
    fork
      begin
        real fall_delay;
        real rise_delay;
        int  low_count;
        fall_delay = fall_phase * period_ns;
        rise_delay = rise_phase * period_ns;
        low_count  = low_cycles;
        @(posedge clk);
        #(fall_delay);
        rst_n = 1'b0;
        fall_events++;
        repeat (low_count) @(posedge clk);
        #(rise_delay);
        rst_n = 1'b1;
      end
    join_none
  endtask

  task automatic wait_fall();
    int target;
    target = fall_events + 1;
    while (fall_seen < target) begin
      tick();
    end
  endtask

  task automatic wait_release();
    int limit;
    limit = 0;
    while (!rst_n || high_edges < RELEASE_EDGES) begin
      tick();
    end
    while (lane_ready != '1 && source.empty()) begin
      tick();
      limit++;
      if (limit > 32) begin
        stop_run("lane_ready stays low after reset with empty lanes");
      end
    end
  endtask

  // The model is reset here as well, because a run may hold several tests.
  task automatic power_up();
    rst_n = 1'b0;
    model.reset_block();
    repeat (8) tick();
    fork
      begin
        #(0.4 * period_ns);
        rst_n = 1'b1;
      end
    join_none
    tick();
    wait_release();
  endtask

  function automatic int take_row();
    int row;
    row      = next_row;
    next_row = (next_row + 1) % 256;
    return row;
  endfunction

  // ---------------------------------------------------------------------------
  // Waiting
  // ---------------------------------------------------------------------------

  task automatic wait_sent();
    while (!source.empty()) begin
      tick();
    end
  endtask

  task automatic wait_frames();
    wait_sent();
    while (model.frame_beats.size() != 0 || beat_index != 0) begin
      tick();
    end
    repeat (8) tick();
  endtask

  // between rows, with every lane empty, so that words sent together reach their heads together
  task automatic wait_idle();
    wait_frames();
    repeat (8) tick();
    if (model.state != STATE_IDLE) begin
      stop_run("block expected idle between rows");
    end
  endtask

  task automatic send_aligned(logic [31:0] words [LANES], logic [LANES-1:0] lanes);
    longint first;
    wait_idle();
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes[lane]) begin
        source.send(lane, words[lane]);
      end
    end
    wait_sent();
    first = -1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes[lane]) begin
        if (first < 0) begin
          first = accept_cycle[lane];
        end else if (accept_cycle[lane] != first) begin
          stop_run("words sent together were taken in different cycles");
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Start of every test
  // ---------------------------------------------------------------------------
  // After reset the block waits in sync for one row number on every lane. The
  // code tables are then loaded over four lanes in step, so that four complete
  // packets reach their heads in each write cycle.

  task automatic start_test(bit enable, int first_row = 0);
    int writes_before;

    // stimulus settings of an earlier test in the run
    source.use_noise    = 1'b0;
    stall_percent       = 0;
    stall_burst_percent = 0;
    last_beat_stall     = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      gap_percent[lane] = 0;
    end

    writes_before = model.code_writes;
    next_row      = first_row;
    power_up();
    source.send_all(source.row_end_word(take_row()));
    source.load_codes();
    if (enable) begin
      source.send(0, source.enable_word(1'b1));
    end
    wait_sent();
    repeat (4) tick();
    if (model.code_writes - writes_before != ZONES * CODE_WORDS) begin
      stop_run($sformatf("%0d code words written while loading, expected %0d", model.code_writes - writes_before,
                         ZONES * CODE_WORDS));
    end
  endtask

  // one row of random events on every lane
  task automatic random_row(int events_per_lane);
    int row;
    row = take_row();
    source.send_all(source.row_start_word());
    for (int item = 0; item < events_per_lane; item++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        source.send(lane, source.random_event(source.pick(0, ZONES - 1)));
      end
    end
    source.send_all(source.row_end_word(row));
  endtask

  // ---------------------------------------------------------------------------
  // Test: sustained burst
  // ---------------------------------------------------------------------------
  // Every cycle takes two events for each of two zones, and the zones rotate.
  // The window lies inside the second row, after the first drain.

  task automatic test_workload();
    int    burst;
    int    gate [ZONES];
    int    counted_before;
    int    accept_pct;
    int    retire_pct;
    burst = 1000;
    start_test(1'b1);
    source.set_random_gates(gate);
    wait_sent();
    counted_before = model.events_counted;
    for (int row = 0; row < 3; row++) begin
      int number;
      number = take_row();
      source.send_all(source.row_start_word());
      for (int index = 0; index < burst; index++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          int zone;
          zone = (2 * index + lane / 2) % ZONES;
          source.send(lane, source.event_word(zone, source.pick(0, PIXELS - 1), source.pick(0, CODE_CHIPS - 1)), 0,
               (row + 1) * 100000 + index);
        end
      end
      source.send_all(source.row_end_word(number));
    end
    window_open_tag = 200000 + 100;
    window_length   = burst - 200;
    wait_frames();

    if (model.events_counted - counted_before != 3 * LANES * burst) begin
      fail($sformatf("%0d events counted in the burst, %0d sent", model.events_counted - counted_before,
                     3 * LANES * burst));
    end
    if (window_cycles == 0 || window_on) begin
      stop_run("measurement window did not open and close");
    end
    accept_pct = (100 * window_words) / (LANES * window_cycles);
    retire_pct = (100 * window_events) / window_slots;
    $display("burst window: %0d cycles, %0d words taken, %0d events for %0d tile update slots",
             window_cycles, window_words, window_events, window_slots);
    $display("FIGURE burst_accept_pct %0d", accept_pct);
    $display("FIGURE burst_retire_pct %0d", retire_pct);
    $display("FIGURE drain_cycles %0d", drain_cycles_max);
    $display("FIGURE ready_low_cycles %0d", ready_low_max);
    $display("FIGURE cycles %0d", cycle);
    if (accept_pct != 100 || retire_pct != 100) begin
      fail($sformatf("sustained burst below full rate: accept %0d%%, retire %0d%%", accept_pct, retire_pct));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Test: code window start over all 1,024 chips
  // ---------------------------------------------------------------------------

  task automatic test_window();
    int gate [ZONES];
    start_test(1'b1);
    for (int row = 0; row < (CODE_CHIPS + ZONES * PIXELS - 1) / (ZONES * PIXELS); row++) begin
      int number;
      source.set_random_gates(gate);
      number = take_row();
      source.send_all(source.row_start_word());
      for (int zone = 0; zone < ZONES; zone++) begin
        for (int pixel = 0; pixel < PIXELS; pixel++) begin
          int start;
          start = (row * ZONES * PIXELS + zone * PIXELS + pixel + 99) % CODE_CHIPS;
          source.send((zone + pixel) % LANES, source.window_event(zone, pixel, start, gate[zone]));
        end
      end
      source.send_all(source.row_end_word(number));
    end
    wait_frames();
  endtask

  // ---------------------------------------------------------------------------
  // Test: code loading and code writes among events
  // ---------------------------------------------------------------------------

  task automatic test_code_load();
    int          gate [ZONES];
    logic [31:0] words [LANES];
    int          row;

    start_test(1'b1);
    source.set_random_gates(gate);

    // one event per zone and code word
    for (int part = 0; part < (CODE_WORDS + PIXELS - 1) / PIXELS; part++) begin
      row = take_row();
      source.send_all(source.row_start_word());
      for (int zone = 0; zone < ZONES; zone++) begin
        for (int pixel = 0; pixel < PIXELS; pixel++) begin
          int index;
          index = (part * PIXELS + pixel) % CODE_WORDS;
          source.send(zone % LANES, source.window_event(zone, pixel, 64 * index + source.pick(0, 32), gate[zone]));
        end
      end
      source.send_all(source.row_end_word(row));
    end
    wait_frames();

    // two lanes' packets in one cycle, between rows
    wait_idle();
    for (int order = 0; order < 3; order++) begin
      logic [63:0] data_a;
      logic [63:0] data_b;
      data_a   = source.random_code();
      data_b   = source.random_code();
      words[1] = source.code_word(order, 3, 5, data_a);
      words[2] = source.code_word(order, 9, 12, data_b);
      if (order == 0) begin
        send_aligned(words, 4'b0110);
      end else begin
        source.send(1, words[1]);
        source.send(2, words[2]);
      end
    end
    wait_sent();

    // three lanes' packets in one cycle inside a row, each followed by events on the new word
    row = take_row();
    source.send_all(source.row_start_word());
    wait_sent();
    repeat (4) tick();
    source.send_code(0, 4, 2, source.random_code());
    source.send_code(1, 11, 7, source.random_code());
    source.send_code(3, 14, 15, source.random_code());
    for (int item = 0; item < 6; item++) begin
      source.send(0, source.window_event(4, item % PIXELS, 64 * 2 + source.pick(0, 32), gate[4]));
      source.send(1, source.window_event(11, item % PIXELS, 64 * 7 + source.pick(0, 32), gate[11]));
      source.send(3, source.window_event(14, item % PIXELS, 64 * 15 + source.pick(33, 63), gate[14]));
      source.send(2, source.window_event(item, item % PIXELS, 64 * 5 + source.pick(0, 63), gate[item]));
      source.send(0, source.window_event(3, item % PIXELS, 64 * 5 + source.pick(0, 32), gate[3]));
      source.send(1, source.window_event(9, item % PIXELS, 64 * 12 + source.pick(0, 32), gate[9]));
    end
    source.send_all(source.row_end_word(row));
    wait_frames();

    // a code write between events of its own zone
    code_write_race(0, 7, 4, gate);
    code_write_race(3, 12, 0, gate);
    code_write_race(2, 1, 9, gate);
  endtask

  // The writing lane reads the written word before and after the write. The
  // other lanes read other words of the same zone in the same cycles.
  task automatic code_write_race(int writer, int zone, int index, int gate [ZONES]);
    int row;
    row = take_row();
    source.send_all(source.row_start_word());
    wait_sent();
    for (int item = 0; item < 3; item++) begin
      source.send(writer, source.window_event(zone, item % PIXELS, 64 * index + source.pick(0, 32), gate[zone]));
    end
    source.send_code(writer, zone, index, source.random_code());
    for (int item = 0; item < 3; item++) begin
      source.send(writer, source.window_event(zone, item % PIXELS, 64 * index + source.pick(0, 32), gate[zone]));
    end
    source.send(writer, source.window_event(zone, 3, 64 * ((index + 15) % CODE_WORDS) + source.pick(33, 63),
                                            gate[zone]));
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane != writer) begin
        for (int item = 0; item < 10; item++) begin
          int other;
          other = (index + 2 + (item + lane) % 12) % CODE_WORDS;
          source.send(lane, source.window_event(zone, (item + lane) % PIXELS, 64 * other + source.pick(0, 32),
                                               gate[zone]));
        end
      end
    end
    source.send_all(source.row_end_word(row));
    wait_frames();
  endtask

  // ---------------------------------------------------------------------------
  // Test: configuration behind lane 0's row end
  // ---------------------------------------------------------------------------
  // Lanes 1 to 3 queue zone-5 events for the next row while lane 0 still sends
  // the new gate and code word of zone 5, with idle cycles between its words.

  task automatic test_row_config();
    int gate [ZONES];
    start_test(1'b1);
    source.set_random_gates(gate);
    for (int pass = 0; pass < 3; pass++) begin
      int          row;
      int          index;
      int          short_gap;
      logic [63:0] data;
      index     = (3 * pass + 6) % CODE_WORDS;
      data      = source.random_code();
      short_gap = pass == 0 ? 3 : 150;
      row       = take_row();

      // row with the old configuration
      source.send_all(source.row_start_word());
      for (int item = 0; item < 6; item++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          source.send(lane, source.window_event(5, item % PIXELS, 64 * index + source.pick(0, 32), gate[5]));
          source.send(lane, source.random_event(source.pick(0, ZONES - 1)));
        end
      end
      source.send_all(source.row_end_word(row));

      // lane 0 configuration with gaps
      gate[5] = source.pick(0, CODE_CHIPS - 1);
      if (pass == 2) begin
        gap_percent[0] = 40;
      end
      source.send(0, source.gate_word(5, gate[5]), short_gap);
      source.send(0, source.code_word(0, 5, index, data), short_gap);
      source.send(0, source.code_word(1, 5, index, data), short_gap);
      source.send(0, source.code_word(2, 5, index, data), short_gap);
      if (pass == 2) begin
        source.send(1, source.gate_word(9, source.pick(0, CODE_CHIPS - 1)), 20);
        source.send(2, source.gate_word(10, source.pick(0, CODE_CHIPS - 1)), 20);
      end
      source.send(0, source.row_start_word(), short_gap);
      for (int lane = 1; lane < LANES; lane++) begin
        source.send(lane, source.row_start_word());
      end

      // next row: zone-5 events at the heads of lanes 1 to 3
      row = take_row();
      for (int item = 0; item < 8; item++) begin
        for (int lane = 1; lane < LANES; lane++) begin
          source.send(lane, source.window_event(5, (item + lane) % PIXELS, 64 * index + source.pick(0, 63), gate[5]));
        end
      end
      for (int item = 0; item < 4; item++) begin
        source.send(0, source.window_event(5, item, 64 * index + source.pick(0, 63), gate[5]));
      end
      source.send_all(source.row_end_word(row));
      wait_frames();
      gap_percent[0] = 0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Test: row ends reached at different times
  // ---------------------------------------------------------------------------

  task automatic test_row_barrier();
    int gate [ZONES];
    int first;
    start_test(1'b1, 250);
    source.set_random_gates(gate);
    wait_sent();

    // one lane early, one late with an event just ahead of its row end
    source.send_all(source.row_start_word());
    for (int pass = 0; pass < 6; pass++) begin
      int row;
      int early;
      int late;
      row   = take_row();
      early = pass % LANES;
      late  = (pass + 1 + pass / LANES) % LANES;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane == early) begin
          source.send(lane, source.random_event(source.pick(0, ZONES - 1)));
          source.send(lane, source.row_end_word(row));
        end else if (lane == late) begin
          for (int item = 0; item < 8; item++) begin
            source.send(lane, source.random_event(source.pick(0, ZONES - 1)), 12);
          end
          source.send(lane, source.event_word(0, 1, source.pick(0, CODE_CHIPS - 1)), 40);
          source.send(lane, source.row_end_word(row));
        end else begin
          for (int item = 0; item < 6; item++) begin
            source.send(lane, source.random_event(source.pick(0, ZONES - 1)), source.pick(0, 10));
          end
          source.send(lane, source.row_end_word(row), source.pick(0, 30));
        end
      end
      source.send_all(source.row_start_word());
      for (int item = 0; item < 12; item++) begin
        source.send(early, source.random_event(source.pick(0, ZONES - 1)));
      end
    end
    first = take_row();
    source.send_all(source.row_end_word(first));
    wait_frames();

    // lane 0 misses a row end, and the lanes realign without a frame
    begin
      int row;
      row = take_row();
      source.send_all(source.row_start_word());
      for (int lane = 0; lane < LANES; lane++) begin
        for (int item = 0; item < 5; item++) begin
          source.send(lane, source.random_event(source.pick(0, ZONES - 1)), lane == 0 ? 0 : 6);
        end
        if (lane != 0) begin
          source.send(lane, source.row_end_word(row));
        end
      end
      row = take_row();
      for (int lane = 0; lane < LANES; lane++) begin
        source.send(lane, source.row_start_word());
        for (int item = 0; item < 5; item++) begin
          source.send(lane, source.random_event(source.pick(0, ZONES - 1)));
        end
        source.send(lane, source.row_end_word(row));
      end
      random_row(10);
      wait_frames();
    end

    // row numbers 128 apart, so no lane is behind and every row end is dropped
    begin
      int row;
      row = take_row();
      source.send_all(source.row_start_word());
      for (int lane = 0; lane < LANES; lane++) begin
        source.send(lane, source.random_event(source.pick(0, ZONES - 1)));
        source.send(lane, source.row_end_word(lane < 2 ? row : (row + 128) % 256));
      end
      row = take_row();
      source.send_all(source.row_end_word(row));
      random_row(10);
      wait_frames();
    end
    // a second row end on lane 2 reaches its head in idle
    begin
      int syncs;
      syncs = model.syncs_done;
      random_row(6);
      source.send(2, source.row_end_word((next_row + 255) % 256));
      random_row(6);
      random_row(6);
      wait_frames();
      if (model.syncs_done != syncs + 1) begin
        fail("the row end in idle did not lead to one sync");
      end
    end
    if (model.rows_lost != 2) begin
      fail($sformatf("%0d rows lost to row-number mismatches, the test makes 2", model.rows_lost));
    end
    for (int pass = 0; pass < 3; pass++) begin
      sync_flush(pass);
    end
    if (model.rows_lost != 5) begin
      fail($sformatf("%0d rows lost to row-number mismatches, the test makes 5", model.rows_lost));
    end
  endtask

  // Lanes 0 to 2 send row end N and at once N + 1. Lane 3 skips N and sends
  // an event with row end N + 1 close behind it, so the event is allocated in
  // the cycle before the mismatch (pass 0) or one or two cycles earlier, and
  // the four N + 1 meet right after. If the clear at sync exit went ahead of
  // the event, the event would show in the next frame.
  task automatic sync_flush(int pass);
    int skipped;
    int row;
    wait_idle();
    skipped = take_row();
    row     = take_row();
    source.send_all(source.row_start_word());
    for (int lane = 0; lane < 3; lane++) begin
      source.send(lane, source.row_end_word(skipped));
      source.send(lane, source.row_end_word(row));
    end
    source.send(3, source.event_word(9 + pass, pass, source.pick(0, CODE_CHIPS - 1)), 12);
    source.send(3, source.row_end_word(row), pass);
    random_row(4);
    wait_frames();
  endtask

  // ---------------------------------------------------------------------------
  // Test: reset inside a code-write packet
  // ---------------------------------------------------------------------------

  task automatic test_reset_packet();
    real fall_phase [3] = '{0.3, 0.65, 0.9};
    real rise_phase [3] = '{0.6, 0.1, 0.45};
    start_test(1'b1);
    random_row(20);
    wait_frames();
    for (int pass = 0; pass < 3; pass++) begin
      logic [63:0] data;
      logic [31:0] after [2];
      logic [31:0] marker;
      logic [31:0] header;
      int          row;
      int          gate [ZONES];
      data = source.random_code();
      wait_idle();

      // header, or header and second word, then reset
      source.send(2, source.code_word(0, 6, 9, data));
      if (pass == 2) begin
        source.send(2, source.code_word(1, 6, 9, data));
      end
      wait_sent();
      repeat (2) tick();
      pulse_reset(fall_phase[pass], RESET_MIN_EDGES + pass, rise_phase[pass]);
      wait_fall();

      // the rest of the packet, as the neighbor sends it
      row    = take_row();
      marker = source.row_end_word(row);
      header = source.code_word(0, 3, 1, ~data);
      case (pass)
        0: begin
          after[0] = {WORD_CODE, 2'd1, marker[27:0]};
          after[1] = {WORD_CODE, 2'd2, 12'd0, marker[15:0]};
        end
        1: begin
          after[0] = {WORD_CODE, 2'd1, header[27:0]};
          after[1] = {WORD_CODE, 2'd2, 12'd0, header[15:0]};
        end
        default: begin
          after[0] = {WORD_CODE, 2'd2, 12'd0, marker[15:0]};
          after[1] = {WORD_CODE, 2'd2, 12'd0, header[15:0]};
        end
      endcase
      source.send(2, after[0]);
      source.send(2, after[1]);
      source.send_all(source.row_end_word(row));
      wait_release();

      // three rows that read the words a wrong decode would write
      for (int frame = 0; frame < 3; frame++) begin
        source.set_random_gates(gate);
        if (frame == 0) begin
          source.send(1, source.enable_word(1'b1));
        end
        if (frame == 2) begin
          source.send_code(2, 6, 9, source.random_code());
        end
        row = take_row();
        source.send_all(source.row_start_word());
        for (int item = 0; item < 8; item++) begin
          source.send(item % LANES, source.window_event(6, item % PIXELS, 64 * 9 + source.pick(0, 32), gate[6]));
          source.send((item + 1) % LANES, source.window_event(3, item % PIXELS, 64 + source.pick(0, 32), gate[3]));
          source.send((item + 2) % LANES, source.window_event(6, item % PIXELS, 512 + source.pick(33, 63), gate[6]));
          source.send((item + 3) % LANES, source.random_event(source.pick(0, ZONES - 1)));
        end
        source.send_all(source.row_end_word(row));
      end
      wait_frames();
    end
    reset_config();
    if (first_accesses != fall_seen) begin
      fail($sformatf("a word was taken in the first ready cycle after %0d of %0d resets", first_accesses, fall_seen));
    end
  endtask

  // Rows are counted, and then the block alone is reset in mid-row while a
  // code-write packet waits behind lane 1's row end. The reset returns the
  // gates and the enable to 0 and loses the packet. The next row gives an
  // empty frame, the row after the enable alone counts with gate 0 and the
  // old code word, and the row after the gates and the packet are sent again
  // counts as before the reset.
  task automatic reset_config();
    int          gate [ZONES];
    int          zero [ZONES];
    int          row;
    int          counted;
    logic [63:0] kept;
    logic [63:0] fresh;
    wait_idle();
    for (int zone = 0; zone < ZONES; zone++) begin
      zero[zone] = 0;
    end
    kept  = source.random_code();
    fresh = ~kept;
    source.set_random_gates(gate);
    source.send_code(3, 7, 4, kept);
    source.send(2, source.enable_word(1'b1));
    config_row(gate);
    config_row(gate);
    wait_frames();

    // reset with the packet behind lane 1's row end
    row = take_row();
    source.send_all(source.row_start_word());
    source.send(1, source.random_event(7));
    source.send(1, source.row_end_word(row));
    source.send_code(1, 7, 4, fresh);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane != 1) begin
        for (int item = 0; item < 12; item++) begin
          source.send(lane, source.random_event(source.pick(0, ZONES - 1)), 6);
        end
      end
    end
    while (source.word[1].size() != 0) begin
      tick();
    end
    repeat (3) tick();
    pulse_reset(0.55, 9, 0.35);
    wait_fall();
    source.clear();
    counted = model.events_counted;
    source.send_all(source.row_end_word(row));

    // nothing sent again
    config_row(zero);
    wait_release();
    wait_frames();
    if (model.events_counted != counted || model.code[7][4] !== kept) begin
      stop_run("reset_config: events counted before the enable was sent again, or the packet was kept");
    end

    // the enable alone
    source.send(0, source.enable_word(1'b1));
    config_row(zero);

    // the gates and the lost packet
    for (int zone = 0; zone < ZONES; zone++) begin
      source.send((zone + 1) % LANES, source.gate_word(zone, gate[zone]));
    end
    source.send_code(1, 7, 4, fresh);
    config_row(gate);
    wait_frames();
    if (model.code[7][4] !== fresh || model.events_counted == counted) begin
      stop_run("reset_config: configuration sent again was not applied");
    end
  endtask

  // a row in which a third of the events read code word 4 of zone 7
  task automatic config_row(int gate [ZONES]);
    int row;
    row = take_row();
    source.send_all(source.row_start_word());
    for (int item = 0; item < 12; item++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (item % 3 == lane % 3) begin
          source.send(lane, source.window_event(7, (item + lane) % PIXELS, 64 * 4 + source.pick(0, 32), gate[7]));
        end else begin
          source.send(lane, source.random_event(source.pick(0, ZONES - 1)));
        end
      end
    end
    source.send_all(source.row_end_word(row));
  endtask

  // ---------------------------------------------------------------------------
  // Test: reset under traffic
  // ---------------------------------------------------------------------------

  task automatic test_reset_traffic();
    int gate [ZONES];
    int row;
    start_test(1'b1);
    source.set_random_gates(gate);
    wait_sent();

    // full traffic inside a row, then a gate write offered on lane 0 in the first cycle after reset
    row = take_row();
    source.send_all(source.row_start_word());
    for (int item = 0; item < 200; item++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        source.send(lane, source.random_event(source.pick(0, ZONES - 1)));
      end
    end
    repeat (100) tick();
    pulse_reset(0.15, 8, 0.8);
    wait_fall();
    source.clear();
    gate[4] = source.pick(0, CODE_CHIPS - 1);
    source.send(0, source.gate_word(4, gate[4]));
    source.send_all(source.row_end_word(row));
    source.send(0, source.enable_word(1'b1));
    row = take_row();
    source.send_all(source.row_start_word());
    for (int item = 0; item < 20; item++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        source.send(lane, source.window_event(4, lane, source.pick(0, CODE_CHIPS - 1), gate[4]));
        source.send(lane, source.random_event(source.pick(0, ZONES - 1)));
      end
    end
    source.send_all(source.row_end_word(row));
    wait_release();
    wait_frames();

    // reset during a drain, with the next row waiting and the stream stalling
    row = take_row();
    source.send_all(source.row_start_word());
    for (int item = 0; item < 30; item++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        source.send(lane, source.random_event(source.pick(0, ZONES - 1)));
      end
    end
    source.send_all(source.row_end_word(row));
    row = take_row();
    source.send_all(source.row_start_word());
    for (int item = 0; item < 40; item++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        source.send(lane, source.random_event(source.pick(0, ZONES - 1)));
      end
    end
    stall_percent = 20;
    while (beat_index < 100) begin
      tick();
    end
    pulse_reset(0.45, 9, 0.3);
    wait_fall();
    source.clear();
    source.send_all(source.row_end_word(row));
    source.send(3, source.enable_word(1'b1));
    random_row(25);
    wait_release();
    wait_frames();
    stall_percent = 0;
    if (frames_cut == 0) begin
      fail("no frame was cut by the reset during the drain");
    end

    // reset after 300 events on one macro-pixel
    row = take_row();
    source.send_all(source.row_start_word());
    for (int item = 0; item < 75; item++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        source.send(lane, source.event_word(2, 1, 500));
      end
    end
    wait_sent();
    repeat (20) tick();
    pulse_reset(0.35, 9, 0.55);
    wait_fall();
    source.send_all(source.row_end_word(row));
    source.send(2, source.enable_word(1'b1));
    row = take_row();
    source.send_all(source.row_start_word());
    for (int lane = 0; lane < LANES; lane++) begin
      source.send(lane, source.event_word(2, 1, 500));
      for (int item = 0; item < 5; item++) begin
        source.send(lane, source.random_event(source.pick(0, ZONES - 1)));
      end
    end
    source.send_all(source.row_end_word(row));
    wait_release();
    wait_frames();

    // reset just after lane 0's row end, while lanes 1 to 3 still send events
    row = take_row();
    source.send_all(source.row_start_word());
    source.send(0, source.random_event(source.pick(0, ZONES - 1)));
    source.send(0, source.row_end_word(row));
    for (int lane = 1; lane < LANES; lane++) begin
      for (int item = 0; item < 8; item++) begin
        source.send(lane, source.random_event(source.pick(0, ZONES - 1)), 10);
      end
      source.send(lane, source.row_end_word(row));
    end
    for (int pass = 0; pass < 2; pass++) begin
      row = take_row();
      if (pass == 1) begin
        source.send(1, source.enable_word(1'b1));
      end
      source.send_all(source.row_start_word());
      for (int lane = 0; lane < LANES; lane++) begin
        for (int item = 0; item < 10; item++) begin
          source.send(lane, source.random_event(source.pick(0, ZONES - 1)));
        end
      end
      source.send_all(source.row_end_word(row));
    end
    while (!(accept_cycle[0] == cycle && is_row_end(accept_word[0]))) begin
      tick();
    end
    pulse_reset(0.7, 8, 0.95);
    wait_fall();
    wait_release();
    wait_frames();

    // resets under the sustained burst at each step of the zone rotation, so
    // that every crossbar bus holds an event at some reset; the row after each
    // has no events, and its frame must be empty
    for (int step = 0; step < ZONES / 2; step++) begin
      row = take_row();
      source.send_all(source.row_start_word());
      for (int index = 0; index < 100; index++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          source.send(lane, source.random_event((2 * index + lane / 2) % ZONES), 0, index + 1);
        end
      end
      accept_tag[0] = 0;
      while (accept_tag[0] != 40 + step) begin
        tick();
      end
      pulse_reset(0.25, RESET_MIN_EDGES + step % 3, 0.6);
      wait_fall();
      source.clear();
      source.send_all(source.row_end_word(row));
      source.send(step % LANES, source.enable_word(1'b1));
      row = take_row();
      source.send_all(source.row_start_word());
      for (int lane = 0; lane < LANES; lane++) begin
        source.send(lane, source.row_end_word(row), 40);
      end
      wait_release();
      wait_frames();
    end
    if (model.frames_made != frames_checked + frames_cut) begin
      fail($sformatf("%0d frames made by the model, %0d checked and %0d cut", model.frames_made,
                     frames_checked, frames_cut));
    end

    reset_rows_ahead();
    reset_stream(0);
    reset_stream(1);
    reset_stream(2);
    if (first_accesses != fall_seen) begin
      fail($sformatf("a word was taken in the first ready cycle after %0d of %0d resets", first_accesses, fall_seen));
    end
  endtask

  // Lanes 0 to 2 hold row end A at their heads and lane 3 still sends events
  // of row A when the block alone is reset. The lanes go on as the front-end
  // sends: row ends B, B, B and A reach the heads, lane 3's A is behind and
  // dropped, and rows A and B are lost. The next frame is of row C.
  task automatic reset_rows_ahead();
    int row_a;
    int row_b;
    int row_c;
    int made;
    int received;
    wait_idle();
    row_a = take_row();
    row_b = take_row();
    row_c = take_row();
    source.send_all(source.row_start_word());
    for (int lane = 0; lane < LANES; lane++) begin
      for (int item = 0; item < (lane < 3 ? 3 : 10); item++) begin
        source.send(lane, source.random_event(source.pick(0, ZONES - 1)), lane < 3 ? 0 : 8);
      end
      source.send(lane, source.row_end_word(row_a));
      source.send(lane, source.row_start_word());
      for (int item = 0; item < 6; item++) begin
        source.send(lane, source.random_event(source.pick(0, ZONES - 1)));
      end
      source.send(lane, source.row_end_word(row_b));
      if (lane == 0) begin
        source.send(lane, source.enable_word(1'b1));
      end
      source.send(lane, source.row_start_word());
      for (int item = 0; item < 6; item++) begin
        source.send(lane, source.random_event(source.pick(0, ZONES - 1)));
      end
      source.send(lane, source.row_end_word(row_c));
    end
    repeat (20) tick();
    for (int lane = 0; lane < 3; lane++) begin
      if (accept_count[lane] == 0 || source.word[lane].size() == 0) begin
        stop_run("reset_rows_ahead: lanes 0 to 2 are not held at row end A");
      end
    end
    made     = model.frames_made;
    received = rows_received.size();
    pulse_reset(0.4, 8, 0.7);
    wait_fall();
    wait_release();
    wait_frames();
    if (model.frames_made != made + 1 || rows_received.size() != received + 1 || rows_received[$] != row_c) begin
      fail($sformatf("reset_rows_ahead: %0d frames after the reset, expected one of row %0d",
                     rows_received.size() - received, row_c));
    end
  endtask

  // The SoC's view of a frame cut by a reset of the block alone: case 0 with
  // res_tready high in mid-drain, case 1 after the drain has ended with the
  // last beats waiting behind a low res_tready, and case 2 with a beat
  // offered under a low res_tready in mid-drain. The partial frame has no
  // res_tlast and is dropped by the receiver at the release, and the next
  // frame is whole.
  task automatic reset_stream(int kind);
    int row;
    int next;
    int cut_at;
    int dropped;
    int frames;
    int withdrawn_before;
    int start [LANES];
    wait_idle();
    cut_at           = kind == 0 ? 300 : (kind == 1 ? FRAME_BEATS - 3 : 200);
    dropped          = receiver_dropped;
    frames           = receiver_frames;
    withdrawn_before = withdrawn;
    random_row(20);
    row = take_row();
    source.send_all(source.row_start_word());
    for (int item = 0; item < 30; item++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        source.send(lane, source.random_event(source.pick(0, ZONES - 1)));
      end
    end
    while (beat_index < cut_at) begin
      tick();
    end
    if (kind != 0) begin
      hold_ready = 1'b1;
    end

    // the row ends are taken and the next row's words flow in behind the stall
    if (kind == 1) begin
      int limit;
      limit = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        start[lane] = accept_count[lane];
      end
      for (int lane = 0; lane < LANES; lane++) begin
        while (accept_count[lane] - start[lane] < FIFO_DEPTH) begin
          tick();
          limit++;
          if (limit > 400) begin
            stop_run("reset_stream: the drain did not end behind the stalled stream");
          end
        end
      end
    end else if (kind == 2) begin
      repeat (6) tick();
    end
    if (kind != 0 && !res_tvalid) begin
      stop_run("reset_stream: no beat offered under the stall");
    end

    pulse_reset(kind == 2 ? 0.05 : 0.5, RESET_MIN_EDGES + kind, 0.6);
    wait_fall();
    source.clear();
    source.send_all(source.row_end_word(row));
    source.send(kind % LANES, source.enable_word(1'b1));
    next = next_row;
    random_row(8);
    while (!rst_n) begin
      tick();
    end
    hold_ready = 1'b0;
    wait_release();
    wait_frames();

    $display("reset_stream %0d: frame cut after %0d beats, %0d whole frames after the reset", kind, receiver_cut,
             receiver_frames - frames);
    if (receiver_dropped != dropped + 1 || receiver_cut < cut_at || receiver_cut > cut_at + RESET_QUIET_EDGES) begin
      fail($sformatf("reset_stream %0d: receiver dropped %0d frames, the last of %0d beats, after beat %0d", kind,
                     receiver_dropped - dropped, receiver_cut, cut_at));
    end
    if (kind != 0 && (withdrawn != withdrawn_before + 1 || receiver_cut != cut_at)) begin
      fail($sformatf("reset_stream %0d: the stalled beat was not withdrawn in reset", kind));
    end
    if (receiver_frames != frames + 1 || rows_received[$] != next) begin
      fail($sformatf("reset_stream %0d: %0d whole frames after the reset, expected row %0d", kind,
                     receiver_frames - frames, next));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Test: expose enable, collisions and discarded words
  // ---------------------------------------------------------------------------

  task automatic test_enable();
    logic [31:0] words [LANES];
    int          gate  [ZONES];
    source.use_noise = 1'b1;
    start_test(1'b0);
    for (int zone = 0; zone < ZONES; zone++) begin
      gate[zone] = 0;
    end

    // events with the enable at its reset value
    random_row(12);

    // gates for zones 3 and 8 from two lanes each in one cycle, then enables 1, 1, 1, 0
    words[0] = source.gate_word(8, 100);
    words[1] = source.gate_word(3, 200);
    words[2] = source.gate_word(8, 300);
    words[3] = source.gate_word(3, 400);
    send_aligned(words, 4'b1111);
    gate[8] = 300;
    gate[3] = 400;
    for (int lane = 0; lane < LANES; lane++) begin
      words[lane] = source.enable_word(lane != 3);
    end
    send_aligned(words, 4'b1111);
    enable_row(gate);

    // enables 0, 0, 0, 1
    for (int lane = 0; lane < LANES; lane++) begin
      words[lane] = source.enable_word(lane == 3);
    end
    send_aligned(words, 4'b1111);
    enable_row(gate);

    // enables 1 and 0 on lanes 0 and 2 only
    words[0] = source.enable_word(1'b1);
    words[2] = source.enable_word(1'b0);
    send_aligned(words, 4'b0101);
    enable_row(gate);

    // gates for zone 5 from lanes 0 and 1, then enables 0 and 1 on lanes 1 and 3
    words[0] = source.gate_word(5, 17);
    words[1] = source.gate_word(5, 1000);
    send_aligned(words, 4'b0011);
    gate[5]  = 1000;
    words[1] = source.enable_word(1'b0);
    words[3] = source.enable_word(1'b1);
    send_aligned(words, 4'b1010);
    enable_row(gate);
    free_config(gate);
  endtask

  // Between rows, two lanes write zone 5's gate, or the enable, in different
  // cycles. In passes 0 and 1 both lanes complete a code-write packet in one
  // cycle, one waits a cycle for the write slot, and the write behind it is
  // taken a cycle later. In pass 2 one lane's gate comes alone and the
  // other's behind a packet. The order between lanes is free there, so each
  // frame must match the count with one of the two values.
  task automatic free_config(int gate [ZONES]);
    logic [31:0] words [LANES];
    logic [63:0] data  [LANES];
    int          free_before;
    int          other_before;
    string       taken;
    free_before = model.free_rows;
    for (int pass = 0; pass < 3; pass++) begin
      logic [LANES-1:0] lanes;
      lanes = pass == 1 ? 4'b1001 : 4'b0110;
      for (int lane = 0; lane < LANES; lane++) begin
        data[lane]  = source.random_code();
        words[lane] = source.code_word(0, 12 + lane, 3 * pass, data[lane]);
      end
      if (pass == 2) begin
        words[1] = source.gate_word(5, 321);
        send_aligned(words, 4'b0110);
        source.send(2, source.code_word(1, 14, 3 * pass, data[2]));
        source.send(2, source.code_word(2, 14, 3 * pass, data[2]));
        source.send(2, source.gate_word(5, 654));
      end else begin
        send_aligned(words, lanes);
        for (int order = 1; order < 3; order++) begin
          for (int lane = 0; lane < LANES; lane++) begin
            if (lanes[lane]) begin
              source.send(lane, source.code_word(order, 12 + lane, 3 * pass, data[lane]));
            end
          end
        end
        for (int lane = 0; lane < LANES; lane++) begin
          if (lanes[lane]) begin
            source.send(lane, pass == 0 ? source.gate_word(5, 100 * lane + 11) : source.enable_word(lane == 0));
          end
        end
      end
      other_before = frames_other;
      enable_row(gate);
      taken = frames_other != other_before ? "the other" : "the model's";
      $display("free write pass %0d: the frame took %s value", pass, taken);

      // one writer again, so that the next pass starts from known values
      source.send(2, source.enable_word(1'b1));
      source.send(2, source.gate_word(5, gate[5]));
    end
    enable_row(gate);
    if (model.free_rows != free_before + 3) begin
      fail($sformatf("%0d rows with a free write, the test makes 3", model.free_rows - free_before));
    end
  endtask

  // events on the collided zones, pixels past the last, reserved words and a stray row start
  task automatic enable_row(int gate [ZONES]);
    int row;
    row = take_row();
    source.send_all(source.row_start_word());
    for (int item = 0; item < 10; item++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        int zone;
        zone = item % 3 == 0 ? 3 : (item % 3 == 1 ? 8 : 5);
        source.send(lane, source.window_event(zone, (item + lane) % PIXELS, source.pick(0, CODE_CHIPS - 1),
                                              gate[zone]));
        source.send(lane, source.stray_event(source.pick(0, ZONES - 1)));
      end
    end
    source.send(1, source.reserved_word());
    source.send(2, source.row_start_word());
    source.send(3, source.event_word(3, 0, 77));
    source.send_all(source.row_end_word(row));
    wait_frames();
  endtask

  // ---------------------------------------------------------------------------
  // Test: saturation and single-zone burst
  // ---------------------------------------------------------------------------

  task automatic test_saturate();
    int gate [ZONES];
    int row;
    int rate_pct;
    start_test(1'b1);
    for (int zone = 0; zone < ZONES; zone++) begin
      gate[zone] = 0;
    end

    // single-zone burst from four lanes: two events a cycle once the lanes fill
    row = take_row();
    source.send_all(source.row_start_word());
    for (int item = 0; item < 500; item++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        source.send(lane, source.event_word(2, lane < 2 ? 1 : 3, lane < 2 ? 111 : 900), 0, 300000 + item);
      end
    end
    source.send_all(source.row_end_word(row));
    window_open_tag = 300000 + 100;
    window_length   = 400;
    wait_frames();
    rate_pct = (100 * window_words) / (LANES * window_cycles);
    $display("single-zone burst: %0d words in %0d cycles", window_words, window_cycles);
    $display("FIGURE single_zone_accept_pct %0d", rate_pct);
    if (window_on || window_words < 2 * window_cycles - 8 || window_words > 2 * window_cycles + 8) begin
      fail($sformatf("single-zone burst took %0d words in %0d cycles, expected two a cycle", window_words,
                     window_cycles));
    end

    // code word 0 all ones and word 1 all zeros in every zone, so that a
    // window starting at chip 0 raises every lag and one at chip 64 lowers it
    for (int zone = 0; zone < ZONES; zone++) begin
      source.send_code(zone % LANES, zone, 0, '1);
      source.send_code(zone % LANES, zone, 1, '0);
    end

    // every tile past both limits on every lag, in the burst pattern: pixel 0
    // rises and pixel 1 falls, with both events of a cycle on one macro-pixel
    // or one on each
    row = take_row();
    source.send_all(source.row_start_word());
    for (int visit = 0; visit < SATURATE_VISITS; visit++) begin
      for (int step = 0; step < ZONES / 2; step++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          bit rise;
          case (visit % 4)
            0:       rise = 1'b1;
            1:       rise = 1'b0;
            2:       rise = lane % 2 == 0;
            default: rise = lane % 2 == 1;
          endcase
          source.send(lane, limit_event((2 * step + lane / 2) % ZONES, rise ? 0 : 1, rise));
        end
      end
    end
    source.send_all(source.row_end_word(row));
    wait_sent();
    if (!frame_holds_count(COUNT_MAX) || !frame_holds_count(COUNT_MIN)) begin
      stop_run("saturation row does not reach both count limits");
    end

    // opposite and equal events in one cycle on one macro-pixel, in every tile
    row = take_row();
    source.send_all(source.row_start_word());
    for (int visit = 0; visit < 64; visit++) begin
      for (int step = 0; step < ZONES / 2; step++) begin
        for (int pair = 0; pair < 2; pair++) begin
          int kind;
          int pixel;
          kind  = source.pick(0, 3);
          pixel = 2 + (visit + step) % (PIXELS - 2);
          source.send(2 * pair, limit_event(2 * step + pair, pixel, kind == 0 || kind == 2));
          source.send(2 * pair + 1, limit_event(2 * step + pair, pixel, kind == 1 || kind == 2));
        end
      end
    end
    source.send_all(source.row_end_word(row));

    // the next row starts from zero
    random_row(8);
    wait_frames();
  endtask

  // event whose window is code word 0 of the zone (all ones) or word 1 (all zeros)
  function automatic logic [31:0] limit_event(int zone, int pixel, bit rise);
    return source.event_word(zone, pixel, chip_for_start(rise ? 0 : 64, 0));
  endfunction

  // a count of value in the row beats of the last frame the model made
  function automatic bit frame_holds_count(logic [COUNT_BITS-1:0] value);
    int first;
    first = model.frame_beats.size() - FRAME_BEATS;
    for (int zone = 0; zone < ZONES; zone++) begin
      for (int beat = 0; beat < ROW_BEATS * PIXELS; beat += ROW_BEATS) begin
        logic [ROW_BITS-1:0] row_bits;
        for (int part = 0; part < ROW_BEATS; part++) begin
          row_bits[BEAT_BITS*part +: BEAT_BITS] = model.frame_beats[first + zone * TILE_BEATS + beat + part];
        end
        for (int lag = 0; lag < LAGS; lag++) begin
          if (row_bits[COUNT_BITS*lag +: COUNT_BITS] == value) begin
            return 1'b1;
          end
        end
      end
    end
    return 1'b0;
  endfunction

  // ---------------------------------------------------------------------------
  // Test: zone allocator shares
  // ---------------------------------------------------------------------------
  // One row of single-zone bursts in phases. The lanes of a phase offer an
  // event in every cycle, and the words each lane takes are counted in a
  // window that opens once the FIFOs have filled.

  task automatic test_zone_share();
    int gate [ZONES];
    int row;
    int counted_before;
    int sent;

    start_test(1'b1);
    source.set_random_gates(gate);
    wait_sent();
    counted_before = model.events_counted;
    sent           = 0;
    row            = take_row();
    source.send_all(source.row_start_word());

    // four lanes on one zone
    share_phase("four lanes", 4'b1111, 2, -1, sent);

    // three lanes on one zone, the fourth alone on another
    for (int spare = 0; spare < LANES; spare++) begin
      share_phase($sformatf("lane %0d apart", spare), ~(4'b0001 << spare), 5 + spare, (13 + spare) % ZONES, sent);
    end

    // lanes joining one at a time
    for (int joined = 1; joined <= LANES; joined++) begin
      share_phase($sformatf("%0d joined", joined), (4'b0001 << joined) - 1, 11, -1, sent);
    end

    source.send_all(source.row_end_word(row));
    wait_frames();
    if (model.events_counted - counted_before != sent) begin
      fail($sformatf("zone share: %0d events counted, %0d sent", model.events_counted - counted_before, sent));
    end
  endtask

  // The lanes in sharing send events for zone and the others for spare_zone,
  // or nothing when it is negative. Up to two lanes on a zone each take a word
  // in every cycle. More share two events a cycle, and each must get at least
  // a quarter of the cycles.
  task automatic share_phase(string label, logic [LANES-1:0] sharing, int zone, int spare_zone, inout int sent);
    int taken [LANES];
    int zone_total;
    int lanes;
    int expected;

    lanes      = $countones(sharing);
    zone_total = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      taken[lane] = 0;
    end

    for (int step = 0; step < SHARE_SETTLE + SHARE_WINDOW; step++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        int target;
        target = sharing[lane] ? zone : spare_zone;
        while (target >= 0 && source.word[lane].size() < 2) begin
          source.send(lane, source.random_event(target));
          sent++;
        end
      end
      tick();
      if (step >= SHARE_SETTLE) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (accept_cycle[lane] == cycle) begin
            taken[lane]++;
            if (sharing[lane]) begin
              zone_total++;
            end
          end
        end
      end
    end

    $display("zone share, %s, zone %0d: lanes took %0d, %0d, %0d and %0d words in %0d cycles, %0d for the zone",
             label, zone, taken[0], taken[1], taken[2], taken[3], SHARE_WINDOW, zone_total);

    // every lane's share
    for (int lane = 0; lane < LANES; lane++) begin
      if (sharing[lane] && lanes > 2 && taken[lane] < SHARE_WINDOW / 4) begin
        fail($sformatf("zone share, %s: lane %0d took %0d words in %0d cycles, under a quarter", label, lane,
                       taken[lane], SHARE_WINDOW));
      end
      if (((sharing[lane] && lanes <= 2) || (!sharing[lane] && spare_zone >= 0)) && taken[lane] != SHARE_WINDOW) begin
        fail($sformatf("zone share, %s: lane %0d took %0d words in %0d cycles, expected one a cycle", label, lane,
                       taken[lane], SHARE_WINDOW));
      end
    end

    // zone rate
    expected = (lanes < 2 ? lanes : 2) * SHARE_WINDOW;
    if (zone_total != expected) begin
      fail($sformatf("zone share, %s: zone %0d took %0d words in %0d cycles, expected %0d", label, zone, zone_total,
                     SHARE_WINDOW, expected));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Test: drains with a stalling result stream
  // ---------------------------------------------------------------------------

  task automatic test_drain_stall();
    int gate [ZONES];
    start_test(1'b1);
    source.set_random_gates(gate);
    stall_percent       = 35;
    stall_burst_percent = 2;
    last_beat_stall     = 3;
    for (int row = 0; row < 3; row++) begin
      random_row(40);
    end
    wait_frames();
    guard_row(GUARD_CYCLES);
  endtask

  // A row in the burst pattern, then the next row's gate writes and row
  // start at once behind its row ends, and its events a guard time after the
  // last row end. With res_tready high, lane_ready must stay high throughout.
  task automatic guard_row(int guard);
    int     row;
    bit     low_seen;
    longint last_row_end;
    longint first_event [LANES];
    stall_percent       = 0;
    stall_burst_percent = 0;
    last_beat_stall     = 0;
    wait_idle();
    for (int pass = 0; pass < 2; pass++) begin
      row = take_row();
      if (pass == 1) begin
        for (int lane = 0; lane < LANES; lane++) begin
          source.send(lane, source.gate_word(4 * lane + 1, source.pick(0, CODE_CHIPS - 1)));
        end
      end
      source.send_all(source.row_start_word());
      for (int index = 0; index < 200; index++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          source.send(lane, source.event_word((2 * index + lane / 2) % ZONES, source.pick(0, PIXELS - 1),
                                              source.pick(0, CODE_CHIPS - 1)),
                      index == 0 && pass == 1 ? guard - 3 : 0, index == 0 ? 400000 + pass : 0);
        end
      end
      source.send_all(source.row_end_word(row));
    end

    // from the first row's first events to the second row's
    while (accept_tag[0] != 400000) begin
      tick();
    end
    low_seen = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      first_event[lane] = -1;
    end
    while (first_event[0] < 0 || first_event[1] < 0 || first_event[2] < 0 || first_event[3] < 0) begin
      tick();
      for (int lane = 0; lane < LANES; lane++) begin
        if (accept_tag[lane] == 400001 && first_event[lane] < 0) begin
          first_event[lane] = accept_cycle[lane];
        end
      end
      if (lane_ready != '1) begin
        low_seen = 1'b1;
      end
      if (first_event[0] < 0) begin
        last_row_end = row_end_cycle[0];
        for (int lane = 1; lane < LANES; lane++) begin
          if (row_end_cycle[lane] > last_row_end) begin
            last_row_end = row_end_cycle[lane];
          end
        end
      end
    end
    repeat (20) tick();
    if (lane_ready != '1) begin
      low_seen = 1'b1;
    end
    $display("guard row: first events %0d cycles after the last row end", first_event[0] - last_row_end);
    if (low_seen) begin
      fail($sformatf("lane_ready fell inside a guard time of %0d cycles", guard));
    end
    wait_frames();
  endtask

  // ---------------------------------------------------------------------------
  // Test: drain behind full lane FIFOs
  // ---------------------------------------------------------------------------
  // A single-zone burst keeps every FIFO full. Each lane then sends a
  // code-write packet, events for the burst's zone and its row end, so that
  // the last word of each packet and the events behind it still wait when the
  // last row end is taken. The next row is offered exactly the worst drain
  // after that row end and must find every lane ready.

  task automatic test_drain_backlog();
    int     row;
    int     drain;
    int     refused;
    int     low_cycles;
    int     frames_before;
    longint queued;
    longint last_row_end;
    longint next_taken;
    bit     ends_taken;

    start_test(1'b1);
    wait_idle();

    // burst, packet and events ahead of each row end
    row           = take_row();
    frames_before = frames_checked;
    queued        = cycle;
    source.send_all(source.row_start_word());
    for (int lane = 0; lane < LANES; lane++) begin
      int zone;
      zone = BACKLOG_WRITE_ZONE + lane;
      for (int item = 0; item < BACKLOG_BURST; item++) begin
        source.send(lane, source.random_event(BACKLOG_ZONE));
      end
      source.send_code(lane, zone, BACKLOG_WRITE_WORD, model.code[zone][BACKLOG_WRITE_WORD]);

      // Lane 0 sends one event more, so that its write comes before the last
      // row end is taken and its seventh word ahead is an event.
      for (int item = 0; item < BACKLOG_EVENTS + (lane == 0 ? 1 : 0); item++) begin
        source.send(lane, source.random_event(BACKLOG_ZONE));
      end
      source.send(lane, source.row_end_word(row));
    end

    // last row end taken
    ends_taken = 1'b0;
    while (!ends_taken) begin
      tick();
      ends_taken   = 1'b1;
      last_row_end = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (row_end_cycle[lane] <= queued) begin
          ends_taken = 1'b0;
        end else if (row_end_cycle[lane] > last_row_end) begin
          last_row_end = row_end_cycle[lane];
        end
      end
    end

    // next row at full rate, offered BACKLOG_DRAIN_CYCLES after the last row end
    while (cycle < last_row_end + BACKLOG_DRAIN_CYCLES - 1) begin
      tick();
    end
    row = take_row();
    source.send_all(source.row_start_word());
    for (int index = 0; index < BACKLOG_NEXT_EVENTS; index++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        source.send(lane, source.random_event((2 * index + lane / 2) % ZONES));
      end
    end
    source.send_all(source.row_end_word(row));

    refused    = 0;
    low_cycles = 0;
    next_taken = -1;
    while (!source.empty()) begin
      tick();
      if (next_taken < 0 && accept_cycle[0] == cycle) begin
        next_taken = cycle;
      end
      if (lane_ready != '1) begin
        low_cycles++;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_valid[lane] && !lane_ready[lane]) begin
          refused++;
        end
      end
    end
    wait_frames();
    if (frames_checked < frames_before + 2) begin
      stop_run("drain backlog: the two frames were not received");
    end
    drain = drain_cycles_frame[frames_before];

    $display("drain backlog: %0d cycles from the last row end to the last beat", drain);
    $display("drain backlog: next row taken from %0d cycles after the last row end, lane_ready low in %0d cycles",
             next_taken - last_row_end, low_cycles);
    $display("drain backlog: %0d words of the next row refused", refused);
    if (drain > BACKLOG_DRAIN_CYCLES) begin
      fail($sformatf("drain backlog: the drain took %0d cycles, over %0d", drain, BACKLOG_DRAIN_CYCLES));
    end else if (drain < BACKLOG_DRAIN_CYCLES) begin
      fail($sformatf("drain backlog: the drain took %0d cycles, under %0d, so the backlog was not built", drain,
                     BACKLOG_DRAIN_CYCLES));
    end
    if (low_cycles != 0 || refused != 0) begin
      fail($sformatf("drain backlog: lane_ready low in %0d cycles and %0d words refused in the next row", low_cycles,
                     refused));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Test: random traffic and configuration
  // ---------------------------------------------------------------------------
  // Inside a row, each configured zone has one owner lane, and only that lane
  // sends events for it, so the result does not depend on the order between
  // lanes. Between rows every target is written from one lane.

  task automatic test_random();
    int gate [ZONES];
    source.use_noise = 1'b1;
    start_test(1'b1, 248);
    source.set_random_gates(gate);
    for (int lane = 0; lane < LANES; lane++) begin
      gap_percent[lane] = source.pick(0, 40);
    end
    stall_percent       = source.pick(0, 30);
    stall_burst_percent = 1;

    for (int pass = 0; pass < 8; pass++) begin
      int row;
      int owned_zone  [2];
      int owner       [2];
      int skip_lane;
      int writes;
      owned_zone[0] = source.pick(0, ZONES - 1);
      owned_zone[1] = (owned_zone[0] + source.pick(1, ZONES - 1)) % ZONES;
      owner[0]      = source.pick(0, LANES - 1);
      owner[1]      = source.pick(0, LANES - 1);
      skip_lane     = source.chance(15) ? source.pick(0, LANES - 1) : -1;
      row           = take_row();

      source.send_all(source.row_start_word());
      for (int lane = 0; lane < LANES; lane++) begin
        int count;
        count = source.pick(0, 60);
        for (int item = 0; item < count; item++) begin
          int zone;
          int choice;
          choice = source.pick(0, 99);
          zone   = source.pick(0, ZONES - 1);
          if ((zone == owned_zone[0] && lane != owner[0]) || (zone == owned_zone[1] && lane != owner[1])) begin
            while (zone == owned_zone[0] || zone == owned_zone[1]) begin
              zone = (zone + 1) % ZONES;
            end
          end
          if (choice < 4) begin
            source.send(lane, source.stray_event(zone), source.pick(0, 3));
          end else if (choice < 6) begin
            source.send(lane, choice == 4 ? source.reserved_word() : source.row_start_word());
          end else if (choice < 10) begin
            for (int slot = 0; slot < 2; slot++) begin
              if (owner[slot] == lane) begin
                gate[owned_zone[slot]] = source.pick(0, CODE_CHIPS - 1);
                source.send(lane, source.gate_word(owned_zone[slot], gate[owned_zone[slot]]));
              end
            end
          end else if (choice < 12) begin
            for (int slot = 0; slot < 2; slot++) begin
              if (owner[slot] == lane) begin
                source.send_code(lane, owned_zone[slot], source.pick(0, CODE_WORDS - 1), source.random_code(),
                                 source.pick(0, 2));
              end
            end
          end else begin
            source.send(lane, source.random_event(zone), source.chance(30) ? source.pick(1, 6) : 0);
          end
        end
        if (lane != skip_lane) begin
          source.send(lane, source.row_end_word(row));
        end
      end

      // between rows: one writer for each target
      for (int zone = 0; zone < ZONES; zone++) begin
        if (source.chance(25)) begin
          gate[zone] = source.pick(0, CODE_CHIPS - 1);
          source.send(zone % LANES, source.gate_word(zone, gate[zone]));
        end
      end
      writes = source.pick(0, 4);
      for (int item = 0; item < writes; item++) begin
        if (source.chance(30)) begin
          source.send(item % LANES, source.code_word(source.pick(1, 3), 0, 0, source.random_code()));
        end
        source.send_code(item % LANES, (item * 5 + pass) % ZONES, source.pick(0, CODE_WORDS - 1),
                         source.random_code());
      end
      if (source.chance(40)) begin
        source.send(source.pick(0, LANES - 1), source.enable_word(!source.chance(20)));
      end
      if (source.chance(30)) begin
        source.send(source.pick(0, LANES - 1), source.random_event(source.pick(0, ZONES - 1)));
      end
      if (pass % 3 == 2) begin
        wait_frames();
        source.send(source.pick(0, LANES - 1), source.enable_word(1'b1));
      end
    end
    begin
      int row;
      row = take_row();
      source.send_all(source.row_start_word());
      source.send_all(source.row_end_word(row));
    end
    wait_frames();
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      gap_percent[lane]   = 0;
      accept_cycle[lane]  = -1;
      accept_word[lane]   = '0;
      accept_tag[lane]    = 0;
      accept_count[lane]  = 0;
      row_end_cycle[lane] = 0;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    source = new(32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ test_name.len());
    model  = new();

    // A comma-separated list runs its tests one after the other.
    for (int index = 0; index < test_name.len(); index++) begin
      if (test_name.getc(index) == ",") begin
        test_parts.push_back(test_name.substr(part_start, index - 1));
        part_start = index + 1;
      end
    end
    test_parts.push_back(test_name.substr(part_start, test_name.len() - 1));

    for (int part = 0; part < test_parts.size(); part++) begin
      test_part = test_parts[part];
      case (test_part)
        "workload":      test_workload();
        "window":        test_window();
        "code_load":     test_code_load();
        "row_config":    test_row_config();
        "row_barrier":   test_row_barrier();
        "reset_packet":  test_reset_packet();
        "reset_traffic": test_reset_traffic();
        "enable":        test_enable();
        "saturate":      test_saturate();
        "drain_stall":   test_drain_stall();
        "zone_share":    test_zone_share();
        "drain_backlog": test_drain_backlog();
        "random":        test_random();
        default:         stop_run($sformatf("unknown test %s", test_part));
      endcase
    end

    // quiet end, then every result accounted for
    stall_percent       = 0;
    stall_burst_percent = 0;
    wait_frames();
    repeat (40) tick();
    foreach (model.problems[item]) begin
      fail($sformatf("test construction: %s", model.problems[item]));
    end
    if (model.frames_made != frames_checked + frames_cut) begin
      fail($sformatf("%0d frames made by the model, %0d checked, %0d cut", model.frames_made, frames_checked,
                     frames_cut));
    end
    $display("test %s: %0d cycles, %0d words taken, %0d lost in reset, %0d events counted, %0d discarded",
             test_name, cycle, words_accepted, words_lost, model.events_counted, model.events_discarded);
    $display("test %s: %0d beats taken, %0d frames checked, %0d cut by reset", test_name, beats_taken,
             frames_checked, frames_cut);
    $display("test %s: %0d code writes, %0d code words dropped", test_name, model.code_writes,
             model.code_words_dropped);
    if (fall_seen > 0) begin
      $display("test %s: ports quiet at most %0d edges into a reset, ready again at least %0d edges after it",
               test_name, quiet_edges_max, release_edges_min);
    end
    if (errors != 0) begin
      stop_run($sformatf("%0d errors", errors));
    end
    if (!stopped) begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // simulated-time watchdog, should the clock stop
  initial begin
    #(1.5 * period_ns * cycle_limit);
    stop_run("watchdog: simulated time limit reached");
  end

endmodule
