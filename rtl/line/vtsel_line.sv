// ============================================================================
// vtsel_line.sv
// Line partition, VT monitor of one port
// ============================================================================

module vtsel_line (
  input  logic [7:0]  line_data,
  input  logic        line_frame,
  input  logic        line_spe,
  input  logic        line_v1,
  input  logic        rx_clk,
  input  logic [8:0]  status_addr,
  input  logic        status_rd,
  output logic [15:0] status_data,
  output logic        port_override,
  output logic        port_lost,
  input  logic        pcfg_write,
  input  logic [15:0] pcfg_data,
  output logic        pcfg_busy,
  input  logic        sys_clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // Chains are stitched after synthesis
  assign scan_out = 8'd0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic sys_reset_n;
  logic rx_reset_n;
  logic rx_chip_reset_n;
  logic rx_reset_source_n;
  logic lost;

  vtsel_reset_sync u_sys_reset_sync (
    .clk           (sys_clk),
    .async_reset_n (rst_n),
    .scan_mode     (scan_mode),
    .reset_n       (sys_reset_n)
  );

  // Line loss resets the rx domain asynchronously. The loss term drops out in
  // scan mode, so the rx reset follows the pin there.
  assign rx_reset_source_n = rst_n & (~lost | scan_mode);

  vtsel_reset_sync u_rx_reset_sync (
    .clk           (rx_clk),
    .async_reset_n (rx_reset_source_n),
    .scan_mode     (scan_mode),
    .reset_n       (rx_reset_n)
  );

  vtsel_reset_sync u_rx_chip_reset_sync (
    .clk           (rx_clk),
    .async_reset_n (rst_n),
    .scan_mode     (scan_mode),
    .reset_n       (rx_chip_reset_n)
  );

  // ==========================================================================
  // Byte locator
  // ==========================================================================

  logic       init_done;
  logic       next_read_valid;
  logic [8:0] next_read_addr;
  logic       next_v_byte;
  logic [1:0] next_phase;
  logic       read_valid;
  logic [8:0] read_addr;
  logic [7:0] byte_data;
  logic       v_byte;
  logic [1:0] phase;
  logic [6:0] position;
  logic       multiframe_start;

  vtsel_line_byte_locator u_byte_locator (
    .clk              (rx_clk),
    .reset_n          (rx_reset_n),
    .enable           (init_done),
    .line_data        (line_data),
    .line_frame       (line_frame),
    .line_spe         (line_spe),
    .line_v1          (line_v1),
    .next_read_valid  (next_read_valid),
    .next_read_addr   (next_read_addr),
    .next_v_byte      (next_v_byte),
    .next_phase       (next_phase),
    .read_valid       (read_valid),
    .read_addr        (read_addr),
    .byte_data        (byte_data),
    .v_byte           (v_byte),
    .phase            (phase),
    .position         (position),
    .multiframe_start (multiframe_start)
  );

  // ==========================================================================
  // Context SRAMs and rx pipeline
  // ==========================================================================

  logic [31:0] pointer_read_data;
  logic [31:0] overhead_read_data;
  logic        pointer_read_enable;
  logic [8:0]  pointer_read_addr;
  logic        overhead_read_enable;
  logic        pointer_write_enable;
  logic [8:0]  pointer_write_addr;
  logic        overhead_write_enable;
  logic [8:0]  overhead_write_addr;
  logic [31:0] pointer_write_data;
  logic [31:0] overhead_write_data;
  logic        status_write_enable;
  logic [8:0]  status_write_addr;
  logic [15:0] status_write_data;
  logic [15:0] port_config;
  logic [4:0]  rx_enable_observe;
  logic        sys_enable_observe;

  vtsel_sram_2p_512x32 u_pointer_ram (
    .write_clk     (rx_clk),
    .write_reset_n (rx_reset_n),
    .write_enable  (pointer_write_enable),
    .write_addr    (pointer_write_addr),
    .write_data    (pointer_write_data),
    .read_clk      (rx_clk),
    .read_reset_n  (rx_reset_n),
    .read_enable   (pointer_read_enable),
    .read_addr     (pointer_read_addr),
    .read_data     (pointer_read_data),
    .scan_mode     (scan_mode),
    .write_observe (rx_enable_observe[0]),
    .read_observe  (rx_enable_observe[1])
  );

  vtsel_sram_2p_512x32 u_overhead_ram (
    .write_clk     (rx_clk),
    .write_reset_n (rx_reset_n),
    .write_enable  (overhead_write_enable),
    .write_addr    (overhead_write_addr),
    .write_data    (overhead_write_data),
    .read_clk      (rx_clk),
    .read_reset_n  (rx_reset_n),
    .read_enable   (overhead_read_enable),
    .read_addr     (read_addr),
    .read_data     (overhead_read_data),
    .scan_mode     (scan_mode),
    .write_observe (rx_enable_observe[2]),
    .read_observe  (rx_enable_observe[3])
  );

  vtsel_line_rx_pipeline u_rx_pipeline (
    .clk                    (rx_clk),
    .reset_n                (rx_reset_n),
    .scan_mode              (scan_mode),
    .scan_en                (scan_en),
    .next_read_valid        (next_read_valid),
    .next_read_addr         (next_read_addr),
    .next_v_byte            (next_v_byte),
    .next_phase             (next_phase),
    .read_valid             (read_valid),
    .read_addr              (read_addr),
    .byte_data              (byte_data),
    .v_byte                 (v_byte),
    .phase                  (phase),
    .position               (position),
    .multiframe_start       (multiframe_start),
    .pointer_read_data      (pointer_read_data),
    .overhead_read_data     (overhead_read_data),
    .port_config            (port_config),
    .pointer_read_enable    (pointer_read_enable),
    .pointer_read_addr      (pointer_read_addr),
    .overhead_read_enable   (overhead_read_enable),
    .pointer_write_enable   (pointer_write_enable),
    .pointer_write_addr     (pointer_write_addr),
    .overhead_write_enable  (overhead_write_enable),
    .overhead_write_addr    (overhead_write_addr),
    .pointer_write_data     (pointer_write_data),
    .overhead_write_data    (overhead_write_data),
    .status_write_enable    (status_write_enable),
    .status_write_addr      (status_write_addr),
    .status_write_data      (status_write_data),
    .init_done              (init_done)
  );

  // ==========================================================================
  // Status SRAM and read port
  // ==========================================================================

  logic [8:0]  status_read_addr;
  logic        status_read_enable;
  logic [15:0] status_read_data;
  logic        init_done_synced;

  vtsel_sram_2p_512x16 u_status_ram (
    .write_clk     (rx_clk),
    .write_reset_n (rx_reset_n),
    .write_enable  (status_write_enable),
    .write_addr    (status_write_addr),
    .write_data    (status_write_data),
    .read_clk      (sys_clk),
    .read_reset_n  (sys_reset_n),
    .read_enable   (status_read_enable),
    .read_addr     (status_read_addr),
    .read_data     (status_read_data),
    .scan_mode     (scan_mode),
    .write_observe (rx_enable_observe[4]),
    .read_observe  (sys_enable_observe)
  );

  // Scan observation of the SRAM enable gates, one register a domain
  vtsel_enable_observe #(
    .WIDTH (5)
  ) u_rx_enable_observe (
    .clk       (rx_clk),
    .scan_mode (scan_mode),
    .enables   (rx_enable_observe)
  );

  vtsel_enable_observe #(
    .WIDTH (1)
  ) u_sys_enable_observe (
    .clk       (sys_clk),
    .scan_mode (scan_mode),
    .enables   (sys_enable_observe)
  );

  vtsel_sync u_init_done_sync (
    .clk      (sys_clk),
    .reset_n  (sys_reset_n),
    .data_in  (init_done),
    .data_out (init_done_synced)
  );

  vtsel_line_status_port u_status_port (
    .clk              (sys_clk),
    .reset_n          (sys_reset_n),
    .status_addr      (status_addr),
    .status_rd        (status_rd),
    .lost             (lost),
    .init_done_synced (init_done_synced),
    .ram_read_addr    (status_read_addr),
    .ram_read_enable  (status_read_enable),
    .ram_read_data    (status_read_data),
    .status_data      (status_data),
    .port_override    (port_override)
  );

  // ==========================================================================
  // Line activity and loss
  // ==========================================================================

  logic activity_toggle;
  logic toggle_rise_sample;
  logic toggle_fall_sample;

  vtsel_line_activity u_activity (
    .clk     (rx_clk),
    .reset_n (rx_chip_reset_n),
    .toggle  (activity_toggle)
  );

  // The toggle is sampled on both sys_clk edges, so that a stop of one
  // rx_clk period is seen at either grade
  vtsel_sync u_toggle_sync (
    .clk      (sys_clk),
    .reset_n  (sys_reset_n),
    .data_in  (activity_toggle),
    .data_out (toggle_rise_sample)
  );

  vtsel_sync_falling u_toggle_fall_sync (
    .clk       (sys_clk),
    .reset_n   (sys_reset_n),
    .scan_mode (scan_mode),
    .data_in   (activity_toggle),
    .data_out  (toggle_fall_sample)
  );

  vtsel_line_loss_monitor u_loss_monitor (
    .clk         (sys_clk),
    .reset_n     (sys_reset_n),
    .rise_sample (toggle_rise_sample),
    .fall_sample (toggle_fall_sample),
    .lost        (lost)
  );

  assign port_lost = lost;

  // ==========================================================================
  // Port configuration
  // ==========================================================================

  logic load_toggle;
  logic load_synced;
  logic ack_toggle;
  logic ack_synced;

  vtsel_sync u_load_sync (
    .clk      (rx_clk),
    .reset_n  (rx_reset_n),
    .data_in  (load_toggle),
    .data_out (load_synced)
  );

  vtsel_sync u_ack_sync (
    .clk      (sys_clk),
    .reset_n  (sys_reset_n),
    .data_in  (ack_toggle),
    .data_out (ack_synced)
  );

  vtsel_line_config_shadow u_config_shadow (
    .sys_clk          (sys_clk),
    .sys_reset_n      (sys_reset_n),
    .pcfg_write       (pcfg_write),
    .pcfg_data        (pcfg_data),
    .pcfg_busy        (pcfg_busy),
    .lost             (lost),
    .init_done_synced (init_done_synced),
    .ack_synced       (ack_synced),
    .load_toggle      (load_toggle),
    .rx_clk           (rx_clk),
    .rx_reset_n       (rx_reset_n),
    .scan_en          (scan_en),
    .load_synced      (load_synced),
    .ack_toggle       (ack_toggle),
    .port_config      (port_config)
  );

endmodule
