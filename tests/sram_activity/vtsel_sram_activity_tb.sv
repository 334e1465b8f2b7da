// ============================================================================
// vtsel_sram_activity_tb.sv
// SRAM port activity of the bench's workload run
// ============================================================================

`timescale 1ns/1ps

module vtsel_sram_activity_tb;

  // ==========================================================================
  // Bench and faults
  // ==========================================================================

  // The locked bench runs as it is, with its own plusargs
  vtsel_tb u_bench ();

  // no_clock holds one monitor's clock low; read_miss holds the pointer read
  // enable of partition 0 low for 200 rx_clk cycles in mid-traffic
  string fault = "";
  bit    no_clock = 1'b0;

  initial begin
    void'($value$plusargs("activity_fault=%s", fault));
    no_clock = fault == "no_clock";
    if (fault != "")
      $display("sram-activity: fault '%s'", fault);
  end

  initial begin
    if (fault == "read_miss") begin
      #1ms;
      force u_bench.dut.u_line0.u_pointer_ram.read_men = 1'b0;
      repeat (200) @(posedge u_bench.dut.u_line0.rx_clk);
      release u_bench.dut.u_line0.u_pointer_ram.read_men;
    end
  end

  // ==========================================================================
  // Partition monitors
  // ==========================================================================

  `define VTSEL_MACRO(line, ram) u_bench.dut.line.ram.u_macro
  `define VTSEL_ARRAY(line, ram) `VTSEL_MACRO(line, ram).i_SRAM_2P_behavioral_bm_bist.mem_arr

  `define VTSEL_LINE_PROBES(name, line, clock_on) \
    vtsel_line_sram_probes name ( \
      .pointer_write_clk     (`VTSEL_MACRO(line, u_pointer_ram).A_CLK && clock_on), \
      .pointer_write_men     (`VTSEL_MACRO(line, u_pointer_ram).A_MEN), \
      .pointer_write_addr    (`VTSEL_MACRO(line, u_pointer_ram).A_ADDR), \
      .pointer_write_data    (`VTSEL_MACRO(line, u_pointer_ram).A_DIN), \
      .pointer_stored        (`VTSEL_ARRAY(line, u_pointer_ram)[`VTSEL_MACRO(line, u_pointer_ram).A_ADDR]), \
      .pointer_context_read  (`VTSEL_ARRAY(line, u_pointer_ram)[`VTSEL_MACRO(line, u_overhead_ram).B_ADDR]), \
      .pointer_state_written (`VTSEL_ARRAY(line, u_pointer_ram)[`VTSEL_MACRO(line, u_pointer_ram).A_ADDR][1:0]), \
      .pointer_read_clk      (`VTSEL_MACRO(line, u_pointer_ram).B_CLK), \
      .pointer_read_men      (`VTSEL_MACRO(line, u_pointer_ram).B_MEN), \
      .overhead_write_clk    (`VTSEL_MACRO(line, u_overhead_ram).A_CLK), \
      .overhead_write_men    (`VTSEL_MACRO(line, u_overhead_ram).A_MEN), \
      .overhead_write_addr   (`VTSEL_MACRO(line, u_overhead_ram).A_ADDR), \
      .overhead_write_data   (`VTSEL_MACRO(line, u_overhead_ram).A_DIN), \
      .overhead_stored       (`VTSEL_ARRAY(line, u_overhead_ram)[`VTSEL_MACRO(line, u_overhead_ram).A_ADDR]), \
      .overhead_read_clk     (`VTSEL_MACRO(line, u_overhead_ram).B_CLK), \
      .overhead_read_men     (`VTSEL_MACRO(line, u_overhead_ram).B_MEN), \
      .status_write_clk      (`VTSEL_MACRO(line, u_status_ram).A_CLK), \
      .status_write_men      (`VTSEL_MACRO(line, u_status_ram).A_MEN), \
      .status_write_addr     (`VTSEL_MACRO(line, u_status_ram).A_ADDR), \
      .status_write_data     (`VTSEL_MACRO(line, u_status_ram).A_DIN), \
      .status_stored         (`VTSEL_ARRAY(line, u_status_ram)[`VTSEL_MACRO(line, u_status_ram).A_ADDR]), \
      .status_read_clk       (`VTSEL_MACRO(line, u_status_ram).B_CLK), \
      .status_read_men       (`VTSEL_MACRO(line, u_status_ram).B_MEN), \
      .rx_reset_n            (u_bench.dut.line.u_rx_pipeline.reset_n), \
      .init_done             (u_bench.dut.line.u_rx_pipeline.init_done), \
      .next_read_valid       (u_bench.dut.line.u_byte_locator.next_read_valid), \
      .next_v_byte           (u_bench.dut.line.u_byte_locator.next_v_byte), \
      .next_phase            (u_bench.dut.line.u_byte_locator.next_phase), \
      .read_valid            (u_bench.dut.line.u_byte_locator.read_valid), \
      .v_byte                (u_bench.dut.line.u_byte_locator.v_byte), \
      .phase                 (u_bench.dut.line.u_byte_locator.phase), \
      .status_read_enable    (u_bench.dut.line.u_status_port.ram_read_enable), \
      .lost                  (u_bench.dut.line.u_status_port.lost), \
      .init_done_synced      (u_bench.dut.line.u_status_port.init_done_synced) \
    );

  `VTSEL_LINE_PROBES(u_line0_probes, u_line0, !no_clock)
  `VTSEL_LINE_PROBES(u_line1_probes, u_line1, 1'b1)
  `VTSEL_LINE_PROBES(u_line2_probes, u_line2, 1'b1)
  `VTSEL_LINE_PROBES(u_line3_probes, u_line3, 1'b1)

  // ==========================================================================
  // Top monitors
  // ==========================================================================

  // Every read of a bank is used: a sweep read by its pair's visit, a
  // configuration read by its response. The initialization sweep's writes
  // are needed, whatever the array held.
  `define VTSEL_BANK_MONITOR(name, bank, width) \
    vtsel_sram_port_monitor #(.WIDTH(width)) name ( \
      .clk           (u_bench.dut.bank.u_macro.A_CLK), \
      .enable        (u_bench.dut.bank.u_macro.A_MEN), \
      .write         (u_bench.dut.bank.u_macro.A_WEN), \
      .write_data    (u_bench.dut.bank.u_macro.A_DIN), \
      .stored_data   (u_bench.dut.bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[u_bench.dut.bank.u_macro.A_ADDR]), \
      .fill          (u_bench.dut.u_sweep.init_active), \
      .change_unused (1'b0), \
      .read_used     (u_bench.dut.bank.u_macro.A_MEN && !u_bench.dut.bank.u_macro.A_WEN) \
    );

  `VTSEL_BANK_MONITOR(u_state_bank0_port, u_state_bank0, 32)
  `VTSEL_BANK_MONITOR(u_state_bank1_port, u_state_bank1, 32)
  `VTSEL_BANK_MONITOR(u_state_bank2_port, u_state_bank2, 32)
  `VTSEL_BANK_MONITOR(u_state_bank3_port, u_state_bank3, 32)
  `VTSEL_BANK_MONITOR(u_prov_bank0_port, u_prov_bank0, 16)
  `VTSEL_BANK_MONITOR(u_prov_bank1_port, u_prov_bank1, 16)

  // ==========================================================================
  // Table and verdict
  // ==========================================================================

  int rows   = 0;
  int errors = 0;

  function automatic string percent(input longint part, input longint whole);
    if (whole == 0)
      return "     -";
    return $sformatf("%6.2f", 100.0 * real'(part) / real'(whole));
  endfunction

  // A port without clock cycles or enabled cycles was not measured, and a
  // needed read without its enable is a fault of the design
  function automatic void row(input string level, input string instance_name, input string port,
                              input longint cycles, input longint enabled, input longint written,
                              input longint needed, input longint missed);
    rows++;
    $display("ACTIVITY %-10s %-24s %-6s %9d %9d %9d %9d %s %s %s %6d", level, instance_name, port,
             cycles, enabled, written, needed, percent(enabled, cycles), percent(needed, cycles),
             percent(enabled - needed + missed, cycles), missed);
    if (cycles == 0) begin
      errors++;
      $display("sram-activity: %s %s port %s saw no clock cycle", level, instance_name, port);
    end else if (enabled == 0) begin
      errors++;
      $display("sram-activity: %s %s port %s was never enabled", level, instance_name, port);
    end
    if (missed != 0) begin
      errors++;
      $display("sram-activity: %s %s port %s: %0d needed reads without MEN", level, instance_name,
               port, missed);
    end
  endfunction

  `define VTSEL_ROW(level, name, port, monitor) \
    row(level, name, port, monitor.cycles, monitor.enabled, monitor.written, monitor.needed, \
        monitor.missed);

  `define VTSEL_LINE_ROWS(line, probes) \
    `VTSEL_ROW("vtsel_line", {line, ".u_pointer_ram"}, "A (w)", probes.u_pointer_write) \
    `VTSEL_ROW("vtsel_line", {line, ".u_pointer_ram"}, "B (r)", probes.u_pointer_read) \
    `VTSEL_ROW("vtsel_line", {line, ".u_overhead_ram"}, "A (w)", probes.u_overhead_write) \
    `VTSEL_ROW("vtsel_line", {line, ".u_overhead_ram"}, "B (r)", probes.u_overhead_read) \
    `VTSEL_ROW("vtsel_line", {line, ".u_status_ram"}, "A (w)", probes.u_status_write) \
    `VTSEL_ROW("vtsel_line", {line, ".u_status_ram"}, "B (r)", probes.u_status_read)

  // The overhead context read port is enabled only where the read is needed
  function automatic void exact_row(input string instance_name, input longint enabled, input longint needed,
                                    input longint missed);
    longint unneeded;
    unneeded = enabled - (needed - missed);
    $display("EXACT %-8s %-15s B (r) %9d enabled %9d needed %9d enabled without need", instance_name,
             "u_overhead_ram", enabled, needed, unneeded);
    if (unneeded != 0) begin
      errors++;
      $display("sram-activity: %s u_overhead_ram port B (r): %0d enabled cycles without a needed read",
               instance_name, unneeded);
    end
  endfunction

  `define VTSEL_EXACT_ROW(line, probes) \
    exact_row(line, probes.u_overhead_read.enabled, probes.u_overhead_read.needed, probes.u_overhead_read.missed);

  // Every partition write port must have seen at least one whole fill
  function automatic void fill_row(input string instance_name, input string ram, input int fills,
                                   input int aborted, input int fill_errors);
    $display("FILL %-8s %-15s %3d fills %3d cut short by a reset %3d errors", instance_name, ram, fills,
             aborted, fill_errors);
    if (fills == 0) begin
      errors++;
      $display("sram-activity: %s %s saw no whole fill", instance_name, ram);
    end
    errors += fill_errors;
  endfunction

  `define VTSEL_FILL_ROWS(line, probes) \
    fill_row(line, "u_pointer_ram", probes.u_pointer_fill.fills, probes.u_pointer_fill.aborted, \
             probes.u_pointer_fill.errors); \
    fill_row(line, "u_overhead_ram", probes.u_overhead_fill.fills, probes.u_overhead_fill.aborted, \
             probes.u_overhead_fill.errors); \
    fill_row(line, "u_status_ram", probes.u_status_fill.fills, probes.u_status_fill.aborted, \
             probes.u_status_fill.errors);

  final begin
    $display("ACTIVITY %-10s %-24s %-6s %9s %9s %9s %9s %6s %6s %6s %6s", "level", "instance", "port",
             "cycles", "enabled", "writes", "needed", "en%", "need%", "waste%", "missed");
    `VTSEL_LINE_ROWS("u_line0", u_line0_probes)
    `VTSEL_LINE_ROWS("u_line1", u_line1_probes)
    `VTSEL_LINE_ROWS("u_line2", u_line2_probes)
    `VTSEL_LINE_ROWS("u_line3", u_line3_probes)
    `VTSEL_ROW("vtsel_top", "u_state_bank0", "A (rw)", u_state_bank0_port)
    `VTSEL_ROW("vtsel_top", "u_state_bank1", "A (rw)", u_state_bank1_port)
    `VTSEL_ROW("vtsel_top", "u_state_bank2", "A (rw)", u_state_bank2_port)
    `VTSEL_ROW("vtsel_top", "u_state_bank3", "A (rw)", u_state_bank3_port)
    `VTSEL_ROW("vtsel_top", "u_prov_bank0", "A (rw)", u_prov_bank0_port)
    `VTSEL_ROW("vtsel_top", "u_prov_bank1", "A (rw)", u_prov_bank1_port)
    `VTSEL_EXACT_ROW("u_line0", u_line0_probes)
    `VTSEL_EXACT_ROW("u_line1", u_line1_probes)
    `VTSEL_EXACT_ROW("u_line2", u_line2_probes)
    `VTSEL_EXACT_ROW("u_line3", u_line3_probes)
    `VTSEL_FILL_ROWS("u_line0", u_line0_probes)
    `VTSEL_FILL_ROWS("u_line1", u_line1_probes)
    `VTSEL_FILL_ROWS("u_line2", u_line2_probes)
    `VTSEL_FILL_ROWS("u_line3", u_line3_probes)
    if (rows != 30) begin
      errors++;
      $display("sram-activity: %0d rows in the table, expected 30", rows);
    end
    if (errors == 0)
      $display("sram-activity: PASS, 30 ports and 4 stricter overhead read counts");
    else
      $display("sram-activity: FAIL, %0d errors", errors);
  end

endmodule
