// ============================================================================
// vtsel_enable_observe.sv
// Scan observation register of SRAM enable gates
// ============================================================================

module vtsel_enable_observe #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             scan_mode,
  input  logic [WIDTH-1:0] enables
);

  // Read only by the scan chain, which is stitched after synthesis. It has
  // no reset, so a capture with rst_n low still samples the gates, and it
  // holds 0 in functional mode.
  (* keep *) logic observed;

  always_ff @(posedge clk) begin
    observed <= scan_mode & (^enables);
  end

endmodule
