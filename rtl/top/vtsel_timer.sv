// ============================================================================
// vtsel_timer.sv
// Frame prescaler, timer tick and frame count
// ============================================================================

module vtsel_timer (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        frame_pulse,
  input  logic [15:0] tick_frames,
  output logic        tick_pulse,
  output logic [15:0] frame_count
);

  logic [15:0] prescale_count;
  logic [16:0] prescale_next;
  logic [16:0] tick_limit;
  logic        prescale_wrap;
  logic        frame_clk;

  // TICK_FRAMES of 0 counts as 1
  assign tick_limit    = (tick_frames == 16'd0) ? 17'd1 : {1'b0, tick_frames};
  assign prescale_next = {1'b0, prescale_count} + 17'd1;
  assign prescale_wrap = (prescale_next >= tick_limit);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      tick_pulse <= 1'b0;
    end else begin
      tick_pulse <= frame_pulse && prescale_wrap;
    end
  end

  // Counts on frames only
  vtsel_clock_gate u_frame_clock_gate (
    .clk         (clk),
    .enable      (frame_pulse),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge reset_n) begin
    if (!reset_n) begin
      frame_count    <= 16'd0;
      prescale_count <= 16'd0;
    end else begin
      frame_count <= frame_count + 16'd1;
      if (prescale_wrap) begin
        prescale_count <= 16'd0;
      end else begin
        prescale_count <= prescale_next[15:0];
      end
    end
  end

endmodule
