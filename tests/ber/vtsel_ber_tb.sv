// ============================================================================
// vtsel_ber_tb.sv
// SD-V and SF-V detectors of one line partition
// ============================================================================

`timescale 1ps/1ps

`ifndef VTSEL_BER_COUNTER
`define VTSEL_BER_COUNTER dut.u_rx_pipeline.multiframe_count
`endif

`define VTSEL_BER_CONTEXT dut.u_overhead_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr

module vtsel_ber_tb;

  import vtsel_ber_model_pkg::*;
  import vtsel_ber_test_pkg::*;
  import vtsel_line_clock_pkg::next_random;
  import vtsel_line_clock_pkg::byte_parity;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam int  MODEL_START   = 8;
  localparam int  RANDOM_LENGTH = 16386;
  localparam int  LONG_LEAD     = 40;
  localparam real SF_HIGH       = 1.25e-3;
  localparam real SF_BAND       = 5.0e-4;
  localparam real SF_LOW        = 1.0e-4;
  localparam real SD_HIGH       = 1.25e-5;
  localparam real SD_LOW        = 1.0e-6;
  localparam real LATE_LIMIT    = 0.01;
  localparam real LATE_TAIL     = 1.0e-6;

  int unsigned seed;
  string       test_name;
  string       fault;
  int unsigned stream_state;
  int unsigned error_state;
  int unsigned plan_state;
  int          last_multiframe;
  int          error_count;
  int          check_count;
  int          direct_count;

  // Stream position
  bit          streaming;
  int          column;
  int          frame_phase;
  int          multiframe;
  int          frame_count;
  logic [26:0] counter_now;
  logic [15:0] config_now;
  event        frame_started;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("fault=%s", fault))
      fault = "";
    stream_state = seed * 32'h2545F491 + 32'h6A09E667;
    error_state  = seed * 32'h9E3779B9 + 32'hBB67AE85;
    plan_state   = seed * 32'h85EBCA6B + 32'h3C6EF372;
    error_count  = 0;
    check_count  = 0;
    direct_count = 0;
    $display("BER test: %s, seed %0d, fault '%s'", test_name, seed, fault);
  end

  // The first 30 failures, then the first of each kind (words with digits ignored)
  bit failure_kinds [string];

  function automatic void fail(input string message);
    string kind;
    string word;
    bit    digits;
    kind   = "";
    word   = "";
    digits = 1'b0;
    for (int index = 0; index <= message.len(); index++) begin
      if (index == message.len() || message[index] == " ") begin
        if (!digits)
          kind = {kind, " ", word};
        word   = "";
        digits = 1'b0;
      end else begin
        word = {word, message.substr(index, index)};
        if (message[index] >= "0" && message[index] <= "9")
          digits = 1'b1;
      end
    end
    error_count++;
    if (error_count <= 30 || (!failure_kinds.exists(kind) && failure_kinds.size() < 100))
      $display("BER FAIL: %s multiframe %0d: %s", test_name, multiframe, message);
    failure_kinds[kind] = 1'b1;
  endfunction

  // ==========================================================================
  // Schedules of configuration and counter loads
  // ==========================================================================

  int          config_mf    [$];
  logic [15:0] config_value [$];
  int          load_mf     [$];
  logic [26:0] load_value  [$];

  function automatic logic [15:0] config_at(input int mf);
    logic [15:0] value;
    value = 16'd0;
    foreach (config_mf[index])
      if (config_mf[index] <= mf)
        value = config_value[index];
    return value;
  endfunction

  function automatic logic [26:0] counter_at(input int mf);
    logic [26:0] value;
    value = 27'(mf);
    foreach (load_mf[index])
      if (load_mf[index] <= mf)
        value = load_value[index] + 27'(mf - load_mf[index]);
    return value;
  endfunction

  // V5s of the change's multiframe and the two after it are resynchronized
  function automatic bit in_resync(input int mf);
    logic [15:0] previous;
    previous = 16'd0;
    foreach (config_mf[index]) begin
      if (ber_resync_change(previous, config_value[index]) &&
          mf >= config_mf[index] && mf < config_mf[index] + 3)
        return 1'b1;
      previous = config_value[index];
    end
    return 1'b0;
  endfunction

  function automatic int window_log2_of(input bit is_sd, input logic [15:0] port_config);
    bit enabled;
    int window_log2;
    int declare;
    int clear;
    ber_params(is_sd, port_config, enabled, window_log2, declare, clear);
    return enabled ? window_log2 : -1;
  endfunction

  // A window of the defect ends at the V5 of multiframe mf
  function automatic bit window_end(input bit is_sd, input int mf);
    int window_log2;
    logic [26:0] now;
    logic [26:0] previous;
    window_log2 = window_log2_of(is_sd, config_at(mf));
    if (window_log2 < 0)
      return 1'b0;
    now    = counter_at(mf);
    previous = counter_at(mf - 1);
    return now[window_log2] != previous[window_log2];
  endfunction

  // ==========================================================================
  // Clocks, reset and partition
  // ==========================================================================

  logic        sys_clk;
  logic        rx_clk;
  logic        rst_n;
  int          rx_offset;

  initial begin
    sys_clk = 1'b0;
    forever begin
      #(SYS_PERIOD_PS / 2 + 1) sys_clk = 1'b1;
      #(SYS_PERIOD_PS / 2)     sys_clk = 1'b0;
    end
  end

  initial begin
    rx_clk    = 1'b0;
    rx_offset = 1000 + int'(seed % 9000);
    #(rx_offset);
    forever begin
      #(RX_PERIOD_PS / 2 + 1) rx_clk = 1'b1;
      #(RX_PERIOD_PS / 2)     rx_clk = 1'b0;
      if (fault == "lost" && multiframe == 20 && column == 60)
        #(50 * RX_PERIOD_PS);
    end
  end

  logic [7:0]  line_data;
  logic        line_frame;
  logic        line_spe;
  logic        line_v1;
  logic [8:0]  status_addr;
  logic        status_rd;
  logic [15:0] status_data;
  logic        port_override;
  logic        port_lost;
  logic        pcfg_write;
  logic [15:0] pcfg_data;
  logic        pcfg_busy;
  logic [7:0]  scan_out;

  vtsel_line dut (
    .line_data     (line_data),
    .line_frame    (line_frame),
    .line_spe      (line_spe),
    .line_v1       (line_v1),
    .rx_clk        (rx_clk),
    .status_addr   (status_addr),
    .status_rd     (status_rd),
    .status_data   (status_data),
    .port_override (port_override),
    .port_lost     (port_lost),
    .pcfg_write    (pcfg_write),
    .pcfg_data     (pcfg_data),
    .pcfg_busy     (pcfg_busy),
    .sys_clk       (sys_clk),
    .rst_n         (rst_n),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Per-VT stimulus and model state
  // ==========================================================================

  logic [9:0]   vt_pointer     [VTS];
  logic [2:0]   vt_label       [VTS];
  int           vt_group       [VTS];
  logic [1:0]   sent_parity    [VTS];
  logic [1:0]   error_parity   [VTS];
  longint       error_skip     [VTS];
  real          vt_ratio       [VTS];
  real          vt_ber         [VTS];
  logic [1:0]   planted        [VTS];
  logic [127:0] slot_mask      [VTS];
  ber_state_t   model          [VTS];
  int           window_errors  [VTS][2];

  // Whole-window error counts per defect and error ratio, for the scaling check
  real          count_sum      [2][2];
  real          count_square   [2][2];
  int           count_windows  [2][2];

  bit           random_errors;

  function automatic bit early_v5(input int vt);
    return vt_pointer[vt] >= 10'd78;
  endfunction

  // ==========================================================================
  // Compact stream, driven on the falling edge
  // ==========================================================================

  initial begin
    streaming   = 1'b0;
    column      = FRAME_BYTES - 1;
    frame_phase = 1;
    multiframe  = 0;
    frame_count = 0;
    counter_now = 27'd0;
    config_now  = 16'd0;
    line_data   = 8'd0;
    line_frame  = 1'b0;
    line_spe    = 1'b0;
    line_v1     = 1'b0;
  end

  // VT column k of an STS column, -1 on overhead and fixed stuff
  function automatic int vt_column_of(input int sts_column);
    if (sts_column < 4 || sts_column == 32 || sts_column == 61)
      return -1;
    return sts_column - 4 - int'(sts_column > 32) - int'(sts_column > 61);
  endfunction

  always @(negedge rx_clk) begin
    int sts_column;
    int vt_column;
    if (streaming) begin
      if (column == FRAME_BYTES - 1) begin
        column      = 0;
        frame_phase = 1 - frame_phase;
      end else begin
        column = column + 1;
      end

      if (column == 0) begin
        if (frame_phase == 0)
          start_multiframe();
        frame_count++;
        -> frame_started;
      end

      sts_column = column / 12;
      vt_column  = vt_column_of(sts_column);
      line_frame <= column == 0;
      line_v1    <= column == 0 && frame_phase == 0;
      line_spe   <= sts_column >= 3;
      if (vt_column >= 0)
        line_data <= vt_byte((column % 12) * 28 + vt_column % 28, vt_column / 28);
      else
        line_data <= 8'(next_random(stream_state));
    end
  end

  function automatic void start_multiframe();
    multiframe++;
    counter_now = counter_at(multiframe);
    config_now  = config_at(multiframe);
    if (random_errors)
      for (int vt = 0; vt < VTS; vt++)
        update_ratio(vt);
  endfunction

  function automatic void update_ratio(input int vt);
    real ber;
    ber = multiframe >= MODEL_START ? ber_at(vt, multiframe) : 0.0;
    if (ber != vt_ber[vt]) begin
      vt_ber[vt]     = ber;
      vt_ratio[vt]   = compact_ratio(ber);
      // SD-level ratios 2% thin under fault thin_sd, which one run's scaling
      // check lets pass and a pooled seed sweep must catch
      if (fault == "thin_sd" && ber <= SD_HIGH)
        vt_ratio[vt] = 0.98 * vt_ratio[vt];
      error_skip[vt] = error_gap(error_state, vt_ratio[vt]);
    end
  endfunction

  function automatic logic [7:0] vt_byte(input int vt, input int number);
    logic [7:0] value;
    logic [7:0] flips;
    int         position;

    // V1 and V2, a normal pointer with NDF 0110 and size 11
    if (number == 0) begin
      if (fault == "pointer" && vt == 0 && multiframe >= 12)
        return frame_phase == 0 ? 8'hF0 : 8'h00;
      return frame_phase == 0 ? {4'b0110, 2'b11, vt_pointer[vt][9:8]} : vt_pointer[vt][7:0];
    end

    position = frame_phase == 0 ? 77 + number : number - 1;
    if (position == int'(vt_pointer[vt])) begin
      value = {sent_parity[vt], 2'b00, vt_label[vt], 1'b0};
      v5_sent(vt);
      sent_parity[vt] = byte_parity(value);
      return value;
    end

    value            = 8'(next_random(stream_state));
    sent_parity[vt] ^= byte_parity(value);
    flips            = random_errors ? random_flips(vt) : planted_flips(vt);
    error_parity[vt] ^= byte_parity(flips);
    return value ^ flips;
  endfunction

  function automatic logic [7:0] random_flips(input int vt);
    logic [7:0] flips;
    flips = 8'd0;
    while (error_skip[vt] < 8) begin
      flips[error_skip[vt]] = 1'b1;
      error_skip[vt] += 1 + error_gap(error_state, vt_ratio[vt]);
    end
    error_skip[vt] -= 8;
    return flips;
  endfunction

  function automatic logic [7:0] planted_flips(input int vt);
    logic [7:0] flips;
    flips = 8'd0;
    if (planted[vt][1])
      flips[2 * random_range(plan_state, 0, 3) + 1] = 1'b1;
    if (planted[vt][0])
      flips[2 * random_range(plan_state, 0, 3)] = 1'b1;
    planted[vt] = 2'b00;
    return flips;
  endfunction

  // ==========================================================================
  // V5 received: the partition's BIP-2 mismatches applied to the model
  // ==========================================================================

  function automatic void v5_sent(input int vt);
    int mismatches;
    mismatches       = int'(error_parity[vt][1]) + int'(error_parity[vt][0]);
    error_parity[vt] = 2'b00;

    if (multiframe >= MODEL_START) begin
      if (in_resync(multiframe))
        model[vt] = ber_resync_v5(model[vt], counter_now, config_now);
      else
        model[vt] = ber_v5(model[vt], mismatches, counter_now, config_now);
      if (random_errors)
        count_window(vt, mismatches);
    end

    if (!random_errors)
      planted[vt] = test_name == "test_windows" ? window_plan(vt, multiframe + 1)
                                                : long_plan(vt, multiframe + 1);
  endfunction

  function automatic void count_window(input int vt, input int mismatches);
    int  window_log2;
    int  rate;
    real ber;
    for (int defect = 0; defect < 2; defect++) begin
      window_errors[vt][defect] += mismatches;
      if (window_end(defect[0], multiframe)) begin
        window_log2 = window_log2_of(defect[0], config_now);
        ber         = ber_at(vt, multiframe - 1);
        rate        = -1;
        if (ber == (defect == 1 ? SD_HIGH : SF_HIGH))
          rate = 1;
        else if (ber == (defect == 1 ? SD_LOW : SF_LOW))
          rate = 0;
        if (rate >= 0 && multiframe - (1 << window_log2) >= MODEL_START &&
            ber_at(vt, multiframe - (1 << window_log2)) == ber) begin
          count_sum[defect][rate]    += real'(window_errors[vt][defect]);
          count_square[defect][rate] += real'(window_errors[vt][defect] * window_errors[vt][defect]);
          count_windows[defect][rate]++;
        end
        window_errors[vt][defect] = 0;
      end
    end
  endfunction

  // n planted mismatches on distinct slots of a window, slot s at V5
  // s mod positions on BIP-2 bit 2 - s div positions
  function automatic void fill_mask(input int vt, input int mismatches, input int positions);
    int slot;
    slot_mask[vt] = 128'd0;
    for (int index = 0; index < mismatches && index < 2 * positions; index++) begin
      do
        slot = random_range(plan_state, 0, 2 * positions - 1);
      while (slot_mask[vt][slot]);
      slot_mask[vt][slot] = 1'b1;
    end
  endfunction

  function automatic logic [1:0] mask_pattern(input int vt, input int position, input int positions);
    return {slot_mask[vt][position + positions], slot_mask[vt][position]};
  endfunction

  // ==========================================================================
  // Run random: random errors over real windows
  // ==========================================================================

  // Groups: 0 SF alternating at window ends, 1 SF alternating mid-window,
  // 2 SD high then low at window ends, 3 SD low, high, low mid-window,
  // 4 SD high, 5 SD at a tenth, 6 SF at a tenth, 7 error-free
  function automatic real ber_at(input int vt, input int mf);
    real high;
    high = fault == "flap" ? SF_BAND : SF_HIGH;
    case (vt_group[vt])
      0:       return (mf >= 64 && ((mf - 64) / 512) % 2 == 0) ? high : SF_LOW;
      1:       return (mf >= 96 && ((mf - 96) / 512) % 2 == 0) ? high : SF_LOW;
      2:       return mf < 8192 ? SD_HIGH : SD_LOW;
      3:       return (mf >= 2048 && mf < 10240) ? SD_HIGH : SD_LOW;
      4:       return SD_HIGH;
      5:       return SD_LOW;
      6:       return SF_LOW;
      default: return 0.0;
    endcase
  endfunction

  // Defect that the error ratio calls for; SF-level ratios also hold SD-V
  function automatic bit target_at(input int vt, input bit is_sd, input int mf);
    real ber;
    ber = ber_at(vt, mf);
    return is_sd ? ber >= SD_HIGH : ber >= SF_BAND;
  endfunction

  // Open changes: multiframe of the change and the defect called for
  bit  event_open    [VTS][2];
  int  event_start   [VTS][2];
  bit  event_target  [VTS][2];
  bit  observed      [VTS][2];
  // Resolutions per defect and target, by window ends after the change
  int  resolved      [2][2][8];
  int  late          [2][2];
  int  events        [2][2];

  function automatic void open_events();
    bit target;
    for (int vt = 0; vt < VTS; vt++)
      for (int defect = 0; defect < 2; defect++) begin
        target = target_at(vt, defect[0], multiframe);
        if (multiframe == MODEL_START ? target : target != target_at(vt, defect[0], multiframe - 1)) begin
          event_open[vt][defect]   = 1'b1;
          event_start[vt][defect]  = multiframe;
          event_target[vt][defect] = target;
          events[defect][target]++;
        end
      end
  endfunction

  // Window ends after the change up to mf, and up to the first whole window
  function automatic int ends_between(input int start, input int mf, input int window_log2);
    return (mf >> window_log2) - (start >> window_log2);
  endfunction

  function automatic int first_whole(input int start, input int window_log2);
    int size;
    size = 1 << window_log2;
    return ends_between(start, ((start + size + size - 1) / size) * size, window_log2);
  endfunction

  // One observed status after the V5 of multiframe last
  function automatic void observe(input int vt, input bit is_sd, input bit value, input int last);
    int defect;
    int window_log2;
    int windows;
    int whole;
    defect      = is_sd ? 1 : 0;
    window_log2 = window_log2_of(is_sd, config_at(last));

    if (value != observed[vt][defect]) begin
      observed[vt][defect] = value;
      if (!window_end(is_sd, last))
        fail($sformatf("VT %0d %s-V changed to %0d at multiframe %0d, not a window end",
                       vt, is_sd ? "SD" : "SF", value, last));
      if (value != target_at(vt, is_sd, last - 1))
        fail($sformatf("VT %0d %s-V changed to %0d at multiframe %0d while the error ratio stays",
                       vt, is_sd ? "SD" : "SF", value, last));
    end

    if (event_open[vt][defect] && last > event_start[vt][defect] && window_end(is_sd, last)) begin
      windows = ends_between(event_start[vt][defect], last, window_log2);
      whole   = first_whole(event_start[vt][defect], window_log2);
      if (fault == "first_whole")
        whole = -1;
      if (value == event_target[vt][defect]) begin
        event_open[vt][defect] = 1'b0;
        resolved[defect][value][windows > 7 ? 7 : windows]++;
        if (windows > whole)
          late[defect][value]++;
      end else if (windows >= whole + 2) begin
        event_open[vt][defect] = 1'b0;
        late[defect][event_target[vt][defect]]++;
        fail($sformatf("VT %0d %s-V not %s within %0d windows of the change at multiframe %0d",
                       vt, is_sd ? "SD" : "SF", value ? "cleared" : "declared", windows,
                       event_start[vt][defect]));
      end
    end
  endfunction

  task automatic setup_random();
    int length;
    random_errors = 1'b1;
    if (!$value$plusargs("multiframes=%d", length))
      length = RANDOM_LENGTH;
    last_multiframe = length;
    config_mf.push_back(MODEL_START);
    config_value.push_back(config_word(3, 5, 1'b0));
    for (int vt = 0; vt < VTS; vt++) begin
      vt_group[vt]   = vt % 8;
      vt_ber[vt]     = 0.0;
      vt_ratio[vt]   = 0.0;
      error_skip[vt] = error_gap(error_state, 0.0);
      for (int defect = 0; defect < 2; defect++) begin
        event_open[vt][defect] = 1'b0;
        observed[vt][defect]   = 1'b0;
      end
    end
  endtask

  function automatic void report_random();
    string names [2][2];
    int    bound;
    int    window_log2;
    real   mean;
    real   expected;
    real   q;
    real   spread;
    names[0][0] = "SF-V clear at 1E-4";
    names[0][1] = "SF-V declare at 1.25E-3";
    names[1][0] = "SD-V clear at 1E-6";
    names[1][1] = "SD-V declare at 1.25E-5";

    // Changes still open at the end count as late once their first whole window has passed
    for (int vt = 0; vt < VTS; vt++)
      for (int defect = 0; defect < 2; defect++)
        if (event_open[vt][defect] &&
            ends_between(event_start[vt][defect], multiframe - 1, defect == 1 ? 12 : 6) >=
            first_whole(event_start[vt][defect], defect == 1 ? 12 : 6))
          late[defect][event_target[vt][defect]]++;

    for (int defect = 0; defect < 2; defect++)
      for (int target = 0; target < 2; target++) begin
        $display("FIGURE ber_windows %s: changes %0d, resolved after 1/2/3/4 window ends %0d/%0d/%0d/%0d, later than the first whole window %0d",
                 names[defect][target], events[defect][target], resolved[defect][target][1],
                 resolved[defect][target][2], resolved[defect][target][3], resolved[defect][target][4],
                 late[defect][target]);
        bound = binomial_bound(events[defect][target], LATE_LIMIT, LATE_TAIL);
        if (fault == "late_bound")
          bound = -1;
        if (late[defect][target] > bound)
          fail($sformatf("%s: %0d changes later than the first whole window, limit %0d",
                         names[defect][target], late[defect][target], bound));
      end

    // Stimulus scaling: mean count of whole windows against 2 x 2^k x q
    for (int defect = 0; defect < 2; defect++)
      for (int rate = 0; rate < 2; rate++) begin
        window_log2 = defect == 1 ? 12 : 6;
        q           = mismatch_probability(defect == 1 ? (rate == 1 ? SD_HIGH : SD_LOW)
                                                       : (rate == 1 ? SF_HIGH : SF_LOW));
        expected    = 2.0 * real'(1 << window_log2) * q;
        if (count_windows[defect][rate] == 0) begin
          if (last_multiframe >= RANDOM_LENGTH)
            fail($sformatf("no whole %s window at ratio %0d", defect ? "SD" : "SF", rate));
          continue;
        end
        mean   = count_sum[defect][rate] / real'(count_windows[defect][rate]);
        spread = 5.0 * $sqrt(expected * (1.0 - q) / real'(count_windows[defect][rate])) + 0.01;
        if (fault == "scaling")
          expected = expected * 1.5;
        $display("FIGURE ber_window_mean %s window 2^%0d at %s: %0d windows, mean %0.2f, expected %0.2f",
                 defect ? "SD" : "SF", window_log2,
                 defect ? (rate == 1 ? "1.25E-5" : "1E-6") : (rate == 1 ? "1.25E-3" : "1E-4"),
                 count_windows[defect][rate], mean, expected);
        $display("FIGURE ber_window_sums %s window 2^%0d at %s: %0d windows, sum %0.0f, sum of squares %0.0f",
                 defect ? "SD" : "SF", window_log2,
                 defect ? (rate == 1 ? "1.25E-5" : "1E-6") : (rate == 1 ? "1.25E-3" : "1E-4"),
                 count_windows[defect][rate], count_sum[defect][rate], count_square[defect][rate]);
        if (mean < expected - spread || mean > expected + spread)
          fail($sformatf("mean %s window count %0.2f, expected %0.2f within %0.2f",
                         defect ? "SD" : "SF", mean, expected, spread));
      end
  endfunction

  // ==========================================================================
  // Run test_windows: planted counts in test windows
  // ==========================================================================

  localparam int TEST_PAIRS    = 5;
  localparam int TEST_STEPS    = 9;
  localparam int CHANGE_AT     = 16;
  localparam int RESYNC_V5S    = 3;
  localparam int AFTER_RESYNC  = CHANGE_AT + RESYNC_V5S;
  localparam int BEFORE_CHANGE = 30;

  // (SF, SD) exponents of each configuration
  function automatic int pair_exponent(input int pair, input bit is_sd);
    int sf [TEST_PAIRS] = '{3, 4, 5, 3, 4};
    int sd [TEST_PAIRS] = '{5, 6, 7, 8, 9};
    return is_sd ? sd[pair] : sf[pair];
  endfunction

  function automatic logic [15:0] pair_config(input int pair);
    return config_word(pair_exponent(pair, 1'b0), pair_exponent(pair, 1'b1), fault != "real_windows");
  endfunction

  // State each pair starts from: pairs 0, 2 and 4 from 0, pairs 1 and 3 from 1
  function automatic bit pair_entry(input int pair);
    return pair % 2 == 1;
  endfunction

  // Steps: 0 the change window, 30 errors before the change and a partial
  // window after it, then C, T-1, T, between, C+1, C, between, and 64 or 0
  function automatic bit step_defect(input int pair, input int step);
    bit defect [TEST_STEPS] = '{0, 0, 0, 1, 1, 1, 0, 0, 0};
    if (step == 0)
      return pair == 0 ? 1'b1 : pair_entry(pair);
    if (step == TEST_STEPS - 1)
      return pair_entry(pair + 1);
    return defect[step];
  endfunction

  // Errors in the partial part of the change window: T in pair 0, none from
  // a set defect, between C and T from a clear one
  function automatic int step_count(input int pair, input int step, input int declare, input int clear);
    case (step)
      0:       return pair == 0 ? declare : pair_entry(pair) ? 0 :
                      random_range(plan_state, clear + 1, declare - 1 < 2 * (32 - AFTER_RESYNC) ?
                                                          declare - 1 : 2 * (32 - AFTER_RESYNC));
      1, 6:    return clear;
      2:       return declare - 1;
      3:       return declare;
      4, 7:    return random_range(plan_state, clear + 1, declare - 1);
      5:       return clear + 1;
      default: return pair_entry(pair + 1) ? 64 : 0;
    endcase
  endfunction

  function automatic void pair_params(input int pair, input bit is_sd,
                                      output int declare, output int clear);
    bit enabled;
    int window_log2;
    ber_params(is_sd, pair_config(pair), enabled, window_log2, declare, clear);
  endfunction

  // Window j holds the V5s of multiframes 32j+1 to 32j+32
  function automatic logic [1:0] window_plan(input int vt, input int mf);
    int window;
    int position;
    int pair;
    int step;
    int declare;
    int clear;
    window   = (mf - 1) / 32;
    position = (mf - 1) % 32;
    pair     = (window - 1) / TEST_STEPS;
    step     = (window - 1) % TEST_STEPS;
    if (window < 1 || pair >= TEST_PAIRS)
      return 2'b00;

    if (vt % 3 == 2) begin
      if (position == 0)
        fill_mask(vt, random_range(plan_state, 0, 64), 32);
      return mask_pattern(vt, position, 32);
    end

    pair_params(pair, vt % 3 == 1, declare, clear);
    if (step != 0) begin
      if (position == 0)
        fill_mask(vt, step_count(pair, step, declare, clear), 32);
      return mask_pattern(vt, position, 32);
    end

    // Change window: counts before the change, none in the resynchronization
    if (position == 0)
      fill_mask(vt, BEFORE_CHANGE, CHANGE_AT);
    if (position < CHANGE_AT)
      return mask_pattern(vt, position, CHANGE_AT);
    if (position == AFTER_RESYNC)
      fill_mask(vt, step_count(pair, step, declare, clear), 32 - AFTER_RESYNC);
    if (position >= AFTER_RESYNC)
      return mask_pattern(vt, position - AFTER_RESYNC, 32 - AFTER_RESYNC);
    return 2'b00;
  endfunction

  // Defect called for after the V5 of multiframe last, -1 where none
  function automatic int window_expected(input int vt, input bit is_sd, input int last);
    int window;
    int pair;
    int step;
    window = last / 32 - 1;
    pair   = (window - 1) / TEST_STEPS;
    step   = (window - 1) % TEST_STEPS;
    if (window < 1 || pair >= TEST_PAIRS || vt % 3 != int'(is_sd))
      return -1;
    return step_defect(pair, step);
  endfunction

  // A preliminary setting first, so that every pair starts with a change
  task automatic setup_test_windows();
    random_errors   = 1'b0;
    last_multiframe = 32 * (1 + TEST_PAIRS * TEST_STEPS) + 2;
    config_mf.push_back(MODEL_START);
    config_value.push_back(pair_config(TEST_PAIRS - 1));
    for (int pair = 0; pair < TEST_PAIRS; pair++) begin
      config_mf.push_back(32 * (1 + TEST_STEPS * pair) + CHANGE_AT + 1);
      config_value.push_back(pair_config(pair));
    end
  endtask

  function automatic void report_test_windows();
    int declare;
    int clear;
    for (int pair = 0; pair < TEST_PAIRS; pair++)
      for (int defect = 0; defect < 2; defect++) begin
        pair_params(pair, defect[0], declare, clear);
        $display("FIGURE ber_test_window %s: T %0d C %0d, windows %0d to %0d after the change at multiframe %0d",
                 defect_name(defect[0], pair_exponent(pair, defect[0])), declare, clear,
                 1 + TEST_STEPS * pair, TEST_STEPS * (pair + 1),
                 32 * (1 + TEST_STEPS * pair) + CHANGE_AT + 1);
      end
  endfunction

  // ==========================================================================
  // Run long_windows: window ends of the long settings at a loaded counter
  // ==========================================================================

  localparam int LONG_TARGETS = 6;

  int          target_defect   [LONG_TARGETS];
  int          target_exponent [LONG_TARGETS];
  int          target_start    [LONG_TARGETS];
  int          target_first    [LONG_TARGETS];
  int          target_end      [LONG_TARGETS];
  int          target_second   [LONG_TARGETS];
  int          target_last     [LONG_TARGETS];

  // Roles: 0 T then C, 1 T-1 then between, 2 T-1 and 1 on the ending V5
  // then C+1, 3 T-1 and 2 just after the end then T-2, 4 saturated then 0, 5 none
  function automatic int long_count(input int vt, input int target, input bit second,
                                    input int declare, input int clear);
    case (vt % 6)
      0:       return second ? clear : declare;
      1:       return second ? random_range(plan_state, clear + 1, declare - 1) : declare - 1;
      2:       return second ? clear + 1 : declare - 1;
      3:       return second ? declare - 2 : declare - 1;
      4:       return second ? 0 : 2 * (LONG_LEAD - 1);
      default: return 0;
    endcase
  endfunction

  function automatic int long_target(input int mf);
    for (int target = 0; target < LONG_TARGETS; target++)
      if (mf >= target_start[target] && mf <= target_last[target])
        return target;
    return -1;
  endfunction

  function automatic void target_params(input int target, output int declare, output int clear);
    bit enabled;
    int window_log2;
    ber_params(target_defect[target][0], config_at(target_first[target]),
               enabled, window_log2, declare, clear);
  endfunction

  function automatic logic [1:0] long_plan(input int vt, input int mf);
    int target;
    int declare;
    int clear;
    int first;
    int second;
    target = long_target(mf);
    if (target < 0)
      return 2'b00;
    target_params(target, declare, clear);
    first  = target_first[target];
    second = target_second[target];

    if (mf == first + 1)
      fill_mask(vt, long_count(vt, target, 1'b0, declare, clear), LONG_LEAD - 1);
    if (mf == second + 1)
      fill_mask(vt, long_count(vt, target, 1'b1, declare, clear), LONG_LEAD - 1);

    if (mf > first && mf < target_end[target])
      return mask_pattern(vt, mf - first - 1, LONG_LEAD - 1);
    if (mf > second && mf < target_last[target] - 2)
      return mask_pattern(vt, mf - second - 1, LONG_LEAD - 1);
    if (mf == target_end[target] && vt % 6 == 2)
      return 2'b10;
    if (mf == target_end[target] + 1 && vt % 6 == 3)
      return 2'b11;
    return 2'b00;
  endfunction

  // Defect called for after the V5 of multiframe last, -1 where none
  function automatic int long_expected(input int vt, input bit is_sd, input int last);
    int target;
    bit after_first [6]  = '{1, 0, 1, 0, 1, 0};
    bit after_second [6] = '{0, 0, 1, 1, 0, 0};
    target = long_target(last);
    if (target < 0 || target_defect[target] != int'(is_sd))
      return -1;
    if (last >= target_first[target] && last < target_end[target])
      return 0;
    if (last >= target_end[target] && last < target_last[target] - 2)
      return after_first[vt % 6];
    if (last >= target_last[target] - 2)
      return after_second[vt % 6];
    return -1;
  endfunction

  // Count called for after the V5 of multiframe last, -1 where none
  function automatic int long_count_expected(input int vt, input bit is_sd, input int last);
    int target;
    int declare;
    int clear;
    target = long_target(last);
    if (target < 0 || target_defect[target] != int'(is_sd))
      return -1;
    target_params(target, declare, clear);
    if (last == target_end[target] - 1 && vt % 6 == 0)
      return declare;
    if (last == target_end[target] - 1 && vt % 6 == 4)
      return is_sd ? SD_COUNT_LIMIT : SF_COUNT_LIMIT;
    if (last == target_end[target] && vt % 6 != 3)
      return 0;
    if (last == target_end[target] + 1 && vt % 6 == 3)
      return 2;
    return -1;
  endfunction

  task automatic setup_long_windows();
    int          defects   [LONG_TARGETS] = '{0, 0, 1, 1, 1, 1};
    int          exponents [LONG_TARGETS] = '{4, 5, 6, 7, 8, 9};
    int          partners  [LONG_TARGETS] = '{6, 7, 4, 5, 4, 5};
    int          start;
    int          window_log2;
    logic [15:0] word;
    logic [26:0] value;
    logic [26:0] high;
    logic [26:0] counter;
    bit          epoch;

    random_errors = 1'b0;
    start         = MODEL_START;
    for (int target = 0; target < LONG_TARGETS; target++) begin
      target_defect[target]   = defects[target];
      target_exponent[target] = exponents[target];
      word = defects[target] == 1 ? config_word(partners[target], exponents[target], 1'b0)
                                  : config_word(exponents[target], partners[target], 1'b0);
      config_mf.push_back(start);
      config_value.push_back(word);
      window_log2 = window_log2_of(defects[target][0], word);
      if (fault == "load_bit")
        window_log2 = window_log2 - 1;

      // Load 1 ends the partial window that follows the resynchronization
      counter = counter_at(start + 2);
      epoch   = counter[window_log2];
      high  = 27'(next_random(plan_state)) >> (window_log2 + 1) << (window_log2 + 1);
      value = high | (27'(!epoch) << window_log2) |
              27'(random_range(plan_state, 0, (1 << window_log2) - 8));
      // At 2^16 the lower bits sit one below the carry into bit 15, which
      // ends no window, while a counter that skips bit 15 ends one there
      if (window_log2 == 16)
        value[15:0] = 16'h7fff;
      load_mf.push_back(start + 3);
      load_value.push_back(value);

      // Load 2 ends a whole window with no errors, LONG_LEAD multiframes before bit k changes
      epoch = !epoch;
      high  = 27'(next_random(plan_state)) >> (window_log2 + 1) << (window_log2 + 1);
      value = high | (27'(!epoch) << window_log2) | 27'((1 << window_log2) - LONG_LEAD);
      target_start[target] = start;
      target_first[target] = start + 5;
      target_end[target]   = start + 5 + LONG_LEAD;
      load_mf.push_back(target_first[target]);
      load_value.push_back(value);

      // Load 3 keeps the next window and moves its end LONG_LEAD ahead
      target_second[target] = target_end[target] + 3;
      target_last[target]   = target_second[target] + LONG_LEAD + 2;
      load_mf.push_back(target_second[target]);
      load_value.push_back(value + 27'(1 << window_log2));
      start = target_last[target] + 1;
    end
    last_multiframe = start + 2;
  endtask

  function automatic void report_long_windows();
    int window_log2;
    for (int target = 0; target < LONG_TARGETS; target++) begin
      window_log2 = window_log2_of(target_defect[target][0], config_at(target_first[target]));
      $display("FIGURE ber_long_window %s: window 2^%0d, ends at counter %0h and %0h (multiframes %0d and %0d)",
               defect_name(target_defect[target][0], target_exponent[target]), window_log2,
               counter_at(target_end[target]), counter_at(target_last[target] - 2),
               target_end[target], target_last[target] - 2);
    end
  endfunction

  // ==========================================================================
  // Configuration writes and counter loads, in the V1 bytes of a multiframe
  // ==========================================================================

  initial begin
    pcfg_write = 1'b0;
    pcfg_data  = 16'd0;
    forever begin
      @(frame_started);
      if (frame_phase == 0) begin
        if (random_errors && multiframe >= MODEL_START)
          open_events();
        foreach (config_mf[index])
          if (config_mf[index] == multiframe)
            write_config(config_value[index]);
        foreach (load_mf[index])
          if (load_mf[index] == multiframe)
            load_counter(load_value[index]);
      end
    end
  end

  // About 100 rx_clk cycles into the V1 frame, so the rx copy changes well
  // after the multiframe start and before the first V5 at column 396
  task automatic write_config(input logic [15:0] word);
    int waited;
    repeat (150) @(negedge sys_clk);
    if (pcfg_busy)
      fail("pcfg_busy set before a configuration write");
    pcfg_write = 1'b1;
    pcfg_data  = word;
    @(negedge sys_clk);
    pcfg_write = 1'b0;
    if (fault == "busy") begin
      @(negedge sys_clk);
      if (pcfg_busy)
        fail("pcfg_busy set before a configuration write");
    end
    waited     = 0;
    do begin
      @(negedge sys_clk);
      waited++;
    end while (pcfg_busy && waited < (fault == "load_wait" ? 1 : 200));
    if (pcfg_busy)
      fail($sformatf("configuration %h still loading after %0d cycles", word, waited));
  endtask

  // The load lands after the counter advanced for this multiframe, in V1 bytes
  task automatic load_counter(input logic [26:0] value);
    repeat (100) @(negedge rx_clk);
    `VTSEL_BER_COUNTER = value;
  endtask

  // ==========================================================================
  // Status reads and context checks
  // ==========================================================================

  logic [15:0] first_read  [VTS];
  logic [15:0] second_read [VTS];
  bit          read_override [VTS];

  initial begin
    status_addr = 9'd0;
    status_rd   = 1'b0;
    forever begin
      @(frame_started);
      // V5s at 78 and 79 come in the V1 frame, at 0 and 1 in the V2 frame
      if (frame_phase == 1 && multiframe >= MODEL_START)
        read_group(1'b1, multiframe);
      else if (frame_phase == 0 && multiframe > MODEL_START)
        read_group(1'b0, multiframe - 1);
    end
  end

  task automatic read_group(input bit early, input int last);
    int vts [$];
    int frame;
    frame = frame_count;
    for (int vt = 0; vt < VTS; vt++)
      if (early_v5(vt) == early)
        vts.push_back(vt);

    repeat (fault == "read_late" ? 1500 : 40) @(negedge sys_clk);
    for (int cycle = 0; cycle < 2 * vts.size() + 3; cycle++) begin
      if (cycle >= 3) begin
        if (cycle % 2 == 1)
          first_read[vts[(cycle - 3) / 2]] = status_data ^
            16'(fault == "parity" && vts[(cycle - 3) / 2] == 1 ? 16'h4000 : 16'h0000);
        else
          second_read[vts[(cycle - 3) / 2]] = status_data;
        read_override[vts[(cycle - 3) / 2]] = port_override;
      end
      status_rd   = cycle < 2 * vts.size();
      status_addr = cycle < 2 * vts.size() ? 9'(vts[cycle / 2]) : 9'd0;
      @(negedge sys_clk);
    end
    status_rd = 1'b0;
    if (frame_count != frame)
      fail("status reads ran into the next frame");

    foreach (vts[index])
      check_vt(vts[index], last);
  endtask

  function automatic void check_vt(input int vt, input int last);
    logic [31:0] context_word;
    logic [15:0] word;
    ber_state_t  state;
    ber_state_t  stored;
    int          expected;
    int          count;

    word         = first_read[vt];
    context_word = `VTSEL_BER_CONTEXT[vt];
    state        = model[vt];
    check_count++;

    if (read_override[vt])
      fail($sformatf("VT %0d read with port_override", vt));
    if (word !== second_read[vt])
      fail($sformatf("VT %0d reads %h and %h differ", vt, word, second_read[vt]));
    if ((^word ^ ^9'(vt)) !== 1'b1)
      fail($sformatf("VT %0d status %h has even parity over the word and its address", vt, word));
    if (word[1:0] !== 2'b00)
      fail($sformatf("VT %0d status %h not in NORM", vt, word));
    if (word[4] !== state.sd || word[5] !== state.sf)
      fail($sformatf("VT %0d status %h: SD-V %b SF-V %b, model %b %b (V5 of multiframe %0d, counter %h)",
                     vt, word, word[4], word[5], state.sd, state.sf, last, counter_at(last)));

    stored.sd_errors  = context_word[29:25];
    stored.sd_epoch   = context_word[19];
    stored.sf_errors  = context_word[17:12];
    stored.sf_epoch   = context_word[18];
    stored.sd         = context_word[22];
    stored.sf         = context_word[23];
    stored.sd_partial = context_word[21];
    stored.sf_partial = context_word[20];
    if (stored !== state)
      fail($sformatf("VT %0d overhead context SD %0d/%b/%b/%b SF %0d/%b/%b/%b, model SD %0d/%b/%b/%b SF %0d/%b/%b/%b (count/epoch/partial/defect, V5 of multiframe %0d, counter %h)",
                     vt, stored.sd_errors, stored.sd_epoch, stored.sd_partial, stored.sd,
                     stored.sf_errors, stored.sf_epoch, stored.sf_partial, stored.sf,
                     state.sd_errors, state.sd_epoch, state.sd_partial, state.sd,
                     state.sf_errors, state.sf_epoch, state.sf_partial, state.sf,
                     last, counter_at(last)));

    for (int defect = 0; defect < 2; defect++) begin
      if (random_errors) begin
        observe(vt, defect[0], defect == 1 ? word[4] : word[5], last);
        continue;
      end
      expected = test_name == "test_windows" ? window_expected(vt, defect[0], last)
                                             : long_expected(vt, defect[0], last);
      if (expected >= 0) begin
        direct_count++;
        if (int'(defect == 1 ? word[4] : word[5]) != expected)
          fail($sformatf("VT %0d %s-V %b after the V5 of multiframe %0d, planted counts call for %0d",
                         vt, defect ? "SD" : "SF", defect == 1 ? word[4] : word[5], last, expected));
      end
      if (test_name == "long_windows") begin
        count = long_count_expected(vt, defect[0], last);
        if (count >= 0) begin
          direct_count++;
          if (int'(defect == 1 ? stored.sd_errors : stored.sf_errors) != count)
            fail($sformatf("VT %0d %s count %0d after the V5 of multiframe %0d, planted %0d",
                           vt, defect ? "SD" : "SF",
                           defect == 1 ? stored.sd_errors : stored.sf_errors, last, count));
        end
      end
    end
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    for (int vt = 0; vt < VTS; vt++) begin
      vt_pointer[vt]    = 10'((random_range(stream_state, 0, 1) == 1 ? 78 : 0) +
                              random_range(stream_state, 0, 1));
      vt_label[vt]      = 3'(random_range(stream_state, 2, 7));
      sent_parity[vt]   = 2'b00;
      error_parity[vt]  = 2'b00;
      planted[vt]       = 2'b00;
      slot_mask[vt]     = 128'd0;
      model[vt]         = '0;
      window_errors[vt] = '{0, 0};
    end
    for (int defect = 0; defect < 2; defect++)
      for (int value = 0; value < 2; value++) begin
        count_sum[defect][value]     = 0.0;
        count_square[defect][value]  = 0.0;
        count_windows[defect][value] = 0;
        late[defect][value]          = 0;
        events[defect][value]        = 0;
        for (int windows = 0; windows < 8; windows++)
          resolved[defect][value][windows] = 0;
      end

    case (test_name)
      "random":       setup_random();
      "test_windows": setup_test_windows();
      "long_windows": setup_long_windows();
      default: begin
        fail($sformatf("unknown test '%s'", test_name));
        last_multiframe = 0;
      end
    endcase

    // Reset, then wait for the fill to end
    rst_n = 1'b0;
    repeat (20) @(negedge sys_clk);
    rst_n = 1'b1;
    wait_fill();

    // Stream from a multiframe start after the fill
    @(negedge rx_clk);
    streaming = 1'b1;
    while (multiframe < last_multiframe)
      @(frame_started);
    repeat (3) @(frame_started);

    if (random_errors)
      report_random();
    if (test_name == "test_windows")
      report_test_windows();
    if (test_name == "long_windows")
      report_long_windows();
    finish();
  end

  task automatic wait_fill();
    int polls;
    polls = 0;
    do begin
      repeat (20) @(negedge sys_clk);
      status_addr = 9'd0;
      status_rd   = 1'b1;
      repeat (4) @(negedge sys_clk);
      status_rd = 1'b0;
      polls++;
    end while (port_override && polls < (fault == "fill" ? 1 : 200));
    if (port_override)
      fail("port_override still set after the fill");
  endtask

  function automatic void finish();
    $display("FIGURE ber_multiframes %s %0d", test_name, last_multiframe);
    $display("FIGURE ber_checks %s: %0d VT reads against the model, %0d planted-count checks",
             test_name, check_count, direct_count);
    if (check_count == 0)
      fail("no status read checked");
    if (!random_errors && direct_count == 0)
      fail("no planted-count check made");
    if (error_count == 0)
      $display("BER PASS");
    else
      $display("BER FAIL: %0d failed checks", error_count);
    $finish;
  endfunction

  // Watchdog in simulated time: the run plus 10 percent
  initial begin
    longint limit;
    #1;
    limit = longint'(last_multiframe + 20) * 2 * FRAME_BYTES * RX_PERIOD_PS * 11 / 10 + 100_000_000;
    if (fault == "watchdog")
      limit = 1_000_000_000;
    #(limit);
    fail($sformatf("watchdog: run not finished after %0d ps", limit));
    finish();
  end

endmodule
