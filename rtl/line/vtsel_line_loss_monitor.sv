// ============================================================================
// vtsel_line_loss_monitor.sv
// Line clock loss detector on sys_clk
// ============================================================================

module vtsel_line_loss_monitor (
  input  logic clk,
  input  logic reset_n,
  input  logic rise_sample,
  input  logic fall_sample,
  output logic lost
);

  localparam logic [2:0] RUN_LIMIT    = 3'd5;
  localparam logic [1:0] LAST_RESTART = 2'd3;

  logic       fall_seen;
  logic       early_change;
  logic       late_change;
  logic       change;
  logic [2:0] run;
  logic [2:0] run_middle;
  logic [2:0] run_next;
  logic       stop;
  logic [1:0] restart_count;

  // The falling-edge sample reaches this edge half a cycle after it was
  // taken, and the rising-edge sample a whole cycle, so each edge brings two
  // samples in time order: the rising-edge one, then the falling-edge one
  assign early_change = rise_sample ^ fall_seen;
  assign late_change  = fall_sample ^ rise_sample;
  assign change       = early_change || late_change;

  // Samples since the last change, held at the limit, after the early and
  // after the late sample
  always_comb begin
    if (early_change) begin
      run_middle = 3'd1;
    end else if (run == RUN_LIMIT) begin
      run_middle = RUN_LIMIT;
    end else begin
      run_middle = run + 3'd1;
    end

    if (late_change) begin
      run_next = 3'd1;
    end else if (run_middle == RUN_LIMIT) begin
      run_next = RUN_LIMIT;
    end else begin
      run_next = run_middle + 3'd1;
    end
  end

  assign stop = (run_middle == RUN_LIMIT) || (run_next == RUN_LIMIT);

  // Reset counts as a loss, so the override holds until the first init done
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fall_seen     <= 1'b0;
      run           <= 3'd0;
      restart_count <= 2'd0;
      lost          <= 1'b1;
    end else begin
      fall_seen <= fall_sample;
      run       <= run_next;

      if (!lost) begin
        restart_count <= 2'd0;
        if (stop) begin
          lost <= 1'b1;
        end
      end else if (stop) begin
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
