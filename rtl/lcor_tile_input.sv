// =============================================================================
// lcor_tile_input.sv : tile pin registers
// =============================================================================

module lcor_tile_input
  import lcor_pkg::*;
(
  input  logic                             clk,
  input  logic                             test_enable,
  input  logic                             rst_n,
  input  logic [1:0]                       upd_valid,
  input  logic [2*PIXEL_BITS-1:0]          upd_pixel,
  input  logic [2*LAGS-1:0]                upd_code,
  input  logic                             ctl_clear,
  input  logic                             drn_req,
  input  logic [BEAT_INDEX_BITS-1:0]       drn_beat,
  output logic                             reset_n,
  output logic [1:0]                       update_valid,
  output logic [1:0][PIXEL_BITS-1:0]       update_pixel,
  output logic [1:0][LAGS-1:0]             update_code,
  output logic                             clear,
  output logic                             drain_request,
  output logic [BEAT_INDEX_BITS-1:0]       drain_beat
);

  // ---------------------------------------------------------------------------
  // Reset and control
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      update_valid  <= '0;
      clear         <= 1'b0;
      drain_request <= 1'b0;
    end else begin
      update_valid  <= upd_valid;
      clear         <= ctl_clear;
      drain_request <= drn_req;
    end
  end

  always_ff @(posedge clk) begin
    drain_beat <= drn_beat;
  end

  // ---------------------------------------------------------------------------
  // Update ports
  // ---------------------------------------------------------------------------
  for (genvar port = 0; port < 2; port++) begin : g_port
    logic                  code_enable;
    logic                  code_clock;
    logic [PIXEL_BITS-1:0] pixel;
    logic [LAGS-1:0]       code;

    assign code_enable = upd_valid[port] | ~reset_n;

    lcor_clock_gate u_code_gate (
      .clk         (clk),
      .enable      (code_enable),
      .test_enable (test_enable),
      .gated_clk   (code_clock)
    );

    always_ff @(posedge code_clock) begin
      pixel <= upd_pixel[port*PIXEL_BITS +: PIXEL_BITS];
      code  <= upd_code[port*LAGS +: LAGS];
    end

    assign update_pixel[port] = pixel;
    assign update_code[port]  = code;
  end

endmodule
