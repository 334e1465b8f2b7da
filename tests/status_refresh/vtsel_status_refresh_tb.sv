// ============================================================================
// vtsel_status_refresh_tb.sv
// Disturbed status entries and their refresh
// ============================================================================

`timescale 1ps/1ps

module vtsel_status_refresh_tb;

  import vtsel_line_clock_pkg::*;

  // ==========================================================================
  // Bounds
  // ==========================================================================

  localparam int FIELDS          = 11;
  localparam int CASES           = 16;
  localparam int FRAME_RX        = 9720;
  localparam int MULTIFRAME_RX   = 4 * FRAME_RX;
  localparam int PIPELINE_RX     = 8;
  localparam int REFRESH_BOUND   = MULTIFRAME_RX + PIPELINE_RX;
  localparam int SWITCH_MARGIN   = PAIRS + 4 + READ_TO_PIN_MAX;
  localparam int QUIET_SWEEPS    = 4;
  localparam int RX_MAX_PS       = RX_PERIOD_PS + 1;
  localparam int MULTIFRAME_SYS  = MULTIFRAME_RX * RX_MAX_PS / SYS_PERIOD_PS + 1;

  localparam int KIND_UPSET  = 1;
  localparam int KIND_DOUBLE = 2;

  // Protection on SF, the working member's kept grade failed
  localparam logic [31:0] SWITCHED      = 32'h0100_0013;
  localparam logic [15:0] REJECT_INDEX  = 16'd2;
  localparam logic [15:0] STATE_INDEX   = 16'd4;
  localparam logic [7:0]  FIRST_TAG     = 8'h60;

  // ==========================================================================
  // Case and run settings
  // ==========================================================================

  logic [31:0] case_words [CASES * FIELDS];
  string       case_file;
  string       fault;
  int unsigned seed;
  int          case_number;

  int          kind;
  int          ring;
  int          case_vt;
  int          pair;
  int          working;
  int          protection;
  int          lag_rx;
  int          ais_multiframe;
  int          disturb_multiframe;
  logic [15:0] case_mask;
  int          window_low;
  int          window_high;

  int          refresh_bound;
  int          cycle_limit;
  int          rx_period [PORTS];
  int          rx_offset [PORTS];
  int          source_delay [PORTS];

  function automatic logic [31:0] field(input int index);
    return case_words[(case_number - 1) * FIELDS + index];
  endfunction

  initial begin
    bit ok;

    error_count = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("fault=%s", fault))
      fault = "";
    if (!$value$plusargs("case=%d", case_number))
      case_number = 1;
    if (fault == "missing_case")
      case_number = CASES;
    if (!$value$plusargs("cases=%s", case_file))
      $fatal(1, "status-refresh test: no case file (+cases=FILE)");

    for (int index = 0; index < CASES * FIELDS; index++)
      case_words[index] = 32'hxxxx_xxxx;
    $readmemh(case_file, case_words);

    // A case line that can't run stops the test
    ok = case_number >= 1 && case_number <= CASES;
    if (ok)
      for (int index = 0; index < FIELDS; index++)
        if ($isunknown(field(index)))
          ok = 1'b0;
    if (!ok)
      $fatal(1, "status-refresh test: case %0d missing or incomplete in %s", case_number, case_file);

    kind               = int'(field(0));
    ring               = int'(field(1));
    case_vt            = int'(field(2));
    lag_rx             = int'(field(4));
    ais_multiframe     = int'(field(5));
    disturb_multiframe = int'(field(6));
    case_mask          = 16'(field(7));
    window_low         = int'(field(8));
    window_high        = int'(field(9));
    if (fault == "bad_case")
      kind = 0;
    if (fault == "early_ais")
      ais_multiframe = 0;
    if (kind < KIND_UPSET || kind > KIND_DOUBLE || ring > 1 || case_vt >= VTS || window_high < window_low ||
        disturb_multiframe < 1)
      $fatal(1, "status-refresh test: case %0d has unusable fields", case_number);

    pair       = 2 * case_vt + ring;
    working    = 2 * ring;
    protection = 2 * ring + 1;

    random_state = (field(10) + 32'h9E3779B9 * (seed - 1)) * 32'h2545F491 + 32'h6A09E667;
    for (int k = 0; k < PORTS; k++) begin
      rx_period[k]    = RX_PERIOD_PS - 1 + random_range(0, 2);
      rx_offset[k]    = random_range(0, RX_PERIOD_PS);
      source_delay[k] = random_range(0, 600);
      draw_vts(k);
    end
    if (field(3) < 104)
      vt_pointer[protection][case_vt] = 10'(field(3));
    source_delay[protection] = 0;
    source_delay[working]    = 0;

    // Deliberately wrong expectations and stimulus, each seen to fail once
    refresh_bound = fault == "refresh_bound" ? 1000 : REFRESH_BOUND;
    cycle_limit = fault == "cycle_limit" ? 20000 : (disturb_multiframe + 3) * MULTIFRAME_SYS + 30000;

    $display("status-refresh test: case %0d kind %0d, pair %0d (port %0d VT %0d working, port %0d VT %0d protection)",
             case_number, kind, pair, working, case_vt, protection, case_vt);
    $display("status-refresh test: seed %0d, case seed %0d, fault '%s'", seed, field(10), fault);
    $display("status-refresh test: refresh bound %0d rx_clk cycles, then %0d sys_clk cycles to the switch",
             refresh_bound, SWITCH_MARGIN);
  end

  // sys_clk of the slower grade
  int sys_period_ps = SYS_PERIOD_PS;
  int sys_high_ps   = SYS_PERIOD_PS / 2;

  `include "vtsel_bench_clocks.svh"

  int rx_edges [PORTS];

  // ==========================================================================
  // Design and line sources
  // ==========================================================================

  bit      sources_start;
  realtime protection_start;

  initial sources_start = 1'b0;

  for (genvar k = 0; k < PORTS; k++) begin : g_source
    initial begin
      source_run[k] = 1'b0;
      wait (sources_start);
      repeat (source_delay[k]) @(negedge sys_clk);
      if (k == working) begin
        wait (protection_start > 0.0);
        while ($realtime < protection_start + real'(lag_rx) * RX_PERIOD_PS)
          @(negedge sys_clk);
      end
      if (k == protection)
        protection_start = $realtime;
      source_run[k] = 1'b1;
    end
  end

  initial protection_start = 0.0;

  vtsel_top_harness u_harness (.*);

  // ==========================================================================
  // Probes into the partitions
  // ==========================================================================

  wire       probe_write_enable [PORTS];
  wire [8:0] probe_write_addr   [PORTS];

  assign probe_write_enable[0] = u_harness.dut.u_line0.u_status_ram.write_men;
  assign probe_write_enable[1] = u_harness.dut.u_line1.u_status_ram.write_men;
  assign probe_write_enable[2] = u_harness.dut.u_line2.u_status_ram.write_men;
  assign probe_write_enable[3] = u_harness.dut.u_line3.u_status_ram.write_men;
  assign probe_write_addr[0]   = u_harness.dut.u_line0.u_status_ram.write_addr;
  assign probe_write_addr[1]   = u_harness.dut.u_line1.u_status_ram.write_addr;
  assign probe_write_addr[2]   = u_harness.dut.u_line2.u_status_ram.write_addr;
  assign probe_write_addr[3]   = u_harness.dut.u_line3.u_status_ram.write_addr;

  // rst_n is low from time 0
  bit reset_applied = 1'b1;

  `include "vtsel_bench_probes.svh"

  `include "vtsel_bench_memories.svh"

  // ==========================================================================
  // Disturbance records
  // ==========================================================================

  bit          disturbed;
  int          disturb_edge;
  int          disturb_cycle;
  logic [15:0] computed_word;
  bit          rewritten;
  bit          left_reported;
  int          rewrite_edge;
  int          rewrite_cycle;
  bit          working_failed;
  int          working_fail_cycle;
  bit          switched;
  int          switch_cycle;
  int          v2_write_rx;
  int          v2_edge;

  initial begin
    disturbed      = 1'b0;
    rewritten      = 1'b0;
    left_reported  = 1'b0;
    working_failed = 1'b0;
    switched       = 1'b0;
    v2_write_rx    = -1;
    v2_edge        = -1;
  end

  // ==========================================================================
  // Line clocks
  // ==========================================================================

  // The first write of the protection entry within 20 edges of a V2 byte
  // gives the write latency. Fault lost holds the protection clock for 8
  // periods after the disturbance.
  for (genvar k = 0; k < PORTS; k++) begin : g_clock
    initial begin
      int period;
      bit held;

      rx_clk[k]   = 1'b0;
      rx_edges[k] = 0;
      #1;
      period = rx_period[k];
      held   = 1'b0;
      #(rx_offset[k]);
      forever begin
        #(period - period / 2);
        if (k == protection && probe_write_enable[k] === 1'b1 && probe_write_addr[k] === 9'(case_vt) &&
            v2_edge >= 0 && v2_write_rx < 0 && rx_edges[k] + 1 - v2_edge <= 20)
          v2_write_rx = rx_edges[k] + 1 - v2_edge;
        rx_clk[k] = 1'b1;
        rx_edges[k]++;
        if (fault == "lost" && k == protection && disturbed && !held) begin
          held = 1'b1;
          #(8 * period);
        end
        #(period / 2);
        rx_clk[k] = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Bytes of the case VTs
  // ==========================================================================

  bit          ais_on;
  int          multiframe_index [PORTS];
  logic [7:0]  forced_data [PORTS];
  event        disturb_v2_seen;

  initial begin
    ais_on          = 1'b0;
    for (int k = 0; k < PORTS; k++)
      multiframe_index[k] = -1;
  end

  task automatic force_line(input int port, input logic [7:0] value);
    forced_data[port] = value;
    case (port)
      0:       force u_harness.dut.line0_data = forced_data[0];
      1:       force u_harness.dut.line1_data = forced_data[1];
      2:       force u_harness.dut.line2_data = forced_data[2];
      default: force u_harness.dut.line3_data = forced_data[3];
    endcase
  endtask

  task automatic release_line(input int port);
    case (port)
      0:       release u_harness.dut.line0_data;
      1:       release u_harness.dut.line1_data;
      2:       release u_harness.dut.line2_data;
      default: release u_harness.dut.line3_data;
    endcase
  endtask

  // A byte of a case VT: AIS on the working member from a multiframe start,
  // and the protection member's V2 bytes noted
  task automatic case_byte(input int port, input int number, input int frame_phase, output bit forced);
    forced = 1'b0;
    if (port == working) begin
      if (!ais_on && number == 0 && frame_phase == 0 && multiframe_index[port] >= ais_multiframe &&
          fault != "no_ais") begin
        ais_on = 1'b1;
        $display("%0t: cycle %0d: AIS on port %0d VT %0d from multiframe %0d", $realtime, cycle, port, case_vt,
                 multiframe_index[port]);
      end
      if (ais_on) begin
        force_line(port, 8'hff);
        forced = 1'b1;
      end
    end else if (port == protection && number == 0 && frame_phase == 1) begin
      v2_edge = rx_edges[port];
      if (multiframe_index[port] == disturb_multiframe)
        -> disturb_v2_seen;
    end
  endtask

  for (genvar k = 0; k < PORTS; k++) begin : g_bytes
    always @(negedge rx_clk[k]) begin
      int  row;
      int  column;
      int  frame_phase;
      int  vt_column;
      bit  forced;

      // The source has driven the byte of its new position
      #1;
      forced = 1'b0;
      if (source_run[k] && u_harness.g_source[k].u_source.aligned) begin
        row         = u_harness.g_source[k].u_source.row;
        column      = u_harness.g_source[k].u_source.column;
        frame_phase = u_harness.g_source[k].u_source.frame_phase;
        if (row == 0 && column == 0 && frame_phase == 0)
          multiframe_index[k]++;
        vt_column = vt_column_at(column);
        if (vt_column >= 0 && (column % 12) * 28 + vt_column % 28 == case_vt)
          case_byte(k, 3 * row + vt_column / 28, frame_phase, forced);
      end
      if (forced) begin
        @(posedge rx_clk[k]);
        #1;
        release_line(k);
      end
    end
  end

  // ==========================================================================
  // Case entries in the SRAM models
  // ==========================================================================

  for (genvar k = 0; k < PORTS; k++) begin : g_entries
    always @(posedge rx_clk[k]) begin
      logic [15:0] word;
      #2;
      if (k == protection && disturbed && rx_edges[k] > disturb_edge) begin
        word = stored_status(k, case_vt);
        if (!rewritten && word === computed_word) begin
          rewritten     = 1'b1;
          rewrite_edge  = rx_edges[k];
          rewrite_cycle = cycle;
          $display("%0t: cycle %0d: port %0d VT %0d holds %h again, %0d rx_clk cycles after the disturbance",
                   $realtime, cycle, k, case_vt, word, rewrite_edge - disturb_edge);
        end else if (rewritten && word !== computed_word && !left_reported) begin
          left_reported = 1'b1;
          fail($sformatf("port %0d VT %0d: status entry left the computed word %h for %h after its rewrite", k,
                         case_vt, computed_word, word));
        end
      end
      if (k == working && ais_on && !working_failed && stored_status(k, case_vt)[0] === 1'b1) begin
        working_failed     = 1'b1;
        working_fail_cycle = cycle;
        $display("%0t: cycle %0d: port %0d VT %0d holds AIS-V", $realtime, cycle, k, case_vt);
      end
    end
  end

  // ==========================================================================
  // Reads of every other VT
  // ==========================================================================

  // Each port and each VT reported once, so that later checks still print
  bit          monitor_on;
  int          monitored_reads;
  bit          override_reported [PORTS];
  bit          change_reported   [PORTS][VTS];

  `include "vtsel_bench_reads.svh"

  initial begin
    monitor_on      = 1'b0;
    monitored_reads = 0;
  end

  always @(negedge sys_clk) begin
    int vt;
    for (int k = 0; k < PORTS; k++) begin
      if (monitor_on && probe_override[k] !== 1'b0 && !override_reported[k]) begin
        override_reported[k] = 1'b1;
        fail($sformatf("port %0d overridden at cycle %0d: a line loss declared", k, cycle));
      end
      if (monitor_on && monitor_valid_d2[k] === 1'b1) begin
        vt = int'(monitor_addr_d2[k]);
        if (vt >= VTS)
          fail($sformatf("port %0d read entry %0d", k, vt));
        else if (vt != case_vt || k / 2 != ring) begin
          monitored_reads++;
          if (probe_status[k] !== clear_word(vt_label[k][vt], vt) && !change_reported[k][vt]) begin
            change_reported[k][vt] = 1'b1;
            fail($sformatf("port %0d VT %0d changed: read %h, expected %h", k, vt, probe_status[k],
                           clear_word(vt_label[k][vt], vt)));
          end
        end
      end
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

  int sweep_posts;

  initial sweep_posts = 0;

  always @(negedge sys_clk) begin
    if (xc_valid === 1'b1 && rst_n === 1'b1) begin
      if (sweep_posts < PAIRS) begin
        if (xc_pair !== 10'(sweep_posts) || xc_select !== (fault == "post_all"))
          fail($sformatf("post-all sweep: post %0d was pair %0d select %b", sweep_posts, xc_pair, xc_select));
        sweep_posts++;
      end else if (int'(xc_pair) != pair) begin
        fail($sformatf("cycle %0d: post of pair %0d select %b, a pair that no case touches", cycle, xc_pair,
                       xc_select));
      end else if (switched || xc_select !== 1'b1) begin
        fail($sformatf("cycle %0d: post of pair %0d select %b after its switch at cycle %0d", cycle, xc_pair,
                       xc_select, switch_cycle));
      end else begin
        switched     = 1'b1;
        switch_cycle = cycle;
        $display("%0t: cycle %0d: pair %0d switched to protection", $realtime, cycle, pair);
      end
    end
  end

  // ==========================================================================
  // Configuration port
  // ==========================================================================

  `include "vtsel_bench_packets.svh"

  // ==========================================================================
  // Disturbance
  // ==========================================================================

  task automatic disturb();
    int          offset;
    int          bit_index;
    logic [15:0] flip;
    logic [15:0] word;
    int          edge_target;

    // Upset after a random number of rx_clk cycles, just after an edge
    offset = random_range(window_low, window_high);
    flip   = case_mask;
    if (kind == KIND_UPSET) begin
      bit_index = random_range(0, 15);
      flip      = 16'h0001 << bit_index;
    end
    if (fault == "no_flip")
      flip = 16'h0000;
    edge_target = rx_edges[protection] + offset;
    wait (rx_edges[protection] >= edge_target);
    #1;
    word = stored_status(protection, case_vt);
    write_status(protection, case_vt, word ^ flip);
    disturb_edge   = rx_edges[protection];
    disturb_cycle  = cycle;
    disturbed      = 1'b1;
    $display("%0t: cycle %0d: bench planted %h over %h in the SRAM model's array (bits %h flipped), %0d rx_clk cycles after the V2",
             $realtime, cycle, word ^ flip, word, flip, offset);
    if (kind == KIND_UPSET && parity_holds(word ^ flip, case_vt))
      fail($sformatf("port %0d VT %0d: upset word %h holds parity", protection, case_vt, word ^ flip));
    if (kind == KIND_DOUBLE && (!parity_holds(word ^ flip, case_vt) || grade(word ^ flip) == grade(word)))
      fail($sformatf("port %0d VT %0d: double upset %h does not keep parity with another grade", protection,
                     case_vt, word ^ flip));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [15:0] reject_base;
    logic [15:0] reject_before;
    logic [15:0] reject_bound;
    logic [15:0] reject_after;
    logic [15:0] value;
    logic [31:0] state;
    int          bound_cycle;
    int          switch_deadline;
    int          expected_rejects;
    logic [31:0] expected_state;
    int          first_cycle;
    int          deadline;
    int          other;

    // Chip reset, outputs checked from the first falling edge after time 0
    rst_n = 1'b0;
    @(posedge sys_clk);
    x_check = 1'b1;
    wait_cycles(20);
    rst_n = 1'b1;

    // Post-all sweep and the fill of every port
    deadline = cycle + 4000;
    while ((sweep_posts < PAIRS || probe_override[0] !== 1'b0 || probe_override[1] !== 1'b0 ||
            probe_override[2] !== 1'b0 || probe_override[3] !== 1'b0) && cycle < deadline)
      @(negedge sys_clk);
    if (sweep_posts != PAIRS)
      fail($sformatf("post-all sweep posted %0d pairs", sweep_posts));
    enable_cycle = cycle + 2;
    read_register(REJECT_INDEX, reject_base);
    wait_cycles(8);

    // Acquired state in the SRAM models, then the sources
    for (int k = 0; k < PORTS; k++)
      load_port(k);
    computed_word = clear_word(vt_label[protection][case_vt], case_vt);
    wait_cycles(8);
    monitor_on    = 1'b1;
    sources_start = 1'b1;
    $display("%0t: cycle %0d: acquired state loaded, sources started", $realtime, cycle);

    // Disturbance after the protection VT's V2 of the chosen multiframe
    @(disturb_v2_seen);
    read_register(REJECT_INDEX, reject_before);
    disturb();
    if (working_failed)
      fail($sformatf("working member failed at cycle %0d, before the disturbance", working_fail_cycle));
    if (fault == "other_pair")
      write_status(working, (case_vt + 5) % VTS, fill_word((case_vt + 5) % VTS));

    // Refresh bound in rx_clk cycles of the protection port
    wait (rx_edges[protection] >= disturb_edge + refresh_bound);
    #2;
    bound_cycle = cycle;
    if (!rewritten)
      fail($sformatf("port %0d VT %0d: status entry not rewritten to %h within %0d rx_clk cycles of the disturbance (holds %h)",
                     protection, case_vt, computed_word, refresh_bound, stored_status(protection, case_vt)));
    if (!working_failed)
      fail($sformatf("port %0d VT %0d: working member not failed (AIS-V) within the refresh bound", working,
                     case_vt));

    // Switch within a sweep, the reads and the post latency of the bound
    switch_deadline = fault == "switch_bound" ? disturb_cycle + 1000 : bound_cycle + SWITCH_MARGIN;
    while (cycle < switch_deadline)
      @(negedge sys_clk);
    if (!switched || switch_cycle > switch_deadline)
      fail($sformatf("pair %0d not switched to protection within %0d cycles of the disturbance", pair,
                     switch_deadline - disturb_cycle));
    else if (kind != KIND_DOUBLE && working_failed && working_fail_cycle - disturb_cycle < 2 * PAIRS - 8) begin
      // The working failure reaches a visit that still grades protection
      // from its kept grade, good, so the pair switches at once
      if (switch_cycle > working_fail_cycle + SWITCH_MARGIN || (rewritten && switch_cycle > rewrite_cycle))
        fail($sformatf("pair %0d switched at cycle %0d, expected within %0d cycles of the working member's failure at cycle %0d, protection on its kept grade",
                       pair, switch_cycle, SWITCH_MARGIN, working_fail_cycle));
    end else if (kind != KIND_DOUBLE && rewritten && working_fail_cycle - disturb_cycle > 3 * PAIRS + 8 &&
             switch_cycle < rewrite_cycle + (fault == "rewrite_time" ? 5000 : 0))
      // Protection is failed from the fourth visit that does not take its
      // reads, so the pair waits for the rewrite
      fail($sformatf("pair %0d switched at cycle %0d, before its protection entry was rewritten at cycle %0d", pair,
                     switch_cycle, rewrite_cycle));

    // REJECT_COUNT rose while the entry failed parity, and then stops
    read_register(REJECT_INDEX, reject_bound);
    first_cycle = taken_cycle;
    if (kind != KIND_DOUBLE && reject_bound == reject_before)
      fail($sformatf("REJECT_COUNT did not rise while the protection entry failed parity (%h)", reject_bound));
    if (fault == "reject_window") begin
      reject_bound = reject_before;
      first_cycle  = disturb_cycle;
    end
    while (cycle < first_cycle + QUIET_SWEEPS * PAIRS)
      @(negedge sys_clk);
    read_register(REJECT_INDEX, reject_after);
    if (reject_after !== reject_bound)
      fail($sformatf("REJECT_COUNT rose from %h to %h over %0d sweeps after the refresh bound and the switch", reject_bound,
                     reject_after, (taken_cycle - first_cycle) / PAIRS));

    // No port lost, untouched pairs as the reference, the pair on protection
    read_register(STATE_INDEX, value);
    if (value !== (fault == "port_state" ? 16'h0001 : 16'h0000))
      fail($sformatf("PORT_STATE %h at the end, expected %h", value, fault == "port_state" ? 16'h0001 : 16'h0000));
    for (int index = 0; index < 6; index++) begin
      other = index < 2 ? pair ^ 1 : random_range(0, PAIRS - 1);
      if (other == pair)
        continue;
      read_state(other, 3000, state);
      if (fault == "pair_state" && index == 0)
        state ^= 32'd4;
      if (state !== u_reference.pair_state[other] || state !== 32'd0)
        fail($sformatf("READ_STATE of untouched pair %0d returned %h, expected %h", other, state,
                       u_reference.pair_state[other]));
    end
    read_register(REJECT_INDEX, value);
    expected_rejects = u_reference.partial_visits + (fault == "reject_reference" ? 1 : 0);
    if (16'(value - reject_base) !== 16'(expected_rejects))
      fail($sformatf("REJECT_COUNT rose by %0d, the reference counted %0d visits that are not full",
                     16'(value - reject_base), expected_rejects));

    // The case pair on protection, both members taken
    expected_state = fault == "switched_state" ? SWITCHED ^ 32'd4 : SWITCHED;
    read_state(pair, 3000, state);
    if (state !== expected_state)
      fail($sformatf("READ_STATE pair %0d returned %h, expected protection on SF (%h)", pair, state,
                     expected_state));

    // Summary
    $display("status-refresh test: visits checked %0d, posts checked %0d, visits not full %0d, other reads %0d",
             u_reference.checked_visits, u_reference.checked_posts, u_reference.partial_visits, monitored_reads);
    $display("FIGURE refresh_rx_cycles %0d", rewritten ? rewrite_edge - disturb_edge : -1);
    $display("FIGURE working_fail_cycles %0d", working_failed ? working_fail_cycle - disturb_cycle : -1);
    $display("FIGURE switch_cycles %0d", switched ? switch_cycle - disturb_cycle : -1);
    $display("FIGURE switch_after_rewrite %0d", switched && rewritten ? switch_cycle - rewrite_cycle : -1);
    $display("FIGURE not_full_while_disturbed %0d", 16'(reject_bound - reject_before));
    $display("FIGURE v2_write_rx_cycles %0d", v2_write_rx);
    if (v2_write_rx != PIPELINE_RX + (fault == "write_edge" ? 1 : 0))
      fail($sformatf("port %0d VT %0d: status write of a V2 byte at rising edge %0d after the byte, expected %0d",
                     protection, case_vt, v2_write_rx, PIPELINE_RX + (fault == "write_edge" ? 1 : 0)));
    $display("FIGURE run_cycles %0d", cycle);
    if (error_count != 0)
      $fatal(1, "status-refresh test: case %0d failed, %0d errors", case_number, error_count);
    $display("status-refresh test: case %0d PASS", case_number);
    $finish;
  end

  // Watchdog
  initial begin
    #1;
    wait (cycle == cycle_limit);
    fail($sformatf("no end after %0d cycles", cycle_limit));
    $fatal(1, "status-refresh test: case %0d failed, %0d errors", case_number, error_count);
  end

  // Deliberate fault: a wrong tag expected in every response header
  initial begin
    #1;
    wrong_tag = fault == "header";
  end

  // Deliberate fault: the entry upset again after its rewrite
  initial begin
    #1;
    if (fault == "second_upset") begin
      wait (rewritten);
      wait_cycles(100);
      write_status(protection, case_vt, computed_word ^ 16'h0001);
    end
  end

  // Deliberate fault: the pair's members repaired and failed the other way
  initial begin
    #1;
    if (fault == "switch_back") begin
      wait (switched);
      wait_cycles(10);
      write_status(working, case_vt, clear_word(vt_label[working][case_vt], case_vt));
      write_status(protection, case_vt, fill_word(case_vt));
    end
  end

  // Deliberate fault: one port reads an entry beyond the last VT
  initial begin
    #1;
    if (fault == "read_entry") begin
      wait (disturbed);
      @(negedge sys_clk);
      force u_harness.dut.u_line1.u_status_ram.read_addr = 9'd400;
      @(negedge sys_clk);
      release u_harness.dut.u_line1.u_status_ram.read_addr;
    end
  end

  // Deliberate fault: unknown on a control output
  initial begin
    #1;
    if (fault == "x_output") begin
      wait (disturbed);
      @(negedge sys_clk);
      force xc_valid = 1'bx;
      @(negedge sys_clk);
      @(negedge sys_clk);
      release xc_valid;
    end
  end

endmodule
