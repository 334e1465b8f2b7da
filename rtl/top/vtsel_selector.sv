// ============================================================================
// vtsel_selector.sv
// SNCP evaluation, write-back word and post
// ============================================================================

module vtsel_selector (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        stage2_valid,
  input  logic [9:0]  stage2_pair,
  input  logic        stage3_valid,
  input  logic [9:0]  stage3_pair,
  input  logic        stage3_tick,
  input  logic        stage3_post_all,

  input  logic        taken_even,
  input  logic        taken_odd,
  input  logic        equal_even,
  input  logic        equal_odd,
  input  logic [15:0] word_even,
  input  logic [15:0] word_odd,
  input  logic [31:0] state_word,
  input  logic [15:0] provision_word,
  input  logic [13:0] wtr_ticks,

  input  logic        pending_valid,
  input  logic        pending_is_command,
  input  logic        pending_is_status,
  input  logic [9:0]  pending_pair,
  input  logic [2:0]  pending_command,
  input  logic        pending_member,

  output logic        eval_valid,
  output logic [9:0]  eval_pair,
  output logic [31:0] eval_state,
  output logic        eval_event,
  output logic        eval_served,
  output logic        eval_result,
  output logic [15:0] eval_status,
  output logic        eval_reject,

  output logic        post_valid,
  output logic [9:0]  post_pair,
  output logic        post_select
);

  localparam logic [2:0] REQUEST_NR    = 3'd0;
  localparam logic [2:0] REQUEST_WTR   = 3'd1;
  localparam logic [2:0] REQUEST_MS    = 3'd2;
  localparam logic [2:0] REQUEST_SD    = 3'd3;
  localparam logic [2:0] REQUEST_SF    = 3'd4;
  localparam logic [2:0] REQUEST_FS    = 3'd5;
  localparam logic [2:0] REQUEST_LO    = 3'd6;

  localparam logic [2:0] COMMAND_NONE  = 3'd0;
  localparam logic [2:0] COMMAND_LO    = 3'd1;
  localparam logic [2:0] COMMAND_FS_P  = 3'd2;
  localparam logic [2:0] COMMAND_FS_W  = 3'd3;
  localparam logic [2:0] COMMAND_MS_P  = 3'd4;
  localparam logic [2:0] COMMAND_MS_W  = 3'd5;
  localparam logic [2:0] COMMAND_CLEAR = 3'd6;

  localparam logic [1:0] GRADE_GOOD    = 2'd0;
  localparam logic [1:0] GRADE_SD      = 2'd1;
  localparam logic [1:0] GRADE_FAILED  = 2'd2;

  // ----------------------------------------------------------------------------
  // Pending request match (R+3)
  // ----------------------------------------------------------------------------

  logic pending_hit;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pending_hit <= 1'b0;
    end else begin
      pending_hit <= pending_valid && stage2_valid && (pending_pair == stage2_pair);
    end
  end

  // ----------------------------------------------------------------------------
  // Member grades
  // ----------------------------------------------------------------------------

  function automatic logic [1:0] member_grade(input logic [15:0] word, input logic [2:0] expected);
    logic mismatch;
    logic failed;
    // A pair label other than 000 replaces the port's PLM-V
    if (expected == 3'd0) begin
      mismatch = word[3];
    end else begin
      mismatch = (word[8:6] > 3'd1) && (word[8:6] != expected) && (expected != 3'd1);
    end
    failed = word[0] || word[1] || word[2] || mismatch || word[5] || word[10];
    if (failed) begin
      return GRADE_FAILED;
    end else if (word[4]) begin
      return GRADE_SD;
    end else begin
      return GRADE_GOOD;
    end
  endfunction

  logic        active_old;
  logic        posted_old;
  logic [2:0]  request_old;
  logic [2:0]  command_old;
  logic        holdoff_old;
  logic [13:0] count_old;
  logic [6:0]  hcount_old;
  logic [13:0] wcount_old;
  logic [1:0]  kept_even_old;
  logic [1:0]  kept_odd_old;
  logic [1:0]  untaken_even_old;
  logic [1:0]  untaken_odd_old;
  logic        revertive;
  logic        exchange;
  logic [2:0]  expected_label;
  logic [6:0]  holdoff_time;

  assign active_old       = state_word[0];
  assign posted_old       = state_word[1];
  assign request_old      = state_word[4:2];
  assign command_old      = state_word[7:5];
  assign holdoff_old      = state_word[8];
  assign count_old        = state_word[22:9];
  assign kept_even_old    = state_word[24:23];
  assign kept_odd_old     = state_word[26:25];
  assign untaken_even_old = state_word[28:27];
  assign untaken_odd_old  = state_word[30:29];
  assign revertive        = provision_word[0];
  assign exchange         = provision_word[1];
  assign expected_label   = provision_word[4:2];
  assign holdoff_time     = provision_word[11:5];

  // Hold-off (rule 4) and WTR (rules 8 and 9) never run together, so they
  // share one count
  assign hcount_old       = count_old[6:0];
  assign wcount_old       = holdoff_old ? 14'd0 : count_old;

  // ----------------------------------------------------------------------------
  // Taken reads and kept grades
  // ----------------------------------------------------------------------------

  logic        full_visit;
  logic [1:0]  read_grade_even;
  logic [1:0]  read_grade_odd;
  logic [1:0]  held_grade_even;
  logic [1:0]  held_grade_odd;
  logic [1:0]  grade_even;
  logic [1:0]  grade_odd;
  logic [1:0]  grade_working;
  logic [1:0]  grade_protection;
  logic [1:0]  kept_even_new;
  logic [1:0]  kept_odd_new;
  logic [1:0]  untaken_even_new;
  logic [1:0]  untaken_odd_new;

  assign full_visit       = taken_even && taken_odd;

  assign read_grade_even  = member_grade(word_even, expected_label);
  assign read_grade_odd   = member_grade(word_odd, expected_label);

  // A member left untaken in three visits running is failed at the fourth
  assign held_grade_even  = (untaken_even_old == 2'd3) ? GRADE_FAILED : kept_even_old;
  assign held_grade_odd   = (untaken_odd_old == 2'd3) ? GRADE_FAILED : kept_odd_old;

  assign grade_even       = taken_even ? read_grade_even : held_grade_even;
  assign grade_odd        = taken_odd ? read_grade_odd : held_grade_odd;
  assign grade_working    = exchange ? grade_odd : grade_even;
  assign grade_protection = exchange ? grade_even : grade_odd;

  assign kept_even_new    = taken_even ? read_grade_even : kept_even_old;
  assign kept_odd_new     = taken_odd ? read_grade_odd : kept_odd_old;
  assign untaken_even_new = taken_even ? 2'd0 : ((untaken_even_old == 2'd3) ? 2'd3 : untaken_even_old + 2'd1);
  assign untaken_odd_new  = taken_odd ? 2'd0 : ((untaken_odd_old == 2'd3) ? 2'd3 : untaken_odd_old + 2'd1);

  // ----------------------------------------------------------------------------
  // Running counts
  // ----------------------------------------------------------------------------

  logic [6:0]  hcount_counted;
  logic [13:0] wcount_counted;

  assign hcount_counted = (stage3_tick && (hcount_old != 7'd0)) ? hcount_old - 7'd1 : hcount_old;
  assign wcount_counted = (stage3_tick && (wcount_old != 14'd0)) ? wcount_old - 14'd1 : wcount_old;

  // ----------------------------------------------------------------------------
  // Operator command
  // ----------------------------------------------------------------------------

  logic       command_hit;
  logic       command_accept;
  logic       lock_stored;
  logic       force_stored;
  logic [2:0] command_now;

  assign command_hit  = pending_hit && pending_is_command;
  assign lock_stored  = (command_old == COMMAND_LO);
  assign force_stored = (command_old == COMMAND_FS_P) || (command_old == COMMAND_FS_W);

  always_comb begin
    case (pending_command)
      COMMAND_LO    : command_accept = 1'b1;
      COMMAND_FS_P  : command_accept = !lock_stored;
      COMMAND_FS_W  : command_accept = !lock_stored;
      COMMAND_MS_P  : command_accept = !lock_stored && !force_stored && (grade_protection <= grade_working);
      COMMAND_MS_W  : command_accept = !lock_stored && !force_stored && (grade_working <= grade_protection);
      COMMAND_CLEAR : command_accept = 1'b1;
      default       : command_accept = 1'b0;
    endcase
  end

  always_comb begin
    if (command_hit && command_accept && (pending_command == COMMAND_CLEAR)) begin
      command_now = COMMAND_NONE;
    end else if (command_hit && command_accept) begin
      command_now = pending_command;
    end else begin
      command_now = command_old;
    end
  end

  // ----------------------------------------------------------------------------
  // Request priority
  // ----------------------------------------------------------------------------

  logic        grades_differ;
  logic        better_role;
  logic [2:0]  fault_request;
  logic        holdoff_expired;
  logic        both_good;
  logic        revert_ready;
  logic        manual_stored;
  logic        active_new;
  logic [2:0]  request_new;
  logic [2:0]  command_new;
  logic        holdoff_new;
  logic [6:0]  hcount_new;
  logic [13:0] wcount_new;

  assign grades_differ   = (grade_working != grade_protection);
  assign better_role     = (grade_protection < grade_working);
  assign fault_request   = ((grade_working == GRADE_FAILED) || (grade_protection == GRADE_FAILED)) ? REQUEST_SF : REQUEST_SD;
  assign holdoff_expired = holdoff_old && (hcount_old == 7'd0);
  assign both_good       = (grade_working == GRADE_GOOD) && (grade_protection == GRADE_GOOD);
  assign revert_ready    = both_good && active_old && revertive;
  assign manual_stored   = (command_now == COMMAND_MS_P) || (command_now == COMMAND_MS_W);

  always_comb begin
    active_new  = active_old;
    request_new = REQUEST_NR;
    command_new = command_now;
    holdoff_new = 1'b0;
    hcount_new  = 7'd0;
    wcount_new  = 14'd0;
    if (command_now == COMMAND_LO) begin
      active_new  = 1'b0;
      request_new = REQUEST_LO;
    end else if ((command_now == COMMAND_FS_P) || (command_now == COMMAND_FS_W)) begin
      active_new  = (command_now == COMMAND_FS_P);
      request_new = REQUEST_FS;
    end else if (grades_differ && (active_old == better_role)) begin
      request_new = fault_request;
    end else if (grades_differ && (holdoff_time != 7'd0) && !holdoff_expired) begin
      request_new = request_old;
      holdoff_new = 1'b1;
      hcount_new  = holdoff_old ? hcount_counted : holdoff_time;
    end else if (grades_differ) begin
      active_new  = better_role;
      request_new = fault_request;
      if (manual_stored) begin
        command_new = COMMAND_NONE;
      end
    end else if (manual_stored) begin
      active_new  = (command_now == COMMAND_MS_P);
      request_new = REQUEST_MS;
    end else if (revert_ready && ((request_old == REQUEST_FS) || (request_old == REQUEST_MS))) begin
      active_new  = 1'b0;
    end else if (revert_ready && (request_old != REQUEST_WTR)) begin
      request_new = REQUEST_WTR;
      wcount_new  = wtr_ticks;
    end else if (both_good && revertive && (request_old == REQUEST_WTR) && (wcount_old == 14'd0)) begin
      active_new  = 1'b0;
    end else if (both_good && revertive && (request_old == REQUEST_WTR)) begin
      request_new = REQUEST_WTR;
      wcount_new  = wcount_counted;
    end
  end

  // ----------------------------------------------------------------------------
  // Next state and post (R+4)
  // ----------------------------------------------------------------------------

  logic        serve_now;
  logic        select_new;
  logic        changed_new;
  logic [13:0] count_new;
  logic [31:0] state_new;
  logic        post_now;
  logic        status_load;
  logic        status_clk;

  // A status read returns a word as written, so it waits for two equal reads
  assign serve_now   = stage3_valid && pending_hit && (!pending_is_status || (pending_member ? equal_odd : equal_even));

  assign select_new  = active_new ^ exchange;
  assign changed_new = (select_new != posted_old);
  assign count_new   = holdoff_new ? {7'd0, hcount_new} : wcount_new;
  assign state_new   = {1'b0, untaken_odd_new, untaken_even_new, kept_odd_new, kept_even_new,
                        count_new, holdoff_new, command_new, request_new, select_new, active_new};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      eval_valid  <= 1'b0;
      eval_pair   <= 10'd0;
      eval_state  <= 32'd0;
      eval_event  <= 1'b0;
      post_now    <= 1'b0;
      eval_served <= 1'b0;
      eval_result <= 1'b0;
      eval_reject <= 1'b0;
    end else begin
      eval_valid  <= stage3_valid;
      eval_pair   <= stage3_pair;
      eval_state  <= state_new;
      eval_event  <= stage3_valid && changed_new;
      post_now    <= stage3_valid && (changed_new || stage3_post_all);
      eval_served <= serve_now;
      eval_result <= command_hit && command_accept;
      eval_reject <= stage3_valid && !full_visit;
    end
  end

  // The status word is read only in the cycle that serves a status request
  assign status_load = serve_now;

  vtsel_clock_gate u_status_clock_gate (
    .clk         (clk),
    .enable      (status_load),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk or negedge reset_n) begin
    if (!reset_n) begin
      eval_status <= 16'd0;
    end else begin
      eval_status <= pending_member ? word_odd : word_even;
    end
  end

  // ----------------------------------------------------------------------------
  // Transit register toward the east edge (R+5)
  // ----------------------------------------------------------------------------

  logic post_clk;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      post_valid <= 1'b0;
    end else begin
      post_valid <= post_now;
    end
  end

  vtsel_clock_gate u_post_clock_gate (
    .clk         (clk),
    .enable      (post_now),
    .test_enable (scan_en),
    .gated_clk   (post_clk)
  );

  always_ff @(posedge post_clk or negedge reset_n) begin
    if (!reset_n) begin
      post_pair   <= 10'd0;
      post_select <= 1'b0;
    end else begin
      post_pair   <= eval_pair;
      post_select <= eval_state[1];
    end
  end

endmodule
