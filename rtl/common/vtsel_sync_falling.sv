// ============================================================================
// vtsel_sync_falling.sv
// Two-stage synchronizer on the falling clock edge
// ============================================================================

module vtsel_sync_falling (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  input  logic data_in,
  output logic data_out
);

  logic clear_n;
  logic stage1;
  logic stage2;

  // Held cleared in scan mode, since the stages stay out of the scan chains
  assign clear_n = reset_n & ~scan_mode;

  always_ff @(negedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= data_in;
      stage2 <= stage1;
    end
  end

  assign data_out = stage2;

endmodule
