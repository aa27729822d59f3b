// =============================================================================
// lcor_fourstate_tb.sv : four-state reset and first frame check
// =============================================================================

`timescale 1ns/1ps

module lcor_fourstate_tb;

  import lcor_pkg::*;

  // ---------------------------------------------------------------------------
  // Run settings
  // ---------------------------------------------------------------------------
  // Outputs are checked from the fourth rising edge after rst_n falls: two
  // edges pass the synchronizer and the third loads the port registers.
  localparam realtime                    CLOCK_PERIOD    = 0.941ns;
  localparam int                         UNKNOWN_CYCLES  = 4;
  localparam int                         RESET_CYCLES    = 10;
  localparam int                         CHECK_DELAY     = 4;
  localparam int                         IDLE_CYCLES     = 6;
  localparam int                         SETTLE_CYCLES   = 40;
  localparam int                         WATCHDOG_CYCLES = 4000;
  localparam logic [ROW_NUMBER_BITS-1:0] FIRST_ROW       = 8'd41;

  // ---------------------------------------------------------------------------
  // Block ports
  // ---------------------------------------------------------------------------
  // Every input starts unknown. scan_en is held low from the start, because
  // scan shift is a mode of its own and is not entered here.
  logic                  clk     = 1'b0;
  logic                  rst_n;
  logic [LANES-1:0]      lane_valid;
  logic [32*LANES-1:0]   lane_data;
  logic [LANES-1:0]      lane_ready;
  logic                  res_tvalid;
  logic                  res_tready;
  logic [BEAT_BITS-1:0]  res_tdata;
  logic                  res_tlast;
  logic                  scan_en = 1'b0;
  logic [7:0]            scan_in;
  logic [7:0]            scan_out;

  lcor_top u_dut (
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

  always #(CLOCK_PERIOD / 2) clk = ~clk;

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------
  int cycle          = 0;
  int reset_cycle    = -1;
  bit in_reset       = 1'b0;
  bit frame_expected = 1'b0;
  int beats          = 0;

  task automatic fail(input string reason);
    $display("FOURSTATE FAIL %s", reason);
    $finish;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (cycle >= WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog after %0d cycles with %0d of %0d beats", cycle, beats, FRAME_BEATS));
    end
  end

  // ---------------------------------------------------------------------------
  // Unknown outputs
  // ---------------------------------------------------------------------------
  always @(negedge clk) begin
    if (reset_cycle >= 0 && cycle >= reset_cycle + CHECK_DELAY) begin
      if ($isunknown(lane_ready)) begin
        fail($sformatf("lane_ready is %b in cycle %0d", lane_ready, cycle));
      end
      if ($isunknown(res_tvalid)) begin
        fail($sformatf("res_tvalid is %b in cycle %0d", res_tvalid, cycle));
      end
      if ($isunknown(res_tlast)) begin
        fail($sformatf("res_tlast is %b in cycle %0d", res_tlast, cycle));
      end
      if ($isunknown(scan_out)) begin
        fail($sformatf("scan_out is %b in cycle %0d", scan_out, cycle));
      end
      if (res_tvalid && $isunknown(res_tdata)) begin
        fail($sformatf("res_tdata is %h with res_tvalid high in cycle %0d", res_tdata, cycle));
      end

      if (in_reset && lane_ready != '0) begin
        fail($sformatf("lane_ready is %b during reset in cycle %0d", lane_ready, cycle));
      end
      if (!frame_expected && res_tvalid) begin
        fail($sformatf("res_tvalid high before the row end that starts the drain, cycle %0d", cycle));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Frame beats
  // ---------------------------------------------------------------------------
  // Every counter is cleared and no event is sent, so each beat is zero,
  // peak beats included (lag 0 and value 0 on a tie).
  always @(posedge clk) begin
    if (res_tvalid === 1'b1 && res_tready === 1'b1) begin
      if (beats >= FRAME_BEATS) begin
        fail($sformatf("beat %0d beyond the frame of %0d beats", beats, FRAME_BEATS));
      end
      if (res_tdata !== '0) begin
        fail($sformatf("beat %0d is %h, not zero", beats, res_tdata));
      end
      if (res_tlast !== (beats == FRAME_BEATS - 1)) begin
        fail($sformatf("res_tlast is %b on beat %0d of %0d", res_tlast, beats, FRAME_BEATS));
      end
      beats <= beats + 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Lane words
  // ---------------------------------------------------------------------------
  // Reserved bits are unknown, as they are ignored on input.
  function automatic logic [31:0] row_end_word(input logic [ROW_NUMBER_BITS-1:0] number);
    return {WORD_EXPOSURE, EXPOSE_ROW_END, 20'bx, number};
  endfunction

  function automatic logic [31:0] row_start_word();
    return {WORD_EXPOSURE, EXPOSE_ROW_START, 28'bx};
  endfunction

  // One word on every lane. Each lane holds its word until the lane takes it,
  // and lane_data is unknown on every lane without a word.
  task automatic send_all(input logic [31:0] word);
    logic [LANES-1:0] pending;

    pending = '1;
    while (pending != '0) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_valid[lane]         = pending[lane];
        lane_data[32*lane +: 32] = pending[lane] ? word : 32'bx;
      end

      @(posedge clk);
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_ready[lane] === 1'b1) begin
          pending[lane] = 1'b0;
        end
      end

      @(negedge clk);
    end

    lane_valid = '0;
    lane_data  = 'x;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    rst_n      = 1'bx;
    lane_valid = 'x;
    lane_data  = 'x;
    res_tready = 1'bx;
    scan_in    = 'x;
    repeat (UNKNOWN_CYCLES) @(negedge clk);

    // reset
    // res_tready stays low until the drain, so that a stream register left
    // without a reset holds its unknown value.
    rst_n       = 1'b0;
    lane_valid  = '0;
    res_tready  = 1'b0;
    in_reset    = 1'b1;
    reset_cycle = cycle;
    repeat (RESET_CYCLES) @(negedge clk);

    rst_n    = 1'b1;
    in_reset = 1'b0;

    // row protocol from sync, with idle lanes between the words
    repeat (IDLE_CYCLES) @(negedge clk);
    send_all(row_end_word(FIRST_ROW));

    repeat (IDLE_CYCLES) @(negedge clk);
    send_all(row_start_word());

    repeat (IDLE_CYCLES) @(negedge clk);
    frame_expected = 1'b1;
    res_tready     = 1'b1;
    send_all(row_end_word(FIRST_ROW + 1'b1));

    // drain
    while (beats < FRAME_BEATS) begin
      @(negedge clk);
    end

    repeat (SETTLE_CYCLES) @(negedge clk);
    if (lane_ready !== '1) begin
      fail($sformatf("lane_ready is %b after the drain", lane_ready));
    end

    $display("FOURSTATE PASS");
    $finish;
  end

endmodule
