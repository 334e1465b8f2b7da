// ============================================================================
// vtsel_line_sram_probes.sv
// Port monitors of one partition's three SRAMs
// ============================================================================

`timescale 1ns/1ps

module vtsel_line_sram_probes (
  input logic        pointer_write_clk,
  input logic        pointer_write_men,
  input logic [8:0]  pointer_write_addr,
  input logic [31:0] pointer_write_data,
  input logic [31:0] pointer_stored,
  input logic [31:0] pointer_context_read,
  input logic [1:0]  pointer_state_written,
  input logic        pointer_read_clk,
  input logic        pointer_read_men,
  input logic        overhead_write_clk,
  input logic        overhead_write_men,
  input logic [8:0]  overhead_write_addr,
  input logic [31:0] overhead_write_data,
  input logic [31:0] overhead_stored,
  input logic        overhead_read_clk,
  input logic        overhead_read_men,
  input logic        status_write_clk,
  input logic        status_write_men,
  input logic [8:0]  status_write_addr,
  input logic [15:0] status_write_data,
  input logic [15:0] status_stored,
  input logic        status_read_clk,
  input logic        status_read_men,
  input logic        rx_reset_n,
  input logic        init_done,
  input logic        next_read_valid,
  input logic        next_v_byte,
  input logic [1:0]  next_phase,
  input logic        read_valid,
  input logic        v_byte,
  input logic [1:0]  phase,
  input logic        status_read_enable,
  input logic        lost,
  input logic        init_done_synced
);

  // ==========================================================================
  // Needed reads
  // ==========================================================================

  // Every write of the fill is needed, whatever the array held before
  logic fill;
  logic pointer_read_used;
  logic overhead_read_used;
  logic overhead_change_unused;
  logic status_read_used;

  assign fill = init_done !== 1'b1;

  // Pointer context: V1, V2, V3 and payload bytes, read a cycle ahead of the
  // byte; status: reads whose word the override does not replace
  assign pointer_read_used = next_read_valid && !(next_v_byte && next_phase == 2'd3);
  assign status_read_used  = status_read_enable && !lost && init_done_synced;

  // Overhead context: V2 bytes, payload bytes of a VT whose stored pointer
  // state is NORM, and V3 bytes of such a VT whose pointer context records a
  // decrement (pointer_context_read, the entry the overhead port reads). Bits
  // 24:23 hold the record only while bit 31, the saved V1, is 0.
  logic pointer_norm_read;
  logic pointer_decrement_read;

  assign pointer_norm_read      = pointer_context_read[1:0] == 2'b01;
  assign pointer_decrement_read = pointer_norm_read && !pointer_context_read[31] && pointer_context_read[24];
  assign overhead_read_used     = read_valid && (v_byte ? (phase == 2'd1 || (phase == 2'd2 && pointer_decrement_read))
                                                        : pointer_norm_read);

  // A change of the BIP-2 sum alone, in a VT outside NORM, is never judged
  assign overhead_change_unused = ((overhead_stored ^ overhead_write_data) & ~32'h3) == 32'd0 &&
                                  pointer_state_written != 2'b01;

  // ==========================================================================
  // Monitors
  // ==========================================================================

  vtsel_sram_port_monitor #(.WIDTH(32)) u_pointer_write (
    .clk           (pointer_write_clk),
    .enable        (pointer_write_men),
    .write         (1'b1),
    .write_data    (pointer_write_data),
    .stored_data   (pointer_stored),
    .fill          (fill),
    .change_unused (1'b0),
    .read_used     (1'b0)
  );

  vtsel_sram_port_monitor #(.WIDTH(32)) u_pointer_read (
    .clk           (pointer_read_clk),
    .enable        (pointer_read_men),
    .write         (1'b0),
    .write_data    ('0),
    .stored_data   ('0),
    .fill          (1'b0),
    .change_unused (1'b0),
    .read_used     (pointer_read_used)
  );

  vtsel_sram_port_monitor #(.WIDTH(32)) u_overhead_write (
    .clk           (overhead_write_clk),
    .enable        (overhead_write_men),
    .write         (1'b1),
    .write_data    (overhead_write_data),
    .stored_data   (overhead_stored),
    .fill          (fill),
    .change_unused (overhead_change_unused),
    .read_used     (1'b0)
  );

  vtsel_sram_port_monitor #(.WIDTH(32)) u_overhead_read (
    .clk           (overhead_read_clk),
    .enable        (overhead_read_men),
    .write         (1'b0),
    .write_data    ('0),
    .stored_data   ('0),
    .fill          (1'b0),
    .change_unused (1'b0),
    .read_used     (overhead_read_used)
  );

  vtsel_sram_port_monitor #(.WIDTH(16)) u_status_write (
    .clk           (status_write_clk),
    .enable        (status_write_men),
    .write         (1'b1),
    .write_data    (status_write_data),
    .stored_data   (status_stored),
    .fill          (fill),
    .change_unused (1'b0),
    .read_used     (1'b0)
  );

  vtsel_sram_port_monitor #(.WIDTH(16)) u_status_read (
    .clk           (status_read_clk),
    .enable        (status_read_men),
    .write         (1'b0),
    .write_data    ('0),
    .stored_data   ('0),
    .fill          (1'b0),
    .change_unused (1'b0),
    .read_used     (status_read_used)
  );

  // ==========================================================================
  // Fill writes
  // ==========================================================================

  vtsel_sram_fill_monitor u_pointer_fill (
    .clk       (pointer_write_clk),
    .enable    (pointer_write_men),
    .addr      (pointer_write_addr),
    .reset_n   (rx_reset_n),
    .init_done (init_done)
  );

  vtsel_sram_fill_monitor u_overhead_fill (
    .clk       (overhead_write_clk),
    .enable    (overhead_write_men),
    .addr      (overhead_write_addr),
    .reset_n   (rx_reset_n),
    .init_done (init_done)
  );

  vtsel_sram_fill_monitor u_status_fill (
    .clk       (status_write_clk),
    .enable    (status_write_men),
    .addr      (status_write_addr),
    .reset_n   (rx_reset_n),
    .init_done (init_done)
  );

endmodule
