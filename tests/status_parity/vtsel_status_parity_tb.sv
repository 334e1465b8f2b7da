// ============================================================================
// vtsel_status_parity_tb.sv
// Status write through a flipped address bit
// ============================================================================

`timescale 1ps/1ps

`define VTSEL_WRITE_PORT u_harness.dut.u_line0.u_status_ram

module vtsel_status_parity_tb;

  import vtsel_line_clock_pkg::*;

  // ==========================================================================
  // Bounds
  // ==========================================================================

  localparam int FRAME_RX       = 9720;
  localparam int MULTIFRAME_RX  = 4 * FRAME_RX;
  localparam int RX_MAX_PS      = RX_PERIOD_PS + 1;
  localparam int MULTIFRAME_SYS = MULTIFRAME_RX * RX_MAX_PS / SYS_PERIOD_PS + 1;
  localparam int COUNT_SWEEPS   = 8;
  localparam int QUIET_SWEEPS   = 4;
  localparam int AIS_MULTIFRAME = 1;
  localparam int PIPELINE_RX    = 8;

  // Protection on SF with the working member's kept grade failed, protection
  // in WTR with both members good and no timer tick, and protection on SF
  // with the working member untaken at a count of 3
  localparam logic [31:0] SWITCHED     = 32'h0100_0013;
  localparam logic [31:0] WAITING      = {9'd0, 14'(WTR_TICKS), 9'h007};
  localparam logic [31:0] LANDED       = 32'h1800_0013;
  localparam logic [15:0] REJECT_INDEX = 16'd2;
  localparam logic [15:0] STATE_INDEX  = 16'd4;
  localparam logic [3:0]  OPCODE_DRAIN = 4'd7;
  localparam logic [7:0]  FIRST_TAG    = 8'h30;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  // Port 0 carries the working members of ring 0. The status write of VT
  // source_vt that first holds AIS-V lands in the entry of VT landing_vt,
  // whose V2 byte comes earlier in the frame, so that entry fails parity for
  // nearly a whole multiframe. Its pair switches to protection at the fourth
  // visit that does not take the entry's reads.
  string       fault;
  string       rules;
  int unsigned seed;
  int          source_vt;
  int          landing_vt;
  int          flipped_bit;
  int          source_pair;
  int          landing_pair;
  int          refresh_bound;
  int          cycle_limit;
  int          rx_period [PORTS];
  int          rx_offset [PORTS];
  int          source_delay [PORTS];

  // Column of a VT's V byte within row 0
  function automatic int v_column(input int vt);
    return 12 * (4 + vt % 28) + vt / 28;
  endfunction

  initial begin
    error_count = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("fault=%s", fault))
      fault = "";
    if (!$value$plusargs("rules=%s", rules))
      rules = "1.6";
    if (rules != "1.6" && rules != "1.5")
      $fatal(1, "status-parity test: rules '%s', expected 1.6 or 1.5", rules);

    // Release 1.5 took parity over the word alone
    word_parity_only = rules == "1.5";

    random_state = seed * 32'h2545F491 + 32'h6A09E667;
    for (int k = 0; k < PORTS; k++) begin
      rx_period[k]    = RX_PERIOD_PS - 1 + random_range(0, 2);
      rx_offset[k]    = random_range(0, RX_PERIOD_PS);
      source_delay[k] = random_range(0, 600);
      draw_vts(k);
    end
    source_delay[0] = 0;
    do begin
      source_vt   = random_range(0, VTS - 1);
      flipped_bit = random_range(0, 8);
      landing_vt  = source_vt ^ (1 << flipped_bit);
    end while (landing_vt >= VTS || v_column(landing_vt) >= v_column(source_vt));
    source_pair  = 2 * source_vt;
    landing_pair = 2 * landing_vt;

    // Deliberately wrong expectations, each seen to fail once
    refresh_bound = fault == "refresh_bound" ? 1000 : MULTIFRAME_RX + PIPELINE_RX;
    cycle_limit   = fault == "cycle_limit" ? 20000 : (AIS_MULTIFRAME + 8) * MULTIFRAME_SYS + 30000;

    $display("status-parity test: seed %0d, rules of release %s, fault '%s'", seed, rules, fault);
    $display("status-parity test: port 0 VT %0d (pair %0d) written through address bit %0d into VT %0d (pair %0d)",
             source_vt, source_pair, flipped_bit, landing_vt, landing_pair);
  end

  // sys_clk of the slower grade
  int sys_period_ps = SYS_PERIOD_PS;
  int sys_high_ps   = SYS_PERIOD_PS / 2;

  `include "vtsel_bench_clocks.svh"

  int rx_edges [PORTS];

  // ==========================================================================
  // Design and line sources
  // ==========================================================================

  bit sources_start;

  initial sources_start = 1'b0;

  `include "vtsel_bench_sources.svh"

  // ==========================================================================
  // Probes and selection reference
  // ==========================================================================

  // rst_n is low from time 0
  bit reset_applied = 1'b1;

  `include "vtsel_bench_probes.svh"

  wire        write_enable = `VTSEL_WRITE_PORT.write_men;
  wire [8:0]  write_addr   = `VTSEL_WRITE_PORT.write_addr;
  wire [15:0] write_data   = `VTSEL_WRITE_PORT.write_data;
  wire [8:0]  driven_addr  = u_harness.dut.u_line0.status_write_addr;

  `include "vtsel_bench_memories.svh"

  // ==========================================================================
  // Line clocks and the misdirected write
  // ==========================================================================

  bit          armed;
  bit          landed;
  int          landing_edge;
  int          landing_cycle;
  logic [15:0] landed_word;
  logic [15:0] source_word;
  logic [8:0]  forced_addr;
  bit          source_rewritten;
  int          source_rewrite_cycle;
  bit          landing_rewritten;
  int          landing_rewrite_edge;
  int          landing_rewrite_cycle;
  int          landing_v2_edge;
  int          landing_rewrite_v2;

  initial begin
    armed             = 1'b0;
    landed            = 1'b0;
    source_rewritten  = 1'b0;
    landing_rewritten = 1'b0;
    landing_v2_edge   = -1000;
  end

  // Port 0's first write of the source VT with AIS-V is taken through the
  // flipped address bit, forced at the status SRAM wrapper's write port for
  // that one rising edge
  task automatic misdirect();
    int flips;
    flips       = fault == "two_bits" ? (1 << flipped_bit) | (1 << ((flipped_bit + 1) % 9)) : 1 << flipped_bit;
    forced_addr = 9'(source_vt ^ flips);
    if (fault == "no_flip")
      forced_addr = 9'(source_vt);
    source_word = stored_status(0, source_vt);
    landed_word = write_data;
    force `VTSEL_WRITE_PORT.write_addr = forced_addr;
    $display("%0t: cycle %0d: port 0 status write %h of VT %0d forced to entry %0d", $realtime, cycle, write_data,
             source_vt, forced_addr);
  endtask

  for (genvar k = 0; k < PORTS; k++) begin : g_clock
    initial begin
      int period;
      bit hit;

      rx_clk[k]   = 1'b0;
      rx_edges[k] = 0;
      #1;
      period = rx_period[k];
      #(rx_offset[k]);
      forever begin
        #(period - period / 2);
        hit = 1'b0;
        if (k == 0 && write_enable === 1'b1) begin
          if (armed && write_addr === 9'(source_vt) && write_data[0] === 1'b1) begin
            armed = 1'b0;
            hit   = 1'b1;
            misdirect();
          end else if (landed && !source_rewritten && write_addr === 9'(source_vt)) begin
            source_rewritten     = 1'b1;
            source_rewrite_cycle = cycle;
          end else if (landed && !landing_rewritten && write_addr === 9'(landing_vt)) begin
            landing_rewritten     = 1'b1;
            landing_rewrite_edge  = rx_edges[k] + 1;
            landing_rewrite_cycle = cycle;
            landing_rewrite_v2    = rx_edges[k] + 1 - landing_v2_edge;
          end
        end
        rx_clk[k] = 1'b1;
        rx_edges[k]++;
        if (hit) begin
          #1;
          release `VTSEL_WRITE_PORT.write_addr;
          #1;
          landing_edge  = rx_edges[k];
          landing_cycle = cycle;
          landed        = 1'b1;
          $display("%0t: cycle %0d: entry %0d holds %h, entry %0d holds %h", $realtime, cycle, forced_addr,
                   stored_status(0, int'(forced_addr)), source_vt, stored_status(0, source_vt));
          #(period / 2 - 2);
        end else begin
          #(period / 2);
        end
        rx_clk[k] = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Bytes of the source and landing VTs
  // ==========================================================================

  bit         ais_on;
  int         multiframe_index;
  logic [7:0] forced_data;

  initial begin
    ais_on           = 1'b0;
    multiframe_index = -1;
  end

  // AIS on the source VT from the first V1 of a multiframe, forced at the
  // top's line input; the V2 byte of the landing VT is noted
  always @(negedge rx_clk[0]) begin
    int  row;
    int  column;
    int  frame_phase;
    int  vt_column;
    int  vt;
    int  number;
    bit  forced;

    #1;
    forced = 1'b0;
    if (source_run[0] && u_harness.g_source[0].u_source.aligned) begin
      row         = u_harness.g_source[0].u_source.row;
      column      = u_harness.g_source[0].u_source.column;
      frame_phase = u_harness.g_source[0].u_source.frame_phase;
      if (row == 0 && column == 0 && frame_phase == 0)
        multiframe_index++;
      vt_column = vt_column_at(column);
      if (vt_column >= 0) begin
        vt     = (column % 12) * 28 + vt_column % 28;
        number = 3 * row + vt_column / 28;
        if (vt == landing_vt && number == 0 && frame_phase == 1)
          landing_v2_edge = rx_edges[0];
        if (vt == source_vt) begin
          if (!ais_on && number == 0 && frame_phase == 0 && multiframe_index >= AIS_MULTIFRAME) begin
            ais_on = 1'b1;
            armed  = 1'b1;
            $display("%0t: cycle %0d: AIS on port 0 VT %0d from multiframe %0d", $realtime, cycle, source_vt,
                     multiframe_index);
          end
          if (ais_on) begin
            forced_data = 8'hff;
            force u_harness.dut.line0_data = forced_data;
            forced = 1'b1;
          end
        end
      end
    end
    if (forced) begin
      @(posedge rx_clk[0]);
      #1;
      release u_harness.dut.line0_data;
    end
  end

  // ==========================================================================
  // Entries of the source and landing VTs
  // ==========================================================================

  // The missed entry keeps its word until its own next write, the landed
  // entry keeps the stray word until its V2 rewrite
  bit source_reported;
  bit landing_reported;
  bit stuck_reported;

  initial begin
    source_reported  = 1'b0;
    landing_reported = 1'b0;
    stuck_reported   = 1'b0;
  end

  always @(posedge rx_clk[0]) begin
    #2;
    if (landed && !source_rewritten && !source_reported && stored_status(0, source_vt) !== source_word) begin
      source_reported = 1'b1;
      fail($sformatf("port 0 VT %0d: entry missed by the write changed from %h to %h before its own next write",
                     source_vt, source_word, stored_status(0, source_vt)));
    end
    if (landed && !landing_rewritten && !landing_reported && stored_status(0, landing_vt) !== landed_word) begin
      landing_reported = 1'b1;
      fail($sformatf("port 0 VT %0d: landed entry holds %h, not the stray word %h", landing_vt,
                     stored_status(0, landing_vt), landed_word));
    end
    if (landed && write_addr !== driven_addr && !stuck_reported) begin
      stuck_reported = 1'b1;
      fail($sformatf("port 0: write port address %0d after the release, the pipeline drives %0d", write_addr,
                     driven_addr));
    end
  end

  // Deliberate faults on the entries
  initial begin
    #1;
    if (fault == "missed_entry") begin
      wait (landed);
      repeat (20) @(negedge sys_clk);
      write_status(0, source_vt, landed_word);
    end
  end

  // ==========================================================================
  // Reads of every other entry
  // ==========================================================================

  bit         monitor_on;
  int         monitored_reads;
  bit         change_reported [PORTS][VTS];

  `include "vtsel_bench_reads.svh"

  initial begin
    monitor_on      = 1'b0;
    monitored_reads = 0;
  end

  always @(negedge sys_clk) begin
    int vt;
    for (int k = 0; k < PORTS; k++) begin
      if (monitor_on && probe_override[k] !== 1'b0 && !change_reported[k][0]) begin
        change_reported[k][0] = 1'b1;
        fail($sformatf("port %0d overridden at cycle %0d: a line loss declared", k, cycle));
      end
      if (monitor_on && monitor_valid_d2[k] === 1'b1) begin
        vt = int'(monitor_addr_d2[k]);
        if (vt >= VTS)
          fail($sformatf("port %0d read entry %0d", k, vt));
        else if (k != 0 || (vt != source_vt && vt != landing_vt)) begin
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

  // After the post-all sweep only the source pair may post, once, to
  // protection, and only once its own entry holds AIS-V. The landing pair
  // posts once, to protection, at the fourth visit after the stray write.
  int sweep_posts;
  bit switched;
  int switch_cycle;
  bit landing_switched;
  int landing_switch_cycle;

  initial begin
    sweep_posts      = 0;
    switched         = 1'b0;
    landing_switched = 1'b0;
  end

  always @(negedge sys_clk) begin
    if (xc_valid === 1'b1 && rst_n === 1'b1) begin
      if (sweep_posts < PAIRS) begin
        if (xc_pair !== 10'(sweep_posts) || xc_select !== 1'b0)
          fail($sformatf("post-all sweep: post %0d was pair %0d select %b", sweep_posts, xc_pair, xc_select));
        sweep_posts++;
      end else if (int'(xc_pair) == landing_pair) begin
        if (!landed || landing_switched || xc_select !== 1'b1 || cycle - landing_cycle <= 3 * PAIRS ||
            cycle - landing_cycle > 4 * PAIRS + READ_TO_PIN + 4)
          fail($sformatf("cycle %0d: post of pair %0d select %b, whose working entry failed parity, %0d cycles after the stray write, expected one to protection between %0d and %0d",
                         cycle, xc_pair, xc_select, landed ? cycle - landing_cycle : -1, 3 * PAIRS + 1,
                         4 * PAIRS + READ_TO_PIN + 4));
        else begin
          landing_switched     = 1'b1;
          landing_switch_cycle = cycle;
          $display("%0t: cycle %0d: pair %0d switched to protection", $realtime, cycle, landing_pair);
        end
      end else if (int'(xc_pair) != source_pair || switched || xc_select !== 1'b1) begin
        fail($sformatf("cycle %0d: post of pair %0d select %b, not the one switch of pair %0d", cycle, xc_pair,
                       xc_select, source_pair));
      end else begin
        switched     = 1'b1;
        switch_cycle = cycle;
        $display("%0t: cycle %0d: pair %0d switched to protection", $realtime, cycle, source_pair);
        if (!source_rewritten)
          fail($sformatf("pair %0d switched at cycle %0d, before its own entry was written with AIS-V",
                         source_pair, cycle));
      end
    end
  end

  // ==========================================================================
  // Configuration port
  // ==========================================================================

  `include "vtsel_bench_packets.svh"

  // Two reads of REJECT_COUNT exactly sweeps x 672 cycles apart
  task automatic count_rise(input int sweeps, output int rise);
    logic [15:0] first;
    logic [15:0] last;
    int          start_cycle;
    int          first_cycle;
    start_cycle = cycle;
    read_register(REJECT_INDEX, first);
    first_cycle = taken_cycle;
    while (cycle < start_cycle + sweeps * PAIRS)
      @(negedge sys_clk);
    read_register(REJECT_INDEX, last);
    if (taken_cycle - first_cycle != sweeps * PAIRS)
      fail($sformatf("REJECT_COUNT reads %0d cycles apart, not %0d sweeps", taken_cycle - first_cycle, sweeps));
    rise = int'(16'(last - first));
  endtask

  // Every entry of the event log, oldest first
  task automatic drain_log(output logic [15:0] entries [$]);
    logic [15:0] words [$];
    entries = {};
    for (int index = 0; index < 70; index++) begin
      request(OPCODE_DRAIN, {}, 3000, words);
      if (words.size() != 2) begin
        fail($sformatf("DRAIN_LOG: %0d response words", words.size()));
        return;
      end
      if (words[0][15] !== 1'b1)
        return;
      entries.push_back(words[0]);
    end
    fail("DRAIN_LOG: the log did not empty");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [15:0] reject_base;
    logic [15:0] reject_end;
    logic [15:0] value;
    logic [15:0] entries [$];
    logic [31:0] state;
    logic [31:0] expected_state;
    int          rise;
    int          deadline;
    int          expected_rejects;
    int          source_entries;
    int          landing_entries;

    // Chip reset, post-all sweep and the fill of every port
    rst_n = 1'b0;
    @(posedge sys_clk);
    x_check = 1'b1;
    wait_cycles(20);
    rst_n = 1'b1;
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
    wait_cycles(8);
    monitor_on    = 1'b1;
    sources_start = 1'b1;
    $display("%0t: cycle %0d: acquired state loaded, sources started", $realtime, cycle);

    // The misdirected write
    wait (landed || cycle >= cycle_limit - 1000);
    if (!landed)
      fail($sformatf("port 0 VT %0d: no status write with AIS-V by cycle %0d", source_vt, cycle));
    else if (parity_holds(landed_word, landing_vt))
      fail($sformatf("port 0 VT %0d: stray word %h holds parity at entry %0d", source_vt, landed_word,
                     landing_vt));

    // No visit of the landing pair is full, one a sweep
    wait_cycles(8);
    count_rise(COUNT_SWEEPS, rise);
    $display("FIGURE parity_reject_rise %0d over %0d sweeps", rise, COUNT_SWEEPS);
    if (rise != COUNT_SWEEPS + (fault == "count" ? 1 : 0))
      fail($sformatf("REJECT_COUNT rose by %0d over %0d sweeps with the stray word in port 0 VT %0d",
                     rise, COUNT_SWEEPS, landing_vt));

    // The working member failed from the fourth visit
    if (!landing_switched)
      fail($sformatf("pair %0d, whose working entry failed parity, not switched to protection by cycle %0d",
                     landing_pair, cycle));

    // A READ_STATE of the landing pair is served at its next visit, with the
    // working member untaken at a count of 3 and its kept grade good
    read_state(landing_pair, 2 * PAIRS, state);
    expected_state = LANDED ^ (fault == "kept_state" ? 32'd4 : 32'd0);
    if (state !== expected_state)
      fail($sformatf("READ_STATE pair %0d returned %h before the rewrite, expected %h", landing_pair, state,
                     expected_state));
    if (landing_rewritten && answer_cycle > landing_rewrite_cycle)
      fail($sformatf("READ_STATE pair %0d answered at cycle %0d, after its entry was rewritten", landing_pair,
                     answer_cycle));
    deadline = landing_cycle + MULTIFRAME_SYS + 2 * PAIRS;
    while (!landing_rewritten && cycle < deadline)
      @(negedge sys_clk);

    // Rewritten at the landing VT's own V2 byte, within one multiframe
    if (!landing_rewritten)
      fail($sformatf("port 0 VT %0d: landed entry not rewritten", landing_vt));
    else begin
      if (landing_rewrite_edge - landing_edge > refresh_bound)
        fail($sformatf("port 0 VT %0d: landed entry rewritten %0d rx_clk cycles after the stray write, bound %0d",
                       landing_vt, landing_rewrite_edge - landing_edge, refresh_bound));
      if (landing_rewrite_v2 != PIPELINE_RX)
        fail($sformatf("port 0 VT %0d: landed entry rewritten at rising edge %0d after its V2 byte, expected %0d",
                       landing_vt, landing_rewrite_v2, PIPELINE_RX));
      if (stored_status(0, landing_vt) !== clear_word(vt_label[0][landing_vt], landing_vt))
        fail($sformatf("port 0 VT %0d: landed entry rewritten to %h, expected %h", landing_vt,
                       stored_status(0, landing_vt), clear_word(vt_label[0][landing_vt], landing_vt)));
    end

    // Full visits again after the rewrite
    if (fault == "second_stray")
      write_status(0, landing_vt, landed_word);
    count_rise(QUIET_SWEEPS, rise);
    if (rise != 0)
      fail($sformatf("REJECT_COUNT rose by %0d over %0d sweeps after the rewrite", rise, QUIET_SWEEPS));

    // The source pair switches once its own entry holds AIS-V
    deadline = landing_cycle + MULTIFRAME_SYS + 2 * PAIRS;
    while (!switched && cycle < deadline)
      @(negedge sys_clk);
    if (!switched)
      fail($sformatf("pair %0d not switched to protection within %0d cycles of the stray write", source_pair,
                     deadline - landing_cycle));

    // States, event log and counts at the end
    read_state(source_pair, 3000, state);
    if (state !== SWITCHED)
      fail($sformatf("READ_STATE pair %0d returned %h, expected protection on SF (%h)", source_pair, state,
                     SWITCHED));
    read_state(landing_pair, 3000, state);
    if (state !== WAITING)
      fail($sformatf("READ_STATE pair %0d returned %h at the end, expected protection in WTR %h",
                     landing_pair, state, WAITING));
    drain_log(entries);
    source_entries  = 0;
    landing_entries = 0;
    foreach (entries[index]) begin
      if (int'(entries[index][9:0]) == landing_pair) begin
        if (entries[index][11] !== 1'b1 || entries[index][14:12] !== REQUEST_SF)
          fail($sformatf("event log entry %h for pair %0d, whose working entry failed parity, expected protection on SF",
                         entries[index], landing_pair));
        landing_entries++;
      end else if (int'(entries[index][9:0]) == source_pair && entries[index][11] === 1'b1) begin
        source_entries++;
      end else begin
        fail($sformatf("event log entry %h for pair %0d", entries[index], int'(entries[index][9:0])));
      end
    end
    if (source_entries != (fault == "log" ? 2 : 1))
      fail($sformatf("%0d event log entries for the switch of pair %0d", source_entries, source_pair));
    if (landing_entries != 1)
      fail($sformatf("%0d event log entries for the switch of pair %0d", landing_entries, landing_pair));
    read_register(STATE_INDEX, value);
    if (value !== 16'h0000)
      fail($sformatf("PORT_STATE %h at the end, expected 0000", value));
    read_register(REJECT_INDEX, reject_end);
    expected_rejects = u_reference.partial_visits;
    if (16'(reject_end - reject_base) !== 16'(expected_rejects))
      fail($sformatf("REJECT_COUNT rose by %0d, the reference counted %0d visits that are not full",
                     16'(reject_end - reject_base), expected_rejects));

    // Summary
    $display("status-parity test: visits checked %0d, posts checked %0d, visits not full %0d, other reads %0d",
             u_reference.checked_visits, u_reference.checked_posts, u_reference.partial_visits, monitored_reads);
    $display("FIGURE stray_word %h at entry %0d", landed_word, landing_vt);
    $display("FIGURE landed_rx_cycles %0d", landing_rewritten ? landing_rewrite_edge - landing_edge : -1);
    $display("FIGURE landed_rewrite_after_v2 %0d", landing_rewritten ? landing_rewrite_v2 : -1);
    $display("FIGURE visits_not_full %0d", 16'(reject_end - reject_base));
    $display("FIGURE landing_switch_cycles %0d", landing_switched ? landing_switch_cycle - landing_cycle : -1);
    $display("FIGURE switch_cycles %0d", switched ? switch_cycle - landing_cycle : -1);
    $display("FIGURE switch_after_own_write %0d", switched && source_rewritten ? switch_cycle - source_rewrite_cycle : -1);
    $display("FIGURE run_cycles %0d", cycle);
    if (error_count != 0)
      $fatal(1, "status-parity test: failed, %0d errors", error_count);
    $display("status-parity test: PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #1;
    wait (cycle == cycle_limit);
    fail($sformatf("no end after %0d cycles", cycle_limit));
    $fatal(1, "status-parity test: failed, %0d errors", error_count);
  end

endmodule
