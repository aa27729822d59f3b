// =============================================================================
// lcor_reset_sync.sv : two-flop reset synchronizer
// =============================================================================

module lcor_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_sync
);

  // Both edges of the reset pass the two flops. No ASAP7 scan flop has an
  // asynchronous reset, so assertion is synchronous too.
  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage  <= rst_n;
    second_stage <= first_stage;
  end

  assign rst_n_sync = second_stage;

endmodule
