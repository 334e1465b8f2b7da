// ============================================================================
// vtsel_bench_outputs.svh
// Unknown control outputs of the top
// ============================================================================

  // Set by the bench once rst_n has reached the design
  bit x_check;

  initial x_check = 1'b0;

  always @(negedge sys_clk) begin
    if (x_check) begin
      if ($isunknown(cfg_in_ready) || $isunknown(cfg_out_valid) || $isunknown(xc_valid))
        fail($sformatf("cycle %0d: unknown control output: cfg_in_ready %b cfg_out_valid %b xc_valid %b",
                       cycle, cfg_in_ready, cfg_out_valid, xc_valid));
      if (xc_valid === 1'b1 && ($isunknown(xc_select) || $isunknown(xc_pair)))
        fail($sformatf("cycle %0d: post with unknown xc_pair %b or xc_select %b", cycle, xc_pair, xc_select));
      if (cfg_out_valid === 1'b1 && $isunknown(cfg_out_data))
        fail($sformatf("cycle %0d: response word unknown %b", cycle, cfg_out_data));
    end
  end
