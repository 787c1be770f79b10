// ============================================================================
// cta_reset.sv
// Core reset staging and reset status
// ============================================================================

module cta_reset (
  input  logic clk,
  input  logic rst_n,
  output logic core_rst_n,
  output logic core_in_reset
);

  logic stage;

  // ---------------------------------------------------------------------------
  // Staging registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    stage      <= rst_n;
    core_rst_n <= stage;
  end

  // ---------------------------------------------------------------------------
  // Reset status
  // ---------------------------------------------------------------------------

  // Asserted from the first staging register until the second releases, to
  // cover the whole reset of the configuration net.
  always_ff @(posedge clk) begin
    core_in_reset <= ~stage | ~core_rst_n;
  end

endmodule
