// ============================================================================
// vtsel_sweep.sv
// Initialization sweep, pair counter and visit tags
// ============================================================================

module vtsel_sweep (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       scan_en,
  input  logic       tick_pulse,

  output logic       init_active,
  output logic       init_state_write,
  output logic [8:0] init_address,
  output logic       running,

  output logic [8:0] status_address_ring0,
  output logic [8:0] status_address_ring1,
  output logic       status_read,

  output logic       stage1_valid,
  output logic [9:0] stage1_pair,
  output logic       stage2_valid,
  output logic [9:0] stage2_pair,
  output logic       stage3_valid,
  output logic [9:0] stage3_pair,
  output logic       stage3_tick,
  output logic       stage3_post_all
);

  localparam logic [9:0] LAST_PAIR        = 10'd671;
  localparam logic [8:0] LAST_INIT        = 9'd335;
  localparam logic [8:0] STATE_INIT_WORDS = 9'd168;

  // ----------------------------------------------------------------------------
  // Initialization sweep
  // ----------------------------------------------------------------------------

  logic init_done;
  logic init_last;
  logic init_clk;

  assign init_active      = !init_done;
  assign init_last        = init_active && (init_address == LAST_INIT);
  assign init_state_write = init_active && (init_address < STATE_INIT_WORDS);

  vtsel_clock_gate u_init_clock_gate (
    .clk         (clk),
    .enable      (init_active),
    .test_enable (scan_en),
    .gated_clk   (init_clk)
  );

  always_ff @(posedge init_clk or negedge reset_n) begin
    if (!reset_n) begin
      init_done    <= 1'b0;
      init_address <= 9'd0;
    end else begin
      init_done    <= init_last;
      init_address <= init_address + 9'd1;
    end
  end

  // ----------------------------------------------------------------------------
  // Pair counter (R-2)
  // ----------------------------------------------------------------------------

  logic       issue_valid;
  logic [9:0] issue_pair;
  logic       issue_tick;
  logic       issue_post_all;
  logic       issue_enable;
  logic [9:0] next_pair;
  logic       sweep_start;
  logic       tick_waiting;

  assign issue_enable = issue_valid || init_last;
  assign sweep_start  = issue_enable && (next_pair == 10'd0);

  always_comb begin
    if (!issue_valid || (issue_pair == LAST_PAIR)) begin
      next_pair = 10'd0;
    end else begin
      next_pair = issue_pair + 10'd1;
    end
  end

  // Once running, every cycle issues a pair and every status port reads
  assign running     = issue_valid;
  assign status_read = issue_valid;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      issue_valid          <= 1'b0;
      issue_pair           <= 10'd0;
      issue_post_all       <= 1'b0;
      status_address_ring0 <= 9'd0;
      status_address_ring1 <= 9'd0;
    end else if (issue_enable) begin
      issue_valid <= 1'b1;
      issue_pair  <= next_pair;
      if (sweep_start) begin
        issue_post_all <= init_last;
      end
      if (next_pair[0]) begin
        status_address_ring1 <= next_pair[9:1];
      end else begin
        status_address_ring0 <= next_pair[9:1];
      end
    end
  end

  // Timer tick, held for one whole sweep from pair 0
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      tick_waiting <= 1'b0;
      issue_tick   <= 1'b0;
    end else if (sweep_start) begin
      tick_waiting <= 1'b0;
      issue_tick   <= tick_waiting || tick_pulse;
    end else if (tick_pulse) begin
      tick_waiting <= 1'b1;
    end
  end

  // ----------------------------------------------------------------------------
  // Visit tags (R-1 to R+3)
  // ----------------------------------------------------------------------------

  logic       address_valid;
  logic [9:0] address_pair;
  logic       address_tick;
  logic       address_post_all;
  logic       read_valid;
  logic [9:0] read_pair;
  logic       read_tick;
  logic       read_post_all;
  logic       stage1_tick;
  logic       stage1_post_all;
  logic       stage2_tick;
  logic       stage2_post_all;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      address_valid    <= 1'b0;
      address_pair     <= 10'd0;
      address_tick     <= 1'b0;
      address_post_all <= 1'b0;
      read_valid       <= 1'b0;
      read_pair        <= 10'd0;
      read_tick        <= 1'b0;
      read_post_all    <= 1'b0;
      stage1_valid     <= 1'b0;
      stage1_pair      <= 10'd0;
      stage1_tick      <= 1'b0;
      stage1_post_all  <= 1'b0;
      stage2_valid     <= 1'b0;
      stage2_pair      <= 10'd0;
      stage2_tick      <= 1'b0;
      stage2_post_all  <= 1'b0;
      stage3_valid     <= 1'b0;
      stage3_pair      <= 10'd0;
      stage3_tick      <= 1'b0;
      stage3_post_all  <= 1'b0;
    end else begin
      address_valid    <= issue_valid;
      address_pair     <= issue_pair;
      address_tick     <= issue_tick;
      address_post_all <= issue_post_all;
      read_valid       <= address_valid;
      read_pair        <= address_pair;
      read_tick        <= address_tick;
      read_post_all    <= address_post_all;
      stage1_valid     <= read_valid;
      stage1_pair      <= read_pair;
      stage1_tick      <= read_tick;
      stage1_post_all  <= read_post_all;
      stage2_valid     <= stage1_valid;
      stage2_pair      <= stage1_pair;
      stage2_tick      <= stage1_tick;
      stage2_post_all  <= stage1_post_all;
      stage3_valid     <= stage2_valid;
      stage3_pair      <= stage2_pair;
      stage3_tick      <= stage2_tick;
      stage3_post_all  <= stage2_post_all;
    end
  end

endmodule
