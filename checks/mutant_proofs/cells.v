// ============================================================================
// cells.v
// Kit cell models for the mutant proofs
// ============================================================================

// Integrated clock gate: enable latched while CLK is low
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg enable_latched;

  always @*
    if (!CLK)
      enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;
endmodule

module sg13g2_mux2_2 (output X, input A0, input A1, input S);
  assign X = S ? A1 : A0;
endmodule
