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
`define VTSEL_WORKING_MACRO u_harness.dut.u_line0.u_status_ram.u_macro
`define VTSEL_STATUS_MACRO  u_harness.dut.u_line1.u_status_ram.u_macro

module vtsel_reject_tb;

  import vtsel_line_clock_pkg::*;

  // Planted port, sweeps of each check and the run limit
  localparam int PORT           = 1;
  localparam int COUNT_SWEEPS   = 4;
  localparam int QUIET_SWEEPS   = 2;
  localparam int RUN_LIMIT      = 60000;

  // Registers and words
  localparam logic [15:0] REJECT_INDEX = 16'd2;
  localparam logic [15:0] DROP_INDEX   = 16'd3;
  localparam logic [15:0] STATE_INDEX  = 16'd4;
  localparam logic [15:0] COUNT_TOP    = 16'hffff;

  localparam logic [15:0] TICK_INDEX   = 16'd0;
  localparam logic [15:0] WTR_INDEX    = 16'd1;
  localparam logic [3:0]  OPCODE_WRITE_PROV = 4'd1;
  localparam logic [3:0]  OPCODE_WRITE_REG  = 4'd8;

  // Hold-off of case E and the short WTR time of its return
  localparam int HOLDOFF_TICKS = 5;
  localparam int SHORT_WTR     = 2;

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

  // Header and one or two arguments, taken_cycle the cycle the last was taken
  task automatic send(input logic [3:0] opcode, input logic [15:0] argument, input int count = 1,
                      input logic [15:0] second = 16'd0);
    logic [15:0] request [$];
    replies.delete();
    tag++;
    request = {{opcode, 4'(count), tag}, argument};
    if (count == 2)
      request.push_back(second);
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

  // Writes answered by a header alone
  task automatic write_two(input logic [3:0] opcode, input logic [15:0] first, input logic [15:0] second);
    logic [15:0] words [$];
    send(opcode, first, 2, second);
    collect(opcode, 2000, words);
    if (replies.size() != 1)
      fail($sformatf("opcode %0d with %h, %h: %0d response words", opcode, first, second, replies.size()));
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
  // Writes between the two reads of a visit
  // ==========================================================================

  function automatic logic [15:0] defect_word(input logic [14:0] defects, input int index);
    return with_parity(defects, index);
  endfunction

  function automatic logic [31:0] pair_state(input bit active, input logic [2:0] request, input bit holdoff,
                                             input int count, input int kept0, input int kept1,
                                             input int untaken0, input int untaken1);
    return {1'b0, 2'(untaken1), 2'(untaken0), 2'(kept1), 2'(kept0), 14'(count), holdoff, 3'd0, request, active,
            active};
  endfunction

  // Member 0 is port 0 (working), member 1 port 1 (protection)
  task automatic plant_member(input int member, input logic [15:0] word);
    if (member == 0)
      plant_working(word);
    else
      plant_status(word);
  endtask

  function automatic bit read_pending(input int member);
    if (member == 0)
      return `VTSEL_WORKING_MACRO.B_MEN === 1'b1 && `VTSEL_WORKING_MACRO.B_ADDR === 9'(vt);
    return `VTSEL_STATUS_MACRO.B_MEN === 1'b1 && `VTSEL_STATUS_MACRO.B_ADDR === 9'(vt);
  endfunction

  function automatic logic [15:0] read_word(input int member);
    return member == 0 ? `VTSEL_WORKING_MACRO.B_DOUT : `VTSEL_STATUS_MACRO.B_DOUT;
  endfunction

  // The word is deposited in the falling edge after the first read, so the
  // second read returns it; both reads are checked at the macro's output
  task automatic write_between_reads(input string name, input int member, input logic [15:0] first,
                                     input logic [15:0] second);
    logic [15:0] seen_first;
    do
      @(negedge sys_clk);
    while (!read_pending(member));
    @(negedge sys_clk);
    if (!read_pending(member))
      fail($sformatf("%s: no second read of port %0d VT %0d at cycle %0d", name, member, vt, cycle));
    seen_first = read_word(member);
    if (member == 0)
      `VTSEL_WORKING_ARRAY[vt] = second;
    else
      `VTSEL_STATUS_ARRAY[vt] = second;
    @(negedge sys_clk);
    if (seen_first !== first || read_word(member) !== second)
      fail($sformatf("%s: port %0d VT %0d read %h then %h, the write between the reads did not land", name,
                     member, vt, seen_first, read_word(member)));
    else
      $display("%0t: cycle %0d: %s: port %0d VT %0d read %h then %h", $realtime, cycle, name, member, vt,
               seen_first, read_word(member));
  endtask

  // A first word planted between visits and a second written between the
  // reads of the next visit. Checks the post and the state of that visit,
  // and the REJECT_COUNT rise over it.
  task automatic collision_case(input string name, input int member, input logic [15:0] first,
                                input logic [15:0] second, input bit post, input logic select,
                                input logic [31:0] expected, input int expected_rise);
    logic [15:0] count_before;
    logic [15:0] count_after;
    wait_between_visits();
    plant_member(member, first);
    read_register(REJECT_INDEX, count_before);
    if (post)
      switch_posts++;
    fork
      write_between_reads(name, member, first, second);
      check_visit(name, post, select);
      read_state(expected, name);
    join
    read_register(REJECT_INDEX, count_after);
    if (int'(16'(count_after - count_before)) != expected_rise)
      fail($sformatf("%s: REJECT_COUNT rose by %0d at the visit, expected %0d", name,
                     int'(16'(count_after - count_before)), expected_rise));
  endtask

  // A word planted between visits, the next visit's post and state checked
  task automatic step(input string name, input int member, input logic [15:0] word, input bit post,
                      input logic select, input logic [31:0] expected);
    wait_between_visits();
    plant_member(member, word);
    if (post)
      switch_posts++;
    fork
      check_visit(name, post, select);
      read_state(expected, name);
    join
  endtask

  // A visit with no write, its post and state checked
  task automatic hold(input string name, input bit post, input logic select, input logic [31:0] expected);
    wait_between_visits();
    if (post)
      switch_posts++;
    fork
      check_visit(name, post, select);
      read_state(expected, name);
    join
  endtask

  // One xc_frame pulse a hundred cycles ahead of pair 0's visit, so the tick
  // covers the pair's next visit after it; returns just before pair 0's post
  task automatic tick_ahead();
    do
      @(negedge sys_clk);
    while ((cycle - pair_slot + pair + 100) % PAIRS != 0);
    xc_frame = fault != "tick";
    @(negedge sys_clk);
    xc_frame = 1'b0;
    while ((cycle - pair_slot + pair + 1) % PAIRS != 0)
      @(negedge sys_clk);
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

    // ------------------------------------------------------------------------
    // Case D: writes between the reads of a member with a good kept grade
    // ------------------------------------------------------------------------

    // A pair clear of the pairs above and late enough in the sweep that a
    // request sent at pair 0's visit waits for its own
    begin
      int moved;
      moved     = 20 + (vt + 100) % 300;
      pair_slot = pair_slot + 2 * moved - pair;
      vt        = moved;
      pair      = 2 * vt;
    end
    plant_count(16'h0000);
    $display("%0t: cycle %0d: cases D and E on pair %0d (VT %0d)", $realtime, cycle, pair, vt);

    wait_between_visits();
    plant_working(good_word(vt));
    step("both members good again", 1, good_word(vt), 1'b0, 1'b0, pair_state(0, REQUEST_NR, 0, 0, 0, 0, 0, 0));

    // A word failing parity at the second read leaves the member untaken on
    // its good kept grade, whatever the two words show
    collision_case("bad parity at the second read of port 0", 0, defect_word(15'h0001, vt),
                   fill_word(vt) ^ 16'h8000, 1'b0, 1'b0, pair_state(0, REQUEST_NR, 0, 0, 0, 0, 1, 0), 1);
    step("AIS-V of port 0 taken", 0, defect_word(15'h0001, vt), 1'b1, 1'b1,
         pair_state(1, REQUEST_SF, 0, 0, 2, 0, 0, 0));
    step("port 0 good, protection in WTR", 0, good_word(vt), 1'b0, 1'b1,
         pair_state(1, REQUEST_WTR, 0, WTR_TICKS, 0, 0, 0, 0));
    collision_case("bad parity at the second read of port 1", 1, defect_word(15'h0001, vt),
                   fill_word(vt) ^ 16'h8000, 1'b0, 1'b1, pair_state(1, REQUEST_WTR, 0, WTR_TICKS, 0, 0, 0, 1), 1);
    step("AIS-V of port 1 taken", 1, defect_word(15'h0001, vt), 1'b1, 1'b0,
         pair_state(0, REQUEST_SF, 0, 0, 0, 2, 0, 0));
    step("port 1 good", 1, good_word(vt), 1'b0, 1'b0, pair_state(0, REQUEST_NR, 0, 0, 0, 0, 0, 0));

    // Two words that both fail the member are taken together and graded
    // from the first, so the active member's failure switches at that visit
    collision_case("UNEQ-V turned AIS-V", 0, defect_word(15'h0004, vt), defect_word(15'h0001, vt), 1'b1, 1'b1,
                   pair_state(1, REQUEST_SF, 0, 0, 2, 0, 0, 0), 0);
    step("port 0 good after UNEQ-V", 0, good_word(vt), 1'b0, 1'b1,
         pair_state(1, REQUEST_WTR, 0, WTR_TICKS, 0, 0, 0, 0));
    collision_case("AIS-V turned LOP-V", 1, defect_word(15'h0001, vt), fill_word(vt), 1'b1, 1'b0,
                   pair_state(0, REQUEST_SF, 0, 0, 0, 2, 0, 0), 0);
    step("port 1 good after LOP-V", 1, good_word(vt), 1'b0, 1'b0, pair_state(0, REQUEST_NR, 0, 0, 0, 0, 0, 0));
    collision_case("SF-V turned LOP-V", 0, defect_word(15'h0020, vt), fill_word(vt), 1'b1, 1'b1,
                   pair_state(1, REQUEST_SF, 0, 0, 2, 0, 0, 0), 0);
    step("port 0 good after SF-V", 0, good_word(vt), 1'b0, 1'b1,
         pair_state(1, REQUEST_WTR, 0, WTR_TICKS, 0, 0, 0, 0));

    // ------------------------------------------------------------------------
    // Case E: hold-off in WTR and upsets of the active member
    // ------------------------------------------------------------------------

    // The protection member degrades in WTR with a hold-off: Q stays WTR with
    // the hold-off count, and both good again return the pair to working
    write_two(OPCODE_WRITE_PROV, 16'(pair), {4'd0, 7'(fault == "holdoff" ? 0 : HOLDOFF_TICKS), 3'd0, 2'b01});
    step("hold-off in WTR", 1, defect_word(15'h0010, vt), 1'b0, 1'b1,
         pair_state(1, REQUEST_WTR, 1, HOLDOFF_TICKS, 0, 1, 0, 0));
    step("both members good in WTR with the hold-off running", 1, good_word(vt), 1'b1, 1'b0,
         pair_state(0, REQUEST_NR, 0, 0, 0, 0, 0, 0));

    // An upset of the active member's entry with a hold-off: failed from
    // the fourth visit, held off without a tick, no switch until the rewrite
    step("first visit with the active entry upset, hold-off running", 0, even_word(vt), 1'b0, 1'b0,
         pair_state(0, REQUEST_NR, 0, 0, 0, 0, 1, 0));
    hold("second visit with the active entry upset, hold-off running", 1'b0, 1'b0,
         pair_state(0, REQUEST_NR, 0, 0, 0, 0, 2, 0));
    hold("third visit with the active entry upset, hold-off running", 1'b0, 1'b0,
         pair_state(0, REQUEST_NR, 0, 0, 0, 0, 3, 0));
    hold("fourth visit with the active entry upset, hold-off running", 1'b0, 1'b0,
         pair_state(0, REQUEST_NR, 1, HOLDOFF_TICKS, 0, 0, 3, 0));
    hold("fifth visit with the active entry upset, hold-off running", 1'b0, 1'b0,
         pair_state(0, REQUEST_NR, 1, HOLDOFF_TICKS, 0, 0, 3, 0));
    step("active entry rewritten within the hold-off", 0, good_word(vt), 1'b0, 1'b0,
         pair_state(0, REQUEST_NR, 0, 0, 0, 0, 0, 0));

    // The same upset with a hold-off of 0 switches at the fourth visit, and
    // after the rewrite the pair returns once the WTR time has run
    write_two(OPCODE_WRITE_PROV, 16'(pair), 16'h0001);
    write_two(OPCODE_WRITE_REG, WTR_INDEX, 16'(SHORT_WTR));
    write_two(OPCODE_WRITE_REG, TICK_INDEX, 16'd1);
    step("first visit with the active entry upset, hold-off 0", 0, even_word(vt), 1'b0, 1'b0,
         pair_state(0, REQUEST_NR, 0, 0, 0, 0, 1, 0));
    hold("second visit with the active entry upset, hold-off 0", 1'b0, 1'b0,
         pair_state(0, REQUEST_NR, 0, 0, 0, 0, 2, 0));
    hold("third visit with the active entry upset, hold-off 0", 1'b0, 1'b0,
         pair_state(0, REQUEST_NR, 0, 0, 0, 0, 3, 0));
    hold("fourth visit with the active entry upset, hold-off 0", 1'b1, 1'b1,
         pair_state(1, REQUEST_SF, 0, 0, 0, 0, 3, 0));
    step("active entry rewritten, WTR", 0, good_word(vt), 1'b0, 1'b1,
         pair_state(1, REQUEST_WTR, 0, SHORT_WTR, 0, 0, 0, 0));
    hold("WTR without a tick", 1'b0, 1'b1, pair_state(1, REQUEST_WTR, 0, SHORT_WTR, 0, 0, 0, 0));
    for (int ticks = 1; ticks <= SHORT_WTR; ticks++) begin
      tick_ahead();
      fork
        check_visit($sformatf("WTR tick %0d", ticks), 1'b0, 1'b1);
        read_state(pair_state(1, REQUEST_WTR, 0, SHORT_WTR - ticks, 0, 0, 0, 0), $sformatf("WTR tick %0d", ticks));
      join
    end
    hold("WTR time over", 1'b1, 1'b0, pair_state(0, REQUEST_NR, 0, 0, 0, 0, 0, 0));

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
