// ============================================================================
// vtsel_bench_sources.svh
// Staggered line sources and the top under test
// ============================================================================

  // Each source starts source_delay cycles after sources_start
  for (genvar k = 0; k < PORTS; k++) begin : g_source
    initial begin
      source_run[k] = 1'b0;
      wait (sources_start);
      repeat (source_delay[k]) @(negedge sys_clk);
      source_run[k] = 1'b1;
    end
  end

  vtsel_top_harness u_harness (.*);
