// ============================================================================
// capture_test_tb.sv
// Scan capture of a final netlist against its pre-scan netlist
// ============================================================================

`timescale 1ns/1ps

// ============================================================================
// Reference flop state
// ============================================================================

package capture_state;
  logic loaded   [];
  logic captured [];
  int   edges    [];
  bit   in_reset [];
  event load;
  event sample;
  event reset_low;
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
  always @(capture_state::load)
    state = RESET_B === 1'b0 ? 1'b0 : capture_state::loaded[INDEX];

  always @(capture_state::sample)
    capture_state::captured[INDEX] = state;

  always @(capture_state::reset_low)
    capture_state::in_reset[INDEX] = RESET_B === 1'b0;

  always @(posedge CLK)
    capture_state::edges[INDEX]++;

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

module capture_test_tb;

  localparam real PERIOD_NS    = 20.0;
  localparam int  REPORT_LIMIT = 10;

  `include "capture_setup.svh"

  typedef enum int {LOADED, CLOCK, UNKNOWN, REFERENCE_UNKNOWN, MISMATCH, SRAM_HELD, RESET_REACH, KINDS} kind_t;

  string kind_name [KINDS] = '{"load", "clock", "unknown", "reference unknown", "mismatch", "SRAM hold",
                               "reset reach"};

  // rst_n in the capture cycle: held high, low across the capture edge, or
  // pulsed low before or after it
  typedef enum int {NO_RESET, RESET_THROUGH, RESET_BEFORE, RESET_AFTER, STYLES} style_t;

  string style_name [STYLES] = '{"without reset", "with rst_n low through the capture edge",
                                 "with rst_n pulsed low before the capture edge",
                                 "with rst_n pulsed low after the capture edge"};

  localparam int RESET_STYLES = STYLES - 1;

  int   patterns;
  int   reset_patterns;
  int   seed;
  bit   sram_unset;
  logic load_bits [FLOPS];
  logic expected  [FLOPS];
  logic unloaded  [FLOPS];
  int   failures  [KINDS];
  int   runs      [STYLES];
  int   changed   [STYLES];
  int   clocked   [STYLES];
  int   held_least [STYLES];
  int   held_most  [STYLES];

  function automatic void failure(kind_t kind, string message);
    if (failures[kind] < REPORT_LIMIT)
      $display("ERROR %s: %s", kind_name[kind], message);
    failures[kind]++;
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  // The bit driven at cycle t ends LONGEST - 1 - t places from scan_in, and
  // before edge t each scan_out shows the flop t places from its end
  task automatic shift(bit load, bit unload);
    for (int cycle = 0; cycle < LONGEST; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position = LONGEST - 1 - cycle;
        scan_in[chain_port[chain]] = load && position < chain_length[chain] ?
                                     load_bits[chain_first[chain] + position] : 1'($urandom);
      end
      #(PERIOD_NS / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position = chain_length[chain] - 1 - cycle;
        if (unload && position >= 0)
          unloaded[chain_first[chain] + position] = scan_out[chain_port[chain]];
      end
      scan_clk = 1'b1;
      #(PERIOD_NS / 2);
      scan_clk = 1'b0;
    end
  endtask

  // ==========================================================================
  // Capture
  // ==========================================================================

  task automatic capture(int pattern, style_t style);
    int held;

    foreach (load_bits[flop])
      if (design_state[flop] !== load_bits[flop])
        failure(LOADED, $sformatf("pattern %0d, %s holds %b after the load, %b was shifted in",
                                  pattern, flop_name[flop], design_state[flop], load_bits[flop]));

    drive_inputs();
    if (!sram_unset)
      set_sram_outputs();
    foreach (capture_state::loaded[index])
      capture_state::loaded[index] = 1'bx;
    foreach (load_bits[flop])
      capture_state::loaded[flop_reference[flop]] = load_bits[flop];
    -> capture_state::load;
    #1;

    scan_en = 1'b0;
    if (style == RESET_THROUGH || style == RESET_BEFORE)
      reset_n = 1'b0;
    foreach (capture_state::edges[index])
      capture_state::edges[index] = 0;
    foreach (design_edges[flop])
      design_edges[flop] = 0;
    if (style == RESET_BEFORE) begin
      #2;
      -> capture_state::reset_low;
      #2;
      reset_n = 1'b1;
      #(PERIOD_NS / 2 - 5);
    end else
      #(PERIOD_NS / 2 - 1);

    if (style == RESET_THROUGH)
      -> capture_state::reset_low;
    sample_watches();
    scan_clk      = 1'b1;
    reference_clk = 1'b1;
    case (style)
      RESET_THROUGH: begin
        #5;
        reset_n = 1'b1;
        #(PERIOD_NS / 2 - 5);
      end
      RESET_AFTER: begin
        #3;
        reset_n = 1'b0;
        #2;
        -> capture_state::reset_low;
        #2;
        reset_n = 1'b1;
        #(PERIOD_NS / 2 - 7);
      end
      default:
        #(PERIOD_NS / 2);
    endcase
    scan_clk      = 1'b0;
    reference_clk = 1'b0;
    -> capture_state::sample;
    #1;

    held = 0;
    runs[style]++;
    if (style == NO_RESET)
      foreach (capture_state::in_reset[index])
        capture_state::in_reset[index] = 1'b0;
    foreach (expected[flop]) begin
      int reference_edges;
      expected[flop]  = capture_state::captured[flop_reference[flop]];
      reference_edges = capture_state::edges[flop_reference[flop]];
      held           += capture_state::in_reset[flop_reference[flop]];
      changed[style] += expected[flop] !== load_bits[flop];
      clocked[style] += reference_edges > 0;
      if (design_edges[flop] != reference_edges)
        failure(CLOCK, $sformatf("pattern %0d, %s saw %0d clock edges, the reference %0d",
                                 pattern, flop_name[flop], design_edges[flop], reference_edges));
      if ($isunknown(expected[flop]))
        failure(REFERENCE_UNKNOWN, $sformatf("pattern %0d, %s captures %b in the reference",
                                             pattern, flop_name[flop], expected[flop]));
    end
    held_least[style] = held < held_least[style] ? held : held_least[style];
    held_most[style]  = held > held_most[style]  ? held : held_most[style];
    if ((style != NO_RESET) != (held > 0))
      failure(RESET_REACH, $sformatf("pattern %0d, %s, %0d chained flops of the reference in reset while rst_n is low",
                                     pattern, style_name[style], held));
    if (sram_outputs_changed() != 0)
      failure(SRAM_HELD, $sformatf("pattern %0d, %0d SRAM read registers changed in the capture",
                                   pattern, sram_outputs_changed()));

    #(PERIOD_NS / 2 - 1);
    scan_en = 1'b1;
  endtask

  // ==========================================================================
  // Unload
  // ==========================================================================

  task automatic compare(int pattern);
    foreach (unloaded[flop])
      if ($isunknown(unloaded[flop]))
        failure(UNKNOWN, $sformatf("pattern %0d, %s unloads %b", pattern, flop_name[flop], unloaded[flop]));
      else if (unloaded[flop] !== expected[flop])
        failure(MISMATCH, $sformatf("pattern %0d, %s unloads %b, the reference captured %b",
                                    pattern, flop_name[flop], unloaded[flop], expected[flop]));
  endtask

  // ==========================================================================
  // Patterns
  // ==========================================================================

  initial begin
    int total;

    if (!$value$plusargs("patterns=%d", patterns))
      patterns = 16;
    if (!$value$plusargs("reset_patterns=%d", reset_patterns))
      reset_patterns = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    sram_unset = $test$plusargs("sram_unset");
    foreach (failures[kind])
      failures[kind] = 0;
    foreach (runs[style]) begin
      runs[style]    = 0;
      changed[style] = 0;
      clocked[style] = 0;
    end
    foreach (held_least[style]) begin
      held_least[style] = FLOPS;
      held_most[style]  = 0;
    end
    capture_state::loaded   = new[REFERENCE_FLOPS];
    capture_state::captured = new[REFERENCE_FLOPS];
    capture_state::edges    = new[REFERENCE_FLOPS];
    capture_state::in_reset = new[REFERENCE_FLOPS];

    scan_clk      = 1'b0;
    reference_clk = 1'b0;
    scan_en       = 1'b1;
    scan_in       = '0;
    reset_n       = 1'b1;
    drive_inputs();

    $display("capture test: %s, %0d chains, %0d chained flops, %0d reference flops, %0d patterns, seed %0d",
             LEVEL, CHAINS, FLOPS, REFERENCE_FLOPS, patterns + RESET_STYLES * reset_patterns, seed);
    $display("capture styles: %0d patterns %s, and %0d each %s, %s and %s", patterns, style_name[NO_RESET],
             reset_patterns, style_name[RESET_THROUGH], style_name[RESET_BEFORE], style_name[RESET_AFTER]);
    $display("SRAM read data: %0d SRAMs, whose models hold their read data in registers (dr_r, dr_a_r, dr_b_r)",
             SRAMS);
    $display("  while MEN is low; all %0d are set to the same random words in the netlist and the reference",
             SRAM_OUTPUTS);
    $display("  before each capture, as a functional read before scan entry would leave them, and checked after it");
    if (sram_unset)
      $display("SRAM read data: left unknown in this run (+sram_unset)");

    // Reset patterns come last, so the others draw the same bits as in a run
    // without them
    for (int pattern = 0; pattern <= patterns + RESET_STYLES * reset_patterns; pattern++) begin
      bit last = pattern == patterns + RESET_STYLES * reset_patterns;
      foreach (load_bits[flop])
        load_bits[flop] = 1'($urandom);
      shift(!last, pattern > 0);
      if (pattern > 0)
        compare(pattern - 1);
      if (!last)
        capture(pattern, pattern < patterns ? NO_RESET : style_t'(1 + (pattern - patterns) / reset_patterns));
    end

    foreach (runs[style])
      if (runs[style] > 0)
        $display("captures %s: %0d patterns, %0d of %0d flop clocks pulsed in the reference, %0d captured bits differ from the loaded ones",
                 style_name[style], runs[style], clocked[style], runs[style] * FLOPS, changed[style]);
    foreach (runs[style])
      if (runs[style] > 0 && style != NO_RESET)
        $display("captures %s: %0d to %0d of %0d chained flops in reset in the reference while rst_n is low",
                 style_name[style], held_least[style], held_most[style], FLOPS);
    report_watches(runs.sum());
    total = 0;
    foreach (failures[kind]) begin
      total += failures[kind];
      $display("failures, %s: %0d", kind_name[kind], failures[kind]);
    end
    if (total == 0 && patterns > 0 && FLOPS > 0)
      $display("CAPTURE TEST PASS: %s, %0d patterns, %0d flops compared in each, %0d bits",
               LEVEL, runs.sum(), FLOPS, runs.sum() * FLOPS);
    else begin
      $display("CAPTURE TEST FAIL: %s, %0d patterns, %0d failures", LEVEL, runs.sum(), total);
      $error("capture test failed");
    end
    $finish;
  end

endmodule
