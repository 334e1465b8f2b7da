// ============================================================================
// vtsel_collision_tb.sv
// Status collisions and override release at a line loss
// ============================================================================

`timescale 1ps/1ps

// The final netlists keep the status SRAM macro under an escaped name
`ifdef VTSEL_GATE
  `define COLLISION_MACRO(line, pin) u_harness.dut.line.\u_status_ram.u_macro .pin
`else
  `define COLLISION_MACRO(line, pin) u_harness.dut.line.u_status_ram.u_macro.pin
`endif

module vtsel_collision_tb;

  import vtsel_line_clock_pkg::*;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam real RX_NOMINAL_PS  = 1.0e6 / 77.76;
  localparam int  ANALYSIS_BOUND = 683;
  localparam int  POST_WAIT      = 3000;
  localparam int  RELEASE_WAIT   = 3000;
  localparam int  RUN_LIMIT      = 250000;
  localparam int  EDGE_MARGIN_PS = 1000;
  localparam int  TARGETS        = 2;
  localparam int  KEPT_VISITS    = 6;
  localparam int  RDI_BIT        = 9;

  localparam logic [3:0] OPCODE_READ_PROV = 4'd2;

  // Other ring's pairs read around a stop
  localparam int  SAMPLE_VTS [4] = '{3, 97, 181, 333};

  int          sys_period_ps = sys_period_from_plusargs();
  int          sys_high_ps   = sys_period_ps / 2;
  int unsigned seed;
  string       fault;
  int          loss_limit;
  int          collision_visits;
  real         rx_ppm       [PORTS];
  real         rx_period    [PORTS];
  int          rx_offset    [PORTS];
  int          source_delay [PORTS];
  bit          sources_start;

  // A sweep at 136.08 MHz lasts the 384 rx_clk cycles between a VT's bytes
  // across a row boundary, so there a collision can repeat at the next visit
  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("fault=%s", fault))
      fault = "";
    if (!$value$plusargs("collisions=%d", collision_visits))
      collision_visits = sys_period_ps < 8000 ? 2 : 1;
    random_state  = seed * 32'h2545F491 + 32'h6A09E667;
    error_count   = 0;
    sources_start = 1'b0;
    loss_limit    = fault == "bound" ? 100 : LOSS_BOUND;
    for (int k = 0; k < PORTS; k++) begin
      rx_ppm[k]       = real'(random_range(-200, 200)) / 10.0;
      rx_period[k]    = RX_NOMINAL_PS / (1.0 + rx_ppm[k] * 1.0e-6);
      rx_offset[k]    = random_range(0, int'(RX_NOMINAL_PS));
      source_delay[k] = random_range(0, 600);
      draw_vts(k);
    end
    $display("collision test: seed %0d fault '%s' sys_clk %0d ps, collisions in %0d visit%s running", seed, fault,
             sys_period_ps, collision_visits, collision_visits == 1 ? "" : "s");
    for (int k = 0; k < PORTS; k++)
      $display("FIGURE rx_clk port %0d %0.4f ps (%+0.1f ppm)", k, rx_period[k], rx_ppm[k]);
  end

  `include "vtsel_bench_clocks.svh"

  // Rising edge of a cycle
  function automatic realtime sys_edge(input int edge_cycle);
    return realtime'(sys_period_ps - sys_high_ps) + realtime'(edge_cycle - 1) * realtime'(sys_period_ps);
  endfunction

  // ==========================================================================
  // Line clocks
  // ==========================================================================

  // Edges lie at whole half periods from an anchor, rounded to 1 ps. A stop
  // holds the clock low after a falling edge, and the return's rising edge
  // becomes the new anchor, so two returns whole sys_clk periods apart meet
  // sys_clk at the same phases.
  real     rx_anchor    [PORTS];
  longint  rx_half      [PORTS];
  bit      rx_running   [PORTS];
  bit      stop_request [PORTS];
  realtime return_time  [PORTS];
  realtime last_rise    [PORTS];
  realtime stop_rise    [PORTS];

  function automatic realtime rx_edge(input int port, input longint half);
    return realtime'(longint'(rx_anchor[port] + real'(half) * rx_period[port] / 2.0));
  endfunction

  // Next rising edge of a running clock
  function automatic longint rise_after(input int port, input realtime after);
    longint half;
    half = longint'($floor((after - rx_anchor[port]) / (rx_period[port] / 2.0))) - 2;
    if (half < 0)
      half = 0;
    half -= half % 2;
    while (rx_edge(port, half) <= after)
      half += 2;
    return half;
  endfunction

  for (genvar k = 0; k < PORTS; k++) begin : g_clock
    initial begin
      rx_clk[k]       = 1'b0;
      rx_running[k]   = 1'b1;
      stop_request[k] = 1'b0;
      return_time[k]  = -1.0;
      last_rise[k]    = -1.0;
      #1;
      rx_anchor[k] = real'(rx_offset[k]) + 2.0;
      rx_half[k]   = 0;
      forever begin
        #(rx_edge(k, rx_half[k]) - $realtime);
        rx_running[k] = 1'b1;
        rx_clk[k]     = rx_half[k] % 2 == 0;
        if (rx_clk[k])
          last_rise[k] = $realtime;
        rx_half[k]++;
        if (!rx_clk[k] && stop_request[k]) begin
          stop_request[k] = 1'b0;
          rx_running[k]   = 1'b0;
          stop_rise[k]    = last_rise[k];
          wait (return_time[k] > $realtime);
          rx_anchor[k]   = return_time[k];
          rx_half[k]     = 0;
          return_time[k] = -1.0;
        end
      end
    end
  end

  // ==========================================================================
  // Design and line sources
  // ==========================================================================

  `include "vtsel_bench_sources.svh"
  `include "vtsel_bench_memories.svh"

  bit reset_applied = 1'b0;

  // ==========================================================================
  // Status SRAM ports and partition pins
  // ==========================================================================

  wire        sram_read    [PORTS];
  wire [8:0]  sram_addr    [PORTS];
  wire [15:0] sram_word    [PORTS];
  wire        sram_write   [PORTS];
  wire [15:0] pin_status   [PORTS];
  wire        pin_override [PORTS];
  wire        pin_lost     [PORTS];

  assign sram_read[0]    = `COLLISION_MACRO(u_line0, B_MEN);
  assign sram_read[1]    = `COLLISION_MACRO(u_line1, B_MEN);
  assign sram_read[2]    = `COLLISION_MACRO(u_line2, B_MEN);
  assign sram_read[3]    = `COLLISION_MACRO(u_line3, B_MEN);
  assign sram_addr[0]    = `COLLISION_MACRO(u_line0, B_ADDR);
  assign sram_addr[1]    = `COLLISION_MACRO(u_line1, B_ADDR);
  assign sram_addr[2]    = `COLLISION_MACRO(u_line2, B_ADDR);
  assign sram_addr[3]    = `COLLISION_MACRO(u_line3, B_ADDR);
  assign sram_word[0]    = `COLLISION_MACRO(u_line0, B_DOUT);
  assign sram_word[1]    = `COLLISION_MACRO(u_line1, B_DOUT);
  assign sram_word[2]    = `COLLISION_MACRO(u_line2, B_DOUT);
  assign sram_word[3]    = `COLLISION_MACRO(u_line3, B_DOUT);
  assign sram_write[0]   = `COLLISION_MACRO(u_line0, A_MEN);
  assign sram_write[1]   = `COLLISION_MACRO(u_line1, A_MEN);
  assign sram_write[2]   = `COLLISION_MACRO(u_line2, A_MEN);
  assign sram_write[3]   = `COLLISION_MACRO(u_line3, A_MEN);
  assign pin_status[0]   = u_harness.dut.u_line0.status_data;
  assign pin_status[1]   = u_harness.dut.u_line1.status_data;
  assign pin_status[2]   = u_harness.dut.u_line2.status_data;
  assign pin_status[3]   = u_harness.dut.u_line3.status_data;
  assign pin_override[0] = u_harness.dut.u_line0.port_override;
  assign pin_override[1] = u_harness.dut.u_line1.port_override;
  assign pin_override[2] = u_harness.dut.u_line2.port_override;
  assign pin_override[3] = u_harness.dut.u_line3.port_override;
  assign pin_lost[0]     = u_harness.dut.u_line0.port_lost;
  assign pin_lost[1]     = u_harness.dut.u_line1.port_lost;
  assign pin_lost[2]     = u_harness.dut.u_line2.port_lost;
  assign pin_lost[3]     = u_harness.dut.u_line3.port_lost;

  // ==========================================================================
  // Forced status writes
  // ==========================================================================

  // The line stream cannot place a write of a chosen VT within one sys_clk
  // cycle, so the macro's write port is forced for one rx_clk edge. Its pins
  // are the same in rtl/ and in the netlists.
  logic [8:0]  forced_addr [PORTS];
  logic [15:0] forced_word [PORTS];
  int          displaced_writes;

  task automatic force_write(input int port);
    case (port)
      0: begin
        force `COLLISION_MACRO(u_line0, A_MEN)  = 1'b1;
        force `COLLISION_MACRO(u_line0, A_ADDR) = forced_addr[0];
        force `COLLISION_MACRO(u_line0, A_DIN)  = forced_word[0];
      end
      1: begin
        force `COLLISION_MACRO(u_line1, A_MEN)  = 1'b1;
        force `COLLISION_MACRO(u_line1, A_ADDR) = forced_addr[1];
        force `COLLISION_MACRO(u_line1, A_DIN)  = forced_word[1];
      end
      2: begin
        force `COLLISION_MACRO(u_line2, A_MEN)  = 1'b1;
        force `COLLISION_MACRO(u_line2, A_ADDR) = forced_addr[2];
        force `COLLISION_MACRO(u_line2, A_DIN)  = forced_word[2];
      end
      default: begin
        force `COLLISION_MACRO(u_line3, A_MEN)  = 1'b1;
        force `COLLISION_MACRO(u_line3, A_ADDR) = forced_addr[3];
        force `COLLISION_MACRO(u_line3, A_DIN)  = forced_word[3];
      end
    endcase
  endtask

  task automatic release_write(input int port);
    case (port)
      0: begin
        release `COLLISION_MACRO(u_line0, A_MEN);
        release `COLLISION_MACRO(u_line0, A_ADDR);
        release `COLLISION_MACRO(u_line0, A_DIN);
      end
      1: begin
        release `COLLISION_MACRO(u_line1, A_MEN);
        release `COLLISION_MACRO(u_line1, A_ADDR);
        release `COLLISION_MACRO(u_line1, A_DIN);
      end
      2: begin
        release `COLLISION_MACRO(u_line2, A_MEN);
        release `COLLISION_MACRO(u_line2, A_ADDR);
        release `COLLISION_MACRO(u_line2, A_DIN);
      end
      default: begin
        release `COLLISION_MACRO(u_line3, A_MEN);
        release `COLLISION_MACRO(u_line3, A_ADDR);
        release `COLLISION_MACRO(u_line3, A_DIN);
      end
    endcase
  endtask

  // Forced from a quarter period before the edge to a quarter after it. The
  // sources only rewrite unchanged words, so a displaced design write loses
  // nothing. It is counted.
  task automatic status_write_at(input int port, input longint half, input int entry, input logic [15:0] word);
    realtime rise;
    rise = rx_edge(port, half);
    #(rise - rx_period[port] / 4.0 - $realtime);
    if (!rx_running[port] || rx_edge(port, half) != rise) begin
      fail($sformatf("port %0d: clock not running at the forced write of entry %0d", port, entry));
      return;
    end
    if (sram_write[port] === 1'b1)
      displaced_writes++;
    forced_addr[port] = 9'(entry);
    forced_word[port] = word;
    if (fault != "no_collision")
      force_write(port);
    #(rise + rx_period[port] / 4.0 - $realtime);
    release_write(port);
  endtask

  // ==========================================================================
  // Reads of the status SRAMs
  // ==========================================================================

  // Address at the macro before edge R, word on B_DOUT after R, word and
  // override at the partition pins after R+1
  typedef struct {
    int          cycle;
    logic [15:0] sram_first;
    logic [15:0] sram_second;
    logic [15:0] pin_first;
    logic [15:0] pin_second;
    logic        override_first;
    logic        override_second;
    logic        replaced_first;
    logic        replaced_second;
  } visit_t;

  int          read_entry    [PORTS][8];
  logic [15:0] read_word     [PORTS][8];
  visit_t      open_visit    [PORTS][VTS];
  visit_t      visits        [PORTS][VTS][$];
  bit          release_watch [PORTS];
  int          release_from  [PORTS];
  int          release_read  [PORTS];
  int          first_sweep_cycle;
  int          untaken_visits;
  int          untaken_cycle [2][$];

  initial begin
    first_sweep_cycle = 0;
    untaken_visits    = 0;
    for (int k = 0; k < PORTS; k++) begin
      release_watch[k] = 1'b0;
      release_from[k]  = 0;
      release_read[k]  = -1;
      for (int index = 0; index < 8; index++)
        read_entry[k][index] = -1;
      for (int vt = 0; vt < VTS; vt++)
        open_visit[k][vt].cycle = -10;
    end
  end

  // The top replaces a word where port_override or port_lost is set at its
  // capture, and takes such a word as holding parity
  function automatic bit member_taken(input visit_t seen, input int entry);
    logic [15:0] first;
    logic [15:0] second;
    bit          first_good;
    bit          second_good;
    logic [15:0] mask;
    // Bench faults lop_rule and rdi_rule leave LOP-V, or RDI-V with the
    // parity bit, out of the words compared
    mask        = fault == "lop_rule" ? 16'hfffd : fault == "rdi_rule" ? 16'h7dff : 16'hffff;
    first       = (seen.replaced_first === 1'b1 ? FAILED_WORD : seen.pin_first) & mask;
    second      = (seen.replaced_second === 1'b1 ? FAILED_WORD : seen.pin_second) & mask;
    first_good  = seen.replaced_first === 1'b1 || parity_holds(seen.pin_first, entry);
    second_good = seen.replaced_second === 1'b1 || parity_holds(seen.pin_second, entry);
    return reads_taken(first, second, first_good, second_good);
  endfunction

  // A visit of a ring is whole once both its ports have their second read
  task automatic count_visit(input int port, input int entry);
    visit_t even;
    visit_t odd;
    if (port % 2 == 0 || visits[port - 1][entry].size() == 0 || visits[port][entry].size() == 0)
      return;
    even = visits[port - 1][entry][visits[port - 1][entry].size() - 1];
    odd  = visits[port][entry][visits[port][entry].size() - 1];
    if (even.cycle != odd.cycle)
      return;
    if (!member_taken(even, entry) || !member_taken(odd, entry)) begin
      untaken_visits++;
      untaken_cycle[port / 2].push_back(odd.cycle);
      if (untaken_cycle[port / 2].size() > 64)
        void'(untaken_cycle[port / 2].pop_front());
      $display("%0t: pair %0d: visit of cycle %0d with a member not taken (port %0d %s, port %0d %s)", $realtime,
               2 * entry + port / 2, odd.cycle, port - 1, member_taken(even, entry) ? "taken" : "not taken", port,
               member_taken(odd, entry) ? "taken" : "not taken");
    end
  endtask

  function automatic bit untaken_at(input int ring, input int first_cycle);
    foreach (untaken_cycle[ring][index])
      if (untaken_cycle[ring][index] == first_cycle)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic read_done(input int port, input int read_cycle, input int entry, input logic [15:0] sram,
                           input logic [15:0] pin, input logic override, input logic lost);
    if (entry >= VTS) begin
      fail($sformatf("port %0d read entry %0d at cycle %0d", port, entry, read_cycle));
      return;
    end
    if (release_watch[port] && read_cycle >= release_from[port] && override === 1'b0 && release_read[port] < 0)
      release_read[port] = read_cycle;
    if (open_visit[port][entry].cycle == read_cycle - 1) begin
      open_visit[port][entry].sram_second     = sram;
      open_visit[port][entry].pin_second      = pin;
      open_visit[port][entry].override_second = override;
      open_visit[port][entry].replaced_second = override | lost;
      visits[port][entry].push_back(open_visit[port][entry]);
      if (visits[port][entry].size() > KEPT_VISITS)
        void'(visits[port][entry].pop_front());
      open_visit[port][entry].cycle = -10;
      count_visit(port, entry);
    end else begin
      open_visit[port][entry].cycle          = read_cycle;
      open_visit[port][entry].sram_first     = sram;
      open_visit[port][entry].pin_first      = pin;
      open_visit[port][entry].override_first = override;
      open_visit[port][entry].replaced_first = override | lost;
    end
  endtask

  always @(negedge sys_clk) begin
    int this_slot;
    int last_slot;
    int next_slot;
    this_slot = cycle % 8;
    last_slot = (cycle + 7) % 8;
    next_slot = (cycle + 1) % 8;
    for (int k = 0; k < PORTS; k++) begin
      if (read_entry[k][this_slot] >= 0)
        read_word[k][this_slot] = sram_word[k];
      if (read_entry[k][last_slot] >= 0 && reset_applied && rst_n === 1'b1)
        read_done(k, cycle - 1, read_entry[k][last_slot], read_word[k][last_slot], pin_status[k], pin_override[k],
                  pin_lost[k]);
      read_entry[k][last_slot] = -1;
      read_entry[k][next_slot] = sram_read[k] === 1'b1 ? int'(sram_addr[k]) : -1;
    end
  end

  // Visit by its first read
  function automatic bit visit_at(input int port, input int entry, input int first_cycle, output visit_t found);
    for (int index = 0; index < visits[port][entry].size(); index++) begin
      if (visits[port][entry][index].cycle == first_cycle) begin
        found = visits[port][entry][index];
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int last_visit(input int port, input int entry);
    if (visits[port][entry].size() == 0)
      return -100000;
    return visits[port][entry][visits[port][entry].size() - 1].cycle;
  endfunction

  // ==========================================================================
  // Loss flag at the partition pins
  // ==========================================================================

  int lost_rises [PORTS];
  int lost_cycle [PORTS];

  initial begin
    for (int k = 0; k < PORTS; k++) begin
      lost_rises[k] = 0;
      lost_cycle[k] = 0;
    end
  end

  always @(negedge sys_clk) begin
    logic previous [PORTS];
    for (int k = 0; k < PORTS; k++) begin
      if (first_sweep_cycle != 0 && previous[k] === 1'b0 && pin_lost[k] === 1'b1) begin
        lost_rises[k]++;
        lost_cycle[k] = cycle;
      end
      previous[k] = pin_lost[k];
    end
  end

  // ==========================================================================
  // Unknown control outputs
  // ==========================================================================

  `include "vtsel_bench_outputs.svh"

  // ==========================================================================
  // Posts at the cross-connect pins
  // ==========================================================================

  // One post a pair that selects the stopped port, for the other member
  bit  sweep_done;
  int  sweep_posts;
  bit  selected       [PAIRS];
  bit  expect_post    [PAIRS];
  int  post_cycle     [PAIRS];
  int  episode_posts;
  int  episode_member;

  initial begin
    sweep_done    = 1'b0;
    sweep_posts   = 0;
    episode_posts = 0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      selected[pair]    = 1'b0;
      expect_post[pair] = 1'b0;
      post_cycle[pair]  = -1;
    end
  end

  always @(negedge sys_clk) begin
    int pair;
    if (xc_valid === 1'b1 && rst_n === 1'b1 && reset_applied) begin
      pair = int'(xc_pair);
      if (pair >= PAIRS) begin
        fail($sformatf("cycle %0d: post of pair %0d", cycle, pair));
      end else if (!sweep_done) begin
        if (pair != sweep_posts || xc_select !== 1'b0)
          fail($sformatf("post-all sweep: post %0d was pair %0d select %b", sweep_posts, pair, xc_select));
        sweep_posts++;
        if (sweep_posts == PAIRS)
          sweep_done = 1'b1;
      end else begin
        if (!expect_post[pair])
          fail($sformatf("cycle %0d: post of pair %0d select %b, not expected (state change)", cycle, pair,
                         xc_select));
        else if (post_cycle[pair] >= 0)
          fail($sformatf("cycle %0d: second post of pair %0d", cycle, pair));
        else if (xc_select !== 1'(1 - episode_member))
          fail($sformatf("cycle %0d: pair %0d posted select %b, expected %0d", cycle, pair, xc_select,
                         1 - episode_member));
        else begin
          post_cycle[pair] = cycle;
          episode_posts++;
        end
        selected[pair] = xc_select;
      end
    end
  end

  // ==========================================================================
  // Configuration port
  // ==========================================================================

  `include "vtsel_bench_config.svh"

  task automatic read_pair_state(input int pair, output logic [31:0] state);
    logic [15:0] reply [3];
    int          reply_count;
    int          taken;
    config_request(OPCODE_READ_STATE, 16'(pair), reply, reply_count, taken);
    state = 32'hxxxx_xxxx;
    if (reply_count != 2)
      fail($sformatf("READ_STATE pair %0d: %0d response words", pair, reply_count));
    else
      state = {reply[1], reply[0]};
  endtask

  task automatic read_provisioning(input int pair, output logic [15:0] value);
    logic [15:0] reply [3];
    int          reply_count;
    int          taken;
    config_request(OPCODE_READ_PROV, 16'(pair), reply, reply_count, taken);
    value = reply_count == 1 ? reply[0] : 16'hxxxx;
  endtask

  task automatic read_reject_count(output logic [15:0] value);
    logic [15:0] reply [3];
    int          reply_count;
    int          taken;
    config_request(OPCODE_READ_REG, 16'd2, reply, reply_count, taken);
    value = reply_count == 1 ? reply[0] : 16'hxxxx;
  endtask

  // ==========================================================================
  // Calibration of the override's release
  // ==========================================================================

  // First read without the override after a return at cal_return. A return
  // whole sys_clk periods later moves it by as many cycles.
  realtime cal_return  [PORTS];
  int      cal_release [PORTS];

  initial
    for (int k = 0; k < PORTS; k++)
      cal_release[k] = -1;

  // ==========================================================================
  // Figures
  // ==========================================================================

  real worst_target;
  real worst_pair;
  int  targets_done;

  initial begin
    worst_target = 0.0;
    worst_pair   = 0.0;
    targets_done = 0;
  end

  // ==========================================================================
  // Target pair state
  // ==========================================================================

  // The other member active on SF, the lost member's kept grade failed and
  // both untaken counts 0
  function automatic logic [31:0] switched_state(input int member);
    logic [31:0] state;
    state      = 32'd0;
    state[0]   = 1'(1 - member);
    state[1]   = 1'(1 - member);
    state[4:2] = REQUEST_SF;
    if (member == 0)
      state[24:23] = 2'd2;
    else
      state[26:25] = 2'd2;
    return state;
  endfunction

  // ==========================================================================
  // One stop
  // ==========================================================================

  // collisions counts visits running with a write of the other member
  // between its reads, from the first visit that reads the failed word
  // twice. release_visit is the visit after that one whose two reads of the
  // stopped port the release falls between, -1 for none. A calibration
  // stops a port that no pair selects.
  task automatic stop_port(input string name, input int port, input bit calibrate, input int collisions,
                           input int release_visit);
    int          ring;
    int          other;
    int          member;
    int          expected;
    int          lost_before;
    int          declare;
    int          deadline;
    int          candidates [$];
    int          last_read  [VTS];
    int          target_vt  [$];
    int          target_pair;
    int          first_visit;
    int          release_target;
    int          last_target;
    longint      write_half [$];
    realtime     window;
    realtime     t_last;
    realtime     t_return;
    logic [31:0] state_before [4];
    logic [31:0] state_after;
    logic [15:0] reject_before;
    logic [15:0] reject_after;
    logic [15:0] old_word;
    logic [15:0] new_word;
    logic [15:0] provisioning;
    visit_t      seen;
    int          untaken_before;
    int          collisions_landed;
    int          other_untaken;
    logic [31:0] release_state;
    logic [31:0] expected_state;
    int          expected_rise;
    bit          release_state_done;
    real         elapsed;
    real         episode_worst;
    bit          ok;
    int          vt;
    int          pair;
    int          visit_cycle;

    ring        = port / 2;
    other       = port ^ 1;
    last_target = 0;
    member      = port % 2;

    // Pairs selecting the port
    expected = 0;
    for (int index = 0; index < VTS; index++) begin
      pair              = 2 * index + ring;
      expect_post[pair] = selected[pair] == 1'(member);
      post_cycle[pair]  = -1;
      if (expect_post[pair])
        expected++;
    end
    if (calibrate ? expected != 0 : expected != VTS)
      fail($sformatf("%s: %0d pairs of ring %0d select port %0d at the start", name, expected, ring, port));
    episode_member = member;
    episode_posts  = 0;

    // Other ring's state
    foreach (SAMPLE_VTS[index])
      read_pair_state(2 * SAMPLE_VTS[index] + (1 - ring), state_before[index]);
    read_reject_count(reject_before);
    untaken_before     = untaken_visits;
    collisions_landed  = 0;
    release_state_done = 1'b0;

    // Stop and loss
    wait_cycles(random_range(50, 400));
    lost_before        = lost_rises[port];
    stop_request[port] = 1'b1;
    wait (!rx_running[port]);
    t_last   = stop_rise[port];
    deadline = cycle + 40;
    while (lost_rises[port] == lost_before && cycle < deadline)
      @(negedge sys_clk);
    if (lost_rises[port] == lost_before)
      fail($sformatf("%s: port %0d not declared lost within 40 cycles of its stop", name, port));
    declare = lost_cycle[port];
    $display("%0t: %s: port %0d stopped, last rising edge at cycle %0.1f, port_lost at cycle %0d (%0.1f cycles)",
             $realtime, name, port, t_last / sys_period_ps, declare, cycles_since(t_last, declare));

    // Pairs last read before the declaration, latest first
    for (int index = 0; index < VTS; index++) begin
      last_read[index] = last_visit(port, index);
      if (expect_post[2 * index + ring] && last_read[index] <= declare - 4 && last_read[index] > declare - PAIRS)
        candidates.push_back(index);
    end
    candidates.rsort(item) with (last_read[item]);

    // Targets with an rx_clk edge inside every collision window
    if (!calibrate) begin
      foreach (candidates[index]) begin
        if (target_vt.size() == (collisions == 0 ? 1 : TARGETS))
          break;
        ok = 1'b1;
        for (int visit = 0; visit < collisions; visit++) begin
          window = sys_edge(last_read[candidates[index]] + PAIRS * (visit + 1));
          write_half.push_back(rise_after(other, window + EDGE_MARGIN_PS));
          if (rx_edge(other, write_half[$]) >= window + sys_period_ps - EDGE_MARGIN_PS)
            ok = 1'b0;
        end
        if (ok)
          target_vt.push_back(candidates[index]);
        else
          repeat (collisions) void'(write_half.pop_back());
      end
      if (target_vt.size() == 0)
        fail($sformatf("%s: no pair with a rising edge of port %0d inside its windows", name, other));
      else
        last_target = last_read[target_vt[0]] + PAIRS * (collisions + 1) + 8;
    end

    // Collisions, RDI-V set and cleared, then the word put back between
    // visits
    foreach (target_vt[index]) begin
      vt          = target_vt[index];
      first_visit = last_read[vt] + PAIRS;
      old_word    = clear_word(vt_label[other][vt], vt);
      new_word    = with_parity(old_word[14:0] | 15'(1 << RDI_BIT), vt);
      for (int visit = 0; visit < collisions; visit++)
        fork
          automatic int          write_port  = other;
          automatic longint      write_edge  = write_half[index * collisions + visit];
          automatic int          write_entry = vt;
          automatic logic [15:0] write_word  = visit % 2 == 0 ? new_word : old_word;
          status_write_at(write_port, write_edge, write_entry, write_word);
        join_none
      if (collisions % 2 == 1)
        fork
          automatic int          write_port  = other;
          automatic longint      write_edge  = rise_after(other, sys_edge(first_visit + PAIRS * (collisions - 1) +
                                                                          PAIRS / 2));
          automatic int          write_entry = vt;
          automatic logic [15:0] write_word  = old_word;
          status_write_at(write_port, write_edge, write_entry, write_word);
        join_none
      $display("%0t: %s: pair %0d (VT %0d), visits from cycle %0d, collisions %0d%s", $realtime, name,
               2 * vt + ring, vt, first_visit, collisions,
               index == 0 && release_visit >= 0 ? $sformatf(", release at visit %0d", release_visit) : "");
    end

    // Return for the release
    release_read[port]  = -1;
    release_watch[port] = 1'b0;
    release_target      = -1;
    if (release_visit >= 0 && target_vt.size() > 0) begin
      release_target = last_read[target_vt[0]] + PAIRS * (release_visit + 1) + 1;
      t_return       = cal_return[port] + realtime'(release_target - cal_release[port]) * sys_period_ps;
      if (fault == "release_late")
        t_return += sys_period_ps;
      if (cal_release[port] < 0 || t_return < $realtime + 20 * sys_period_ps) begin
        fail($sformatf("%s: no return time for the release at cycle %0d", name, release_target));
      end else begin
        release_from[port]  = declare + 8;
        release_watch[port] = 1'b1;
        return_time[port]   = t_return;
        $display("%0t: %s: return at cycle %0.3f for the release at the read of cycle %0d", $realtime, name,
                 t_return / sys_period_ps, release_target);
      end

      // Sent half a sweep ahead, so the release visit serves it
      fork
        automatic int state_pair = 2 * target_vt[0] + ring;
        automatic int send_cycle = release_target - 1 - PAIRS / 2;
        begin
          while (cycle < send_cycle)
            @(negedge sys_clk);
          read_pair_state(state_pair, release_state);
          release_state_done = 1'b1;
        end
      join_none
    end

    // Calibration
    if (calibrate) begin
      wait_cycles(300);
      t_return            = sys_edge(cycle + 10) + realtime'(random_range(0, sys_period_ps - 1));
      release_from[port]  = cycle;
      release_watch[port] = 1'b1;
      return_time[port]   = t_return;
      deadline            = cycle + RELEASE_WAIT;
      while (release_read[port] < 0 && cycle < deadline)
        @(negedge sys_clk);
      if (release_read[port] < 0) begin
        fail($sformatf("%s: override of port %0d not released within %0d cycles of the return", name, port,
                       RELEASE_WAIT));
      end else begin
        cal_return[port]  = t_return;
        cal_release[port] = release_read[port];
        $display("FIGURE calibration port %0d: first read without the override %0.1f cycles after the return",
                 port, (sys_edge(release_read[port]) - t_return) / sys_period_ps);
      end
    end

    // Posts and target visits
    if (!calibrate) begin
      while ((episode_posts < expected || cycle < last_target ||
              (release_target >= 0 && cycle < release_target + 8)) && $realtime < t_last + POST_WAIT * sys_period_ps)
        @(negedge sys_clk);
      wait_cycles(8);
    end

    // Return of a held stop
    if (return_time[port] < 0.0 && !rx_running[port] && !release_watch[port]) begin
      release_from[port]  = cycle;
      release_watch[port] = 1'b1;
      return_time[port]   = sys_edge(cycle + 5) + realtime'(random_range(0, sys_period_ps - 1));
    end
    deadline = cycle + RELEASE_WAIT;
    while (release_read[port] < 0 && cycle < deadline)
      @(negedge sys_clk);
    if (release_read[port] < 0)
      fail($sformatf("%s: override of port %0d not released within %0d cycles", name, port, RELEASE_WAIT));
    release_watch[port] = 1'b0;

    // Time from the last rising edge
    episode_worst = 0.0;
    for (int index = 0; index < VTS; index++) begin
      pair = 2 * index + ring;
      if (!expect_post[pair])
        continue;
      if (post_cycle[pair] < 0) begin
        fail($sformatf("%s: pair %0d not posted within %0d cycles of the last rx_clk edge", name, pair, POST_WAIT));
        continue;
      end
      elapsed = (sys_edge(post_cycle[pair]) - t_last) / sys_period_ps;
      if (elapsed > episode_worst)
        episode_worst = elapsed;
      if (elapsed > loss_limit)
        fail($sformatf("%s: pair %0d posted %0.1f cycles after the last rx_clk edge, limit %0d", name, pair,
                       elapsed, loss_limit));
    end
    if (episode_worst > worst_pair)
      worst_pair = episode_worst;

    // Target visits
    foreach (target_vt[index]) begin
      vt          = target_vt[index];
      pair        = 2 * vt + ring;
      first_visit = last_read[vt] + PAIRS;
      old_word    = clear_word(vt_label[other][vt], vt);
      new_word    = with_parity(old_word[14:0] | 15'(1 << RDI_BIT), vt);
      if (!visit_at(port, vt, last_read[vt], seen) || seen.override_first !== 1'b0)
        fail($sformatf("%s: pair %0d: the visit of cycle %0d read port %0d with the override", name, pair,
                       last_read[vt], port));
      if (!visit_at(port, vt, first_visit, seen) || seen.override_first !== 1'b1 || seen.override_second !== 1'b1)
        fail($sformatf("%s: pair %0d: the visit of cycle %0d did not read port %0d failed twice", name, pair,
                       first_visit, port));
      for (int visit = 0; visit < collisions; visit++) begin
        visit_cycle = first_visit + PAIRS * visit;
        if (!visit_at(other, vt, visit_cycle, seen))
          fail($sformatf("%s: pair %0d: no visit at cycle %0d, the collision did not land", name, pair,
                         visit_cycle));
        else if (seen.sram_first !== (visit % 2 == 0 ? old_word : new_word) ||
                 seen.sram_second !== (visit % 2 == 0 ? new_word : old_word))
          fail($sformatf("%s: pair %0d: port %0d read %h then %h at cycle %0d, the collision did not land",
                         name, pair, other, seen.sram_first, seen.sram_second, visit_cycle));
        else begin
          collisions_landed++;
          if (!untaken_at(ring, visit_cycle))
            fail($sformatf("%s: pair %0d: the collision visit of cycle %0d counted as taken", name, pair,
                           visit_cycle));
          $display("%0t: %s: pair %0d: port %0d read %h then %h at cycle %0d (collision)", $realtime, name, pair,
                   other, seen.sram_first, seen.sram_second, visit_cycle);
        end
      end
      if (index == 0 && release_target >= 0) begin
        visit_cycle = release_target - 1;
        if (!visit_at(port, vt, visit_cycle, seen) || seen.override_first !== 1'b1 ||
            seen.override_second !== 1'b0)
          fail($sformatf("%s: pair %0d: override at the reads of cycle %0d %b then %b, the release did not land (first read without it at cycle %0d)",
                         name, pair, visit_cycle, seen.override_first, seen.override_second, release_read[port]));
        else
          $display("%0t: %s: pair %0d: port %0d read with the override, then %h without it, at cycle %0d (release)",
                   $realtime, name, pair, port, seen.pin_second, visit_cycle);
        expected_state = switched_state(member) |
                         (fault == "release_state" ? 32'h0800_0000 << (2 * member) : 32'd0);
        if (untaken_at(ring, visit_cycle))
          fail($sformatf("%s: pair %0d: a member not taken at the release visit of cycle %0d", name, pair,
                         visit_cycle));
        if (!release_state_done)
          fail($sformatf("%s: pair %0d: READ_STATE at the release visit not answered", name, pair));
        else if (release_state !== expected_state)
          fail($sformatf("%s: pair %0d: READ_STATE at the release visit returned %h, expected %h", name, pair,
                         release_state, expected_state));
      end
      expected_state = switched_state(member) ^ (fault == "target_state" ? 32'h0100_0000 << (2 * member) : 32'd0);
      read_pair_state(pair, state_after);
      if (state_after !== expected_state)
        fail($sformatf("%s: pair %0d: READ_STATE after the stop's visits returned %h, expected %h", name, pair,
                       state_after, expected_state));
      if (post_cycle[pair] >= 0) begin
        elapsed = (sys_edge(post_cycle[pair]) - t_last) / sys_period_ps;
        if (elapsed > worst_target)
          worst_target = elapsed;
        $display("FIGURE %s pair %0d: post %0.1f cycles after the last rx_clk edge (first failed visit %0.1f)",
                 name, pair, elapsed, (sys_edge(first_visit) - t_last) / sys_period_ps);
      end
      read_provisioning(pair, provisioning);
      if (provisioning[11:5] !== 7'd0 || provisioning[1] !== 1'b0)
        fail($sformatf("%s: pair %0d provisioned %h, expected a hold-off of 0 without exchange", name, pair,
                       provisioning));
      targets_done++;
    end
    if (!calibrate)
      $display("FIGURE %s: %0d of %0d pairs posted, worst %0.1f cycles after the last rx_clk edge", name,
               episode_posts, expected, episode_worst);

    // Port restored
    source_run[port] = 1'b0;
    wait_cycles(550);
    load_port(port);
    wait_cycles(4);
    source_run[port] = 1'b1;
    wait_cycles(2 * PAIRS);

    // Other member's entries and other ring's state
    for (int index = 0; index < VTS; index++)
      if (stored_status(other, index) !== clear_word(vt_label[other][index], index))
        fail($sformatf("%s: port %0d VT %0d holds %h, expected %h", name, other, index,
                       stored_status(other, index), clear_word(vt_label[other][index], index)));
    foreach (SAMPLE_VTS[index]) begin
      read_pair_state(2 * SAMPLE_VTS[index] + (1 - ring), state_after);
      if (state_after !== state_before[index])
        fail($sformatf("%s: pair %0d of ring %0d changed state from %h to %h", name,
                       2 * SAMPLE_VTS[index] + (1 - ring), 1 - ring, state_before[index], state_after));
    end
    // Every visit with a member not taken counts one: the collisions, none
    // at a release, and at most the visit that the declaration splits and
    // the one that the rewrite of the port splits
    read_reject_count(reject_after);
    other_untaken = untaken_visits - untaken_before - collisions_landed;
    $display("FIGURE %s: REJECT_COUNT rose by %0d, %0d collisions landed, %0d other visits with a member not taken",
             name, 16'(reject_after - reject_before), collisions_landed, other_untaken);
    expected_rise = untaken_visits - untaken_before + (fault == "reject_count" ? 1 : 0);
    if (int'(16'(reject_after - reject_before)) != expected_rise)
      fail($sformatf("%s: REJECT_COUNT rose by %0d, expected %0d (%0d collisions, %0d other visits)", name,
                     16'(reject_after - reject_before), expected_rise, collisions_landed, other_untaken));
    if (other_untaken < 0 || other_untaken > (fault == "other_limit" ? 0 : 2))
      fail($sformatf("%s: %0d visits with a member not taken besides the collisions", name, other_untaken));
    for (int index = 0; index < VTS; index++)
      expect_post[2 * index + ring] = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int deadline;
    int release_visit;

    // Chip reset
    rst_n = 1'b1;
    wait_cycles(6);
    rst_n         = 1'b0;
    reset_applied = 1'b1;
    @(posedge sys_clk);
    x_check = 1'b1;
    wait_cycles(20);
    rst_n = 1'b1;

    // Post-all sweep and the fill of every port
    deadline = cycle + 5000;
    while ((!sweep_done || pin_override[0] !== 1'b0 || pin_override[1] !== 1'b0 || pin_override[2] !== 1'b0 ||
            pin_override[3] !== 1'b0) && cycle < deadline)
      @(negedge sys_clk);
    if (!sweep_done)
      fail($sformatf("post-all sweep posted %0d pairs", sweep_posts));
    first_sweep_cycle = cycle;
    if (sys_edge(cycle) != edge_time[cycle % 128])
      fail($sformatf("cycle %0d rose at %0t, expected %0t", cycle, edge_time[cycle % 128], sys_edge(cycle)));
    for (int k = 0; k < PORTS; k++) begin
      if (pin_override[k] !== 1'b0 || pin_lost[k] !== 1'b0)
        fail($sformatf("port %0d: override %b lost %b after init done", k, pin_override[k], pin_lost[k]));
      check_filled_port(k);
    end

    // Acquired state written into the SRAM models
    for (int k = 0; k < PORTS; k++)
      load_port(k);
    sources_start = 1'b1;
    wait_cycles(1400);
    $display("%0t: acquired state loaded, cycle %0d", $realtime, cycle);

    // Release one visit after the last collision
    release_visit = collision_visits;

    // Ring 0
    stop_port("calibration", 1, 1'b1, 0, -1);
    stop_port("calibration", 3, 1'b1, 0, -1);
    stop_port("collision", 0, 1'b0, collision_visits, -1);
    stop_port("both", 1, 1'b0, collision_visits, release_visit);

    // Ring 1
    stop_port("plain", 2, 1'b0, 0, -1);
    stop_port("release", 3, 1'b0, 0, 1);

    $display("FIGURE targets %0d", targets_done);
    $display("FIGURE displaced design writes %0d", displaced_writes);
    $display("FIGURE worst_target_cycles %0.1f", worst_target);
    $display("FIGURE worst_pair_cycles %0.1f", worst_pair);
    $display("FIGURE analysis_cycles %0d, limit %0d", ANALYSIS_BOUND, loss_limit);
    $display("collision test: %0d cycles, %0d errors", cycle, error_count);
    if (error_count != 0)
      $fatal(1, "collision test failed");
    $display("collision test: PASS");
    $finish;
  end

  // ==========================================================================
  // Deliberate faults
  // ==========================================================================

  // An unknown control output
  initial begin
    if (fault == "x_output") begin
      wait (targets_done == 1);
      @(negedge sys_clk);
      force cfg_in_ready = 1'bx;
      wait_cycles(2);
      release cfg_in_ready;
    end
  end

  // Port 2 overridden for a sweep
  initial begin
    if (fault == "other_port") begin
      wait (targets_done == 1);
      force u_harness.dut.u_line2.port_override = 1'b1;
      wait_cycles(PAIRS + 8);
      release u_harness.dut.u_line2.port_override;
    end
  end

  // Watchdog
  initial begin
    #1;
    wait (cycle == RUN_LIMIT);
    fail($sformatf("no end after %0d cycles", RUN_LIMIT));
    $fatal(1, "collision test failed");
  end

endmodule
