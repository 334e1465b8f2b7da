// ============================================================================
// vtsel_reset_sync.sv
// Reset synchronizer, asynchronous assert, synchronous release
// ============================================================================

module vtsel_reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  input  logic scan_mode,
  output logic reset_n
);

  logic clear_n;
  logic stage1;
  logic stage2;

  assign clear_n = async_reset_n;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // In scan mode the pin drives the domain's reset directly, so a capture
  // pattern can assert and release it. The tester holds it high in shift.
  assign reset_n = (stage2 & ~scan_mode) | (async_reset_n & scan_mode);

endmodule
