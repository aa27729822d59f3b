// =============================================================================
// lcor_tile.sv : correlator tile of one zone
// =============================================================================

module lcor_tile
  import lcor_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [1:0]                    upd_valid,
  input  logic [2*PIXEL_BITS-1:0]       upd_pixel,
  input  logic [2*LAGS-1:0]             upd_code,
  input  logic                          ctl_clear,
  input  logic                          drn_req,
  input  logic [BEAT_INDEX_BITS-1:0]    drn_beat,
  output logic                          drn_valid,
  output logic [BEAT_BITS-1:0]          drn_data,
  input  logic                          scan_en,
  input  logic [1:0]                    scan_in,
  output logic [1:0]                    scan_out
);

  // Scan chains are stitched at layout.
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Pin registers
  // ---------------------------------------------------------------------------
  logic                         reset_n;
  logic [1:0]                   update_valid;
  logic [1:0][PIXEL_BITS-1:0]   update_pixel;
  logic [1:0][LAGS-1:0]         update_code;
  logic                         clear;
  logic                         drain_request;
  logic [BEAT_INDEX_BITS-1:0]   drain_beat;

  lcor_tile_input u_input (
    .clk           (clk),
    .test_enable   (scan_en),
    .rst_n         (rst_n),
    .upd_valid     (upd_valid),
    .upd_pixel     (upd_pixel),
    .upd_code      (upd_code),
    .ctl_clear     (ctl_clear),
    .drn_req       (drn_req),
    .drn_beat      (drn_beat),
    .reset_n       (reset_n),
    .update_valid  (update_valid),
    .update_pixel  (update_pixel),
    .update_code   (update_code),
    .clear         (clear),
    .drain_request (drain_request),
    .drain_beat    (drain_beat)
  );

  // ---------------------------------------------------------------------------
  // Accumulate stage
  // ---------------------------------------------------------------------------
  logic [1:0][PIXELS-1:0]       update_row;
  logic [1:0]                   update_double;
  logic [1:0][LAGS-1:0]         update_move;
  logic [1:0][LAGS-1:0]         update_up;
  logic                         clear_write;
  logic                         wipe;

  for (genvar port = 0; port < 2; port++) begin : g_port
    lcor_accumulate #(
      .CARRIES_MERGE (port == 0)
    ) u_accumulate (
      .clk           (clk),
      .reset_n       (reset_n),
      .test_enable   (scan_en),
      .valid         (update_valid[port]),
      .pixel         (update_pixel[port]),
      .code          (update_code[port]),
      .partner_valid (update_valid[1-port]),
      .partner_pixel (update_pixel[1-port]),
      .partner_code  (update_code[1-port]),
      .row           (update_row[port]),
      .double        (update_double[port]),
      .move          (update_move[port]),
      .up            (update_up[port])
    );
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clear_write <= 1'b0;
    end else begin
      clear_write <= clear;
    end
  end

  assign wipe = clear_write | ~reset_n;

  // ---------------------------------------------------------------------------
  // Lag bank
  // ---------------------------------------------------------------------------
  logic [PIXELS-1:0]    row_select;
  logic [ROW_BITS-1:0]  drain_row;

  lcor_lag_bank u_lag_bank (
    .clk           (clk),
    .test_enable   (scan_en),
    .wipe          (wipe),
    .update_row    (update_row),
    .update_double (update_double),
    .update_move   (update_move),
    .update_up     (update_up),
    .drain_select  (row_select),
    .drain_row     (drain_row)
  );

  // ---------------------------------------------------------------------------
  // Peak finder and drain
  // ---------------------------------------------------------------------------
  logic [ROW_BEATS-1:0]               beat_select;
  logic                               row_read;
  logic [PIXELS-1:0][LAG_BITS-1:0]    peak_lag;
  logic [PIXELS-1:0][COUNT_BITS-1:0]  peak_value;

  lcor_peak_finder u_peak_finder (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_enable (scan_en),
    .row_read    (row_read),
    .row_select  (row_select),
    .beat_select (beat_select),
    .row         (drain_row),
    .peak_lag    (peak_lag),
    .peak_value  (peak_value)
  );

  lcor_tile_drain u_drain (
    .clk           (clk),
    .rst_n         (rst_n),
    .reset_n       (reset_n),
    .test_enable   (scan_en),
    .drain_request (drain_request),
    .drain_beat    (drain_beat),
    .row_select    (row_select),
    .beat_select   (beat_select),
    .row_read      (row_read),
    .drain_row     (drain_row),
    .peak_lag      (peak_lag),
    .peak_value    (peak_value),
    .drn_valid     (drn_valid),
    .drn_data      (drn_data)
  );

  // ---------------------------------------------------------------------------
  // Latency assertions
  // ---------------------------------------------------------------------------
  // An update or clear sampled at the pins in cycle t is written into the
  // counters at the clock edge that ends cycle t + 2.
  //
  // The checks start at the first clock edge with reset_n low. Before it the
  // flops hold whatever a simulator gave them at time 0, and the netlist
  // simulation starts them at random values.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checks_on <= 1'b1;
    end
  end

  logic [PIXELS-1:0] pin_hit;
  logic [PIXELS-1:0] bank_hit;

  for (genvar index = 0; index < PIXELS; index++) begin : g_row_check
    assign pin_hit[index]  = (upd_valid[0] & (upd_pixel[PIXEL_BITS-1:0] == PIXEL_BITS'(index)))
                           | (upd_valid[1] & (upd_pixel[2*PIXEL_BITS-1:PIXEL_BITS] == PIXEL_BITS'(index)));
    assign bank_hit[index] = update_row[0][index] | update_row[1][index];

    update_reaches_row : assert property (
      @(posedge clk) disable iff (!checks_on)
      !($past(pin_hit[index] & reset_n, 2) & $past(reset_n)) | bank_hit[index]
    );

    row_write_has_update : assert property (
      @(posedge clk) disable iff (!checks_on)
      !bank_hit[index] | ($past(pin_hit[index] & reset_n, 2) & $past(reset_n))
    );

    one_port_per_row : assert property (
      @(posedge clk) disable iff (!checks_on)
      !(update_row[0][index] & update_row[1][index])
    );
  end

  clear_reaches_bank : assert property (
    @(posedge clk) disable iff (!checks_on)
    !($past(ctl_clear & reset_n, 2) & $past(reset_n)) | clear_write
  );

  bank_clear_has_request : assert property (
    @(posedge clk) disable iff (!checks_on)
    !clear_write | ($past(ctl_clear & reset_n, 2) & $past(reset_n))
  );

  drain_latency : assert property (
    @(posedge clk) disable iff (!checks_on)
    drn_valid == ($past(drn_req & reset_n, 3) & $past(reset_n, 2) & $past(reset_n) & reset_n)
  );

endmodule
