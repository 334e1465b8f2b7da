// ============================================================================
// vtsel_bench_clocks.svh
// sys_clk, frame strobe and top signals of a line bench
// ============================================================================

  // ==========================================================================
  // Clocks and reset
  // ==========================================================================

  // sys_period_ps and sys_high_ps come from the bench
  logic        sys_clk;
  logic        rst_n;
  logic [3:0]  rx_clk;
  int          cycle;
  realtime     edge_time [128];

  initial begin
    sys_clk = 1'b0;
    forever begin
      #(sys_period_ps - sys_high_ps) sys_clk = 1'b1;
      #(sys_high_ps)                 sys_clk = 1'b0;
    end
  end

  initial cycle = 0;

  always @(posedge sys_clk) begin
    cycle = cycle + 1;
    edge_time[cycle % 128] = $realtime;
  end

  // Frame strobe of the cross-connect, 8 kHz
  logic xc_frame;

  initial begin
    xc_frame = 1'b0;
    forever begin
      repeat (14580) @(negedge sys_clk);
      xc_frame = 1'b1;
      @(negedge sys_clk);
      xc_frame = 1'b0;
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge sys_clk);
  endtask

  // sys_clk cycles from a time to the rising edge of a cycle
  function automatic real cycles_since(input realtime start, input int edge_cycle);
    return (edge_time[edge_cycle % 128] - start) / real'(sys_period_ps);
  endfunction

  // ==========================================================================
  // Signals of the top
  // ==========================================================================

  bit          source_run [PORTS];

  logic [15:0] cfg_in_data;
  logic        cfg_in_valid;
  logic        cfg_in_ready;
  logic [15:0] cfg_out_data;
  logic        cfg_out_valid;
  logic        cfg_out_ready;
  logic [9:0]  xc_pair;
  logic        xc_select;
  logic        xc_valid;
