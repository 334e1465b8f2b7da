// ============================================================================
// vtsel_line_activity.sv
// Line clock activity toggle
// ============================================================================

module vtsel_line_activity (
  input  logic clk,
  input  logic reset_n,
  output logic toggle
);

  logic divider;

  // Flips every second rx_clk cycle, slow enough for the sys synchronizer
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      divider <= 1'b0;
      toggle  <= 1'b0;
    end else begin
      divider <= !divider;
      if (divider) begin
        toggle <= !toggle;
      end
    end
  end

endmodule
