// =============================================================================
// lcor_crossbar.sv : lane windows onto the tiles' update ports
// =============================================================================

module lcor_crossbar
  import lcor_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        scan_en,

  input  logic [LANES-1:0][ZONES-1:0][1:0]            window_select,
  input  logic [LANES-1:0][PIXEL_BITS-1:0]            window_pixel,
  input  logic [LANES-1:0][LAGS-1:0]                  window_code,

  output logic [ZONES-1:0][1:0]                       upd_valid,
  output logic [ZONES-1:0][1:0][PIXEL_BITS-1:0]       upd_pixel,
  output logic [ZONES-1:0][1:0][LAGS-1:0]             upd_code
);

  // ---------------------------------------------------------------------------
  // Output buses
  // ---------------------------------------------------------------------------
  // Allocation gives each tile port at most one lane a cycle, so every bus
  // merges its matching lanes with OR. Each lane's lookup decodes the zone
  // and port of its window a stage ahead (window_select).
  for (genvar zone = 0; zone < ZONES; zone++) begin : g_zone
    for (genvar port = 0; port < 2; port++) begin : g_port
      logic [LANES-1:0]       match;
      logic                   bus_valid;
      logic [PIXEL_BITS-1:0]  bus_pixel;
      logic [LAGS-1:0]        bus_code;
      logic                   bus_clock;
      logic                   valid_q;
      logic [PIXEL_BITS-1:0]  pixel_q;
      logic [LAGS-1:0]        code_q;

      for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        assign match[lane] = window_select[lane][zone][port];
      end

      always_comb begin
        bus_pixel = '0;
        bus_code  = '0;
        for (int lane = 0; lane < LANES; lane++) begin
          bus_pixel = bus_pixel | ({PIXEL_BITS{match[lane]}} & window_pixel[lane]);
          bus_code  = bus_code | ({LAGS{match[lane]}} & window_code[lane]);
        end
      end

      assign bus_valid = |match;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          valid_q <= 1'b0;
        end else begin
          valid_q <= bus_valid;
        end
      end

      lcor_clock_gate u_bus_gate (
        .clk         (clk),
        .enable      (bus_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (bus_clock)
      );

      always_ff @(posedge bus_clock) begin
        pixel_q <= bus_pixel;
        code_q  <= bus_code;
      end

      assign upd_valid[zone][port] = valid_q;
      assign upd_pixel[zone][port] = pixel_q;
      assign upd_code[zone][port]  = code_q;
    end
  end

endmodule
