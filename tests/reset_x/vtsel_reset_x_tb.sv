// ============================================================================
// vtsel_reset_x_tb.sv
// Four-state control outputs after a minimum chip reset
// ============================================================================

`timescale 1ps/1ps

module vtsel_reset_x_tb;

  import vtsel_line_clock_pkg::*;

  localparam int RESET_CYCLES  = 8;
  localparam int STOPPED_RUN   = 2500;
  localparam int TOTAL_RUN     = 5000;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  int unsigned seed;
  int unsigned random_state;
  string       line_clocks;
  string       fault;
  bit          clocks_stopped;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("line_clocks=%s", line_clocks))
      line_clocks = "stopped";
    if (!$value$plusargs("fault=%s", fault))
      fault = "";
    random_state   = seed * 32'h2545F491 + 32'h6A09E667;
    clocks_stopped = line_clocks == "stopped";
    error_count    = 0;
    for (int k = 0; k < PORTS; k++)
      for (int v = 0; v < VTS; v++) begin
        vt_pointer[k][v] = 10'(next_random(random_state) % 104);
        vt_label[k][v]   = 3'(1 + next_random(random_state) % 7);
      end
    $display("reset-x test: line clocks %s, seed %0d fault '%s'", line_clocks, seed, fault);
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic       sys_clk;
  logic       rst_n;
  logic [3:0] rx_clk;
  bit         rx_enable;
  int         cycle;

  initial begin
    sys_clk = 1'b0;
    forever begin
      #(SYS_PERIOD_PS / 2 + 1) sys_clk = 1'b1;
      #(SYS_PERIOD_PS / 2)     sys_clk = 1'b0;
    end
  end

  initial cycle = 0;

  always @(posedge sys_clk)
    cycle = cycle + 1;

  for (genvar k = 0; k < PORTS; k++) begin : g_clock
    initial begin
      rx_clk[k] = 1'b0;
      #1;
      #(next_random(random_state) % RX_PERIOD_PS);
      forever begin
        wait (rx_enable);
        rx_clk[k] = ~rx_clk[k];
        #(RX_PERIOD_PS / 2 + (rx_clk[k] ? 0 : 1));
      end
    end
  end

  // ==========================================================================
  // Design and line sources
  // ==========================================================================

  bit          source_run [PORTS] = '{default: 1'b1};

  logic [15:0] cfg_in_data;
  logic        cfg_in_valid;
  logic        cfg_in_ready;
  logic [15:0] cfg_out_data;
  logic        cfg_out_valid;
  logic        cfg_out_ready;
  logic [9:0]  xc_pair;
  logic        xc_select;
  logic        xc_valid;
  logic        xc_frame;

  vtsel_top_harness u_harness (.*);

  // ==========================================================================
  // Checks on every cycle
  // ==========================================================================

  int unknown_cycles;
  int masked_words;
  int posts;
  bit in_reset_window;

  initial begin
    unknown_cycles  = 0;
    masked_words    = 0;
    posts           = 0;
    in_reset_window = 1'b1;
  end

  // From the first falling edge after time 0, with reset already asserted
  always @(negedge sys_clk) begin
    if ($realtime > 0 &&
        ($isunknown(cfg_in_ready) || $isunknown(cfg_out_valid) || $isunknown(xc_valid) ||
         (xc_valid === 1'b1 && ($isunknown(xc_pair) || $isunknown(xc_select))) ||
         (cfg_out_valid === 1'b1 && $isunknown(cfg_out_data)))) begin
      unknown_cycles++;
      fail($sformatf("cycle %0d: unknown control output: cfg_in_ready %b cfg_out_valid %b xc_valid %b xc_pair %b xc_select %b",
                     cycle, cfg_in_ready, cfg_out_valid, xc_valid, xc_pair, xc_select));
    end
    if ($realtime > 0 && (in_reset_window || (fault == "reset_window" && cycle < 1000)) && (cfg_in_ready !== 1'b0 || xc_valid !== 1'b0))
      fail($sformatf("cycle %0d: cfg_in_ready %b xc_valid %b before the initialization sweep ends",
                     cycle, cfg_in_ready, xc_valid));
    // Unknown status words that the override hides from the selector
    if (u_harness.dut.u_line0.port_override === 1'b1 && $isunknown(u_harness.dut.u_line0.status_data))
      masked_words++;
    if (xc_valid === 1'b1) begin
      if (posts < PAIRS && xc_pair !== 10'(fault == "post_all" ? posts + 1 : posts))
        fail($sformatf("post-all sweep: post %0d was pair %0d", posts, xc_pair));
      posts++;
    end
  end

  // ==========================================================================
  // Configuration requests
  // ==========================================================================

  logic [15:0] response_words [$];

  always @(negedge sys_clk)
    if (cfg_out_valid === 1'b1 && cfg_out_ready)
      response_words.push_back(cfg_out_data);

  task automatic request(input logic [3:0] opcode, input logic [15:0] argument, input logic [15:0] expected);
    logic [15:0] header;
    int          waited;

    @(negedge sys_clk);
    response_words.delete();
    header = {opcode, 4'd1, 8'h5A};
    for (int index = 0; index < 2; index++) begin
      cfg_in_data  = index == 0 ? header : argument;
      cfg_in_valid = 1'b1;
      waited       = 0;
      while (cfg_in_ready !== 1'b1 && waited < 2000) begin
        @(negedge sys_clk);
        waited++;
      end
      @(negedge sys_clk);
    end
    cfg_in_valid = 1'b0;
    waited = 0;
    while (response_words.size() < 2 && waited < 2000) begin
      @(negedge sys_clk);
      waited++;
    end
    if (response_words.size() < 2)
      fail($sformatf("no response to opcode %0d", opcode));
    else if (response_words[0] !== header || response_words[1] !== expected)
      fail($sformatf("opcode %0d argument %h: response %h %h, expected %h %h", opcode, argument,
                     response_words[0], response_words[1], header, expected));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    rx_enable     = !clocks_stopped;
    rst_n         = fault == "skip_reset" ? 1'b1 : 1'b0;
    cfg_in_data   = 16'd0;
    cfg_in_valid  = 1'b0;
    cfg_out_ready = 1'b1;
    xc_frame      = 1'b0;

    // Minimum reset length
    repeat (RESET_CYCLES) @(negedge sys_clk);
    rst_n = 1'b1;
    repeat (INIT_SWEEP) @(negedge sys_clk);
    in_reset_window = 1'b0;

    if (clocks_stopped) begin
      repeat (STOPPED_RUN - INIT_SWEEP - RESET_CYCLES) @(negedge sys_clk);
      request(OPCODE_READ_REG, 16'd4, 16'h00ff);
      request(OPCODE_READ_STATUS, {5'd0, 2'd1, 9'd17}, FAILED_WORD);
      rx_enable = 1'b1;
    end
    while (cycle < TOTAL_RUN)
      @(negedge sys_clk);
    request(OPCODE_READ_REG, 16'd4, fault == "response" ? 16'h0001 : 16'h0000);
    request(OPCODE_READ_STATUS, {5'd0, 2'd2, 9'd200}, fill_word(200));

    if (posts < PAIRS)
      fail($sformatf("post-all sweep posted %0d pairs", posts));
    $display("unknown status words of port 0 under the override: %0d", masked_words);
    $display("reset-x test: %0d cycles, %0d posts, %0d cycles with an unknown control output, %0d errors",
             cycle, posts, unknown_cycles, error_count);
    if (error_count != 0)
      $fatal(1, "reset-x test failed");
    $finish;
  end

endmodule
