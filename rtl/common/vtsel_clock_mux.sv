// ============================================================================
// vtsel_clock_mux.sv
// Scan clock mux on one kit cell
// ============================================================================

module vtsel_clock_mux (
  input  logic functional_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  // A fixed cell gives the constraints one pin name for case analysis
  sg13g2_mux2_2 u_mux (
    .X  (clk_out),
    .A0 (functional_clk),
    .A1 (scan_clk),
    .S  (scan_mode)
  );

endmodule
