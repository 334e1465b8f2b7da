// ============================================================================
// vtsel_line_activity.sv
// Line clock activity toggle
// ============================================================================

module vtsel_line_activity (
  input  logic clk,
  input  logic reset_n,
  output logic toggle
);

  // Flips at every rx_clk edge, so one missing edge stretches a level to two
  // periods, which the sys side samples on both of its edges
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      toggle <= 1'b0;
    end else begin
      toggle <= !toggle;
    end
  end

endmodule
