// ============================================================================
// vtsel_scan_entry_exit_tb.sv
// Tester's scan entry and exit on the final netlists
// ============================================================================

`timescale 1ns/1ps

// ============================================================================
// Reference flop state
// ============================================================================

package scan_reference_state;
  logic loaded   [];
  logic captured [];
  int   edges    [];
  event load;
  event sample;
endpackage

// Stands in for each flop of the pre-scan netlist, so that the testbench can
// set and read it by index
module capture_flop #(parameter int INDEX = 0) (
  input  logic CLK,
  input  logic D,
  input  logic RESET_B,
  output logic Q
);

  logic state;

  assign Q = state;

  // A flop held in reset keeps 0 whatever is loaded, as the falling-edge
  // synchronizer stages do in scan mode, off every chain
  always @(scan_reference_state::load)
    state = RESET_B === 1'b0 ? 1'b0 : scan_reference_state::loaded[INDEX];

  always @(scan_reference_state::sample)
    scan_reference_state::captured[INDEX] = state;

  always @(posedge CLK)
    scan_reference_state::edges[INDEX]++;

  always @(posedge CLK or negedge RESET_B)
    if (RESET_B === 1'b0)
      state <= 1'b0;
    else if (RESET_B !== 1'b1)
      state <= 1'bx;
    else
      state <= D;

endmodule

// ============================================================================
// Testbench
// ============================================================================

module vtsel_scan_entry_exit_tb;

  import vtsel_ber_model_pkg::*;
  import vtsel_line_model_pkg::*;
  import vtsel_selector_model_pkg::*;
  import vtsel_stimulus_pkg::*;

  `include "vtsel_tb_dut.svh"

  // ==========================================================================
  // Capture reference
  // ==========================================================================

  // Pre-scan netlist, clocked only by the capture pulse and held in scan mode
  logic reference_clk = 1'b0;

  capture_reference_vtsel_top reference (
    .line0_data    (line_data[0]),
    .line0_frame   (line_frame[0]),
    .line0_spe     (line_spe[0]),
    .line0_v1      (line_v1[0]),
    .rx_clk0       (1'b0),
    .line1_data    (line_data[1]),
    .line1_frame   (line_frame[1]),
    .line1_spe     (line_spe[1]),
    .line1_v1      (line_v1[1]),
    .rx_clk1       (1'b0),
    .line2_data    (line_data[2]),
    .line2_frame   (line_frame[2]),
    .line2_spe     (line_spe[2]),
    .line2_v1      (line_v1[2]),
    .rx_clk2       (1'b0),
    .line3_data    (line_data[3]),
    .line3_frame   (line_frame[3]),
    .line3_spe     (line_spe[3]),
    .line3_v1      (line_v1[3]),
    .rx_clk3       (1'b0),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (),
    .cfg_out_data  (),
    .cfg_out_valid (),
    .cfg_out_ready (cfg_out_ready),
    .xc_pair       (),
    .xc_select     (),
    .xc_valid      (),
    .xc_frame      (xc_frame),
    .sys_clk       (1'b0),
    .rst_n         (rst_n),
    .scan_clk      (reference_clk),
    .scan_mode     (1'b1),
    .scan_en       (scan_en),
    .scan_in       ('0),
    .scan_out      ()
  );

  // ==========================================================================
  // sys_clk, cycle count and edge times
  // ==========================================================================

  // Clock stops of the scan procedure
  bit sys_hold                    = 1'b0;
  bit sys_running                 = 1'b0;
  bit rx_stop_high   [PORT_COUNT] = '{default: 1'b0};
  bit rx_restart_now [PORT_COUNT] = '{default: 1'b0};

  initial begin : sys_clock
    realtime next_edge;
    #(1.0 + ($urandom % 1000) / 1000.0 * 4.0);
    next_edge = $realtime;
    forever begin
      if (sys_hold) begin
        sys_running = 1'b0;
        wait (!sys_hold);
        next_edge = $realtime;
      end
      sys_running = 1'b1;
      sys_clk = 1'b1;
      next_edge += sys_period / 2.0;
      #(next_edge - $realtime);
      sys_clk = 1'b0;
      next_edge += sys_period / 2.0;
      #(next_edge - $realtime);
    end
  end

  function automatic realtime time_of(int at_cycle);
    return edge_time[at_cycle & 4095];
  endfunction

  // ==========================================================================
  // Line clocks and line stimulus
  // ==========================================================================

  for (genvar port = 0; port < PORT_COUNT; port++) begin : line_port

    initial begin : rx_clock
      realtime next_edge;
      rx_running[port] = 1'b0;
      wait (rx_period[port] > 1.0);
      #(($urandom % 10000) / 10000.0 * rx_period[port]);
      forever begin
        if (rx_hold[port]) begin
          rx_running[port] = 1'b0;
          wait (!rx_hold[port]);
          // a new random phase after each stop
          if (rx_restart_now[port])
            rx_restart_now[port] = 1'b0;
          else
            #(($urandom % 1000) / 1000.0 * rx_period[port]);
        end
        rx_running[port] = 1'b1;
        next_edge = $realtime;
        forever begin
          if (rx_hold[port] && !rx_stop_high[port])
            break;
          rx_clk[port] = 1'b1;
          next_edge += rx_period[port] / 2.0;
          #(next_edge - $realtime);
          if (rx_hold[port] && rx_stop_high[port])
            break;
          rx_clk[port] = 1'b0;
          next_edge += rx_period[port] / 2.0;
          #(next_edge - $realtime);
        end
      end
    end

    `include "vtsel_tb_line_port.svh"

  end

  `include "vtsel_tb_tasks.svh"

  // ==========================================================================
  // Scan checks
  // ==========================================================================

  localparam int  REPORT_LIMIT = 10;
  localparam real SCAN_PERIOD  = 20.0;

  // Pin changes 3 ns after a scan_clk rising edge, inside the tester's
  // window of 2.4 to 10.9 ns
  localparam real SETTLE = 3.0;

  typedef enum int {
    LOADED, CLOCK, UNKNOWN, REFERENCE_UNKNOWN, MISMATCH, SRAM_READ, SRAM_ENABLE, SRAM_WRITE,
    OUT_OF_RESET, CLOCK_PULSE, OUTPUT_UNKNOWN, KINDS
  } kind_t;

  string kind_name [KINDS] = '{"load", "clock", "unknown", "reference unknown", "mismatch",
                               "SRAM read data", "SRAM enable", "SRAM array", "out of reset",
                               "clock pulse", "control output unknown"};
  int    scan_failures [KINDS] = '{default: 0};

  function automatic void scan_fail(kind_t kind, string message);
    if (scan_failures[kind] < REPORT_LIMIT)
      $display("SCAN FAIL %s: %s (time %0t)", kind_name[kind], message, $realtime);
    scan_failures[kind]++;
  endfunction

  // SRAM enables are judged from the rst_n fall at entry to the release
  // after exit, flop resets from the last unload to that release
  bit scan_session = 1'b0;
  bit exit_window  = 1'b0;
  int exit_edges   = 0;

  // Flops that rst_n clears in functional mode, found in the first reset
  bit reset_flop   [];
  int design_edges [];

  function automatic void flop_clocked(int flop);
    design_edges[flop]++;
    if (exit_window) begin
      exit_edges++;
      if (reset_flop[flop] && design_reset[flop] === 1'b1)
        scan_fail(OUT_OF_RESET, $sformatf("%s clocked with its reset released before the chip reset ends",
                                          flop_name[flop]));
    end
  endfunction

  function automatic void sram_clocked(int port, logic enable);
    if (scan_session && enable !== 1'b0)
      scan_fail(SRAM_ENABLE, $sformatf("%s clocked with MEN %b between scan entry and the end of the chip reset",
                                       sram_name[port], enable));
  endfunction

  `include "scan_setup.svh"

  // Every phase at the five clock mux outputs lasts at least half a sys_clk
  // period, the shortest of any clock they pass
  bit      pulses_watched = 1'b0;
  realtime mux_change [5] = '{default: 0.0};
  int      mux_edges  [5] = '{default: 0};

  for (genvar mux = 0; mux < 5; mux++) begin : mux_monitor
    always @(mux_clock[mux]) begin
      if (pulses_watched && $realtime - mux_change[mux] < sys_period / 2.0 - 0.01)
        scan_fail(CLOCK_PULSE, $sformatf("%s output %b after a phase of %0.3f ns", mux_name[mux],
                                         mux_clock[mux], $realtime - mux_change[mux]));
      mux_change[mux] = $realtime;
      if (mux_clock[mux] === 1'b1)
        mux_edges[mux]++;
    end
  end

  // Control outputs from the first fall of rst_n on, at every change
  bit outputs_watched = 1'b0;
  int output_checks   = 0;

  always @(cfg_in_ready, cfg_out_valid, xc_valid, xc_pair, xc_select, outputs_watched) begin
    #0.2;
    if (outputs_watched) begin
      output_checks++;
      if ($isunknown({cfg_in_ready, cfg_out_valid, xc_valid, xc_pair, xc_select}))
        scan_fail(OUTPUT_UNKNOWN, $sformatf("cfg_in_ready %b cfg_out_valid %b xc_valid %b xc_pair %b xc_select %b",
                                            cfg_in_ready, cfg_out_valid, xc_valid, xc_pair, xc_select));
    end
  end

  // ==========================================================================
  // Scan steps
  // ==========================================================================

  string       order;
  int          patterns;
  logic        load_bits   [FLOPS];
  logic        loaded_bits [FLOPS];
  logic        expected    [FLOPS];
  logic        unloaded    [FLOPS];
  logic [63:0] sram_words  [SRAM_PORTS];
  logic [63:0] sram_arrays [SRAM_PORTS][SRAM_DEPTH];
  int          sram_unknown;
  int          reset_flops;
  int          changed_bits;
  int          clocked_flops;
  int          compared_bits;
  int          scan_cycles;
  realtime     session_start;
  realtime     session_end;

  string capture_kind [4] = '{"rst_n high", "rst_n low across the capture edge",
                              "rst_n pulse before the capture edge", "rst_n pulse after the capture edge"};

  task automatic stop_clocks();
    sys_hold = 1'b1;
    wait (!sys_running);
    for (int port = 0; port < PORT_COUNT; port++) begin
      rx_stop_high[port] = port % 3 != 0;
      rx_hold[port]      = 1'b1;
    end
    for (int port = 0; port < PORT_COUNT; port++)
      wait (!rx_running[port]);
    $display("SCAN clocks stopped at %0t: sys_clk %b, rx_clk %b", $realtime, sys_clk, rx_clk);
  endtask

  task automatic restart_clocks(bit at_once = 1'b0);
    sys_hold = 1'b0;
    for (int port = 0; port < PORT_COUNT; port++) begin
      rx_restart_now[port] = at_once;
      rx_hold[port]        = 1'b0;
    end
  endtask

  task automatic idle_inputs();
    for (int port = 0; port < PORT_COUNT; port++)
      line_data[port] = 8'h0;
    line_frame    = '0;
    line_spe      = '0;
    line_v1       = '0;
    cfg_in_valid  = 1'b0;
    cfg_in_data   = 16'h0;
    cfg_out_ready = 1'b1;
    xc_frame      = 1'b0;
  endtask

  function automatic int sram_changes();
    logic [63:0] words  [SRAM_PORTS];
    logic [63:0] arrays [SRAM_PORTS][SRAM_DEPTH];
    int          count;
    read_sram_outputs(words);
    read_sram_arrays(arrays);
    count = 0;
    foreach (words[port])
      if (words[port] !== sram_words[port]) begin
        count++;
        scan_fail(SRAM_READ, $sformatf("%s read data %h, %h before scan entry", sram_name[port],
                                       words[port], sram_words[port]));
      end
    foreach (arrays[port, entry])
      if (arrays[port][entry] !== sram_arrays[port][entry]) begin
        count++;
        scan_fail(SRAM_WRITE, $sformatf("%s entry %0d holds %h, %h before scan entry", sram_name[port],
                                        entry, arrays[port][entry], sram_arrays[port][entry]));
      end
    return count;
  endfunction

  // The bit for edge t ends LONGEST - 1 - t places from scan_in
  task automatic drive_scan_in(int step);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int position = LONGEST - 1 - step;
      scan_in[chain_port[chain]] = position < chain_length[chain] ? load_bits[chain_first[chain] + position]
                                                                  : 1'($urandom);
    end
  endtask

  // Before edge t each scan_out shows the flop t places from its chain's end.
  // Returns with scan_clk high, SETTLE after the last rising edge.
  task automatic shift(bit unload);
    for (int step = 0; step < LONGEST; step++) begin
      if (step > 0) begin
        #(SCAN_PERIOD / 2.0 - SETTLE);
        scan_clk = 1'b0;
        #(SCAN_PERIOD / 2.0);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position = chain_length[chain] - 1 - step;
        if (unload && position >= 0)
          unloaded[chain_first[chain] + position] = scan_out[chain_port[chain]];
      end
      scan_clk = 1'b1;
      scan_cycles++;
      #(SETTLE);
      if (step < LONGEST - 1)
        drive_scan_in(step + 1);
    end
  endtask

  task automatic random_inputs();
    for (int port = 0; port < PORT_COUNT; port++)
      line_data[port] = 8'($urandom);
    line_frame    = 4'($urandom);
    line_spe      = 4'($urandom);
    line_v1       = 4'($urandom);
    cfg_in_data   = 16'($urandom);
    cfg_in_valid  = 1'($urandom);
    cfg_out_ready = 1'($urandom);
    xc_frame      = 1'($urandom);
  endtask

  // Starts SETTLE after the last load edge and ends SETTLE after the capture
  // edge with the next load's first bits on scan_in; the reference is read
  // just before the first unload edge
  task automatic capture(int pattern, int kind);
    foreach (load_bits[flop])
      if (design_state[flop] !== load_bits[flop])
        scan_fail(LOADED, $sformatf("pattern %0d, %s holds %b after the load, %b was shifted in",
                                    pattern, flop_name[flop], design_state[flop], load_bits[flop]));
    loaded_bits = load_bits;

    if (order == "shift_reset_low" && pattern == 0)
      rst_n = 1'b1;
    scan_en = 1'b0;
    random_inputs();
    foreach (scan_reference_state::loaded[index])
      scan_reference_state::loaded[index] = 1'bx;
    foreach (loaded_bits[flop])
      scan_reference_state::loaded[flop_reference[flop]] = loaded_bits[flop];
    -> scan_reference_state::load;
    foreach (load_bits[flop])
      load_bits[flop] = 1'($urandom);
    set_reference_sram_outputs(sram_words);
    foreach (scan_reference_state::edges[index])
      scan_reference_state::edges[index] = 0;
    foreach (design_edges[flop])
      design_edges[flop] = 0;

    #1.0;
    if (kind == 1 || kind == 2)
      rst_n = 1'b0;
    #(5.0);
    if (kind == 2)
      rst_n = 1'b1;
    #(SCAN_PERIOD / 2.0 - SETTLE - 6.0);
    scan_clk = 1'b0;
    #(SCAN_PERIOD / 2.0);

    scan_clk      = 1'b1;
    reference_clk = 1'b1;
    scan_cycles++;
    #(SETTLE);
    scan_en = 1'b1;
    drive_scan_in(0);
    #1.0;
    if (kind == 1)
      rst_n = 1'b1;
    if (kind == 3)
      rst_n = 1'b0;
    #(5.0);
    if (kind == 3)
      rst_n = 1'b1;
    #(SCAN_PERIOD / 2.0 - SETTLE - 6.0);
    scan_clk      = 1'b0;
    reference_clk = 1'b0;
    #(SCAN_PERIOD / 2.0 - 1.0);

    -> scan_reference_state::sample;
    #0.5;
    foreach (expected[flop]) begin
      int reference_edges;
      expected[flop]  = scan_reference_state::captured[flop_reference[flop]];
      reference_edges = scan_reference_state::edges[flop_reference[flop]];
      changed_bits  += expected[flop] !== loaded_bits[flop];
      clocked_flops += reference_edges > 0;
      if (design_edges[flop] != reference_edges)
        scan_fail(CLOCK, $sformatf("pattern %0d, %s saw %0d clock edges, the reference %0d",
                                   pattern, flop_name[flop], design_edges[flop], reference_edges));
      if ($isunknown(expected[flop]))
        scan_fail(REFERENCE_UNKNOWN, $sformatf("pattern %0d, %s captures %b in the reference",
                                               pattern, flop_name[flop], expected[flop]));
    end
    void'(sram_changes());
    #0.5;
  endtask

  function automatic void compare(int pattern);
    foreach (unloaded[flop]) begin
      compared_bits++;
      if ($isunknown(unloaded[flop]))
        scan_fail(UNKNOWN, $sformatf("pattern %0d, %s unloads %b", pattern, flop_name[flop], unloaded[flop]));
      else if (unloaded[flop] !== expected[flop])
        scan_fail(MISMATCH, $sformatf("pattern %0d, %s unloads %b, the reference captured %b",
                                      pattern, flop_name[flop], unloaded[flop], expected[flop]));
    end
  endfunction

  // ==========================================================================
  // Entry, patterns and exit
  // ==========================================================================

  // scan_clk is held high across the change in the wrong order scan_clk_high
  task automatic change_scan_mode(logic value);
    if (order == "scan_clk_high") begin
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0);
    end
    scan_mode = value;
    if (order == "scan_clk_high") begin
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b0;
    end
  endtask

  task automatic enter_scan();
    if (order != "clock_entry")
      stop_clocks();
    read_sram_outputs(sram_words);
    if ($test$plusargs("fault=sram_unknown")) begin
      foreach (sram_words[port])
        sram_words[port] = 'x;
      set_design_sram_outputs(sram_words);
      read_sram_outputs(sram_words);
    end
    read_sram_arrays(sram_arrays);
    sram_unknown = 0;
    foreach (sram_words[port])
      if ($isunknown(sram_words[port])) begin
        sram_unknown++;
        $display("SCAN %s read data unknown at entry", sram_name[port]);
      end
    session_start = $realtime;

    if (order != "entry_reset_high")
      rst_n = 1'b0;
    reset_asserted();
    scan_session = 1'b1;
    #(SCAN_PERIOD);
    if (order == "clock_entry") begin
      @(posedge sys_clk);
      #1.0;
    end
    change_scan_mode(1'b1);
    if (order == "clock_entry") begin
      #(SCAN_PERIOD);
      stop_clocks();
    end
    #(SCAN_PERIOD);
    if (order != "shift_reset_low")
      rst_n = 1'b1;
    #(SCAN_PERIOD);
    scan_en = 1'b1;
    #(SCAN_PERIOD);
    void'(sram_changes());
    $display("SCAN entry done at %0t: rst_n %b scan_mode %b scan_en %b", $realtime, rst_n, scan_mode, scan_en);
  endtask

  task automatic run_patterns();
    foreach (load_bits[flop])
      load_bits[flop] = 1'($urandom);
    drive_scan_in(0);
    #(SCAN_PERIOD / 2.0);
    for (int pattern = 0; pattern <= patterns; pattern++) begin
      shift(pattern > 0);
      if (pattern > 0)
        compare(pattern - 1);
      if (pattern < patterns) begin
        $display("SCAN pattern %0d: %s", pattern, capture_kind[pattern % 4]);
        capture(pattern, pattern % 4);
      end
    end
  endtask

  // The end of the session, where rst_n is released
  task automatic release_reset();
    if (sram_changes() == 0)
      $display("SCAN SRAM read data and arrays unchanged from before scan entry to the end of the chip reset");
    scan_session = 1'b0;
    exit_window  = 1'b0;
    session_end  = $realtime;
    rst_n = 1'b1;
  endtask

  // Starts SETTLE after the last unload edge
  task automatic exit_scan();
    if (order != "scan_en_left")
      scan_en = 1'b0;
    #(SCAN_PERIOD / 2.0 - SETTLE);
    scan_clk = 1'b0;
    exit_window = 1'b1;
    #(SCAN_PERIOD / 2.0);

    if (order == "exit_reset_high") begin
      change_scan_mode(1'b0);
      #(SCAN_PERIOD);
    end
    if (order != "no_exit_reset")
      rst_n = 1'b0;
    reset_asserted();
    idle_inputs();
    #(SCAN_PERIOD);
    if (order == "clock_exit") begin
      restart_clocks();
      @(posedge sys_clk);
      #1.0;
    end
    change_scan_mode(1'b0);
    #(SCAN_PERIOD);

    // The low time with the clocks stopped, and the clocks restarted with
    // the release, where the synchronizers see it
    if (order == "exit_reset_clocks_stopped") begin
      #(10.0 * sys_period);
      release_reset();
      #(SCAN_PERIOD);
      restart_clocks(1'b1);
      wait (sys_running);
      for (int port = 0; port < PORT_COUNT; port++)
        wait (rx_running[port]);
      judge_outputs = 1'b1;
    end else begin
      restart_clocks();
      @(posedge sys_clk);
      // 68.6 ns at least with the clocks running
      #(10.0 * sys_period);
      release_reset();
    end
    reset_released();
    $display("SCAN exit done at %0t: %0d flop clock edges between the last unload and the release of rst_n",
             $realtime, exit_edges);
  endtask

  // ==========================================================================
  // scan_entry_exit: traffic, the tester's scan procedure, traffic again
  // ==========================================================================

  task automatic traffic(string label);
    logic [15:0] value;
    write_register(REGISTER_TICK_FRAMES, 1);
    write_register(REGISTER_WTR_TICKS, 2);
    for (int port = 0; port < PORT_COUNT; port++)
      write_port(port, 3'd2, 0, 0);
    write_prov(10, 16'h0003);
    command(21, COMMAND_FS_P);
    frame_interval = 900;
    frames_enabled = 1'b1;
    for (int port = 0; port < PORT_COUNT; port++)
      wait_traffic(port);
    for (int port = 0; port < PORT_COUNT; port++)
      wait_multiframes_checked(port, 2);
    read_prov(10);
    read_state(21);
    read_register(REGISTER_PORT_STATE, value);
    drain_all();
    $display("SCAN traffic %s done at cycle %0d, bench errors %0d", label, cycle, bench_errors);
  endtask

  task automatic test_scan_entry_exit();
    // First reset, which also finds the flops that rst_n clears
    fork
      start_run(8);
      begin
        wait (rst_n === 1'b0);
        #1.0;
        outputs_watched = 1'b1;
        #(4.0 * sys_period);
        reset_flops = 0;
        foreach (reset_flop[flop]) begin
          reset_flop[flop] = design_reset[flop] === 1'b0;
          reset_flops += reset_flop[flop];
        end
      end
    join
    pulses_watched = 1'b1;
    traffic("before scan entry");

    enter_scan();
    run_patterns();
    exit_scan();

    wait_sweep_known();
    traffic("after scan exit");
    spot_checks(2);
    read_all_registers();

  endtask

  bit test_go = 1'b0;

  initial begin : scan_entry_exit_run
    wait (test_go);
    test_scan_entry_exit();
    finish_run();
  end

  // ==========================================================================
  // Start, watchdog and end of run
  // ==========================================================================

  initial begin : main
    int seed_value;
    test_name = "scan_entry_exit";
    if (!$value$plusargs("order=%s", order))
      order = "";
    if (!$value$plusargs("patterns=%d", patterns))
      patterns = 8;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", sys_period))
      sys_period = 8.573;
    seed_value = $urandom(seed);
    compact_stream  = 1'b1;
    watchdog_cycles = 90_000;
    trace_cfg = $test$plusargs("trace_cfg");

    prepare_run();
    reset_flop   = new[FLOPS];
    design_edges = new[FLOPS];
    scan_reference_state::loaded   = new[REFERENCE_FLOPS];
    scan_reference_state::captured = new[REFERENCE_FLOPS];
    scan_reference_state::edges    = new[REFERENCE_FLOPS];
    for (int index = 0; index < UNCHAINED; index++)
      $display("SCAN reference flop %s is on no chain", unchained_name[index]);
    test_go = 1'b1;
  end

  `include "vtsel_tb_run.svh"

  function automatic void scan_summary();
    int kinds_failed;
    $display("SCAN order '%s', %0d patterns, %0d chains, %0d flops, %0d scan_clk cycles, session %0.1f us",
             order == "" ? "as the integration notes give it" : order, patterns, CHAINS, FLOPS, scan_cycles,
             (session_end - session_start) / 1000.0);
    $display("SCAN %0d of %0d chained flops cleared by rst_n, %0d SRAM read registers unknown at entry",
             reset_flops, FLOPS, sram_unknown);
    $display("SCAN captures: %0d flop clocks in the reference, %0d captured bits differ from the loaded ones, %0d bits compared",
             clocked_flops, changed_bits, compared_bits);
    $display("SCAN control output checks %0d, clock mux rising edges %0d %0d %0d %0d %0d", output_checks,
             mux_edges[0], mux_edges[1], mux_edges[2], mux_edges[3], mux_edges[4]);
    kinds_failed = 0;
    foreach (scan_failures[kind]) begin
      $display("SCAN failures, %s: %0d", kind_name[kind], scan_failures[kind]);
      kinds_failed += scan_failures[kind] != 0;
    end
    if (kinds_failed != 0)
      bench_fail($sformatf("%0d kinds of scan check failed", kinds_failed));
  endfunction

  task automatic finish_run();
    scan_summary();
    print_summary();
    $display("FIGURE scan_cycles %0d", scan_cycles);
    if (bench_errors == 0) begin
      $display("BENCH PASS");
      $display("SCAN ENTRY EXIT PASS: %0d patterns, %0d bits compared, %0d cycles", patterns, compared_bits, cycle);
      $finish;
    end
    $display("BENCH FAIL %s: %0d errors", test_name, bench_errors);
    $display("SCAN ENTRY EXIT FAIL: order '%s', %0d errors", order, bench_errors);
    $fatal(1, "scan entry and exit test failed");
  endtask

endmodule
