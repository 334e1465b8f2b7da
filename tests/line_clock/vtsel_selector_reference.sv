// ============================================================================
// vtsel_selector_reference.sv
// Visit reconstruction, selection reference and post latency
// ============================================================================

`timescale 1ps/1ps

// ENTRY_PARITY 0 takes parity over the word alone, for a bench that folds the
// entry's address parity into the words it shows here
module vtsel_selector_reference #(
  parameter bit ENTRY_PARITY = 1'b0
) (
  input  logic        sys_clk,
  input  int          cycle,
  input  int          enable_cycle,
  input  logic        read_enable   [4],
  input  logic [8:0]  read_addr     [4],
  input  logic [15:0] status_data   [4],
  input  logic        port_override [4],
  input  logic        xc_valid,
  input  logic [9:0]  xc_pair,
  input  logic        xc_select
);

  import vtsel_line_clock_pkg::*;

  // ==========================================================================
  // State seen by the bench
  // ==========================================================================

  logic [31:0] pair_state       [PAIRS];
  int          first_read_cycle [PAIRS];
  int          sweep_vt         [2];
  logic [15:0] history_word     [PORTS][VTS][2];
  int          history_cycle    [PORTS][VTS][2];
  int          partial_visits;
  int          checked_visits;
  int          checked_posts;
  int          worst_latency;
  int          expected_latency;
  int          latency_limit;
  bit          flip_select;

  // Expected posts by cycle, modulo the ring length
  bit          expected_valid  [64];
  logic [9:0]  expected_pair   [64];
  logic        expected_select [64];

  // Reads in flight, data two edges after the enable is seen
  logic        read_valid_d1 [4];
  logic        read_valid_d2 [4];
  logic [8:0]  read_addr_d1  [4];
  logic [8:0]  read_addr_d2  [4];

  // Reads of one entry on consecutive cycles, per ring
  int          run_length [2];
  int          run_start  [2];
  logic [8:0]  run_addr   [2];
  logic [15:0] run_word   [2][3][2];
  bit          run_good   [2][3][2];
  int          extra_reads;

  string fault;

  initial begin
    if (!$value$plusargs("fault=%s", fault))
      fault = "";
    expected_latency = fault == "latency" ? READ_TO_PIN - 1 : READ_TO_PIN;
    latency_limit    = fault == "limit" ? READ_TO_PIN - 1 : READ_TO_PIN_MAX;
    flip_select      = fault == "select";
    partial_visits   = 0;
    checked_visits   = 0;
    checked_posts    = 0;
    worst_latency    = 0;
    for (int p = 0; p < PAIRS; p++) begin
      pair_state[p]       = 32'd0;
      first_read_cycle[p] = -1000;
    end
    for (int k = 0; k < PORTS; k++) begin
      read_valid_d1[k] = 1'b0;
      read_valid_d2[k] = 1'b0;
      for (int v = 0; v < VTS; v++) begin
        history_word[k][v][0]  = 16'hxxxx;
        history_word[k][v][1]  = 16'hxxxx;
        history_cycle[k][v][0] = -1000;
        history_cycle[k][v][1] = -1000;
      end
    end
    extra_reads = 0;
    for (int r = 0; r < 2; r++) begin
      run_length[r] = 0;
      sweep_vt[r]   = 0;
    end
    for (int slot = 0; slot < 64; slot++)
      expected_valid[slot] = 1'b0;
  end

  // ==========================================================================
  // Visit evaluation
  // ==========================================================================

  task automatic record_history(input int port, input int vt, input logic [15:0] word, input int read_cycle);
    history_word[port][vt][1]  = history_word[port][vt][0];
    history_cycle[port][vt][1] = history_cycle[port][vt][0];
    history_word[port][vt][0]  = word;
    history_cycle[port][vt][0] = read_cycle;
  endtask

  task automatic evaluate_visit(input int ring, input int first_cycle, input int vt,
                                input logic [15:0] working_first, input logic [15:0] working_second,
                                input logic [15:0] protection_first, input logic [15:0] protection_second,
                                input bit working_first_good, input bit working_second_good,
                                input bit protection_first_good, input bit protection_second_good);
    int          pair;
    bit          working_taken;
    bit          protection_taken;
    int          grade_working;
    int          grade_protection;
    bit          post;
    logic [31:0] next;
    int          slot;

    pair             = 2 * vt + ring;
    working_taken    = reads_taken(working_first, working_second, working_first_good, working_second_good);
    protection_taken = reads_taken(protection_first, protection_second, protection_first_good,
                                   protection_second_good);
    first_read_cycle[pair] = first_cycle;
    sweep_vt[ring]         = vt;
    if (first_cycle < enable_cycle)
      return;

    checked_visits++;
    next             = pair_state[pair];
    grade_working    = member_grade(next, 0, working_taken, working_first);
    grade_protection = member_grade(next, 1, protection_taken, protection_first);
    pair_state[pair] = select_pair(next, grade_working, grade_protection, post);

    // A status read is served where its port's two reads are equal
    if (working_first === working_second)
      record_history(2 * ring, vt, working_first, first_cycle);
    if (protection_first === protection_second)
      record_history(2 * ring + 1, vt, protection_first, first_cycle);
    if (!working_taken || !protection_taken)
      partial_visits++;

    if (post) begin
      slot = (first_cycle + READ_TO_PIN) % 64;
      expected_valid[slot]  = 1'b1;
      expected_pair[slot]   = 10'(pair);
      expected_select[slot] = pair_state[pair][1] ^ flip_select;
    end
  endtask

  // A visit is the last two reads of a run, as the sweep start may add one
  task automatic finish_run(input int ring);
    case (run_length[ring])
      0: ;
      2: evaluate_visit(ring, run_start[ring], int'(run_addr[ring]),
                        run_word[ring][0][0], run_word[ring][1][0],
                        run_word[ring][0][1], run_word[ring][1][1],
                        run_good[ring][0][0], run_good[ring][1][0],
                        run_good[ring][0][1], run_good[ring][1][1]);
      3: begin
        extra_reads++;
        if (run_start[ring] >= enable_cycle)
          fail($sformatf("ring %0d read VT %0d three times from cycle %0d", ring, run_addr[ring], run_start[ring]));
        evaluate_visit(ring, run_start[ring] + 1, int'(run_addr[ring]),
                       run_word[ring][1][0], run_word[ring][2][0],
                       run_word[ring][1][1], run_word[ring][2][1],
                       run_good[ring][1][0], run_good[ring][2][0],
                       run_good[ring][1][1], run_good[ring][2][1]);
      end
      default: begin
        if (run_start[ring] >= enable_cycle)
          fail($sformatf("ring %0d read VT %0d once only at cycle %0d", ring, run_addr[ring], run_start[ring]));
      end
    endcase
    run_length[ring] = 0;
  endtask

  // ==========================================================================
  // Sampling on the falling edge
  // ==========================================================================

  always @(negedge sys_clk) begin
    logic [15:0] word [4];
    bit          good [4];
    int          read_cycle;
    int          slot;
    int          latency;

    // Reads whose words are on status_data now. The failed word counts as
    // good parity.
    read_cycle = cycle - 1;
    for (int k = 0; k < PORTS; k++) begin
      word[k] = port_override[k] === 1'b1 ? FAILED_WORD : status_data[k];
      good[k] = port_override[k] === 1'b1 || parity_holds(status_data[k], ENTRY_PARITY ? int'(read_addr_d2[k]) : 0);
    end

    for (int ring = 0; ring < 2; ring++) begin
      int working;
      int protection;
      bit read;
      working    = 2 * ring;
      protection = 2 * ring + 1;
      read       = read_valid_d2[working] === 1'b1;
      if (read_valid_d2[working] !== read_valid_d2[protection] ||
          (read && read_addr_d2[working] !== read_addr_d2[protection])) begin
        if (read_cycle >= enable_cycle)
          fail($sformatf("ports %0d and %0d read different entries at cycle %0d", working, protection, read_cycle));
        read = 1'b0;
      end
      if (read && run_length[ring] > 0 && run_length[ring] < 3 && read_addr_d2[working] == run_addr[ring] &&
          read_cycle == run_start[ring] + run_length[ring]) begin
        run_word[ring][run_length[ring]][0] = word[working];
        run_word[ring][run_length[ring]][1] = word[protection];
        run_good[ring][run_length[ring]][0] = good[working];
        run_good[ring][run_length[ring]][1] = good[protection];
        run_length[ring]++;
      end else begin
        finish_run(ring);
        if (read) begin
          run_length[ring]     = 1;
          run_start[ring]      = read_cycle;
          run_addr[ring]       = read_addr_d2[working];
          run_word[ring][0][0] = word[working];
          run_word[ring][0][1] = word[protection];
          run_good[ring][0][0] = good[working];
          run_good[ring][0][1] = good[protection];
        end
      end
    end

    for (int k = 0; k < PORTS; k++) begin
      read_valid_d2[k] = read_valid_d1[k];
      read_addr_d2[k]  = read_addr_d1[k];
      read_valid_d1[k] = read_enable[k] === 1'b1;
      read_addr_d1[k]  = read_addr[k];
    end

    // Read-to-pin latency, taken from the status SRAM read enable
    if (xc_valid === 1'b1 && !$isunknown(xc_pair) && xc_pair < PAIRS) begin
      latency = cycle - first_read_cycle[xc_pair];
      if (latency > worst_latency && latency < 1000)
        worst_latency = latency;
      latency_exact : assert (latency == expected_latency)
        else fail($sformatf("pair %0d posted %0d cycles after its first status read, expected %0d",
                            xc_pair, latency, expected_latency));
      latency_within : assert (latency <= latency_limit)
        else fail($sformatf("pair %0d posted %0d cycles after its first status read, limit %0d",
                            xc_pair, latency, latency_limit));
    end

    // Posts against the reference
    slot = cycle % 64;
    if (cycle >= enable_cycle + READ_TO_PIN + 2) begin
      if (expected_valid[slot]) begin
        checked_posts++;
        if (xc_valid !== 1'b1)
          fail($sformatf("cycle %0d: expected post of pair %0d, none seen", cycle, expected_pair[slot]));
        else if (xc_pair !== expected_pair[slot] || xc_select !== expected_select[slot])
          fail($sformatf("cycle %0d: post of pair %0d select %b, expected pair %0d select %b",
                         cycle, xc_pair, xc_select, expected_pair[slot], expected_select[slot]));
      end else if (xc_valid !== 1'b0) begin
        fail($sformatf("cycle %0d: unexpected post of pair %0d select %b", cycle, xc_pair, xc_select));
      end
    end
    expected_valid[slot] = 1'b0;
  end

endmodule
