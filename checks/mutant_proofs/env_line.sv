// ============================================================================
// env_line.sv
// Free inputs of the partition in functional mode
// ============================================================================

module proof_env;

  (* anyseq *) logic [7:0]  line_data;
  (* anyseq *) logic        line_frame;
  (* anyseq *) logic        line_spe;
  (* anyseq *) logic        line_v1;
  (* anyseq *) logic        rx_clk;
  (* anyseq *) logic [8:0]  status_addr;
  (* anyseq *) logic        status_rd;
  (* anyseq *) logic        pcfg_write;
  (* anyseq *) logic [15:0] pcfg_data;
  (* anyseq *) logic        sys_clk;
  (* anyseq *) logic        rst_n;
  (* anyseq *) logic [7:0]  scan_in;

  logic [15:0] status_data;
  logic        port_override;
  logic        port_lost;
  logic        pcfg_busy;
  logic [7:0]  scan_out;

  vtsel_line dut (
    .line_data     (line_data),
    .line_frame    (line_frame),
    .line_spe      (line_spe),
    .line_v1       (line_v1),
    .rx_clk        (rx_clk),
    .status_addr   (status_addr),
    .status_rd     (status_rd),
    .status_data   (status_data),
    .port_override (port_override),
    .port_lost     (port_lost),
    .pcfg_write    (pcfg_write),
    .pcfg_data     (pcfg_data),
    .pcfg_busy     (pcfg_busy),
    .sys_clk       (sys_clk),
    .rst_n         (rst_n),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Power-up in reset
  always @*
    if ($initstate)
      assume (!rst_n);

endmodule
