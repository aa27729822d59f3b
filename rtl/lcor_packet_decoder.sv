// =============================================================================
// lcor_packet_decoder.sv : lane heads, configuration, allocation and row control
// =============================================================================

module lcor_packet_decoder
  import lcor_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  input  logic [LANES-1:0]                      head_valid,
  input  logic [LANES-1:0][31:0]                head_word,
  output logic [LANES-1:0]                      pop,

  output logic [LANES-1:0]                      read_enable,
  output logic [LANES-1:0]                      grant,
  output logic [LANES-1:0]                      grant_port,
  output logic [LANES-1:0][GATE_BITS-1:0]       gate,

  output logic                                  write_valid,
  output logic [ZONE_BITS-1:0]                  write_zone,
  output logic [$clog2(CODE_WORDS)-1:0]         write_word,
  output logic [CODE_CHIPS/CODE_WORDS-1:0]      write_data,

  output logic                                  drain_start,
  input  logic                                  drain_done,
  output logic                                  tile_clear
);

  localparam int LANE_BITS    = $clog2(LANES);
  localparam int WORD_BITS    = $clog2(CODE_WORDS);
  localparam int WORD_CHIPS   = CODE_CHIPS / CODE_WORDS;
  localparam int LOW_CHIPS    = 48;
  localparam int FLUSH_BITS   = 3;
  localparam int FLUSH_CYCLES = 4;

  localparam logic [1:0] EXPOSE_RESERVED = 2'b11;

  // ---------------------------------------------------------------------------
  // Head fields
  // ---------------------------------------------------------------------------
  logic [LANES-1:0][1:0]                        word_type;
  logic [LANES-1:0][1:0]                        word_op;
  logic [LANES-1:0][ZONE_BITS-1:0]              word_zone;
  logic [LANES-1:0][PIXEL_BITS-1:0]             word_pixel;
  logic [LANES-1:0][ROW_NUMBER_BITS-1:0]        row_number;
  logic [LANES-1:0][GATE_BITS-1:0]              gate_field;
  logic [LANES-1:0]                             enable_field;
  logic [LANES-1:0][WORD_CHIPS-LOW_CHIPS-1:0]   high_field;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_field
    assign word_type[lane]    = head_word[lane][31:30];
    assign word_op[lane]      = head_word[lane][29:28];
    assign word_zone[lane]    = head_word[lane][29:26];
    assign word_pixel[lane]   = head_word[lane][25:23];
    assign row_number[lane]   = head_word[lane][ROW_NUMBER_BITS-1:0];
    assign gate_field[lane]   = head_word[lane][GATE_BITS-1:0];
    assign enable_field[lane] = head_word[lane][0];
    assign high_field[lane]   = head_word[lane][WORD_CHIPS-LOW_CHIPS-1:0];
  end

  logic [LANES-1:0] is_event;
  logic [LANES-1:0] is_gate;
  logic [LANES-1:0] is_code;
  logic [LANES-1:0] is_enable;
  logic [LANES-1:0] is_row_end;
  logic [LANES-1:0] is_row_start;
  logic [LANES-1:0] is_reserved;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      is_event[lane]     = head_valid[lane] & (word_type[lane] == WORD_EVENT);
      is_gate[lane]      = head_valid[lane] & (word_type[lane] == WORD_GATE);
      is_code[lane]      = head_valid[lane] & (word_type[lane] == WORD_CODE);
      is_enable[lane]    = head_valid[lane] & (word_type[lane] == WORD_EXPOSURE) & (word_op[lane] == EXPOSE_ENABLE);
      is_row_end[lane]   = head_valid[lane] & (word_type[lane] == WORD_EXPOSURE) & (word_op[lane] == EXPOSE_ROW_END);
      is_row_start[lane] = head_valid[lane] & (word_type[lane] == WORD_EXPOSURE) & (word_op[lane] == EXPOSE_ROW_START);
      is_reserved[lane]  = head_valid[lane] & (word_type[lane] == WORD_EXPOSURE) & (word_op[lane] == EXPOSE_RESERVED);
    end
  end

  // ---------------------------------------------------------------------------
  // Block state
  // ---------------------------------------------------------------------------
  typedef enum logic [1:0] {
    BLOCK_SYNC  = 2'd0,
    BLOCK_IDLE  = 2'd1,
    BLOCK_ROW   = 2'd2,
    BLOCK_DRAIN = 2'd3
  } block_state_t;

  block_state_t state;
  logic         expose_enable;

  // ---------------------------------------------------------------------------
  // Range gates and expose enable
  // ---------------------------------------------------------------------------
  // Writes of one cycle are taken in lane order, so the highest lane wins.
  logic [ZONES-1:0][GATE_BITS-1:0] gate_table;
  logic [ZONES-1:0]                gate_write;
  logic [ZONES-1:0][GATE_BITS-1:0] gate_value;

  always_comb begin
    gate_write = '0;
    gate_value = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (is_gate[lane]) begin
        gate_write[word_zone[lane]] = 1'b1;
        gate_value[word_zone[lane]] = gate_field[lane];
      end
    end
  end

  for (genvar zone = 0; zone < ZONES; zone++) begin : g_gate
    logic                 gate_clock;
    logic [GATE_BITS-1:0] value;

    lcor_clock_gate u_gate_gate (
      .clk         (clk),
      .enable      (gate_write[zone] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (gate_clock)
    );

    always_ff @(posedge gate_clock) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= gate_value[zone];
      end
    end

    assign gate_table[zone] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expose_enable <= 1'b0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (is_enable[lane]) begin
          expose_enable <= enable_field[lane];
        end
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      gate[lane] = gate_table[word_zone[lane]];
    end
  end

  // ---------------------------------------------------------------------------
  // Zone allocation
  // ---------------------------------------------------------------------------
  // Each zone has its own priority pointer. A lane is granted when at most one
  // requesting lane for its zone comes before it in that zone's order, and the
  // count of lanes before it selects its update port. The grant is formed for
  // all four pointer values while the pointer of the lane's zone is looked up,
  // so the lookup does not add to the pop path. The grant is qualified by the
  // request again because an empty head's zone field is unknown in four-state
  // simulation, and the pointer looked up with it would make the grant unknown.
  logic                             events_open;
  logic [LANES-1:0]                 pixel_ok;
  logic [LANES-1:0]                 request;
  logic [ZONES-1:0][LANE_BITS-1:0]  zone_pointer;
  logic [LANES-1:0][LANE_BITS-1:0]  lane_pointer;
  logic [LANES-1:0][LANE_BITS-1:0]  ahead_count;
  logic [LANES*LANES-1:0]           grant_at;
  logic [LANES*LANES-1:0]           port_at;
  logic [LANES-1:0]                 last_grant;
  logic [LANES-1:0]                 later_grant;

  assign events_open = (state == BLOCK_ROW) & expose_enable & ~write_valid;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      pixel_ok[lane]     = word_pixel[lane] < PIXEL_BITS'(unsigned'(PIXELS));
      request[lane]      = is_event[lane] & pixel_ok[lane] & events_open;
      lane_pointer[lane] = zone_pointer[word_zone[lane]];
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int pointer = 0; pointer < LANES; pointer++) begin
        ahead_count[lane] = '0;
        for (int other = 0; other < LANES; other++) begin
          // Offsets from the pointer are unsigned: a size cast keeps the
          // signedness of its int operand, and a signed 2-bit offset would
          // read 2 and 3 as -2 and -1 and put them ahead of 0 and 1.
          if (other != lane && LANE_BITS'(unsigned'(other - pointer)) < LANE_BITS'(unsigned'(lane - pointer))) begin
            if (request[other] && word_zone[other] == word_zone[lane]) begin
              ahead_count[lane] = ahead_count[lane] + 1'b1;
            end
          end
        end
        grant_at[{LANE_BITS'(lane), LANE_BITS'(pointer)}] = request[lane] & (ahead_count[lane] < LANE_BITS'(unsigned'(2)));
        port_at[{LANE_BITS'(lane), LANE_BITS'(pointer)}]  = ahead_count[lane] == LANE_BITS'(1);
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      grant[lane]      = request[lane] & grant_at[{LANE_BITS'(lane), lane_pointer[lane]}];
      grant_port[lane] = port_at[{LANE_BITS'(lane), lane_pointer[lane]}];
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      later_grant[lane] = 1'b0;
      for (int other = 0; other < LANES; other++) begin
        if (other != lane) begin
          if (grant[other] && grant_port[other] && word_zone[other] == word_zone[lane]) begin
            later_grant[lane] = 1'b1;
          end
        end
      end
      last_grant[lane] = grant[lane] & (grant_port[lane] | ~later_grant[lane]);
    end
  end

  // The zone's next order starts after its last granted lane.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zone_pointer <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (last_grant[lane]) begin
          zone_pointer[word_zone[lane]] <= LANE_BITS'(lane + 1);
        end
      end
    end
  end

  assign read_enable = request;

  // ---------------------------------------------------------------------------
  // Code-write packets
  // ---------------------------------------------------------------------------
  // code_step is the sequence number a lane expects next. A word out of that
  // order is dropped and the partial packet with it.
  logic [LANES-1:0][1:0]            code_step;
  logic [LANES-1:0][ZONE_BITS-1:0]  packet_zone;
  logic [LANES-1:0][WORD_BITS-1:0]  packet_word;
  logic [LANES-1:0][LOW_CHIPS-1:0]  packet_data;
  logic [LANES-1:0]                 complete;
  logic [LANES-1:0]                 write_grant;
  logic [LANE_BITS-1:0]             write_pointer;
  logic [LANE_BITS-1:0]             write_lane;
  logic [LANE_BITS-1:0]             candidate;
  logic                             write_found;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      complete[lane] = is_code[lane] & (word_op[lane] == 2'd2) & (code_step[lane] == 2'd2);
    end
  end

  always_comb begin
    write_found = 1'b0;
    write_lane  = write_pointer;
    candidate   = write_pointer;
    for (int offset = 0; offset < LANES; offset++) begin
      candidate = LANE_BITS'(write_pointer + unsigned'(offset));
      if (!write_found && complete[candidate]) begin
        write_found = 1'b1;
        write_lane  = candidate;
      end
    end
  end

  always_comb begin
    write_grant             = '0;
    write_grant[write_lane] = write_found;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_step <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (is_code[lane] && pop[lane]) begin
          if (word_op[lane] == 2'd0) begin
            code_step[lane] <= 2'd1;
          end else if (word_op[lane] == 2'd1 && code_step[lane] == 2'd1) begin
            code_step[lane] <= 2'd2;
          end else begin
            code_step[lane] <= 2'd0;
          end
        end
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_packet
    logic                 first_clock;
    logic                 second_clock;
    logic [ZONE_BITS-1:0] zone;
    logic [WORD_BITS-1:0] word;
    logic [19:0]          low_data;
    logic [27:0]          middle_data;

    lcor_clock_gate u_first_gate (
      .clk         (clk),
      .enable      ((is_code[lane] & (word_op[lane] == 2'd0)) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (first_clock)
    );

    lcor_clock_gate u_second_gate (
      .clk         (clk),
      .enable      ((is_code[lane] & (word_op[lane] == 2'd1)) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (second_clock)
    );

    always_ff @(posedge first_clock) begin
      zone     <= head_word[lane][27:24];
      word     <= head_word[lane][23:20];
      low_data <= head_word[lane][19:0];
    end

    always_ff @(posedge second_clock) begin
      middle_data <= head_word[lane][27:0];
    end

    assign packet_zone[lane] = zone;
    assign packet_word[lane] = word;
    assign packet_data[lane] = {middle_data, low_data};
  end

  // ---------------------------------------------------------------------------
  // Code-write registers
  // ---------------------------------------------------------------------------
  // The write is registered twice. In the cycle after its last word is taken
  // no event is allocated, and the lookups register the write address in that
  // cycle. The SRAMs write in the cycle after, with the data of the second
  // register. The lane's packet registers cannot change before then, because
  // a new packet needs a first word at the head.
  logic                              write_clock;
  logic                              data_clock;
  logic [LANE_BITS-1:0]              write_source;
  logic [WORD_CHIPS-LOW_CHIPS-1:0]   write_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid   <= 1'b0;
      write_pointer <= '0;
    end else begin
      write_valid <= write_found;
      if (write_found) begin
        write_pointer <= write_lane + 1'b1;
      end
    end
  end

  lcor_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_found | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_source <= write_lane;
    write_zone   <= packet_zone[write_lane];
    write_word   <= packet_word[write_lane];
    write_high   <= high_field[write_lane];
  end

  lcor_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (write_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    write_data <= {write_high, packet_data[write_source]};
  end

  // ---------------------------------------------------------------------------
  // Row barrier
  // ---------------------------------------------------------------------------
  logic                       all_row_end;
  logic                       all_row_start;
  logic                       numbers_equal;
  logic [ROW_NUMBER_BITS-1:0] distance;
  logic [LANES-1:0]           behind;
  logic [LANES-1:0]           row_end_drop;
  logic [FLUSH_BITS-1:0]      flush_count;
  logic                       flush_done;
  logic                       sync_match;
  logic                       row_match;
  logic                       drain_end;
  logic                       take_row_ends;
  logic                       drop_row_ends;
  logic                       idle_row_end;
  logic                       row_begin;

  assign all_row_end   = &is_row_end;
  assign all_row_start = &is_row_start;

  always_comb begin
    numbers_equal = 1'b1;
    for (int lane = 1; lane < LANES; lane++) begin
      if (row_number[lane] != row_number[0]) begin
        numbers_equal = 1'b0;
      end
    end
  end

  // A row end is behind when another lane's is ahead of it by 1 to 127 rows.
  always_comb begin
    distance = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      behind[lane] = 1'b0;
      for (int other = 0; other < LANES; other++) begin
        distance = row_number[other] - row_number[lane];
        if (other != lane && distance != '0 && !distance[ROW_NUMBER_BITS-1]) begin
          behind[lane] = 1'b1;
        end
      end
    end
  end

  assign row_end_drop = |behind ? behind : '1;

  // The last grant reaches the tile pins five cycles later. The count holds
  // the barrier until then, and the collector's first request reaches the
  // tiles two cycles after the release, so every drain read follows it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_count <= '0;
    end else if (|grant) begin
      flush_count <= FLUSH_BITS'(FLUSH_CYCLES);
    end else if (flush_count != '0) begin
      flush_count <= flush_count - 1'b1;
    end
  end

  assign flush_done = flush_count == '0;

  // A row end in idle moves the block to sync but stays at its head, so the
  // sync rules compare its number with the other lanes' row ends.
  assign sync_match    = (state == BLOCK_SYNC) & all_row_end & numbers_equal & flush_done;
  assign row_match     = (state == BLOCK_ROW) & all_row_end & numbers_equal & flush_done;
  assign drain_end     = (state == BLOCK_DRAIN) & drain_done;
  assign take_row_ends = sync_match | drain_end;
  assign drop_row_ends = ((state == BLOCK_SYNC) | (state == BLOCK_ROW)) & all_row_end & ~numbers_equal;
  assign idle_row_end  = (state == BLOCK_IDLE) & |is_row_end;
  assign row_begin     = (state == BLOCK_IDLE) & all_row_start;

  assign drain_start = row_match;
  assign tile_clear  = take_row_ends;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= BLOCK_SYNC;
    end else if (take_row_ends) begin
      state <= BLOCK_IDLE;
    end else if (drop_row_ends || idle_row_end) begin
      state <= BLOCK_SYNC;
    end else if (row_begin) begin
      state <= BLOCK_ROW;
    end else if (row_match) begin
      state <= BLOCK_DRAIN;
    end
  end

  // ---------------------------------------------------------------------------
  // Head pops
  // ---------------------------------------------------------------------------
  logic [LANES-1:0] pop_event;
  logic [LANES-1:0] pop_code;
  logic [LANES-1:0] pop_row_start;
  logic [LANES-1:0] pop_row_end;
  logic             discard_events;

  assign discard_events = (state == BLOCK_SYNC) | (state == BLOCK_IDLE) | ((state == BLOCK_ROW) & ~expose_enable);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      pop_event[lane]     = is_event[lane] & (discard_events | grant[lane] | ((state == BLOCK_ROW) & ~pixel_ok[lane]));
      pop_code[lane]      = is_code[lane] & ((word_op[lane] != 2'd2) | (code_step[lane] != 2'd2) | write_grant[lane]);
      pop_row_start[lane] = is_row_start[lane] & ((state == BLOCK_SYNC) | (state == BLOCK_ROW) | row_begin);
      pop_row_end[lane]   = is_row_end[lane] & (take_row_ends | (drop_row_ends & row_end_drop[lane]));
      pop[lane]           = pop_event[lane] | is_gate[lane] | pop_code[lane] | is_enable[lane] | pop_row_start[lane] | pop_row_end[lane] | is_reserved[lane];
    end
  end

endmodule
