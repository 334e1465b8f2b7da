// ============================================================================
// vtsel_xc_port.sv
// Cross-connect output and frame input registers
// ============================================================================

module vtsel_xc_port (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       post_valid,
  input  logic [9:0] post_pair,
  input  logic       post_select,
  input  logic       xc_frame,
  output logic       frame_pulse,
  output logic [9:0] xc_pair,
  output logic       xc_select,
  output logic       xc_valid
);

  // Pins driven straight from these registers (east edge)
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      xc_pair     <= 10'd0;
      xc_select   <= 1'b0;
      xc_valid    <= 1'b0;
      frame_pulse <= 1'b0;
    end else begin
      xc_pair     <= post_pair;
      xc_select   <= post_select;
      xc_valid    <= post_valid;
      frame_pulse <= xc_frame;
    end
  end

endmodule
