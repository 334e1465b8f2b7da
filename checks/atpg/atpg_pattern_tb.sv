// ============================================================================
// atpg_pattern_tb.sv
// Applies stored scan patterns to a final netlist
// ============================================================================

`timescale 1ns/1ps

module atpg_pattern_tb;

  localparam real PERIOD_NS = 20.0;

  `include "atpg_setup.svh"

  logic [WIDTH - 1:0] stored [PATTERNS];
  logic load_bits [FLOPS];
  logic unloaded  [FLOPS];
  logic sampled   [OUTPUTS > 0 ? OUTPUTS : 1];
  int   result_file;

  // The bit driven at cycle t ends LONGEST - 1 - t places from scan_in, and
  // before edge t each scan_out shows the flop t places from its end
  task automatic shift(bit load, bit unload);
    for (int cycle = 0; cycle < LONGEST; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position = LONGEST - 1 - cycle;
        scan_in[chain_port[chain]] = load && position < chain_length[chain] ?
                                     load_bits[chain_first[chain] + position] : 1'b0;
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

  // Inputs change after the last load edge; a reset pattern holds rst_n low
  // for the capture cycle and pulses no clock
  task automatic capture(int pattern);
    logic [WIDTH - 1:0] bits = stored[pattern];
    #(PERIOD_NS / 4);
    apply_inputs(bits);
    scan_en = 1'b0;
    if (bits[WIDTH - 1])
      rst_n = 1'b0;
    #(PERIOD_NS / 4);
    sample_outputs();
    if (!bits[WIDTH - 1]) begin
      scan_clk = 1'b1;
      #(PERIOD_NS / 2);
      scan_clk = 1'b0;
    end else begin
      #(PERIOD_NS / 2);
      rst_n = 1'b1;
    end
    #(PERIOD_NS / 4);
    scan_en = 1'b1;
    #(PERIOD_NS / 4);
  endtask

  task automatic record(int pattern);
    string line = "";
    foreach (unloaded[flop])
      line = {line, unloaded[flop] === 1'b1 ? "1" : unloaded[flop] === 1'b0 ? "0" : "x"};
    line = {line, " "};
    for (int output_bit = 0; output_bit < OUTPUTS; output_bit++)
      line = {line, sampled[output_bit] === 1'b1 ? "1" : sampled[output_bit] === 1'b0 ? "0" : "x"};
    $fdisplay(result_file, "%0d %s", pattern, line);
  endtask

  initial begin
    string patterns_path, results_path;
    if (!$value$plusargs("patterns=%s", patterns_path) || !$value$plusargs("results=%s", results_path))
      $fatal(1, "+patterns= and +results= are needed");
    $readmemb(patterns_path, stored);
    result_file = $fopen(results_path, "w");
    if (result_file == 0)
      $fatal(1, "cannot write %s", results_path);

    scan_clk = 1'b0;
    scan_en  = 1'b1;
    rst_n    = 1'b1;
    scan_in  = '0;
    apply_inputs('0);

    for (int pattern = 0; pattern <= PATTERNS; pattern++) begin
      if (pattern < PATTERNS)
        foreach (load_bits[flop])
          load_bits[flop] = stored[pattern][FLOPS - 1 - flop];
      shift(pattern < PATTERNS, pattern > 0);
      if (pattern > 0)
        record(pattern - 1);
      if (pattern < PATTERNS)
        capture(pattern);
    end
    $fclose(result_file);
    $display("ATPG PATTERNS DONE: %s, %0d patterns", LEVEL, PATTERNS);
    $finish;
  end

endmodule
