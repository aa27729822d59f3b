// =============================================================================
// lcor_lag_bank.sv : counter rows with two update ports
// =============================================================================

module lcor_lag_bank
  import lcor_pkg::*;
(
  input  logic                            clk,
  input  logic                            test_enable,
  input  logic                            wipe,
  input  logic [1:0][PIXELS-1:0]          update_row,
  input  logic [1:0]                      update_double,
  input  logic [1:0][LAGS-1:0]            update_move,
  input  logic [1:0][LAGS-1:0]            update_up,
  input  logic [PIXELS-1:0]               drain_select,
  output logic [ROW_BITS-1:0]             drain_row
);

  // ---------------------------------------------------------------------------
  // Row clock gates
  // ---------------------------------------------------------------------------
  logic [PIXELS-1:0] row_enable;
  logic [PIXELS-1:0] row_clock;

  for (genvar row = 0; row < PIXELS; row++) begin : g_row_gate
    assign row_enable[row] = update_row[0][row] | update_row[1][row] | wipe;

    lcor_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (row_enable[row]),
      .test_enable (test_enable),
      .gated_clk   (row_clock[row])
    );
  end

  // ---------------------------------------------------------------------------
  // Lag slices
  // ---------------------------------------------------------------------------
  for (genvar lag = 0; lag < LAGS; lag++) begin : g_lag
    logic [COUNT_BITS-1:0] row_value   [PIXELS];
    logic [COUNT_BITS-1:0] read_value  [2];
    logic [COUNT_BITS-1:0] write_value [2];
    logic [COUNT_BITS-1:0] drain_value;

    // update ports
    for (genvar port = 0; port < 2; port++) begin : g_port
      logic                  move;
      logic                  up;
      logic [COUNT_BITS-1:0] propagate;
      logic [COUNT_BITS-1:0] flip;
      logic                  carry_start;
      logic                  wrap;

      always_comb begin
        read_value[port] = '0;
        for (int row = 0; row < PIXELS; row++) begin
          read_value[port] = read_value[port] | ({COUNT_BITS{update_row[port][row]}} & row_value[row]);
        end
      end

      // The step of one or two is an increment or decrement from bit 0 or
      // bit 1, built as a prefix of propagate bits so that synthesis does not
      // turn it into a ripple of full adders.
      assign move        = update_move[port][lag];
      assign up          = update_up[port][lag];
      assign propagate   = read_value[port] ^ {COUNT_BITS{~up}};
      assign carry_start = update_double[port] | propagate[0];
      assign flip[0]     = move & ~update_double[port];
      assign flip[1]     = move & carry_start;

      for (genvar bit_index = 2; bit_index < COUNT_BITS; bit_index++) begin : g_flip
        assign flip[bit_index] = move & carry_start & (&propagate[bit_index-1:1]);
      end

      assign wrap = flip[COUNT_BITS-1] & ~propagate[COUNT_BITS-1];

      always_comb begin
        if (!wrap) begin
          write_value[port] = read_value[port] ^ flip;
        end else if (up) begin
          write_value[port] = COUNT_MAX;
        end else begin
          write_value[port] = COUNT_MIN;
        end
      end
    end

    // counters
    for (genvar row = 0; row < PIXELS; row++) begin : g_row
      logic [COUNT_BITS-1:0] count;

      always_ff @(posedge row_clock[row]) begin
        if (wipe) begin
          count <= '0;
        end else if (update_row[0][row]) begin
          count <= write_value[0];
        end else begin
          count <= write_value[1];
        end
      end

      assign row_value[row] = count;
    end

    // drain read port
    always_comb begin
      drain_value = '0;
      for (int row = 0; row < PIXELS; row++) begin
        drain_value = drain_value | ({COUNT_BITS{drain_select[row]}} & row_value[row]);
      end
    end

    assign drain_row[lag*COUNT_BITS +: COUNT_BITS] = drain_value;
  end

endmodule
