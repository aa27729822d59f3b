// =============================================================================
// lcor_drain_collector.sv : drain requests, beat merge and result stream
// =============================================================================

module lcor_drain_collector
  import lcor_pkg::*;
#(
  parameter int COLUMNS = 4
)
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    port_rst_n,
  input  logic                                    scan_en,

  input  logic                                    drain_start,
  output logic                                    drain_done,

  output logic [ZONES-1:0]                        drn_req,
  output logic [COLUMNS-1:0][BEAT_INDEX_BITS-1:0] drn_beat,
  input  logic [ZONES-1:0]                        drn_valid,
  input  logic [ZONES-1:0][BEAT_BITS-1:0]         drn_data,

  output logic                                    res_tvalid,
  input  logic                                    res_tready,
  output logic [BEAT_BITS-1:0]                    res_tdata,
  output logic                                    res_tlast
);

  // A beat holds its reservation for six cycles, from its request to its
  // transfer on the stream, so seven entries let a request go out in every
  // cycle.
  localparam int BUFFER_DEPTH = 7;
  localparam int STORE_DEPTH  = BUFFER_DEPTH - 1;
  localparam int INDEX_BITS   = $clog2(STORE_DEPTH);
  localparam int FILL_BITS    = $clog2(BUFFER_DEPTH + 1);
  localparam int RETURN_DELAY = TILE_DRAIN_LATENCY + 1;

  // ---------------------------------------------------------------------------
  // Request sequencer
  // ---------------------------------------------------------------------------
  logic                       active;
  logic [ZONE_BITS-1:0]       drain_zone;
  logic [BEAT_INDEX_BITS-1:0] drain_beat;
  logic [FILL_BITS-1:0]       reserved;
  logic                       issue;
  logic                       zone_end;
  logic                       frame_end;
  logic                       out_pop;

  assign issue     = active & (reserved < FILL_BITS'(unsigned'(BUFFER_DEPTH)));
  assign zone_end  = drain_beat == BEAT_INDEX_BITS'(TILE_BEATS - 1);
  assign frame_end = zone_end & (drain_zone == ZONE_BITS'(ZONES - 1));
  assign out_pop   = res_tvalid & res_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active     <= 1'b0;
      drain_zone <= '0;
      drain_beat <= '0;
    end else if (drain_start) begin
      active     <= 1'b1;
      drain_zone <= '0;
      drain_beat <= '0;
    end else if (issue) begin
      if (frame_end) begin
        active <= 1'b0;
      end
      if (zone_end) begin
        drain_beat <= '0;
        drain_zone <= drain_zone + 1'b1;
      end else begin
        drain_beat <= drain_beat + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else if (issue && !out_pop) begin
      reserved <= reserved + 1'b1;
    end else if (out_pop && !issue) begin
      reserved <= reserved - 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Request registers
  // ---------------------------------------------------------------------------
  logic                    request_last;
  logic [RETURN_DELAY-1:0] request_tag;
  logic [RETURN_DELAY-1:0] last_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drn_req      <= '0;
      drn_beat     <= '0;
      request_last <= 1'b0;
      request_tag  <= '0;
      last_tag     <= '0;
    end else begin
      for (int zone = 0; zone < ZONES; zone++) begin
        drn_req[zone] <= issue & (drain_zone == ZONE_BITS'(zone));
      end
      for (int column = 0; column < COLUMNS; column++) begin
        drn_beat[column] <= drain_beat;
      end
      request_last <= issue & frame_end;
      request_tag  <= {request_tag[RETURN_DELAY-2:0], |drn_req};
      last_tag     <= {last_tag[RETURN_DELAY-2:0], request_last};
    end
  end

  // ---------------------------------------------------------------------------
  // Beat merge
  // ---------------------------------------------------------------------------
  // A tile without a beat drives zero data, so beats are merged with OR, first
  // in a register under each tile column and then across the columns. Only
  // beats that the tags expect are taken, because after a short reset the
  // tiles, which leave reset later, can still return a request made before it.
  logic [COLUMNS-1:0]                column_valid_next;
  logic [COLUMNS-1:0][BEAT_BITS-1:0] column_data_next;
  logic [COLUMNS-1:0]                column_valid;
  logic [COLUMNS-1:0][BEAT_BITS-1:0] column_data;
  logic                              beat_valid;
  logic [BEAT_BITS-1:0]              beat_data;
  logic                              beat_last;

  always_comb begin
    column_valid_next = '0;
    column_data_next  = '0;
    for (int zone = 0; zone < ZONES; zone++) begin
      column_valid_next[zone % COLUMNS] = column_valid_next[zone % COLUMNS] | drn_valid[zone];
      column_data_next[zone % COLUMNS]  = column_data_next[zone % COLUMNS] | drn_data[zone];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_valid <= '0;
    end else begin
      column_valid <= column_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    column_data <= column_data_next;
  end

  always_comb begin
    beat_data = '0;
    for (int column = 0; column < COLUMNS; column++) begin
      beat_data = beat_data | column_data[column];
    end
  end

  assign beat_valid = request_tag[RETURN_DELAY-1] & |column_valid;
  assign beat_last  = last_tag[RETURN_DELAY-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_done <= 1'b0;
    end else begin
      drain_done <= beat_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Output buffer
  // ---------------------------------------------------------------------------
  logic [STORE_DEPTH-1:0][BEAT_BITS:0] store;
  logic [INDEX_BITS-1:0]               write_index;
  logic [INDEX_BITS-1:0]               read_index;
  logic [INDEX_BITS-1:0]               write_index_next;
  logic [INDEX_BITS-1:0]               read_index_next;
  logic [FILL_BITS-1:0]                store_count;
  logic                                out_free;
  logic                                store_empty;
  logic                                refill;
  logic                                bypass;
  logic                                store_push;

  assign write_index_next = (write_index == INDEX_BITS'(STORE_DEPTH - 1)) ? '0 : write_index + 1'b1;
  assign read_index_next  = (read_index == INDEX_BITS'(STORE_DEPTH - 1)) ? '0 : read_index + 1'b1;

  assign out_free    = ~res_tvalid | res_tready;
  assign store_empty = store_count == '0;
  assign refill      = out_free & ~store_empty;
  assign bypass      = out_free & store_empty & beat_valid;
  assign store_push  = beat_valid & ~bypass;

  // Every returned beat is written at the write index. A beat that goes
  // straight to the stream registers leaves the index where it is.
  for (genvar entry = 0; entry < STORE_DEPTH; entry++) begin : g_entry
    logic               entry_clock;
    logic [BEAT_BITS:0] beat;

    lcor_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((beat_valid & (write_index == INDEX_BITS'(entry))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      beat <= {beat_last, beat_data};
    end

    assign store[entry] = beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      store_count <= '0;
    end else begin
      if (store_push) begin
        write_index <= write_index_next;
      end
      if (refill) begin
        read_index <= read_index_next;
      end
      if (store_push && !refill) begin
        store_count <= store_count + 1'b1;
      end else if (refill && !store_push) begin
        store_count <= store_count - 1'b1;
      end
    end
  end

  // The stream registers enter reset one stage ahead of the collector and
  // leave it with the collector, so no beat is offered while the collector is
  // in reset and none from its state before the reset. res_tready arrives late
  // and only opens the data registers' clock gate, so their next value is
  // formed without it.
  logic                 stream_rst_n;
  logic                 stream_clock;
  logic [BEAT_BITS:0]   store_beat;
  logic                 next_valid;
  logic                 next_last;
  logic [BEAT_BITS-1:0] next_data;

  assign stream_rst_n = port_rst_n & rst_n;
  assign store_beat   = store[read_index];
  assign next_valid   = ~store_empty | beat_valid;

  always_comb begin
    if (!store_empty) begin
      next_last = store_beat[BEAT_BITS];
      next_data = store_beat[BEAT_BITS-1:0];
    end else if (beat_valid) begin
      next_last = beat_last;
      next_data = beat_data;
    end else begin
      next_last = 1'b0;
      next_data = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!stream_rst_n) begin
      res_tvalid <= 1'b0;
    end else if (out_free) begin
      res_tvalid <= next_valid;
    end
  end

  lcor_clock_gate u_stream_gate (
    .clk         (clk),
    .enable      (out_free | ~stream_rst_n),
    .test_enable (scan_en),
    .gated_clk   (stream_clock)
  );

  always_ff @(posedge stream_clock) begin
    if (!stream_rst_n) begin
      res_tlast <= 1'b0;
      res_tdata <= '0;
    end else begin
      res_tlast <= next_last;
      res_tdata <= next_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Tile latency check
  // ---------------------------------------------------------------------------
  beat_follows_request : assert property (
    @(posedge clk) disable iff (!rst_n)
    !request_tag[RETURN_DELAY-1] | (|column_valid)
  );

endmodule
