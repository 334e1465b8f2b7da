// ============================================================================
// vtsel_bench_probes.svh
// Status read probes and the selection reference
// ============================================================================

  wire        probe_read_enable [PORTS];
  wire [8:0]  probe_read_addr   [PORTS];
  wire [15:0] probe_status      [PORTS];
  wire        probe_override    [PORTS];

  assign probe_read_enable[0] = u_harness.dut.u_line0.u_status_ram.read_enable;
  assign probe_read_enable[1] = u_harness.dut.u_line1.u_status_ram.read_enable;
  assign probe_read_enable[2] = u_harness.dut.u_line2.u_status_ram.read_enable;
  assign probe_read_enable[3] = u_harness.dut.u_line3.u_status_ram.read_enable;
  assign probe_read_addr[0]   = u_harness.dut.u_line0.u_status_ram.read_addr;
  assign probe_read_addr[1]   = u_harness.dut.u_line1.u_status_ram.read_addr;
  assign probe_read_addr[2]   = u_harness.dut.u_line2.u_status_ram.read_addr;
  assign probe_read_addr[3]   = u_harness.dut.u_line3.u_status_ram.read_addr;
  assign probe_status[0]      = u_harness.dut.u_line0.status_data;
  assign probe_status[1]      = u_harness.dut.u_line1.status_data;
  assign probe_status[2]      = u_harness.dut.u_line2.status_data;
  assign probe_status[3]      = u_harness.dut.u_line3.status_data;
  assign probe_override[0]    = u_harness.dut.u_line0.port_override;
  assign probe_override[1]    = u_harness.dut.u_line1.port_override;
  assign probe_override[2]    = u_harness.dut.u_line2.port_override;
  assign probe_override[3]    = u_harness.dut.u_line3.port_override;

  // Release 1.6's top also takes the failed word where port_lost is set at
  // the edge that captures a read, so the reference sees port_lost with the
  // override
  wire        probe_lost     [PORTS];
  wire        probe_replaced [PORTS];

  assign probe_lost[0] = u_harness.dut.u_line0.port_lost;
  assign probe_lost[1] = u_harness.dut.u_line1.port_lost;
  assign probe_lost[2] = u_harness.dut.u_line2.port_lost;
  assign probe_lost[3] = u_harness.dut.u_line3.port_lost;

  for (genvar k = 0; k < PORTS; k++) begin : g_replaced
    assign probe_replaced[k] = probe_override[k] | probe_lost[k];
  end

  // Selection reference, judging from enable_cycle
  int enable_cycle = 1000000000;

  vtsel_selector_reference #(
    .ENTRY_PARITY (1'b1)
  ) u_reference (
    .sys_clk       (sys_clk),
    .cycle         (cycle),
    .enable_cycle  (enable_cycle),
    .read_enable   (probe_read_enable),
    .read_addr     (probe_read_addr),
    .status_data   (probe_status),
    .port_override (probe_replaced),
    .xc_valid      (reset_applied ? xc_valid : 1'b0),
    .xc_pair       (xc_pair),
    .xc_select     (xc_select)
  );
