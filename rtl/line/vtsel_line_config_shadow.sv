// ============================================================================
// vtsel_line_config_shadow.sv
// Port configuration shadow and load handshake
// ============================================================================

module vtsel_line_config_shadow (
  input  logic        sys_clk,
  input  logic        sys_reset_n,
  input  logic        pcfg_write,
  input  logic [15:0] pcfg_data,
  output logic        pcfg_busy,
  input  logic        lost,
  input  logic        init_done_synced,
  input  logic        ack_synced,
  output logic        load_toggle,
  input  logic        rx_clk,
  input  logic        rx_reset_n,
  input  logic        scan_en,
  input  logic        load_synced,
  output logic        ack_toggle,
  output logic [15:0] port_config
);

  // ==========================================================================
  // Sys shadow and load toggle
  // ==========================================================================

  logic [15:0] shadow;
  logic        init_done_seen;
  logic        init_done_rise;
  logic        write_taken;
  logic        outstanding;
  logic        load_request;
  logic        send_load;
  logic        load_toggle_next;
  logic        load_waiting;
  logic        load_waiting_next;
  logic        load_busy;

  assign init_done_rise = init_done_synced && !init_done_seen;
  assign write_taken    = pcfg_write && !pcfg_busy;
  assign pcfg_busy      = load_busy && !lost;
  assign outstanding    = load_toggle ^ ack_synced;

  // A load that meets an outstanding one waits for its acknowledge
  assign load_request      = write_taken || init_done_rise || load_waiting;
  assign send_load         = !lost && load_request && !outstanding;
  assign load_toggle_next  = !lost && (load_toggle ^ send_load);
  assign load_waiting_next = !lost && load_request && outstanding;

  logic shadow_clk;

  vtsel_clock_gate u_shadow_clock_gate (
    .clk         (sys_clk),
    .enable      (write_taken),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge sys_reset_n) begin
    if (!sys_reset_n) begin
      shadow <= 16'd0;
    end else begin
      shadow <= pcfg_data;
    end
  end

  // Busy may stay up one cycle after the acknowledge, since it is registered
  always_ff @(posedge sys_clk or negedge sys_reset_n) begin
    if (!sys_reset_n) begin
      init_done_seen <= 1'b0;
      load_toggle    <= 1'b0;
      load_waiting   <= 1'b0;
      load_busy      <= 1'b0;
    end else begin
      init_done_seen <= init_done_synced;
      load_toggle    <= load_toggle_next;
      load_waiting   <= load_waiting_next;
      load_busy      <= outstanding || (!lost && load_request);
    end
  end

  // ==========================================================================
  // Rx copy
  // ==========================================================================

  logic port_config_clk;

  vtsel_clock_gate u_port_config_clock_gate (
    .clk         (rx_clk),
    .enable      (load_synced != ack_toggle),
    .test_enable (scan_en),
    .gated_clk   (port_config_clk)
  );

  // The shadow is stable while a load is outstanding, so it crosses as a bus
  always_ff @(posedge port_config_clk or negedge rx_reset_n) begin
    if (!rx_reset_n) begin
      ack_toggle  <= 1'b0;
      port_config <= 16'd0;
    end else begin
      ack_toggle  <= load_synced;
      port_config <= shadow;
    end
  end

endmodule
