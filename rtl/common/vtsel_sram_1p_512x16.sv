// ============================================================================
// vtsel_sram_1p_512x16.sv
// Single-port 512x16 provisioning SRAM wrapper
// ============================================================================

module vtsel_sram_1p_512x16 (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [15:0] write_data,
  output logic [15:0] read_data,
  input  logic        scan_mode,
  output logic        observe
);

  logic men;

  // Enable gate ahead of the scan term, observed by a register in scan mode
  assign observe = enable & reset_n;

  // MEN off in reset, shift and capture, so scan-loaded values never reach the array
  assign men = observe & ~scan_mode;

  RM_IHPSG13_1P_512x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (16'd0),
    .A_BIST_BM   (16'd0)
  );

endmodule
