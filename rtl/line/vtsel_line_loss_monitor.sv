// ============================================================================
// vtsel_line_loss_monitor.sv
// Line clock loss detector on sys_clk
// ============================================================================

module vtsel_line_loss_monitor (
  input  logic clk,
  input  logic reset_n,
  input  logic toggle_synced,
  output logic lost
);

  localparam logic [2:0] LAST_QUIET_CYCLE = 3'd7;
  localparam logic [1:0] LAST_RESTART     = 2'd3;

  logic       toggle_seen;
  logic       change;
  logic [2:0] quiet_count;
  logic       timeout;
  logic [1:0] restart_count;

  assign change = toggle_synced ^ toggle_seen;

  // Eighth cycle in a row without a change
  assign timeout = !change && (quiet_count == LAST_QUIET_CYCLE);

  // Reset counts as a loss, so the override holds until the first init done
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      toggle_seen   <= 1'b0;
      quiet_count   <= 3'd0;
      restart_count <= 2'd0;
      lost          <= 1'b1;
    end else begin
      toggle_seen <= toggle_synced;

      if (change) begin
        quiet_count <= 3'd0;
      end else if (!timeout) begin
        quiet_count <= quiet_count + 3'd1;
      end

      if (!lost) begin
        restart_count <= 2'd0;
        if (timeout) begin
          lost <= 1'b1;
        end
      end else if (timeout) begin
        restart_count <= 2'd0;
      end else if (change) begin
        restart_count <= restart_count + 2'd1;
        if (restart_count == LAST_RESTART) begin
          lost <= 1'b0;
        end
      end
    end
  end

endmodule
