// ============================================================================
// env_top.sv
// Free inputs of the top in functional mode
// ============================================================================

module proof_env;

  (* anyseq *) logic [7:0]  line0_data;
  (* anyseq *) logic [7:0]  line1_data;
  (* anyseq *) logic [7:0]  line2_data;
  (* anyseq *) logic [7:0]  line3_data;
  (* anyseq *) logic [3:0]  line_frame;
  (* anyseq *) logic [3:0]  line_spe;
  (* anyseq *) logic [3:0]  line_v1;
  (* anyseq *) logic [3:0]  rx_clk;
  (* anyseq *) logic [15:0] cfg_in_data;
  (* anyseq *) logic        cfg_in_valid;
  (* anyseq *) logic        cfg_out_ready;
  (* anyseq *) logic        xc_frame;
  (* anyseq *) logic        sys_clk;
  (* anyseq *) logic        rst_n;
  (* anyseq *) logic        scan_clk;
  (* anyseq *) logic [39:0] scan_in;

  logic        cfg_in_ready;
  logic [15:0] cfg_out_data;
  logic        cfg_out_valid;
  logic [9:0]  xc_pair;
  logic        xc_select;
  logic        xc_valid;
  logic [39:0] scan_out;

  vtsel_top dut (
    .line0_data    (line0_data),
    .line0_frame   (line_frame[0]),
    .line0_spe     (line_spe[0]),
    .line0_v1      (line_v1[0]),
    .rx_clk0       (rx_clk[0]),
    .line1_data    (line1_data),
    .line1_frame   (line_frame[1]),
    .line1_spe     (line_spe[1]),
    .line1_v1      (line_v1[1]),
    .rx_clk1       (rx_clk[1]),
    .line2_data    (line2_data),
    .line2_frame   (line_frame[2]),
    .line2_spe     (line_spe[2]),
    .line2_v1      (line_v1[2]),
    .rx_clk2       (rx_clk[2]),
    .line3_data    (line3_data),
    .line3_frame   (line_frame[3]),
    .line3_spe     (line_spe[3]),
    .line3_v1      (line_v1[3]),
    .rx_clk3       (rx_clk[3]),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (cfg_out_ready),
    .xc_pair       (xc_pair),
    .xc_select     (xc_select),
    .xc_valid      (xc_valid),
    .xc_frame      (xc_frame),
    .sys_clk       (sys_clk),
    .rst_n         (rst_n),
    .scan_clk      (scan_clk),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Power-up in reset, with the clock gates' latches open
  always @*
    if ($initstate)
      assume (!rst_n && !sys_clk);

  // sys_clk changes at every step, so a step is half a period
  logic sys_clk_last;

  always @($global_clock)
    sys_clk_last <= sys_clk;

  always @*
    if (!$initstate)
      assume (sys_clk != sys_clk_last);

endmodule
