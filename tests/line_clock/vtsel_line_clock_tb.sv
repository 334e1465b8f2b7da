// ============================================================================
// vtsel_line_clock_tb.sv
// Line clocks stopped and restarted under full traffic
// ============================================================================

`timescale 1ps/1ps

module vtsel_line_clock_tb;

  import vtsel_line_clock_pkg::*;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  // SF-V at 10^-3 and SD-V at 10^-5, no label check. A disabled defect
  // keeps no error count, so the BIP-2 check needs both enabled.
  localparam logic [15:0] PORT_SETTING = {1'b0, 6'd3, 6'd5, 3'd0};

  // Read in the initializers so that the clock starts with the period at time 0
  int          sys_period_ps = sys_period_from_plusargs();
  int          sys_high_ps   = sys_period_from_plusargs() / 2;
  int unsigned seed;
  string       fault;
  int          loss_bound;
  int          declare_bound;
  int          fill_cycles;
  int          lop_target;
  int          init_window;
  int          cycle_limit;
  logic [15:0] failed_expected;
  int          rx_period    [PORTS];
  int          rx_offset    [PORTS];
  int          source_delay [PORTS];
  bit          sources_start;

  // Run settings first, so every draw follows the seed alone
  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("fault=%s", fault))
      fault = "";
    random_state  = seed * 32'h2545F491 + 32'h6A09E667;
    error_count   = 0;
    sources_start = 1'b0;

    // Deliberately wrong expectations, each seen to fail once
    loss_bound      = fault == "bound" ? 100 : LOSS_BOUND;
    declare_bound   = fault == "declare" ? 4 : DECLARE_BOUND;
    fill_cycles     = fault == "fill_time" ? 100 * FILL_RX_CYCLES : FILL_RX_CYCLES;
    lop_target      = fault == "lop_count" ? VTS + 1 : VTS;
    init_window     = fault == "init_window" ? 1000 : INIT_SWEEP;
    cycle_limit     = fault == "cycle_limit" ? 10000 : CYCLE_LIMIT;
    failed_expected = fault == "failed_word" ? 16'h0420 : FAILED_WORD;

    for (int k = 0; k < PORTS; k++) begin
      rx_period[k]    = RX_PERIOD_PS - 1 + random_range(0, 2);
      rx_offset[k]    = random_range(0, RX_PERIOD_PS);
      source_delay[k] = random_range(0, 600);
      draw_vts(k);
    end
    $display("line-clock test: seed %0d fault '%s' sys_clk %0d ps", seed, fault, sys_period_ps);
  end

  // ==========================================================================
  // Stop records
  // ==========================================================================

  bit  episode_active;
  int  episode_port;
  int  episode_number;
  int  episode_posts;
  bit  episode_posted [PAIRS];
  real episode_loss;
  real worst_loss;
  int  stop_count     [PORTS];
  int  sweep_posts;
  int  sweep_last_cycle;
  int  status_reads;
  int  lost_bit_reads;

  initial begin
    episode_active = 1'b0;
    episode_number = 0;
    worst_loss     = 0.0;
    sweep_posts    = 0;
    status_reads   = 0;
    lost_bit_reads = 0;
    for (int k = 0; k < PORTS; k++)
      stop_count[k] = 0;
  end

  `include "vtsel_bench_clocks.svh"

  // ==========================================================================
  // Line clocks
  // ==========================================================================

  bit          rx_running         [PORTS];
  bit          rx_stop_request    [PORTS];
  logic        rx_stop_level      [PORTS];
  bit          rx_restart_request [PORTS];
  int          rx_restart_delay   [PORTS];
  realtime     last_rise          [PORTS];

  for (genvar k = 0; k < PORTS; k++) begin : g_clock
    initial begin
      int period;
      rx_clk[k]             = 1'b0;
      rx_running[k]         = 1'b1;
      rx_stop_request[k]    = 1'b0;
      rx_restart_request[k] = 1'b0;
      #1;
      period = rx_period[k];
      #(rx_offset[k]);
      forever begin
        if (rx_stop_request[k] && rx_clk[k] === rx_stop_level[k]) begin
          rx_stop_request[k] = 1'b0;
          rx_running[k]      = 1'b0;
          wait (rx_restart_request[k]);
          rx_restart_request[k] = 1'b0;
          #(rx_restart_delay[k]);
          rx_running[k] = 1'b1;
        end
        rx_clk[k] = ~rx_clk[k];
        if (rx_clk[k])
          last_rise[k] = $realtime;
        #(rx_clk[k] ? period / 2 : period - period / 2);
      end
    end
  end

  // ==========================================================================
  // Design and line sources
  // ==========================================================================

  `include "vtsel_bench_sources.svh"

  // ==========================================================================
  // Probes into the partitions
  // ==========================================================================

  wire [15:0] probe_port_config [PORTS];

  assign probe_port_config[0] = u_harness.dut.u_line0.port_config;
  assign probe_port_config[1] = u_harness.dut.u_line1.port_config;
  assign probe_port_config[2] = u_harness.dut.u_line2.port_config;
  assign probe_port_config[3] = u_harness.dut.u_line3.port_config;

  // The design runs from its start state until rst_n first falls, and
  // nothing it does then is judged
  bit reset_applied = 1'b0;

  `include "vtsel_bench_probes.svh"

  `include "vtsel_bench_memories.svh"

  // ==========================================================================
  // Contexts of running ports against the stream
  // ==========================================================================

  int v1_checks;
  int pointer_checks;
  int bip_checks;

  initial begin
    v1_checks      = 0;
    pointer_checks = 0;
    bip_checks     = 0;
  end

  // A V byte or V5 sent more than 5 us ago has been through the pipeline
  task automatic check_contexts(input int port);
    logic [31:0] pointer_word;
    logic [31:0] overhead_word;
    logic [7:0]  v1_byte;
    realtime     settled;
    settled = $realtime - 5.0e6;
    if (probe_port_config[port] !== PORT_SETTING)
      fail($sformatf("port %0d: configuration %h without SD-V and SF-V, so no BIP-2 error is counted",
                     port, probe_port_config[port]));
    for (int vt = 0; vt < VTS; vt++) begin
      pointer_word  = stored_pointer(port, vt);
      overhead_word = stored_overhead(port, vt);
      v1_byte       = {4'b0110, 2'b11, vt_pointer[port][vt][9:8]};
      if (vt_v1_sent[port][vt] >= 0.0 && vt_v1_sent[port][vt] < settled && vt_v2_sent[port][vt] < 0.0) begin
        v1_checks++;
        if (pointer_word[1:0] !== 2'b01 || pointer_word[8:2] !== vt_pointer[port][vt][6:0] ||
            pointer_word[31:23] !== {1'b1, v1_byte})
          fail($sformatf("port %0d VT %0d: pointer context %h after V1 %h, expected NORM with V1 saved",
                         port, vt, pointer_word, v1_byte));
      end
      if (vt_v2_sent[port][vt] >= 0.0 && vt_v2_sent[port][vt] < settled) begin
        pointer_checks++;
        if (pointer_word[1:0] !== 2'b01 || pointer_word[8:2] !== vt_pointer[port][vt][6:0] ||
            pointer_word[22:18] !== 5'd0 || pointer_word[31] !== 1'b0)
          fail($sformatf("port %0d VT %0d: pointer context %h after pointer %0d, expected NORM without invalid counts",
                         port, vt, pointer_word, vt_pointer[port][vt]));
      end
      if (vt_v5_sent[port][vt] >= 0.0 && vt_v5_sent[port][vt] < settled) begin
        bip_checks++;
        if (overhead_word[2] !== 1'b1 || overhead_word[5:3] !== vt_label[port][vt] || overhead_word[30] !== 1'b1 ||
            overhead_word[17:12] !== 6'd0 || overhead_word[29:25] !== 5'd0 || overhead_word[24:22] !== 3'd0)
          fail($sformatf("port %0d VT %0d: overhead context %h after V5, expected label %0d accepted and no BIP-2 errors",
                         port, vt, overhead_word, vt_label[port][vt]));
        if (overhead_word[21:20] !== 2'b00)
          fail($sformatf("port %0d VT %0d: overhead context %h after V5, counts restarted by a resynchronization",
                         port, vt, overhead_word));
      end
    end
  endtask

  // ==========================================================================
  // Port phases and the partition monitor
  // ==========================================================================

  typedef enum int {
    PHASE_INIT,
    PHASE_LOADING,
    PHASE_RUN,
    PHASE_STOPPED,
    PHASE_RESTARTED,
    PHASE_LOP
  } phase_t;

  phase_t      phase          [PORTS];
  int          change_cycle   [PORTS];
  realtime     stop_time      [PORTS];
  realtime     restart_time   [PORTS];
  bit          declared       [PORTS];
  bit          override_seen  [PORTS];
  int          lop_reads      [PORTS];
  bit          lop_vt_seen    [PORTS][VTS];
  real         worst_declare;
  logic [15:0] stopped_words  [VTS];

  `include "vtsel_bench_reads.svh"

  initial begin
    worst_declare = 0.0;
    for (int k = 0; k < PORTS; k++) begin
      phase[k]         = PHASE_INIT;
      declared[k]      = 1'b0;
      override_seen[k] = 1'b1;
    end
  end

  task automatic monitor_read(input int port, input int read_cycle, input int vt,
                              input logic [15:0] word, input logic override);
    logic [15:0] clear;
    real         elapsed;

    if (vt >= VTS) begin
      fail($sformatf("port %0d read entry %0d", port, vt));
      return;
    end
    clear = clear_word(vt_label[port][vt], vt);

    case (phase[port])
      PHASE_INIT: begin
        if (override !== 1'b1 && word !== fill_word(vt))
          fail($sformatf("port %0d VT %0d read %h before loading, expected LOP-V", port, vt, word));
      end

      PHASE_LOADING: begin
        if (override !== 1'b0 || word !== (read_cycle > change_cycle[port] ? clear : fill_word(vt)))
          fail($sformatf("port %0d VT %0d read %h override %b while loading", port, vt, word, override));
      end

      PHASE_RUN: begin
        if (override !== 1'b0 || word !== clear)
          fail($sformatf("port %0d VT %0d changed: read %h override %b, expected %h", port, vt, word, override, clear));
      end

      PHASE_STOPPED, PHASE_RESTARTED: begin
        if (override === 1'b1) begin
          if (!declared[port]) begin
            declared[port] = 1'b1;
            elapsed        = cycles_since(stop_time[port], read_cycle);
            if (elapsed > worst_declare)
              worst_declare = elapsed;
            if (elapsed > declare_bound)
              fail($sformatf("port %0d: first failed read %0.1f cycles after the last rx_clk edge, bound %0d",
                             port, elapsed, declare_bound));
          end
        end else if (override !== 1'b0) begin
          fail($sformatf("port %0d: port_override unknown", port));
        end else if (phase[port] == PHASE_STOPPED || !declared[port]) begin
          if (declared[port])
            fail($sformatf("port %0d: override dropped while the clock is stopped", port));
          else if (phase[port] == PHASE_RESTARTED)
            fail($sformatf("port %0d: restarted without the loss being declared", port));
          else if (word !== clear)
            fail($sformatf("port %0d VT %0d read %h before the loss was declared", port, vt, word));
        end else begin
          elapsed = ($realtime - restart_time[port]) / real'(RX_PERIOD_PS);
          if (elapsed < fill_cycles)
            fail($sformatf("port %0d: override dropped %0.1f rx cycles after restart, before the fill", port, elapsed));
          phase[port] = PHASE_LOP;
          // Deliberate fault: the words from before the stop come back
          if (fault == "stale" || (fault == "stale_second" && stop_count[port] == 2))
            for (int v = 0; v < VTS; v++)
              write_status(port, v, stopped_words[v]);
          if (fault == "fill")
            write_status(port, VTS + 64, clear_word(3'd2, VTS + 64));
          check_filled_port(port);
          if (word !== fill_word(vt))
            fail($sformatf("port %0d VT %0d read %h after restart, expected LOP-V %h", port, vt, word, fill_word(vt)));
        end
      end

      PHASE_LOP: begin
        if (override !== 1'b0)
          fail($sformatf("port %0d VT %0d: override %b after init done", port, vt, override));
        else if (word !== (read_cycle > change_cycle[port] ? clear : fill_word(vt)))
          fail($sformatf("port %0d VT %0d read %h after restart, expected LOP-V %h (stale status)",
                         port, vt, word, fill_word(vt)));
        else if (read_cycle <= change_cycle[port] && !lop_vt_seen[port][vt]) begin
          lop_vt_seen[port][vt] = 1'b1;
          lop_reads[port]++;
        end
      end

      default: ;
    endcase
    override_seen[port] = override === 1'b1;
  endtask

  always @(negedge sys_clk) begin
    for (int k = 0; k < PORTS; k++) begin
      if (monitor_valid_d2[k] === 1'b1 && rst_n === 1'b1 && reset_applied)
        monitor_read(k, cycle - 1, int'(monitor_addr_d2[k]), probe_status[k], probe_override[k]);
      shift_reads(k);
    end
  end

  // ==========================================================================
  // Unknown control outputs
  // ==========================================================================

  `include "vtsel_bench_outputs.svh"

  // ==========================================================================
  // Posts at the cross-connect pins
  // ==========================================================================

  always @(negedge sys_clk) begin
    real elapsed;
    if (xc_valid === 1'b1 && rst_n === 1'b1 && reset_applied) begin
      if (xc_pair >= PAIRS) begin
        fail($sformatf("cycle %0d: post of pair %0d", cycle, xc_pair));
      end else if (enable_cycle > cycle) begin
        // Post-all sweep after reset: every pair in order, working port selected
        if (sweep_posts >= PAIRS)
          fail($sformatf("cycle %0d: post of pair %0d after the post-all sweep", cycle, xc_pair));
        else if (xc_pair !== 10'(sweep_posts % PAIRS) || xc_select !== (fault == "post_all"))
          fail($sformatf("post-all sweep: post %0d was pair %0d select %b", sweep_posts, xc_pair, xc_select));
        if (sweep_posts > 0 && sweep_posts < PAIRS && cycle != sweep_last_cycle + 1)
          fail($sformatf("post-all sweep: gap before post %0d", sweep_posts));
        sweep_posts++;
        sweep_last_cycle = cycle;
      end else if (!episode_active) begin
        fail($sformatf("cycle %0d: post of pair %0d with no line clock stopped", cycle, xc_pair));
      end else if (int'(xc_pair) % 2 != episode_port / 2) begin
        fail($sformatf("cycle %0d: post of pair %0d while port %0d is the stopped port (state change on another port)",
                       cycle, xc_pair, episode_port));
      end else if (episode_posted[xc_pair]) begin
        fail($sformatf("cycle %0d: second post of pair %0d in one stop", cycle, xc_pair));
      end else begin
        episode_posted[xc_pair] = 1'b1;
        episode_posts++;
        if (xc_select !== 1'(1 - episode_port % 2))
          fail($sformatf("pair %0d selected port %b while port %0d is lost", xc_pair, xc_select, episode_port));
        elapsed = cycles_since(stop_time[episode_port], cycle);
        if (elapsed > episode_loss)
          episode_loss = elapsed;
      end
    end
  end

  // ==========================================================================
  // Configuration port
  // ==========================================================================

  `include "vtsel_bench_config.svh"

  // The word must be one that the selector used at a visit in the window
  task automatic read_status(input int port, input int vt, input bit exact, input logic [15:0] expected);
    logic [15:0] reply [3];
    int          reply_count;
    int          taken_cycle;
    bit          matched;

    config_request(OPCODE_READ_STATUS, {5'd0, 2'(port), 9'(vt)}, reply, reply_count, taken_cycle);
    if (reply_count != 1) begin
      fail($sformatf("READ_STATUS port %0d VT %0d: %0d response words", port, vt, reply_count));
      return;
    end
    matched = 1'b0;
    if (fault == "history")
      taken_cycle += 100000;
    for (int depth = 0; depth < 2; depth++)
      if (u_reference.history_cycle[port][vt][depth] >= taken_cycle - 8 &&
          u_reference.history_word[port][vt][depth] === reply[0])
        matched = 1'b1;
    if (!matched)
      fail($sformatf("READ_STATUS port %0d VT %0d returned %h, not a word of a visit after the request",
                     port, vt, reply[0]));
    if (exact && reply[0] !== expected)
      fail($sformatf("READ_STATUS port %0d VT %0d returned %h, expected %h", port, vt, reply[0], expected));
    status_reads++;
    if (reply[0][10])
      lost_bit_reads++;
  endtask

  // Only the stopped port may show as lost or overridden
  task automatic read_port_state(input int port);
    logic [15:0] reply [3];
    int          reply_count;
    int          taken_cycle;
    logic [7:0]  expected;
    expected = 8'h10 << port;
    if (fault == "port_state_stop")
      expected = 8'h10;
    config_request(OPCODE_READ_REG, 16'd4, reply, reply_count, taken_cycle);
    if (reply_count != 1 || (reply[0][7:0] & ~(8'h01 << port)) !== expected)
      fail($sformatf("PORT_STATE %h while port %0d is lost, expected %h with bit %0d either way",
                     reply[0], port, expected, port));
  endtask

  // Three bare multiframe starts from the idle source end the
  // resynchronization that the load of the setting starts. Sent only once
  // the rx copy holds the setting, so that no start is lost to the load.
  task automatic end_resync(input int port);
    fork
      begin
        wait (probe_port_config[port] === PORT_SETTING);
        if (fault != "resync")
          idle_multiframes[port] = 3;
      end
    join_none
  endtask

  // A VT whose visit comes a few cycles after the request is taken
  function automatic int vt_ahead(input int port);
    return (u_reference.sweep_vt[port / 2] + 12) % VTS;
  endfunction

  // ==========================================================================
  // One stop and restart
  // ==========================================================================

  task automatic stop_and_restart(input int port);
    int      other;
    int      stopped_cycles;
    int      deadline;
    int      lop_cycles;

    other = (port + 1 + random_range(0, 2)) % PORTS;
    wait_cycles(random_range(50, 400));
    for (int k = 0; k < PORTS; k++)
      check_contexts(k);

    // Stop after a random edge
    for (int p = 0; p < PAIRS; p++)
      episode_posted[p] = 1'b0;
    for (int v = 0; v < VTS; v++) begin
      stopped_words[v]     = stored_status(port, v);
      lop_vt_seen[port][v] = 1'b0;
    end
    lop_reads[port]    = 0;
    change_cycle[port] = 32'h7fffffff;
    stop_count[port]++;
    episode_posts      = 0;
    episode_loss       = 0.0;
    episode_port       = port;
    episode_active     = 1'b1;
    declared[port]     = 1'b0;
    rx_stop_level[port] = 1'(random_range(0, 1));
    rx_stop_request[port] = 1'b1;
    wait (!rx_running[port]);
    stop_time[port] = last_rise[port];
    phase[port]     = PHASE_STOPPED;
    stopped_cycles  = random_range(30, 1200);
    $display("%0t: stop %0d of port %0d, level %b, %0d cycles", $realtime, episode_number, port,
             rx_stop_level[port], stopped_cycles);

    // Port state and the line-lost bit during the loss, and a port still running
    fork
      begin
        wait (declared[port]);
        read_port_state(port);
        read_status(port, vt_ahead(port), 1'b1, failed_expected);
        read_status(other, vt_ahead(other), 1'b1, clear_word(vt_label[other][vt_ahead(other)], vt_ahead(other)));
      end
    join_none

    // Restart at a random phase
    while ($realtime < stop_time[port] + stopped_cycles * sys_period_ps)
      @(negedge sys_clk);
    rx_restart_delay[port]   = random_range(0, RX_PERIOD_PS);
    rx_restart_request[port] = 1'b1;
    wait (rx_running[port]);
    restart_time[port] = $realtime;
    phase[port]        = PHASE_RESTARTED;

    // Every pair of the port declared failed at the pins
    while ($realtime < stop_time[port] + (loss_bound + 20) * sys_period_ps)
      @(negedge sys_clk);
    if (episode_posts != VTS)
      fail($sformatf("port %0d: %0d of %0d pairs posted within %0d cycles of the last rx_clk edge",
                     port, episode_posts, VTS, loss_bound));
    if (episode_loss > loss_bound)
      fail($sformatf("port %0d: last pair declared %0.1f cycles after the last rx_clk edge, bound %0d",
                     port, episode_loss, loss_bound));
    if (episode_loss > worst_loss)
      worst_loss = episode_loss;
    $display("%0t: port %0d: %0d pairs declared, last %0.1f cycles after the last rx_clk edge", $realtime,
             port, episode_posts, episode_loss);

    // LOP-V on every VT until reacquisition
    deadline = cycle + 4000;
    while (phase[port] != PHASE_LOP && cycle < deadline)
      @(negedge sys_clk);
    if (phase[port] != PHASE_LOP) begin
      fail($sformatf("port %0d: override still set 4000 cycles after restart", port));
      return;
    end
    read_status(port, vt_ahead(port), 1'b1, fill_word(vt_ahead(port)));
    lop_cycles = 0;
    while ((lop_reads[port] < lop_target || lop_cycles < 700) && lop_cycles < 2000) begin
      @(negedge sys_clk);
      lop_cycles++;
    end
    if (lop_reads[port] < lop_target)
      fail($sformatf("port %0d: only %0d VTs read after restart", port, lop_reads[port]));

    // Reload the acquired state once the idle source has drained the pipeline
    source_run[port] = 1'b0;
    wait_cycles(275);
    end_resync(port);
    wait_cycles(275);
    load_port(port);
    change_cycle[port] = cycle;
    wait_cycles(4);
    phase[port] = PHASE_RUN;
    wait_cycles(random_range(1, 80));
    source_run[port] = 1'b1;

    wait_cycles(300);
    episode_active = 1'b0;
    episode_number++;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int          ring_step [2];
    int          ring;
    logic [15:0] reply [3];
    int          reply_count;
    int          taken_cycle;
    int          deadline;
    int          pair;
    logic [31:0] state;
    logic [15:0] reject_base;

    enable_cycle = 1000000000;

    // Chip reset. rst_n starts high for six cycles, over two rx_clk edges of
    // every port, so that every reset synchronizer rises and then falls with
    // rst_n. Where the simulator starts every variable at 0, a register on a
    // gated clock otherwise never takes its reset value. Outputs are checked
    // from the first rising edge in reset.
    rst_n = 1'b1;
    wait_cycles(6);
    rst_n         = 1'b0;
    reset_applied = 1'b1;
    @(posedge sys_clk);
    x_check = 1'b1;
    wait_cycles(20);
    rst_n = 1'b1;
    for (int count = 0; count < init_window; count++) begin
      if (cfg_in_ready !== 1'b0 || xc_valid !== 1'b0)
        fail($sformatf("cfg_in_ready %b xc_valid %b during the initialization sweep", cfg_in_ready, xc_valid));
      @(negedge sys_clk);
    end

    // SD-V and SF-V enabled during the fill
    if (fault != "disabled")
      for (int k = 0; k < PORTS; k++)
        config_request(OPCODE_WRITE_PORT, 16'(k), reply, reply_count, taken_cycle, 2, PORT_SETTING);
    $display("%0t: port settings written at cycle %0d", $realtime, cycle);

    // Post-all sweep and the fill of every port
    deadline = cycle + 4000;
    while ((sweep_posts < PAIRS || override_seen[0] || override_seen[1] || override_seen[2] ||
            override_seen[3]) && cycle < deadline)
      @(negedge sys_clk);
    if (sweep_posts != PAIRS)
      fail($sformatf("post-all sweep posted %0d pairs", sweep_posts));
    if (override_seen[0] || override_seen[1] || override_seen[2] || override_seen[3])
      fail("init done not seen on every port");
    for (int k = 0; k < PORTS; k++)
      end_resync(k);
    enable_cycle = cycle + 2;
    config_request(OPCODE_READ_REG, 16'd2, reply, reply_count, taken_cycle);
    reject_base = reply[0];
    wait_cycles(8);

    // Acquired state written into the SRAM models
    for (int k = 0; k < PORTS; k++) begin
      load_port(k);
      change_cycle[k] = cycle;
      phase[k]        = PHASE_LOADING;
    end
    wait_cycles(4);
    for (int k = 0; k < PORTS; k++)
      phase[k] = PHASE_RUN;
    sources_start = 1'b1;
    wait_cycles(1400);
    $display("%0t: acquired state loaded at cycle %0d", $realtime, cycle);

    // Each ring stops working then protection, twice, in a random interleave
    ring_step[0] = 0;
    ring_step[1] = 0;
    while (ring_step[0] < 4 || ring_step[1] < 4) begin
      if (ring_step[0] == 4)
        ring = 1;
      else if (ring_step[1] == 4)
        ring = 0;
      else
        ring = random_range(0, 1);
      stop_and_restart(2 * ring + ring_step[ring] % 2);
      ring_step[ring]++;
    end

    // Final state: contexts, counts, no port lost, pair states as the reference
    for (int k = 0; k < PORTS; k++)
      check_contexts(k);
    config_request(OPCODE_READ_REG, 16'd2, reply, reply_count, taken_cycle);
    if (fault == "reject")
      reject_base--;
    if (reply_count != 1 || reply[0] - reject_base !== 16'(u_reference.partial_visits))
      fail($sformatf("REJECT_COUNT rose by %0d, the reference counted %0d visits that are not full",
                     reply[0] - reject_base, u_reference.partial_visits));
    config_request(OPCODE_READ_REG, 16'd4, reply, reply_count, taken_cycle);
    if (reply_count != 1 || reply[0][7:0] !== (fault == "port_state" ? 8'h01 : 8'h00))
      fail($sformatf("PORT_STATE %h at the end, expected %h", reply[0], fault == "port_state" ? 8'h01 : 8'h00));
    for (int index = 0; index < 8; index++) begin
      pair = random_range(0, PAIRS - 1);
      config_request(OPCODE_READ_STATE, 16'(pair), reply, reply_count, taken_cycle);
      state = u_reference.pair_state[pair] ^ (fault == "pair_state" ? 32'd4 : 32'd0);
      if (reply_count != 2 || {reply[1], reply[0]} !== state)
        fail($sformatf("READ_STATE pair %0d returned %h%h, reference %h", pair, reply[1], reply[0], state));
    end

    // Summary
    $display("visits checked %0d, posts checked %0d, visits not full %0d", u_reference.checked_visits,
             u_reference.checked_posts, u_reference.partial_visits);
    $display("READ_STATUS responses %0d, with the lost bit %0d", status_reads, lost_bit_reads);
    $display("worst read-to-pin latency %0d cycles", u_reference.worst_latency);
    $display("worst declaration %0.1f cycles", worst_declare);
    $display("contexts checked after V1 %0d, after V2 %0d, after V5 %0d", v1_checks, pointer_checks, bip_checks);
    $display("FIGURE loss_cycles %0d", int'($ceil(worst_loss)));
    $display("line-clock test: %0d cycles, %0d errors", cycle, error_count);
    if (cycle >= cycle_limit)
      fail($sformatf("test took %0d cycles, limit %0d", cycle, cycle_limit));
    if (error_count != 0)
      $fatal(1, "line-clock test failed");
    $finish;
  end

  // Watchdog
  initial begin
    #1;
    wait (cycle == cycle_limit);
    fail($sformatf("no end after %0d cycles", cycle_limit));
    $fatal(1, "line-clock test failed");
  end

  // Deliberate fault: unknown on a control output
  initial begin
    if ($test$plusargs("fault=x_output")) begin
      wait (episode_number == 1);
      @(negedge sys_clk);
      force cfg_in_ready = 1'bx;
      @(negedge sys_clk);
      @(negedge sys_clk);
      release cfg_in_ready;
    end
  end

  // Deliberate fault: the active port of the other ring overridden for a sweep
  initial begin
    int port;
    if ($test$plusargs("fault=other_port")) begin
      wait (episode_number == 1 && episode_active);
      wait_cycles(100);
      port = 2 * (1 - episode_port / 2) + int'(u_reference.pair_state[1 - episode_port / 2][0]);
      case (port)
        0:       force u_harness.dut.u_line0.port_override = 1'b1;
        1:       force u_harness.dut.u_line1.port_override = 1'b1;
        2:       force u_harness.dut.u_line2.port_override = 1'b1;
        default: force u_harness.dut.u_line3.port_override = 1'b1;
      endcase
      wait_cycles(PAIRS + 8);
      release u_harness.dut.u_line0.port_override;
      release u_harness.dut.u_line1.port_override;
      release u_harness.dut.u_line2.port_override;
      release u_harness.dut.u_line3.port_override;
    end
  end

  // Deliberate fault: one port of a ring reads another entry
  initial begin
    if ($test$plusargs("fault=read_pair")) begin
      wait (episode_number == 1);
      @(negedge sys_clk);
      force u_harness.dut.u_line1.u_status_ram.read_addr = 9'd400;
      wait_cycles(2);
      release u_harness.dut.u_line1.u_status_ram.read_addr;
    end
  end

endmodule
