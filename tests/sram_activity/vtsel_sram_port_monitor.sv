// ============================================================================
// vtsel_sram_port_monitor.sv
// Enabled and needed cycles of one SRAM port
// ============================================================================

`timescale 1ns/1ps

module vtsel_sram_port_monitor #(
  parameter int WIDTH = 32
) (
  input logic             clk,
  input logic             enable,
  input logic             write,
  input logic [WIDTH-1:0] write_data,
  input logic [WIDTH-1:0] stored_data,
  input logic             fill,
  input logic             change_unused,
  input logic             read_used
);

  longint cycles  = 0;
  longint enabled = 0;
  longint written = 0;
  longint needed  = 0;
  longint missed  = 0;

  // ==========================================================================
  // Sample before the edge
  // ==========================================================================

  // The port's inputs and the addressed word are taken at the falling edge,
  // when they hold the values that the next rising edge acts on. A rising
  // edge without a falling edge before it is not counted.
  bit sampled         = 1'b0;
  bit sampled_enable  = 1'b0;
  bit sampled_write   = 1'b0;
  bit sampled_needed  = 1'b0;

  always @(negedge clk) begin
    sampled        = 1'b1;
    sampled_enable = enable === 1'b1;
    sampled_write  = sampled_enable && write === 1'b1;
    if (write === 1'b1)
      sampled_needed = sampled_enable && (fill === 1'b1 || (stored_data !== write_data && change_unused !== 1'b1));
    else
      sampled_needed = read_used === 1'b1;
  end

  // ==========================================================================
  // Count at the edge
  // ==========================================================================

  always @(posedge clk) begin
    if (sampled) begin
      cycles++;
      if (sampled_enable)
        enabled++;
      if (sampled_write)
        written++;
      if (sampled_needed)
        needed++;
      if (sampled_needed && !sampled_enable)
        missed++;
    end
    sampled = 1'b0;
  end

endmodule
