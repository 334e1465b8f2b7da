// ============================================================================
// vtsel_short_stop_tb.sv
// Line-clock stops of one period upward under traffic
// ============================================================================

`timescale 1ps/1ps

// The final netlists keep the macro instances under escaped names
`ifdef VTSEL_GATE
  `define VTSEL_STATUS_WRITE(line) u_harness.dut.line.\u_status_ram.u_macro .A_MEN
`else
  `define VTSEL_STATUS_WRITE(line) u_harness.dut.line.u_status_ram.u_macro.A_MEN
`endif

module vtsel_short_stop_tb;

  import vtsel_line_clock_pkg::*;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam real RX_NOMINAL_PS  = 1.0e6 / 77.76;
  localparam real PPM_LIMIT      = 20.0;
  localparam int  CLEAN_CYCLES   = 1000000;
  localparam int  STOP_LIMIT     = 400000;
  localparam int  LOST_BOUND     = 8;

  // Stop kinds
  localparam int KIND_PHASE      = 0;
  localparam int KIND_WRITE_HIGH = 1;
  localparam int KIND_WRITE_LOW  = 2;
  localparam int KIND_FILL       = 3;

  // High time in percent of the period, which places the falling-edge samples
  function automatic int sys_duty_from_plusargs();
    int duty;
    if ($value$plusargs("sys_duty=%d", duty))
      return duty;
    return 50;
  endfunction

  int          sys_period_ps = sys_period_from_plusargs();
  int          sys_high_ps   = sys_period_ps * sys_duty_from_plusargs() / 100;
  int unsigned seed;
  string       fault;
  string       mode;
  string       lengths_text;
  int          stop_lengths [$];
  int          write_stops;
  int          fill_stops;
  int          clean_cycles;
  int          cycle_limit;
  int          loss_bound;
  int          declare_bound;
  int          lost_bound;
  real         rx_ppm       [PORTS];
  real         rx_period    [PORTS];
  int          rx_offset    [PORTS];
  int          source_delay [PORTS];
  bit          sources_start;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("fault=%s", fault))
      fault = "";
    if (!$value$plusargs("mode=%s", mode))
      mode = "stops";
    if (!$value$plusargs("lengths=%s", lengths_text))
      lengths_text = "1,2,3,4,5,6,8,200";
    if (!$value$plusargs("write_stops=%d", write_stops))
      write_stops = 1;
    if (!$value$plusargs("fill_stops=%d", fill_stops))
      fill_stops = 1;
    if (!$value$plusargs("cycles=%d", clean_cycles))
      clean_cycles = CLEAN_CYCLES;
    random_state  = seed * 32'h2545F491 + 32'h6A09E667;
    error_count   = 0;
    sources_start = 1'b0;
    parse_lengths();

    loss_bound    = fault == "bound" ? 100 : LOSS_BOUND;
    declare_bound = fault == "declare" ? 2 : DECLARE_BOUND;
    lost_bound    = fault == "lost_bound" ? 3 : LOST_BOUND;
    cycle_limit   = mode == "clean" ? clean_cycles + 20000 : STOP_LIMIT;

    // The clean run puts two ports at each end of the offset range
    for (int k = 0; k < PORTS; k++) begin
      if (mode == "clean")
        rx_ppm[k] = (k % 2 == 0) == (seed % 2 == 1) ? PPM_LIMIT : -PPM_LIMIT;
      else
        rx_ppm[k] = real'(random_range(-200, 200)) / 10.0;
      rx_period[k]    = RX_NOMINAL_PS / (1.0 + rx_ppm[k] * 1.0e-6);
      rx_offset[k]    = random_range(0, int'(RX_NOMINAL_PS));
      source_delay[k] = random_range(0, 600);
      draw_vts(k);
    end
    $display("short-stop test: seed %0d mode %s fault '%s' sys_clk %0d ps, high %0d ps", seed, mode, fault,
             sys_period_ps, sys_high_ps);
    for (int k = 0; k < PORTS; k++)
      $display("FIGURE rx_clk port %0d %0.4f ps (%+0.1f ppm)", k, rx_period[k], rx_ppm[k]);
  end

  task automatic parse_lengths();
    string item;
    item = "";
    for (int index = 0; index <= lengths_text.len(); index++) begin
      if (index == lengths_text.len() || lengths_text[index] == ",") begin
        if (item.len() > 0)
          stop_lengths.push_back(item.atoi());
        item = "";
      end else begin
        item = {item, lengths_text.substr(index, index)};
      end
    end
  endtask

  // ==========================================================================
  // Status words of this RTL
  // ==========================================================================

  // Release 1.6 takes the entry's address into the parity, and release 1.5
  // the word alone. The fill shows which, and every word of the bench then
  // follows it through word_parity_only. Release 1.6's top also takes the
  // failed word where port_lost is set at the edge that captures a read, and
  // so does the bench with that parity.
  bit address_parity;
  bit lost_replaces;

  `include "vtsel_bench_clocks.svh"

  // ==========================================================================
  // Line clocks
  // ==========================================================================

  bit          rx_running       [PORTS];
  bit          stop_request     [PORTS];
  int          stop_kind        [PORTS];
  logic        stop_level       [PORTS];
  real         stop_hold        [PORTS];
  realtime     last_rise        [PORTS];
  realtime     stop_last_rise   [PORTS];
  realtime     restart_time     [PORTS];
  realtime     return_rise      [PORTS];
  wire         status_write     [PORTS];

  assign status_write[0] = `VTSEL_STATUS_WRITE(u_line0);
  assign status_write[1] = `VTSEL_STATUS_WRITE(u_line1);
  assign status_write[2] = `VTSEL_STATUS_WRITE(u_line2);
  assign status_write[3] = `VTSEL_STATUS_WRITE(u_line3);

  // Edges at absolute times, so the offset holds over the run to within 1 ps.
  // A stop holds the level after an edge; a write stop takes the rising edge
  // that writes the status SRAM (high) or the fall ahead of it (low).
  for (genvar k = 0; k < PORTS; k++) begin : g_clock
    initial begin
      real next_edge;
      bit  writing;
      rx_clk[k]         = 1'b0;
      rx_running[k]     = 1'b1;
      stop_request[k]   = 1'b0;
      last_rise[k]      = -1.0;
      stop_last_rise[k] = -2.0;
      return_rise[k]    = 1.0e30;
      #1;
      next_edge = real'(rx_offset[k]) + 1.0;
      forever begin
        #(next_edge - $realtime);
        if (!rx_running[k]) begin
          rx_running[k]   = 1'b1;
          restart_time[k] = $realtime;
        end
        writing   = status_write[k] === 1'b1;
        rx_clk[k] = ~rx_clk[k];
        if (rx_clk[k]) begin
          if (last_rise[k] == stop_last_rise[k])
            return_rise[k] = $realtime;
          last_rise[k] = $realtime;
        end
        next_edge += rx_period[k] / 2.0;
        if (stop_request[k] && rx_clk[k] === stop_level[k] &&
            (stop_kind[k] == KIND_PHASE || writing)) begin
          stop_request[k]   = 1'b0;
          rx_running[k]     = 1'b0;
          stop_last_rise[k] = last_rise[k];
          return_rise[k]    = 1.0e30;
          next_edge += stop_hold[k];
        end
      end
    end
  end

  // ==========================================================================
  // Design and line sources
  // ==========================================================================

  `include "vtsel_bench_sources.svh"

  // ==========================================================================
  // Partition pins
  // ==========================================================================

  // The selector's reads are taken at the partition's status_rd and
  // status_addr one cycle late, where its SRAM read enable has them
  wire        pin_read       [PORTS];
  wire [8:0]  pin_read_addr  [PORTS];
  wire [15:0] pin_status     [PORTS];
  wire        pin_override   [PORTS];
  wire        pin_lost       [PORTS];
  logic       probe_read_enable [PORTS];
  logic [8:0] probe_read_addr   [PORTS];

  assign pin_read[0]      = u_harness.dut.u_line0.status_rd;
  assign pin_read[1]      = u_harness.dut.u_line1.status_rd;
  assign pin_read[2]      = u_harness.dut.u_line2.status_rd;
  assign pin_read[3]      = u_harness.dut.u_line3.status_rd;
  assign pin_read_addr[0] = u_harness.dut.u_line0.status_addr;
  assign pin_read_addr[1] = u_harness.dut.u_line1.status_addr;
  assign pin_read_addr[2] = u_harness.dut.u_line2.status_addr;
  assign pin_read_addr[3] = u_harness.dut.u_line3.status_addr;
  assign pin_status[0]    = u_harness.dut.u_line0.status_data;
  assign pin_status[1]    = u_harness.dut.u_line1.status_data;
  assign pin_status[2]    = u_harness.dut.u_line2.status_data;
  assign pin_status[3]    = u_harness.dut.u_line3.status_data;
  assign pin_override[0]  = u_harness.dut.u_line0.port_override;
  assign pin_override[1]  = u_harness.dut.u_line1.port_override;
  assign pin_override[2]  = u_harness.dut.u_line2.port_override;
  assign pin_override[3]  = u_harness.dut.u_line3.port_override;
  assign pin_lost[0]      = u_harness.dut.u_line0.port_lost;
  assign pin_lost[1]      = u_harness.dut.u_line1.port_lost;
  assign pin_lost[2]      = u_harness.dut.u_line2.port_lost;
  assign pin_lost[3]      = u_harness.dut.u_line3.port_lost;

  // Sampled on the falling edge, away from the netlist's register updates
  always @(negedge sys_clk) begin
    for (int k = 0; k < PORTS; k++) begin
      probe_read_enable[k] <= pin_read[k];
      probe_read_addr[k]   <= pin_read_addr[k];
    end
  end

  int enable_cycle = 1000000000;
  bit reset_applied = 1'b0;

  // The reference takes release 1.5's rules, parity over the word and the
  // override alone. Under release 1.6's rules each word is shown to it with
  // its parity bit moved onto the word, and port_lost joins the override.
  logic [8:0]  data_addr_d1   [PORTS];
  logic [8:0]  data_addr_d2   [PORTS];
  logic [8:0]  data_addr_d3   [PORTS];
  logic [15:0] shown_status   [PORTS];
  logic        shown_override [PORTS];

  always @(negedge sys_clk) begin
    for (int k = 0; k < PORTS; k++) begin
      data_addr_d1[k] <= pin_read_addr[k];
      data_addr_d2[k] <= data_addr_d1[k];
      data_addr_d3[k] <= data_addr_d2[k];
    end
  end

  always_comb begin
    for (int k = 0; k < PORTS; k++) begin
      shown_status[k]   = {pin_status[k][15] ^ (address_parity & ^data_addr_d3[k]), pin_status[k][14:0]};
      shown_override[k] = pin_override[k] | (lost_replaces & pin_lost[k]);
    end
  end

  vtsel_selector_reference u_reference (
    .sys_clk       (sys_clk),
    .cycle         (cycle),
    .enable_cycle  (enable_cycle),
    .read_enable   (probe_read_enable),
    .read_addr     (probe_read_addr),
    .status_data   (shown_status),
    .port_override (shown_override),
    .xc_valid      (reset_applied ? xc_valid : 1'b0),
    .xc_pair       (xc_pair),
    .xc_select     (xc_select)
  );

  `include "vtsel_bench_memories.svh"

  // ==========================================================================
  // Port phases and the read monitor
  // ==========================================================================

  typedef enum int {
    PHASE_INIT,
    PHASE_LOADING,
    PHASE_RUN,
    PHASE_STOPPED,
    PHASE_DECLARED,
    PHASE_LOP
  } phase_t;

  phase_t      phase          [PORTS];
  bit          loaded_over    [PORTS];
  int          change_cycle   [PORTS];
  int          declare_cycle  [PORTS];
  bit          override_seen  [PORTS];
  int          lop_reads      [PORTS];
  bit          lop_vt_seen    [PORTS][VTS];
  int          stale_reads    [PORTS];
  int          replaced_reads [PORTS];
  int          wrong_reads    [PORTS];
  real         worst_declare;
  int          first_init_cycle;
  int          reads_checked;

  `include "vtsel_bench_reads.svh"

  initial begin
    worst_declare    = 0.0;
    first_init_cycle = 0;
    reads_checked    = 0;
    for (int k = 0; k < PORTS; k++) begin
      phase[k]          = PHASE_INIT;
      override_seen[k]  = 1'b1;
      stale_reads[k]    = 0;
      replaced_reads[k] = 0;
      wrong_reads[k]    = 0;
      declare_cycle[k]  = 32'h7fffffff;
    end
  end

  // A wrong read is reported once a stop, and counted
  task automatic wrong_read(input int port, input string message);
    if (wrong_reads[port] == 0)
      fail(message);
    wrong_reads[port]++;
  endtask

  task automatic monitor_read(input int port, input int read_cycle, input int vt,
                              input logic [15:0] word, input logic override, input logic lost);
    logic [15:0] clear;
    real         elapsed;
    bit          returned;

    if (vt >= VTS) begin
      fail($sformatf("port %0d read entry %0d", port, vt));
      return;
    end
    clear = clear_word(vt_label[port][vt], vt);
    reads_checked++;

    case (phase[port])
      PHASE_INIT: begin
        if (override !== 1'b1 && word[14:0] !== 15'h0002)
          fail($sformatf("port %0d VT %0d read %h before loading, expected LOP-V", port, vt, word));
      end

      PHASE_LOADING: begin
        if (override !== 1'b0 ||
            word !== (read_cycle > change_cycle[port] ? clear : loaded_over[port] ? fill_word(vt) : clear))
          fail($sformatf("port %0d VT %0d read %h override %b while loading", port, vt, word, override));
      end

      PHASE_RUN: begin
        if (override !== 1'b0 || word !== clear)
          wrong_read(port, $sformatf("port %0d VT %0d changed: read %h override %b, expected %h at cycle %0d",
                                     port, vt, word, override, clear, read_cycle));
      end

      // A read after the clock's return must reach the selector as the
      // failed word. Before the return the words from before the stop may
      // stand until the declaration, undisturbed, and after the bound any
      // such word is stale.
      PHASE_STOPPED: begin
        elapsed  = cycles_since(stop_last_rise[port], read_cycle);
        returned = edge_time[read_cycle % 128] >= return_rise[port];
        if (override === 1'b1) begin
          phase[port]         = PHASE_DECLARED;
          declare_cycle[port] = read_cycle;
          if (elapsed > worst_declare)
            worst_declare = elapsed;
          if (elapsed > declare_bound)
            fail($sformatf("port %0d: first failed read %0.1f cycles after the last rx_clk edge, bound %0d",
                           port, elapsed, declare_bound));
        end else if (override !== 1'b0) begin
          fail($sformatf("port %0d: port_override unknown", port));
        end else if (lost_replaces && lost === 1'b1) begin
          replaced_reads[port]++;
        end else if (returned || elapsed > declare_bound) begin
          if (word === clear)
            stale_reads[port]++;
          else
            wrong_read(port, $sformatf("port %0d VT %0d read %h after the stop, neither its word %h nor LOP-V",
                                       port, vt, word, clear));
        end else if (word !== clear) begin
          wrong_read(port, $sformatf("port %0d VT %0d read %h before the loss was declared, a disturbed word (expected %h)",
                                     port, vt, word, clear));
        end
      end

      PHASE_DECLARED: begin
        if (override === 1'b0) begin
          elapsed = ($realtime - restart_time[port]) / rx_period[port];
          if (rx_running[port] !== 1'b1 || elapsed < FILL_RX_CYCLES)
            fail($sformatf("port %0d: override dropped %0.1f rx cycles after the restart, before the fill",
                           port, elapsed));
          phase[port] = PHASE_LOP;
          // Deliberate fault: the words from before the stop come back
          if (fault == "stale")
            load_port(port);
          check_filled_port(port);
          if (word !== fill_word(vt))
            wrong_read(port, $sformatf("port %0d VT %0d read %h after restart, expected LOP-V %h (stale status)",
                                       port, vt, word, fill_word(vt)));
        end else if (override !== 1'b1) begin
          fail($sformatf("port %0d: port_override unknown", port));
        end
      end

      PHASE_LOP: begin
        if (override !== 1'b0)
          wrong_read(port, $sformatf("port %0d VT %0d: override %b after init done", port, vt, override));
        else if (word !== (read_cycle > change_cycle[port] ? clear : fill_word(vt)))
          wrong_read(port, $sformatf("port %0d VT %0d read %h after restart, expected LOP-V %h (stale status)",
                                     port, vt, word, fill_word(vt)));
        else if (read_cycle <= change_cycle[port] && !lop_vt_seen[port][vt]) begin
          lop_vt_seen[port][vt] = 1'b1;
          lop_reads[port]++;
        end
      end

      default: ;
    endcase
    override_seen[port] = override === 1'b1;
  endtask

  always @(negedge sys_clk) begin
    for (int k = 0; k < PORTS; k++) begin
      if (monitor_valid_d2[k] === 1'b1 && rst_n === 1'b1 && reset_applied)
        monitor_read(k, cycle - 1, int'(monitor_addr_d2[k]), pin_status[k], pin_override[k], pin_lost[k]);
      shift_reads(k);
    end
  end

  // ==========================================================================
  // Loss flag at the partition pins
  // ==========================================================================

  int  lost_rises   [PORTS];
  int  lost_cycle   [PORTS];
  real worst_lost;

  initial begin
    worst_lost = 0.0;
    for (int k = 0; k < PORTS; k++) begin
      lost_rises[k] = 0;
      lost_cycle[k] = 0;
    end
  end

  always @(negedge sys_clk) begin
    logic previous [PORTS];
    for (int k = 0; k < PORTS; k++) begin
      if (first_init_cycle != 0 && previous[k] === 1'b0 && pin_lost[k] === 1'b1) begin
        lost_rises[k]++;
        lost_cycle[k] = cycle;
      end
      if (first_init_cycle != 0 && $isunknown(pin_lost[k]))
        fail($sformatf("cycle %0d: port_lost of port %0d unknown", cycle, k));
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

  // A stop of a ring's port is the ring's episode. The pairs that select the
  // stopped port must post the other member, and no other pair may post.
  bit  episode_active   [2];
  int  episode_port     [2];
  int  episode_expected [2];
  int  episode_posts    [2];
  real episode_loss     [2];
  bit  episode_switch   [PAIRS];
  bit  episode_posted   [PAIRS];
  real worst_loss;
  int  sweep_posts;
  int  sweep_last_cycle;

  initial begin
    worst_loss  = 0.0;
    sweep_posts = 0;
    for (int ring = 0; ring < 2; ring++)
      episode_active[ring] = 1'b0;
  end

  always @(negedge sys_clk) begin
    real elapsed;
    int  ring;
    if (xc_valid === 1'b1 && rst_n === 1'b1 && reset_applied) begin
      ring = int'(xc_pair) % 2;
      if (xc_pair >= PAIRS) begin
        fail($sformatf("cycle %0d: post of pair %0d", cycle, xc_pair));
      end else if (enable_cycle > cycle) begin
        if (sweep_posts >= PAIRS)
          fail($sformatf("cycle %0d: post of pair %0d after the post-all sweep", cycle, xc_pair));
        else if (xc_pair !== 10'(sweep_posts % PAIRS) || xc_select !== 1'b0)
          fail($sformatf("post-all sweep: post %0d was pair %0d select %b", sweep_posts, xc_pair, xc_select));
        if (sweep_posts > 0 && sweep_posts < PAIRS && cycle != sweep_last_cycle + 1)
          fail($sformatf("post-all sweep: gap before post %0d", sweep_posts));
        sweep_posts++;
        sweep_last_cycle = cycle;
      end else if (!episode_active[ring]) begin
        fail($sformatf("cycle %0d: post of pair %0d select %b with no line clock of its ring stopped (selection changed)",
                       cycle, xc_pair, xc_select));
      end else if (!episode_switch[xc_pair]) begin
        fail($sformatf("cycle %0d: post of pair %0d select %b, which did not select stopped port %0d",
                       cycle, xc_pair, xc_select, episode_port[ring]));
      end else if (episode_posted[xc_pair]) begin
        fail($sformatf("cycle %0d: second post of pair %0d in one stop", cycle, xc_pair));
      end else begin
        episode_posted[xc_pair] = 1'b1;
        episode_posts[ring]++;
        if (xc_select !== 1'(1 - episode_port[ring] % 2))
          fail($sformatf("pair %0d selected port %b while port %0d is lost", xc_pair, xc_select,
                         episode_port[ring]));
        elapsed = cycles_since(stop_last_rise[episode_port[ring]], cycle);
        if (elapsed > episode_loss[ring])
          episode_loss[ring] = elapsed;
      end
    end
  end

  // ==========================================================================
  // Configuration port
  // ==========================================================================

  `include "vtsel_bench_config.svh"

  // ==========================================================================
  // One stop and restart
  // ==========================================================================

  int  stop_number;
  int  stops_done;
  int  class_stops    [int];
  int  class_declared [int];
  int  class_stale    [int];
  int  undeclared_stops;
  int  total_replaced;

  initial begin
    stop_number      = 0;
    stops_done       = 0;
    undeclared_stops = 0;
    total_replaced   = 0;
  end

  function automatic string kind_name(input int kind);
    case (kind)
      KIND_PHASE:      return "random phase";
      KIND_WRITE_HIGH: return "at a status write, clock high";
      KIND_WRITE_LOW:  return "at a status write, clock low";
      default:         return "inside the fill";
    endcase
  endfunction

  // Hold the clock for length missing rising edges and a random fraction
  // of a period more, after a high or low level as the kind asks
  task automatic stop_clock(input int port, input int kind, input int length);
    stop_kind[port]  = kind == KIND_FILL ? KIND_WRITE_HIGH : kind;
    stop_level[port] = kind == KIND_WRITE_LOW ? 1'b0 :
                       kind == KIND_PHASE ? 1'(random_range(0, 1)) : 1'b1;
    stop_hold[port]  = rx_period[port] * (real'(length) + real'(random_range(0, 999)) / 1000.0);
    stop_request[port] = 1'b1;
    wait (!rx_running[port]);
  endtask

  // Waits for the loss at the pins and says whether it came in the bound
  // Waits for the loss at the pins and says whether it came in the bound.
  // The flag itself must rise within the specification's 8 cycles.
  task automatic wait_declared(input int port, input int rises_before, input string name, output bit declared);
    realtime limit;
    real     elapsed;
    limit = stop_last_rise[port] + (declare_bound + 1) * sys_period_ps;
    while (lost_rises[port] == rises_before && $realtime < limit)
      @(negedge sys_clk);
    declared = lost_rises[port] != rises_before;
    if (declared) begin
      elapsed = cycles_since(stop_last_rise[port], lost_cycle[port]);
      if (elapsed > worst_lost)
        worst_lost = elapsed;
      if (elapsed > lost_bound)
        fail($sformatf("%s: port_lost rose %0.1f cycles after the last rising edge, bound %0d", name, elapsed,
                       lost_bound));
    end
  endtask

  task automatic stop_and_restart(input int port, input int kind, input int length);
    int    ring;
    int    number;
    int    rises_before;
    bit    declared;
    bit    fill_declared;
    int    deadline;
    int    lop_cycles;
    string name;
    int    class_key;

    ring   = port / 2;
    number = stop_number++;
    name   = $sformatf("stop %0d: port %0d, %0d rx_clk period%s %s", number, port, length,
                       length == 1 ? "" : "s", kind_name(kind));
    wait_cycles(random_range(50, 400));

    // Pairs of the ring that select this port now
    episode_expected[ring] = 0;
    for (int vt = 0; vt < VTS; vt++) begin
      episode_switch[2 * vt + ring] = u_reference.pair_state[2 * vt + ring][1] == 1'(port % 2);
      episode_posted[2 * vt + ring] = 1'b0;
      if (episode_switch[2 * vt + ring])
        episode_expected[ring]++;
    end
    for (int vt = 0; vt < VTS; vt++)
      lop_vt_seen[port][vt] = 1'b0;
    lop_reads[port]      = 0;
    stale_reads[port]    = 0;
    replaced_reads[port] = 0;
    wrong_reads[port]    = 0;
    change_cycle[port]   = 32'h7fffffff;
    episode_posts[ring]  = 0;
    episode_loss[ring]   = 0.0;
    episode_port[ring]   = port;
    episode_active[ring] = 1'b1;
    rises_before         = lost_rises[port];

    // The first stop of a fill kind is long, so that the fill follows
    if (kind == KIND_FILL) begin
      stop_clock(port, KIND_PHASE, 8);
    end else begin
      stop_clock(port, kind, length);
    end
    phase[port] = PHASE_STOPPED;
    $display("%0t: %s, level %b, last rising edge at cycle %0.1f", $realtime, name, stop_level[port],
             stop_last_rise[port] / sys_period_ps);
    wait_declared(port, rises_before, name, declared);

    // A second stop inside the fill, seen at port_lost alone
    fill_declared = 1'b1;
    if (kind == KIND_FILL && declared) begin
      wait (rx_running[port]);
      deadline = cycle + 200;
      while (pin_lost[port] !== 1'b0 && cycle < deadline)
        @(negedge sys_clk);
      repeat (random_range(20, 400)) @(posedge rx_clk[port]);
      if (status_write[port] !== 1'b1)
        fail($sformatf("%s: status SRAM not writing 20 to 400 rx_clk cycles into the fill", name));
      rises_before = lost_rises[port];
      stop_clock(port, KIND_FILL, length);
      $display("%0t: %s, stopped again in the fill", $realtime, name);
      wait_declared(port, rises_before, name, fill_declared);
    end

    wait (rx_running[port]);
    class_key = 4 * length + kind;
    if (!class_stops.exists(class_key)) begin
      class_stops[class_key]    = 0;
      class_declared[class_key] = 0;
      class_stale[class_key]    = 0;
    end
    class_stops[class_key]++;
    if (declared && fill_declared)
      class_declared[class_key]++;
    if (!declared || !fill_declared) begin
      undeclared_stops++;
      fail($sformatf("%s: loss not declared at port_lost within %0d cycles of the last rising edge",
                     name, declare_bound));
    end

    // Every pair that selected the port posts the other member
    while ($realtime < stop_last_rise[port] + (loss_bound + 20) * sys_period_ps &&
           episode_posts[ring] < episode_expected[ring])
      @(negedge sys_clk);
    wait_cycles(8);
    if (episode_posts[ring] != episode_expected[ring])
      fail($sformatf("%s: %0d of %0d pairs posted within %0d cycles of the last rx_clk edge",
                     name, episode_posts[ring], episode_expected[ring], loss_bound));
    if (episode_loss[ring] > loss_bound)
      fail($sformatf("%s: last pair declared %0.1f cycles after the last rx_clk edge, bound %0d",
                     name, episode_loss[ring], loss_bound));
    if (episode_loss[ring] > worst_loss)
      worst_loss = episode_loss[ring];

    // LOP-V on every VT after the fill
    if (declared) begin
      deadline = cycle + 4000;
      while (phase[port] != PHASE_LOP && cycle < deadline)
        @(negedge sys_clk);
      if (phase[port] != PHASE_LOP)
        fail($sformatf("%s: override still set 4000 cycles after the declaration", name));
    end else begin
      wait_cycles(PAIRS + 40);
    end
    lop_cycles = 0;
    while (declared && (lop_reads[port] < VTS || lop_cycles < 700) && lop_cycles < 2000) begin
      @(negedge sys_clk);
      lop_cycles++;
    end
    if (declared && lop_reads[port] < VTS)
      fail($sformatf("%s: only %0d VTs read LOP-V after the restart", name, lop_reads[port]));
    if (stale_reads[port] != 0)
      fail($sformatf("%s: %0d reads of words from before the stop after the clock's return or the declaration bound (stale status)",
                     name, stale_reads[port]));
    total_replaced += replaced_reads[port];
    if (stale_reads[port] != 0)
      class_stale[class_key]++;
    if (wrong_reads[port] > 1)
      fail($sformatf("%s: %0d wrong reads in all", name, wrong_reads[port]));
    $display("%0t: %s: %sdeclared, %0d of %0d pairs posted, last %0.1f cycles after the last rx_clk edge, %0d stale reads",
             $realtime, name, declared && fill_declared ? "" : "not ", episode_posts[ring], episode_expected[ring],
             episode_loss[ring], stale_reads[port]);

    // Acquired state written again once the idle source has drained the pipeline
    source_run[port] = 1'b0;
    wait_cycles(550);
    loaded_over[port] = phase[port] == PHASE_LOP;
    phase[port]       = PHASE_LOADING;
    load_port(port);
    change_cycle[port] = cycle;
    wait_cycles(4);
    phase[port] = PHASE_RUN;
    wait_cycles(random_range(1, 80));
    source_run[port] = 1'b1;
    wait_cycles(300);
    episode_active[ring] = 1'b0;
    stops_done++;
  endtask

  // ==========================================================================
  // Stops of one ring
  // ==========================================================================

  // Every length on both ports at random phase, and the write and fill
  // stops. The next stop takes the port that the ring selects, where that
  // port has stops left, so that every declared stop moves the ring.
  task automatic ring_stops(input int ring);
    int   remaining_port   [$];
    int   remaining_kind   [$];
    int   remaining_length [$];
    int   active;
    int   chosen [$];
    int   index;

    for (int member = 0; member < 2; member++) begin
      foreach (stop_lengths[n]) begin
        remaining_port.push_back(2 * ring + member);
        remaining_kind.push_back(KIND_PHASE);
        remaining_length.push_back(stop_lengths[n]);
      end
      if (fill_stops != 0) begin
        remaining_port.push_back(2 * ring + member);
        remaining_kind.push_back(KIND_FILL);
        remaining_length.push_back(1);
      end
    end

    // The first status writes after a start are the V2 refresh of the
    // second frame, so the write stops come first
    if (write_stops != 0) begin
      while (status_write[2 * ring] !== 1'b1)
        @(posedge rx_clk[2 * ring]);
      stop_and_restart(2 * ring, (seed + ring) % 2 == 0 ? KIND_WRITE_HIGH : KIND_WRITE_LOW, 1);
    end

    while (remaining_port.size() > 0) begin
      active = 2 * ring + int'(u_reference.pair_state[ring][1]);
      chosen = remaining_port.find_index(item) with (item == active);
      if (chosen.size() == 0)
        chosen = remaining_port.find_index(item) with (1);
      index = chosen[random_range(0, chosen.size() - 1)];
      stop_and_restart(remaining_port[index], remaining_kind[index], remaining_length[index]);
      remaining_port.delete(index);
      remaining_kind.delete(index);
      remaining_length.delete(index);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [15:0] reply [3];
    int          reply_count;
    int          taken_cycle;
    int          deadline;
    logic [15:0] reject_base;

    // Chip reset, as in the line-clock test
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
    while ((sweep_posts < PAIRS || override_seen[0] || override_seen[1] || override_seen[2] ||
            override_seen[3]) && cycle < deadline)
      @(negedge sys_clk);
    if (sweep_posts != PAIRS)
      fail($sformatf("post-all sweep posted %0d pairs", sweep_posts));
    if (override_seen[0] || override_seen[1] || override_seen[2] || override_seen[3])
      fail("init done not seen on every port");
    first_init_cycle = cycle;
    for (int k = 0; k < PORTS; k++)
      if (pin_lost[k] !== 1'b0)
        fail($sformatf("port %0d: port_lost %b after the first init done", k, pin_lost[k]));

    // Parity of the fill word of entry 1 tells the status parity rule
    if (stored_status(0, 1) === 16'h8002)
      address_parity = 1'b1;
    else if (stored_status(0, 1) === 16'h0002)
      address_parity = 1'b0;
    else
      fail($sformatf("fill word %h at entry 1 of port 0", stored_status(0, 1)));
    word_parity_only = !address_parity;
    lost_replaces    = address_parity && fault != "lost_ignored";
    $display("status parity over the word%s, words replaced on port_override%s",
             address_parity ? " and the entry's address" : " alone", lost_replaces ? " and port_lost" : "");
    for (int k = 0; k < PORTS; k++)
      check_filled_port(k);

    enable_cycle = cycle + 2;
    config_request(OPCODE_READ_REG, 16'd2, reply, reply_count, taken_cycle);
    reject_base = reply[0];
    wait_cycles(8);

    // Acquired state written into the SRAM models
    for (int k = 0; k < PORTS; k++) begin
      loaded_over[k] = 1'b1;
      phase[k]       = PHASE_LOADING;
      load_port(k);
      change_cycle[k] = cycle;
    end
    wait_cycles(4);
    for (int k = 0; k < PORTS; k++)
      phase[k] = PHASE_RUN;
    sources_start = 1'b1;
    wait_cycles(1400);
    $display("%0t: acquired state loaded at cycle %0d", $realtime, cycle);

    if (mode == "clean") begin
      while (cycle < clean_cycles)
        wait_cycles(1000);
      for (int k = 0; k < PORTS; k++)
        if (lost_rises[k] != 0)
          fail($sformatf("port %0d: port_lost rose %0d times with the clock running at %+0.1f ppm",
                         k, lost_rises[k], rx_ppm[k]));
    end else begin
      fork
        ring_stops(0);
        ring_stops(1);
      join
    end

    // Final counts and port state
    config_request(OPCODE_READ_REG, 16'd2, reply, reply_count, taken_cycle);
    if (reply_count != 1 || reply[0] - reject_base !== 16'(u_reference.partial_visits))
      fail($sformatf("REJECT_COUNT rose by %0d, the reference counted %0d visits that are not full",
                     reply[0] - reject_base, u_reference.partial_visits));
    config_request(OPCODE_READ_REG, 16'd4, reply, reply_count, taken_cycle);
    if (reply_count != 1 || reply[0][7:0] !== 8'h00)
      fail($sformatf("PORT_STATE %h at the end, expected 00", reply[0]));

    $display("FIGURE visits checked %0d, posts checked %0d, visits not full %0d", u_reference.checked_visits,
             u_reference.checked_posts, u_reference.partial_visits);
    $display("FIGURE reads checked %0d", reads_checked);
    $display("FIGURE worst read-to-pin latency %0d cycles", u_reference.worst_latency);
    if (mode != "clean") begin
      $display("FIGURE stops %0d", stops_done);
      foreach (class_stops[class_key])
        $display("FIGURE declared %0d %s: %0d of %0d stops, %0d with stale reads", class_key / 4,
                 kind_name(class_key % 4), class_declared[class_key], class_stops[class_key],
                 class_stale[class_key]);
      $display("FIGURE undeclared_stops %0d", undeclared_stops);
      $display("FIGURE worst_declare_read %0.1f", worst_declare);
      $display("FIGURE worst_port_lost %0.1f", worst_lost);
      $display("FIGURE reads replaced on port_lost alone %0d", total_replaced);
      $display("FIGURE loss_cycles %0d", int'($ceil(worst_loss)));
    end
    for (int k = 0; k < PORTS; k++)
      $display("FIGURE port_lost_rises port %0d %0d", k, lost_rises[k]);
    $display("short-stop test: %0d cycles, %0d errors", cycle, error_count);
    if (cycle >= cycle_limit)
      fail($sformatf("test took %0d cycles, limit %0d", cycle, cycle_limit));
    if (error_count != 0)
      $fatal(1, "short-stop test failed");
    $display("short-stop test: PASS");
    $finish;
  end

  // ==========================================================================
  // Deliberate faults
  // ==========================================================================

  // An unknown control output
  initial begin
    if (fault == "x_output") begin
      wait (stops_done == 1);
      @(negedge sys_clk);
      force cfg_in_ready = 1'bx;
      wait_cycles(2);
      release cfg_in_ready;
    end
  end

  // A running port overridden for a sweep
  initial begin
    int port;
    if (fault == "other_port") begin
      wait (stop_number == 2);
      wait_cycles(100);
      port = 0;
      while (phase[port] != PHASE_RUN)
        port++;
      $display("%0t: fault other_port on port %0d", $realtime, port);
      case (port)
        0:       force u_harness.dut.u_line0.port_override = 1'b1;
        1:       force u_harness.dut.u_line1.port_override = 1'b1;
        2:       force u_harness.dut.u_line2.port_override = 1'b1;
        default: force u_harness.dut.u_line3.port_override = 1'b1;
      endcase
      wait_cycles(PAIRS + 8);
      release u_harness.dut.u_line0.port_override;
      release u_harness.dut.u_line1.port_override;
      release u_harness.dut.u_line2.port_override;
      release u_harness.dut.u_line3.port_override;
    end
  end

  // A loss pulse in the clean run
  initial begin
    if (fault == "clean_lost") begin
      wait (cycle == 10000);
      force u_harness.dut.u_line1.port_lost = 1'b1;
      wait_cycles(3);
      release u_harness.dut.u_line1.port_lost;
    end
  end

  // Watchdog
  initial begin
    #1;
    wait (cycle == cycle_limit);
    fail($sformatf("no end after %0d cycles", cycle_limit));
    $fatal(1, "short-stop test failed");
  end

endmodule
