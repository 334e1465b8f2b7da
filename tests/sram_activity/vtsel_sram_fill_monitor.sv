// ============================================================================
// vtsel_sram_fill_monitor.sv
// Fill writes of one partition SRAM after each rx reset
// ============================================================================

`timescale 1ns/1ps

// No write while the rx domain is in reset, and from each release to init
// done exactly one write to every entry
module vtsel_sram_fill_monitor #(
  parameter int ENTRIES = 512
) (
  input logic       clk,
  input logic       enable,
  input logic [8:0] addr,
  input logic       reset_n,
  input logic       init_done
);

  int fills   = 0;
  int aborted = 0;
  int errors  = 0;
  int writes  = 0;
  bit filling = 1'b0;
  bit written [ENTRIES];

  string name;

  initial name = $sformatf("%m");

  // ==========================================================================
  // Sample before the edge
  // ==========================================================================

  bit         sampled       = 1'b0;
  bit         sampled_write = 1'b0;
  bit         sampled_reset = 1'b0;
  bit         sampled_done  = 1'b0;
  logic [8:0] sampled_addr  = '0;

  always @(negedge clk) begin
    sampled       = 1'b1;
    sampled_write = enable === 1'b1;
    sampled_reset = reset_n !== 1'b1;
    sampled_done  = init_done === 1'b1;
    sampled_addr  = addr;
  end

  // ==========================================================================
  // Check at the edge
  // ==========================================================================

  function automatic void report(input string message);
    errors++;
    if (errors <= 5)
      $display("sram-activity: %s: %s", name, message);
  endfunction

  function automatic void start_fill();
    filling = 1'b1;
    writes  = 0;
    foreach (written[entry])
      written[entry] = 1'b0;
  endfunction

  always @(posedge clk) begin
    if (sampled) begin
      if (sampled_reset) begin
        if (filling)
          aborted++;
        filling = 1'b0;
        if (sampled_write)
          report($sformatf("write to entry %0d while the rx domain is in reset", sampled_addr));
      end else begin
        if (!filling && !sampled_done)
          start_fill();
        if (filling && sampled_write) begin
          if ($isunknown(sampled_addr))
            report("fill write to an unknown entry");
          else if (written[sampled_addr])
            report($sformatf("entry %0d written twice in one fill", sampled_addr));
          else
            written[sampled_addr] = 1'b1;
          writes++;
        end
        if (filling && sampled_done) begin
          filling = 1'b0;
          fills++;
          if (writes != ENTRIES)
            report($sformatf("fill wrote %0d times, expected once to each of %0d entries", writes, ENTRIES));
        end
      end
    end
    sampled = 1'b0;
  end

endmodule
