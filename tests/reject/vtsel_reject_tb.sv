// ============================================================================
// vtsel_reject_tb.sv
// Untaken reads, kept grades and REJECT_COUNT at the top
// ============================================================================

`timescale 1ps/1ps

`define VTSEL_STATUS_ARRAY u_harness.dut.u_line1.u_status_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr
`define VTSEL_WORKING_ARRAY u_harness.dut.u_line0.u_status_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr
`define VTSEL_REJECT_COUNT u_harness.dut.u_config.reject_count
`define VTSEL_LOG_LEVEL    u_harness.dut.u_event_log.level
`define VTSEL_DROP_COUNT   u_harness.dut.u_event_log.drop_count

module vtsel_reject_tb;

  import vtsel_line_clock_pkg::*;

  // Planted port, sweeps of each check and the run limit
  localparam int PORT           = 1;
  localparam int COUNT_SWEEPS   = 4;
  localparam int QUIET_SWEEPS   = 2;
  localparam int RUN_LIMIT      = 20000;

  // Registers and words
  localparam logic [15:0] REJECT_INDEX = 16'd2;
  localparam logic [15:0] DROP_INDEX   = 16'd3;
  localparam logic [15:0] STATE_INDEX  = 16'd4;
  localparam logic [15:0] COUNT_TOP    = 16'hffff;

  // Pair states: protection in WTR with the protection member untaken three
  // visits, working on SF with it untaken and failed, and working on SF with
  // it taken and failed after the repair
  localparam logic [31:0] WAITING_STATE  = {1'b0, 2'd3, 2'd0, 2'd0, 2'd0, 14'(WTR_TICKS), 9'h007};
  localparam logic [31:0] RETURNED_STATE = {1'b0, 2'd3, 2'd0, 2'd0, 2'd0, 14'd0, 9'h010};
  localparam logic [31:0] REPAIRED_STATE = {1'b0, 2'd0, 2'd0, 2'd2, 2'd0, 14'd0, 9'h010};

  // ==========================================================================
  // Run settings
  // ==========================================================================

  int unsigned seed = 1;
  int unsigned random_state;
  string       fault = "";
  int          vt;
  int          pair;
  int          rx_phase [PORTS];

  // The planted VT is the protection member of a ring 0 pair
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("fault=%s", fault));
    random_state = seed * 32'h2545F491 + 32'h6A09E667;
    error_count  = 0;
    vt   = int'(next_random(random_state) % VTS);
    pair = 2 * vt;
    foreach (rx_phase[k])
      rx_phase[k] = int'(next_random(random_state) % RX_PERIOD_PS);
    $display("reject test: seed %0d, port %0d VT %0d, pair %0d, fault '%s'", seed, PORT, vt, pair, fault);
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic       sys_clk = 1'b0;
  logic       rst_n;
  logic [3:0] rx_clk  = 4'b0000;
  int         cycle   = 0;

  always begin
    #(SYS_PERIOD_PS / 2 + 1) sys_clk = 1'b1;
    #(SYS_PERIOD_PS / 2) sys_clk = 1'b0;
  end

  always @(posedge sys_clk)
    cycle++;

  // Line clocks keep running, so no port is lost. Each starts at its own
  // phase once the settings are drawn.
  for (genvar k = 0; k < PORTS; k++) begin : g_clock
    initial begin
      #1 #(rx_phase[k]);
      forever #(RX_PERIOD_PS / 2 + int'(rx_clk[k])) rx_clk[k] = ~rx_clk[k];
    end
  end

  // ==========================================================================
  // Design with idle line sources
  // ==========================================================================

  // line_spe stays 0, so no VT byte is processed and the status entries keep
  // the LOP-V fill until the bench writes them
  bit          source_run [PORTS] = '{default: 1'b0};
  logic [15:0] cfg_in_data = 16'd0;
  logic        cfg_in_valid = 1'b0;
  logic        cfg_out_ready = 1'b1;
  logic        xc_frame = 1'b0;
  logic [15:0] cfg_out_data;
  logic        cfg_in_ready, cfg_out_valid;
  logic [9:0]  xc_pair;
  logic        xc_select, xc_valid;

  vtsel_top_harness u_harness (.*);

  // ==========================================================================
  // Posts
  // ==========================================================================

  // Every member is LOP-V, so after the post-all sweep no pair may post but
  // the switches that the bench causes
  int   posts;
  int   switch_posts;
  int   pair_post_cycle;
  logic pair_post_select;

  initial posts = 0;
  initial switch_posts = 0;
  initial pair_post_cycle = -1;

  always @(negedge sys_clk) begin
    if (xc_valid === 1'b1) begin
      posts++;
      if (posts > PAIRS + switch_posts)
        fail($sformatf("cycle %0d: post of pair %0d, select %b, after the post-all sweep (planted pair %0d)",
                       cycle, xc_pair, xc_select, pair));
      if (xc_pair === 10'(pair)) begin
        pair_post_cycle  = cycle;
        pair_post_select = xc_select;
      end
    end
  end

  // The sweep is fixed, so the pair posts 672 cycles apart from its post in
  // the post-all sweep. Writes are planted half a sweep from its reads.
  int pair_slot;

  task automatic wait_between_visits();
    do
      @(negedge sys_clk);
    while ((cycle - pair_slot) % PAIRS != PAIRS / 2);
  endtask

  // Checks the pair's post at the next visit: a post of select where post is
  // 1, none where it is 0
  task automatic check_visit(input string name, input bit post, input logic select);
    int slot;
    do
      @(negedge sys_clk);
    while ((cycle - pair_slot) % PAIRS != 0);
    slot = cycle;
    repeat (2) @(negedge sys_clk);
    if (post && (pair_post_cycle != slot || pair_post_select !== select))
      fail($sformatf("%s: pair %0d not posted with select %b at cycle %0d (last post at %0d, select %b)",
                     name, pair, select, slot, pair_post_cycle, pair_post_select));
    if (!post && pair_post_cycle == slot)
      fail($sformatf("%s: pair %0d posted select %b at cycle %0d", name, pair, pair_post_select, slot));
  endtask

  // ==========================================================================
  // Configuration port
  // ==========================================================================

  logic [15:0] replies [$];
  logic [7:0]  tag = 8'h40;
  int          taken_cycle;

  always @(negedge sys_clk)
    if (cfg_out_valid === 1'b1)
      replies.push_back(cfg_out_data);

  // Header and argument, taken_cycle the cycle the argument was taken
  task automatic send(input logic [3:0] opcode, input logic [15:0] argument);
    logic [15:0] request [2];
    replies.delete();
    tag++;
    request = '{{opcode, 4'd1, tag}, argument};
    foreach (request[index]) begin
      cfg_in_data  = request[index];
      cfg_in_valid = 1'b1;
      @(posedge sys_clk iff cfg_in_ready === 1'b1);
      @(negedge sys_clk);
      taken_cycle = cycle;
    end
    cfg_in_valid = 1'b0;
  endtask

  function automatic bit response_complete();
    return replies.size() != 0 && replies.size() >= 1 + int'(replies[0][11:8]);
  endfunction

  // Waits up to limit cycles for a whole response; no words if none came
  task automatic collect(input logic [3:0] opcode, input int limit, output logic [15:0] words [$]);
    words = {};
    for (int waited = 0; waited < limit && !response_complete(); waited++)
      @(negedge sys_clk);
    if (!response_complete())
      return;
    if (replies[0] !== {opcode, 4'(replies.size() - 1), tag ^ (fault == "header" ? 8'h01 : 8'h00)})
      fail($sformatf("response header %h to opcode %0d tag %h", replies[0], opcode, tag));
    words = replies[1:$];
  endtask

  task automatic read_register(input logic [15:0] index, output logic [15:0] value);
    logic [15:0] words [$];
    send(OPCODE_READ_REG, index);
    collect(OPCODE_READ_REG, fault == "reply_limit" ? 1 : 2000, words);
    value = 16'hxxxx;
    if (words.size() != 1)
      fail($sformatf("READ_REG %0d: %0d response words", index, words.size()));
    else
      value = words[0];
  endtask

  // The state after the pair's next visit
  task automatic read_state(input logic [31:0] expected, input string name);
    logic [15:0] words [$];
    send(OPCODE_READ_STATE, 16'(pair));
    collect(OPCODE_READ_STATE, PAIRS + 40, words);
    if (words.size() != 2 || {words[1], words[0]} !== expected)
      fail($sformatf("READ_STATE pair %0d %s returned %0d words %p, expected %h", pair, name, words.size(), words,
                     expected));
  endtask

  // Two reads of REJECT_COUNT exactly sweeps x 672 cycles apart: the rise is
  // the number of visits in between that are not full
  task automatic count_rise(input int sweeps, output int rise);
    logic [15:0] first;
    logic [15:0] last;
    int          start_cycle;
    int          first_cycle;
    start_cycle = cycle;
    read_register(REJECT_INDEX, first);
    first_cycle = taken_cycle;
    while (cycle < start_cycle + sweeps * PAIRS)
      @(negedge sys_clk);
    read_register(REJECT_INDEX, last);
    if (taken_cycle - first_cycle != sweeps * PAIRS + (fault == "spacing" ? 1 : 0))
      fail($sformatf("REJECT_COUNT reads %0d cycles apart, not %0d sweeps", taken_cycle - first_cycle, sweeps));
    rise = int'(16'(last - first));
  endtask

  // ==========================================================================
  // Values planted in the design
  // ==========================================================================

  // A word of good grade, with parity over the entry held or broken
  function automatic logic [15:0] good_word(input int index);
    return with_parity(15'd0, index);
  endfunction

  function automatic logic [15:0] even_word(input int index);
    return good_word(index) ^ 16'h8000;
  endfunction

  task automatic plant_status(input logic [15:0] word);
    plant_status_at(vt, word);
  endtask

  task automatic plant_status_at(input int index, input logic [15:0] word);
    @(negedge sys_clk);
    `VTSEL_STATUS_ARRAY[index] = word;
    $display("%0t: cycle %0d: status entry of port %0d VT %0d set to %h", $realtime, cycle, PORT, index, word);
  endtask

  task automatic plant_working(input logic [15:0] word);
    @(negedge sys_clk);
    `VTSEL_WORKING_ARRAY[vt] = word;
    $display("%0t: cycle %0d: status entry of port %0d VT %0d set to %h", $realtime, cycle, PORT - 1, vt, word);
  endtask

  // The count has a single writer, so it is deposited by force and release
  logic [15:0] count_deposit;

  task automatic plant_count(input logic [15:0] value);
    @(negedge sys_clk);
    count_deposit = value;
    force `VTSEL_REJECT_COUNT = count_deposit;
    release `VTSEL_REJECT_COUNT;
    $display("%0t: cycle %0d: REJECT_COUNT set to %h", $realtime, cycle, value);
  endtask

  // A full log with DROP_COUNT one below the top, both by force and release
  logic [6:0]  level_deposit;
  logic [15:0] drop_deposit;

  task automatic plant_full_log(input logic [15:0] value);
    @(negedge sys_clk);
    level_deposit = 7'd64;
    drop_deposit  = value;
    force `VTSEL_LOG_LEVEL = level_deposit;
    force `VTSEL_DROP_COUNT = drop_deposit;
    release `VTSEL_LOG_LEVEL;
    release `VTSEL_DROP_COUNT;
    $display("%0t: cycle %0d: event log full, DROP_COUNT set to %h", $realtime, cycle, value);
  endtask

  // A good word on the protection member of a pair whose working member is
  // LOP-V switches the pair once, which is an event and a post
  task automatic cause_switch(input int index);
    switch_posts++;
    plant_status_at(index, good_word(index));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [15:0] value;
    logic [15:0] words [$];
    logic [15:0] expected;
    int          rise;
    int          deadline;
    int          status_cycle;
    int          status_wait;

    // Reset, post-all sweep and the fill of every port
    rst_n = 1'b0;
    repeat (20) @(negedge sys_clk);
    rst_n = 1'b1;
    deadline = cycle + 4000;
    while (posts < PAIRS && cycle < deadline)
      @(negedge sys_clk);
    if (posts != (fault == "post_all" ? PAIRS + 1 : PAIRS))
      fail($sformatf("post-all sweep posted %0d pairs", posts));
    do begin
      read_register(STATE_INDEX, value);
      repeat (50) @(negedge sys_clk);
    end while (value !== (fault == "port_state" ? 16'h00ff : 16'h0000) && cycle < deadline);
    if (value !== (fault == "port_state" ? 16'h00ff : 16'h0000))
      fail($sformatf("PORT_STATE %h at cycle %0d, ports not initialized", value, cycle));
    $display("%0t: cycle %0d: every port initialized", $realtime, cycle);

    // ------------------------------------------------------------------------
    // Case A: a word failing parity on the protection member
    // ------------------------------------------------------------------------

    // Both members good, taken at a full visit
    pair_slot = pair_post_cycle;
    wait_between_visits();
    plant_working(good_word(vt));
    plant_status(good_word(vt));
    check_visit("both members good", 1'b0, 1'b0);
    read_state(32'h0000_0000, "both members good");

    // The protection member is graded from its kept grade (good) for three
    // visits, so the working member's failure switches the pair at once
    wait_between_visits();
    plant_status(even_word(vt));
    check_visit("first visit with a word failing parity", 1'b0, 1'b0);
    wait_between_visits();
    plant_working(fault == "kept_grade" ? good_word(vt) : fill_word(vt));
    switch_posts++;
    check_visit("working member failed, protection on its kept grade", 1'b1, 1'b1);

    // The working member good again holds the pair on protection in WTR, with
    // the untaken count at 3 in the state that the visit serves
    wait_between_visits();
    plant_working(good_word(vt));
    fork
      check_visit("third visit with a word failing parity", 1'b0, 1'b1);
      read_state(WAITING_STATE, "protection in WTR at the third untaken visit");
    join

    // The fourth visit running grades the protection member failed and the
    // pair returns to working, with the kept grade still good
    switch_posts++;
    check_visit("fourth visit with a word failing parity", 1'b1, 1'b0);
    read_state(RETURNED_STATE, "working on SF after the fourth untaken visit");

    // No visit is full, so the count rises by one a sweep
    count_rise(COUNT_SWEEPS, rise);
    $display("FIGURE reject_rise %0d over %0d sweeps", rise, COUNT_SWEEPS);
    if (rise != COUNT_SWEEPS)
      fail($sformatf("REJECT_COUNT rose by %0d over %0d sweeps with a word failing parity on port %0d VT %0d",
                     rise, COUNT_SWEEPS, PORT, vt));

    // A status read returns the word with its parity as read
    send(OPCODE_READ_STATUS, {5'd0, 2'(PORT), 9'(vt)});
    status_cycle = taken_cycle;
    collect(OPCODE_READ_STATUS, PAIRS + 40, words);
    status_wait = cycle - status_cycle;
    if (words.size() != 1)
      fail($sformatf("READ_STATUS of port %0d VT %0d not answered within a sweep while its entry fails parity",
                     PORT, vt));
    else if (words[0] !== even_word(vt))
      fail($sformatf("READ_STATUS of port %0d VT %0d returned %h while its entry fails parity, expected %h", PORT,
                     vt, words[0], even_word(vt)));
    $display("FIGURE read_status_cycles %0d", status_wait);

    // Repaired with the fill word, the member is taken at the next visit
    plant_status(fault == "repair" ? even_word(vt) : fill_word(vt));
    send(OPCODE_READ_STATUS, {5'd0, 2'(PORT), 9'(vt)});
    collect(OPCODE_READ_STATUS, PAIRS + 40, words);
    expected = fill_word(vt) ^ (fault == "status_word" ? 16'h0001 : 16'h0000);
    if (words.size() != 1)
      fail($sformatf("READ_STATUS of port %0d VT %0d not answered within a sweep of the repair", PORT, vt));
    else if (words[0] !== expected)
      fail($sformatf("READ_STATUS of port %0d VT %0d returned %h, expected %h", PORT, vt, words[0], expected));

    // Working active and good, protection failed by its own reads, count clear
    read_state(REPAIRED_STATE ^ (fault == "kept_state" ? 32'h4 : 32'h0), "after the repair");

    count_rise(QUIET_SWEEPS, rise);
    if (rise != (fault == "quiet" ? 1 : 0))
      fail($sformatf("REJECT_COUNT rose by %0d over %0d sweeps after the repair", rise, QUIET_SWEEPS));

    // Both members LOP-V again, as every other pair
    plant_working(fill_word(vt));

    // ------------------------------------------------------------------------
    // Case B: saturation from the top value less one
    // ------------------------------------------------------------------------

    plant_count(16'hfffe);
    read_register(REJECT_INDEX, value);
    expected = fault == "deposit" ? 16'hfffd : 16'hfffe;
    if (value !== expected)
      fail($sformatf("REJECT_COUNT %h after the deposit, expected %h", value, expected));

    // Two or three visits that are not full before the first read, one more
    // before the second
    plant_status(even_word(vt));
    repeat (2 * PAIRS + 16) @(negedge sys_clk);
    read_register(REJECT_INDEX, value);
    $display("FIGURE reject_count_after_two %h", value);
    if (value !== COUNT_TOP)
      fail($sformatf("REJECT_COUNT %h after two visits that are not full from fffe, expected %h", value,
                     COUNT_TOP));
    repeat (PAIRS) @(negedge sys_clk);
    read_register(REJECT_INDEX, value);
    $display("FIGURE reject_count_a_sweep_later %h", value);
    if (value !== COUNT_TOP)
      fail($sformatf("REJECT_COUNT %h a sweep later, expected %h held", value, COUNT_TOP));
    plant_status(fill_word(vt));

    // ------------------------------------------------------------------------
    // Case C: DROP_COUNT saturation on a full log
    // ------------------------------------------------------------------------

    plant_full_log(16'hfffe);
    read_register(DROP_INDEX, value);
    expected = fault == "drop_deposit" ? 16'hfffd : 16'hfffe;
    if (value !== expected)
      fail($sformatf("DROP_COUNT %h after the deposit, expected %h", value, expected));

    // Two switches within a sweep, then a third
    cause_switch(vt);
    cause_switch((vt + 1) % VTS);
    repeat (PAIRS + 16) @(negedge sys_clk);
    read_register(DROP_INDEX, value);
    $display("FIGURE drop_count_after_two %h", value);
    if (value !== COUNT_TOP)
      fail($sformatf("DROP_COUNT %h after two dropped events from fffe, expected %h", value, COUNT_TOP));
    cause_switch((vt + 2) % VTS);
    repeat (PAIRS + 16) @(negedge sys_clk);
    read_register(DROP_INDEX, value);
    $display("FIGURE drop_count_after_three %h", value);
    if (value !== COUNT_TOP)
      fail($sformatf("DROP_COUNT %h after a third dropped event, expected %h held", value, COUNT_TOP));
    if (posts != PAIRS + switch_posts + (fault == "switches" ? 1 : 0))
      fail($sformatf("%0d posts after the post-all sweep, expected one for each of %0d switches", posts - PAIRS,
                     switch_posts));

    // Summary
    repeat (PAIRS) @(negedge sys_clk);
    $display("FIGURE reject_cycles %0d", cycle);
    if (error_count != 0)
      $fatal(1, "reject test failed: %0d errors", error_count);
    $display("reject test: PASS");
    $finish;
  end

  // Watchdog
  initial begin
    int limit;
    #1;
    limit = fault == "cycle_limit" ? 5000 : RUN_LIMIT;
    wait (cycle == limit);
    fail($sformatf("no end after %0d cycles", limit));
    $fatal(1, "reject test failed: %0d errors", error_count);
  end

endmodule
