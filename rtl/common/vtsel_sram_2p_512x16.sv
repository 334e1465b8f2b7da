// ============================================================================
// vtsel_sram_2p_512x16.sv
// Two-port 512x16 status SRAM wrapper
// ============================================================================

module vtsel_sram_2p_512x16 (
  input  logic        write_clk,
  input  logic        write_reset_n,
  input  logic        write_enable,
  input  logic [8:0]  write_addr,
  input  logic [15:0] write_data,
  input  logic        read_clk,
  input  logic        read_reset_n,
  input  logic        read_enable,
  input  logic [8:0]  read_addr,
  output logic [15:0] read_data,
  input  logic        scan_mode,
  output logic        write_observe,
  output logic        read_observe
);

  logic write_men;
  logic read_men;

  // Enable gates ahead of the scan term, observed by a register in scan mode
  assign write_observe = write_enable & write_reset_n;
  assign read_observe  = read_enable & read_reset_n;

  // MEN off in reset, shift and capture, so scan-loaded values never reach the array
  assign write_men = write_observe & ~scan_mode;
  assign read_men  = read_observe & ~scan_mode;

  RM_IHPSG13_2P_512x16_c2_bm_bist u_macro (
    .A_CLK       (write_clk),
    .A_MEN       (write_men),
    .A_WEN       (1'b1),
    .A_REN       (1'b0),
    .A_ADDR      (write_addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (16'd0),
    .A_BIST_BM   (16'd0),
    .B_CLK       (read_clk),
    .B_MEN       (read_men),
    .B_WEN       (1'b0),
    .B_REN       (1'b1),
    .B_ADDR      (read_addr),
    .B_DIN       (16'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (read_data),
    .B_BM        ({16{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (16'd0),
    .B_BIST_BM   (16'd0)
  );

endmodule
