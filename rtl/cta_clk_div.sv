// ============================================================================
// cta_clk_div.sv
// AXI clock gate in the system's phase
// ============================================================================

module cta_clk_div (
  input  logic clk,
  input  logic axi_phase,
  input  logic scan_en,
  output logic clk_axi
);

  logic phase;

  // No reset. The divider follows axi_phase after power-up and scan load.
  always_ff @(posedge clk) begin
    phase <= axi_phase;
  end

  ICGx1_ASAP7_75t_R u_gate (
    .CLK  (clk),
    .ENA  (phase),
    .SE   (scan_en),
    .GCLK (clk_axi)
  );

endmodule
