// =============================================================================
// lcor_accumulate.sv : code window to registered lag steps
// =============================================================================

module lcor_accumulate
  import lcor_pkg::*;
#(
  parameter bit CARRIES_MERGE = 1'b1
)
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      test_enable,
  input  logic                      valid,
  input  logic [PIXEL_BITS-1:0]     pixel,
  input  logic [LAGS-1:0]           code,
  input  logic                      partner_valid,
  input  logic [PIXEL_BITS-1:0]     partner_pixel,
  input  logic [LAGS-1:0]           partner_code,
  output logic [PIXELS-1:0]         row,
  output logic                      double,
  output logic [LAGS-1:0]           move,
  output logic [LAGS-1:0]           up
);

  logic              same_row;
  logic              take;
  logic [PIXELS-1:0] row_next;
  logic              double_next;
  logic [LAGS-1:0]   move_next;
  logic              step_enable;
  logic              step_clock;

  // ---------------------------------------------------------------------------
  // Merge of both ports on one row
  // ---------------------------------------------------------------------------
  assign same_row = valid & partner_valid & (pixel == partner_pixel);

  // The carrying port moves a lag by two where both codes agree and leaves
  // it where they differ, and the other port goes idle.
  if (CARRIES_MERGE) begin : g_carry
    assign take        = valid;
    assign double_next = same_row;
    assign move_next   = ~({LAGS{same_row}} & (code ^ partner_code));
  end else begin : g_yield
    assign take        = valid & ~same_row;
    assign double_next = 1'b0;
    assign move_next   = '1;
  end

  // ---------------------------------------------------------------------------
  // Row select
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int index = 0; index < PIXELS; index++) begin
      row_next[index] = take & (pixel == PIXEL_BITS'(index));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row <= '0;
    end else begin
      row <= row_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Step register
  // ---------------------------------------------------------------------------
  assign step_enable = take | ~reset_n;

  lcor_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step_enable),
    .test_enable (test_enable),
    .gated_clk   (step_clock)
  );

  always_ff @(posedge step_clock) begin
    double <= double_next;
    move   <= move_next;
    up     <= code;
  end

endmodule
