// =============================================================================
// ICGx4_ASAP7_75t_L.sv : clock gate cell model for simulation
// =============================================================================

module ICGx4_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  // Enable latch, transparent while CLK is low as in the cell's state table
  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
