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

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam real RX_PERIOD_NS    = 12.859;
  localparam int  INIT_CYCLES     = 336;
  localparam int  SWEEP_CYCLES    = 672;
  localparam int  LOSS_BOUND      = 1500;

  string       test_name;
  int          seed = 1;
  real         sys_period = 8.573;
  real         rx_period [PORT_COUNT] = '{default: 0.0};
  bit          compact_stream = 1'b0;
  longint      watchdog_cycles = 2_000_000;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic                   sys_clk;
  logic [PORT_COUNT-1:0]  rx_clk;
  logic                   scan_clk;
  bit                     sys_hold = 1'b0;
  bit                     sys_running = 1'b0;
  bit                     rx_hold    [PORT_COUNT] = '{default: 1'b0};
  bit                     rx_stop_high [PORT_COUNT] = '{default: 1'b0};
  bit                     rx_restart_now [PORT_COUNT] = '{default: 1'b0};
  bit                     rx_running [PORT_COUNT] = '{default: 1'b0};
  realtime                rx_last_edge  [PORT_COUNT] = '{default: 0.0};
  realtime                rx_first_edge [PORT_COUNT] = '{default: 0.0};
  int                     rx_edges   [PORT_COUNT] = '{default: 0};

  initial begin
    sys_clk  = 1'b0;
    rx_clk   = '0;
    scan_clk = 1'b0;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic                   rst_n;
  logic [7:0]             line_data  [PORT_COUNT];
  logic [PORT_COUNT-1:0]  line_frame;
  logic [PORT_COUNT-1:0]  line_spe;
  logic [PORT_COUNT-1:0]  line_v1;
  logic [15:0]            cfg_in_data;
  logic                   cfg_in_valid;
  logic                   cfg_in_ready;
  logic [15:0]            cfg_out_data;
  logic                   cfg_out_valid;
  logic                   cfg_out_ready;
  logic [9:0]             xc_pair;
  logic                   xc_select;
  logic                   xc_valid;
  logic                   xc_frame;
  logic                   scan_mode;
  logic                   scan_en;
  logic [39:0]            scan_in;
  logic [39:0]            scan_out;

  vtsel_top dut (
    .line0_data    (line_data[0]),
    .line0_frame   (line_frame[0]),
    .line0_spe     (line_spe[0]),
    .line0_v1      (line_v1[0]),
    .rx_clk0       (rx_clk[0]),
    .line1_data    (line_data[1]),
    .line1_frame   (line_frame[1]),
    .line1_spe     (line_spe[1]),
    .line1_v1      (line_v1[1]),
    .rx_clk1       (rx_clk[1]),
    .line2_data    (line_data[2]),
    .line2_frame   (line_frame[2]),
    .line2_spe     (line_spe[2]),
    .line2_v1      (line_v1[2]),
    .rx_clk2       (rx_clk[2]),
    .line3_data    (line_data[3]),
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
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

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
  // Bench state shared by the monitors and the runs
  // ==========================================================================

  int      cycle = 0;
  realtime edge_time [4096];
  int      reset_assert_cycle = 0;
  bit      reset_abort = 1'b0;
  event    response_timeout;
  event    multiframe_seen;
  int      loss_pending [PAIR_COUNT] = '{default: 0};

  // ==========================================================================
  // Models and generators
  // ==========================================================================

  vtsel_selector_model  model;
  vtsel_line_generator  generator [PORT_COUNT];

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  int bench_errors = 0;

  function automatic void bench_fail(string message);
    bench_errors++;
    $display("BENCH FAIL %s: %s (cycle %0d, time %0t)", test_name, message, cycle, $realtime);
  endfunction

  // ==========================================================================
  // sys_clk, cycle count and edge times
  // ==========================================================================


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

    // Fourth counted toggle change after the first edge of a release, the
    // loss flag at the sys_clk edge that sees it, the rx reset two rx_clk
    // edges after that, the fill, and the init done synchronizer ahead of
    // the read register
    initial begin : release_timing
      int      serial;
      int      first_edge;
      int      change_edge;
      bit      first_falling;
      realtime change_time;
      realtime lost_clear;
      realtime rx_released;
      realtime init_done;
      realtime clear_time;
      bit      unsure;
      int      last;
      serial = 0;
      forever begin
        wait (release_serial[port] != serial);
        serial = release_serial[port];
        if (toggle_base[port] < 0 || release_first[port] < 0)
          continue;
        first_edge = release_first[port];
        if (first_edge < toggle_base[port] + 3)
          first_edge = toggle_base[port] + 3;
        wait (rx_edges[port] >= first_edge || serial != release_serial[port] || rx_hold[port]);
        if (serial != release_serial[port] || rx_hold[port] || rx_edges[port] != first_edge)
          continue;

        // A first change seen first by a falling-edge sample arrives with
        // a rising-edge sample of the stopped level, which completes a run
        // of 5 and restarts the count, so the fifth change clears the flag.
        // After a chip reset the first change comes at least 2 rx_clk
        // periods after rst_n rises, when the sys domain has run two edges
        // and the run is complete too.
        unsure        = 1'b0;
        first_falling = falling_sample_first(rx_last_edge[port], unsure);
        change_edge   = first_edge + (first_falling ? 4 : 3);
        wait (rx_edges[port] >= change_edge || serial != release_serial[port] || rx_hold[port]);
        if (serial != release_serial[port] || rx_hold[port] || rx_edges[port] != change_edge)
          continue;
        change_time = rx_last_edge[port];
        lost_clear  = sys_edge_after(change_time, unsure) +
                      (falling_sample_first(change_time, unsure) ? 1.0 : 2.0) * sys_period;
        rx_released = rx_edge_after(port, change_time, lost_clear, unsure) + rx_period[port];
        init_done   = rx_released + real'(FILL_EDGES) * rx_period[port];
        clear_time  = sys_edge_after(init_done, unsure) + 2.0 * sys_period;
        if (unsure)
          continue;
        last = model.override_history.count[port] - 1;
        if (model.override_history.word[port][last] != 16'd0 ||
            clear_time < model.override_history.early[port][last] ||
            clear_time > model.override_history.late[port][last] + sys_period) begin
          bench_fail($sformatf("exact override release of port %0d at %0t lies outside its window",
                               port, clear_time));
          continue;
        end
        model.override_history.early[port][last] = clear_time - 0.5 * sys_period;
        model.override_history.late[port][last]  = clear_time - 0.5 * sys_period;
        exact_cycle[port] = sys_last_cycle +
                            int'($floor((clear_time - sys_last_edge) / sys_period + 0.5));
        exact_checks++;
      end
    end

    always @(posedge rx_clk[port]) begin : line_drive
      logic [7:0] data;
      logic       frame;
      logic       spe;
      logic       v1;
      rx_edges[port]++;
      rx_last_edge[port] = $realtime;
      model.line[port].step(line_data[port], line_frame[port], line_spe[port], line_v1[port],
                            $realtime);
      generator[port].next_byte(data, frame, spe, v1);
      if (v1 && !generator[port].burst_frame) begin
        multiframe_start(port);
        -> multiframe_seen;
      end
      line_data[port]  <= data;
      line_frame[port] <= frame;
      line_spe[port]   <= spe;
      line_v1[port]    <= v1;
    end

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
    int offset_ppm;
    real latency_min;
    real latency_max;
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

    for (int port = 0; port < PORT_COUNT; port++) begin
      // within 20 ppm of nominal, each with its own offset
      offset_ppm      = int'($urandom % 41) - 20;
      rx_period[port] = RX_PERIOD_NS * (1.0 + real'(offset_ppm) * 1.0e-6);
      generator[port] = new(port, compact_stream, $urandom);
      line_data[port] = '0;
    end
    model = new();
    model.sys_period = sys_period;
    // Status write latency from the line byte. The specification leaves it
    // open; the RTL writes 7 rx_clk cycles after the byte, and the window
    // allows two cycles either way.
    if (!$value$plusargs("latency_min_ns=%f", latency_min))
      latency_min = 5.0 * RX_PERIOD_NS;
    if (!$value$plusargs("latency_max_ns=%f", latency_max))
      latency_max = 9.0 * RX_PERIOD_NS;
    for (int port = 0; port < PORT_COUNT; port++) begin
      model.line[port].latency_min = latency_min;
      model.line[port].latency_max = latency_max;
    end
    line_frame    = '0;
    line_spe      = '0;
    line_v1       = '0;
    cfg_in_data   = '0;
    cfg_in_valid  = 1'b0;
    cfg_out_ready = 1'b1;
    xc_frame      = 1'b0;
    scan_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
    request_gap   = 2;
    frame_interval = 14580;
    rst_n         = 1'b1;

    $display("BENCH test %s seed %0d sys_clk %0.3f ns rx_clk %0.6f %0.6f %0.6f %0.6f ns",
             test_name, seed, sys_period, rx_period[0], rx_period[1], rx_period[2], rx_period[3]);
    reset_flop   = new[FLOPS];
    design_edges = new[FLOPS];
    scan_reference_state::loaded   = new[REFERENCE_FLOPS];
    scan_reference_state::captured = new[REFERENCE_FLOPS];
    scan_reference_state::edges    = new[REFERENCE_FLOPS];
    for (int index = 0; index < UNCHAINED; index++)
      $display("SCAN reference flop %s is on no chain", unchained_name[index]);
    test_go = 1'b1;
  end

  initial begin : watchdog
    wait (cycle > 0);
    #(real'(watchdog_cycles) * sys_period);
    bench_fail($sformatf("watchdog after %0d cycles", cycle));
    finish_run();
  end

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
    int line_errors;
    scan_summary();
    line_errors = 0;
    for (int port = 0; port < PORT_COUNT; port++)
      line_errors += model.line[port].errors;
    if (model.errors + line_errors > bench_errors)
      bench_errors = model.errors + line_errors;
    $display("BENCH summary visits %0d ambiguous %0d posts %0d events %0d responses %0d",
             model.visits, model.ambiguous_visits, model.posts, model.events,
             model.checked_responses);
    $display("BENCH summary v5 %0d %0d %0d %0d bip errors %0d status changes %0d frames %0d",
             model.line[0].v5_count, model.line[1].v5_count, model.line[2].v5_count,
             model.line[3].v5_count,
             model.line[0].bip_error_count + model.line[1].bip_error_count +
             model.line[2].bip_error_count + model.line[3].bip_error_count,
             model.line[0].status_change_count + model.line[1].status_change_count +
             model.line[2].status_change_count + model.line[3].status_change_count,
             frames_sent);
    $display("BENCH summary exact override releases %0d", exact_checks);
    $display("BENCH summary errors on V5s not judged %0d",
             model.line[0].unjudged_errors + model.line[1].unjudged_errors +
             model.line[2].unjudged_errors + model.line[3].unjudged_errors);
    $display("BENCH summary windows with SD %0d SF %0d, rejected visits %0d",
             model.line[0].sd_count + model.line[1].sd_count + model.line[2].sd_count +
             model.line[3].sd_count,
             model.line[0].sf_count + model.line[1].sf_count + model.line[2].sf_count +
             model.line[3].sf_count, model.reject_cycle.size());
    $display("BENCH summary traffic multiframes %0d %0d %0d %0d, multiframe counts %0d %0d %0d %0d",
             traffic_multiframe[0], traffic_multiframe[1], traffic_multiframe[2],
             traffic_multiframe[3], model.line[0].multiframe_count,
             model.line[1].multiframe_count, model.line[2].multiframe_count,
             model.line[3].multiframe_count);
    $display("FIGURE cycles %0d", cycle);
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
