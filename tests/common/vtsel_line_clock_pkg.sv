// ============================================================================
// vtsel_line_clock_pkg.sv
// Words, grades and selection rules for the line benches
// ============================================================================

package vtsel_line_clock_pkg;

  // ==========================================================================
  // Sizes and limits
  // ==========================================================================

  localparam int PORTS            = 4;
  localparam int VTS              = 336;
  localparam int PAIRS            = 672;
  localparam int ENTRIES          = 512;
  localparam int SYS_PERIOD_PS    = 8573;
  localparam int RX_PERIOD_PS     = 12859;
  localparam int LOSS_BOUND       = 1500;
  localparam int DECLARE_BOUND    = 17;
  localparam int READ_TO_PIN      = 6;
  localparam int READ_TO_PIN_MAX  = 7;
  localparam int FILL_RX_CYCLES   = 512;
  localparam int INIT_SWEEP       = 336;
  localparam int WTR_TICKS        = 3000;
  localparam int CYCLE_LIMIT      = 50000;

  // sys_clk period from +period_ns, as the sign-off bench takes it
  function automatic int sys_period_from_plusargs();
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns))
      return int'(period_ns * 1000.0);
    return SYS_PERIOD_PS;
  endfunction

  // ==========================================================================
  // Status words
  // ==========================================================================

  localparam logic [15:0] FAILED_WORD = 16'h0422;

  // Request codes
  localparam logic [2:0] REQUEST_NR  = 3'd0;
  localparam logic [2:0] REQUEST_WTR = 3'd1;
  localparam logic [2:0] REQUEST_SD  = 3'd3;
  localparam logic [2:0] REQUEST_SF  = 3'd4;

  // Packet opcodes
  localparam logic [3:0] OPCODE_WRITE_PORT  = 4'd3;
  localparam logic [3:0] OPCODE_READ_STATE  = 4'd5;
  localparam logic [3:0] OPCODE_READ_STATUS = 4'd6;
  localparam logic [3:0] OPCODE_READ_REG    = 4'd9;

  // Release 1.5 took parity over the word alone. A bench sets this to run
  // its own words by that rule against that release's RTL.
  bit word_parity_only = 1'b0;

  function automatic logic address_parity(input int entry);
    return word_parity_only ? 1'b0 : ^9'(entry);
  endfunction

  // Odd over the word and the entry's 9-bit address
  function automatic logic [15:0] with_parity(input logic [14:0] body, input int entry);
    return {~(^body ^ address_parity(entry)), body};
  endfunction

  function automatic bit parity_holds(input logic [15:0] word, input int entry);
    return (^word ^ address_parity(entry)) === 1'b1;
  endfunction

  function automatic logic [15:0] fill_word(input int entry);
    return with_parity(15'h0002, entry);
  endfunction

  function automatic logic [15:0] clear_word(input logic [2:0] label, input int entry);
    return with_parity({6'd0, 1'b0, label, 6'd0}, entry);
  endfunction

  // Failed 2, degraded 1, good 0
  function automatic int grade(input logic [15:0] word);
    if (word[0] || word[1] || word[2] || word[3] || word[5] || word[10])
      return 2;
    if (word[4])
      return 1;
    return 0;
  endfunction

  // ==========================================================================
  // Context words of an acquired VT
  // ==========================================================================

  function automatic logic [31:0] norm_pointer_context(input logic [9:0] pointer);
    logic [31:0] word;
    word        = 32'd0;
    word[1:0]   = 2'b01;
    word[8:2]   = pointer[6:0];
    word[15:9]  = pointer[6:0];
    word[17:16] = 2'd3;
    return word;
  endfunction

  function automatic logic [31:0] norm_overhead_context(input logic [2:0] label);
    logic [31:0] word;
    word       = 32'd0;
    word[2]    = 1'b1;
    word[5:3]  = label;
    word[8:6]  = label;
    word[11:9] = 3'd5;
    word[30]   = 1'b1;
    return word;
  endfunction

  // ==========================================================================
  // Pair state and selection
  // ==========================================================================

  // AIS-V, LOP-V, UNEQ-V, SF-V or lost: failed whatever the pair's label
  function automatic bit label_free_failure(input logic [15:0] word);
    return word[0] || word[1] || word[2] || word[5] || word[10];
  endfunction

  // Both reads of a member hold parity and agree
  function automatic bit reads_taken(input logic [15:0] first, input logic [15:0] second,
                                     input bit first_good, input bit second_good);
    return first_good && second_good &&
           (first === second || (label_free_failure(first) && label_free_failure(second)));
  endfunction

  // Grade of member 0 (port 2r) or 1 (port 2r+1) from its first read where
  // taken, else from its kept grade, failed at an untaken count of 3. The
  // state keeps the grade of the last taken reads and the count.
  function automatic int member_grade(inout logic [31:0] state, input int member, input bit taken,
                                      input logic [15:0] first);
    logic [1:0] kept;
    logic [1:0] untaken;
    int         member_grade_value;
    kept    = member ? state[26:25] : state[24:23];
    untaken = member ? state[30:29] : state[28:27];
    if (taken) begin
      kept               = 2'(grade(first));
      untaken            = 2'd0;
      member_grade_value = int'(kept);
    end else if (untaken == 2'd3)
      member_grade_value = 2;
    else begin
      untaken++;
      member_grade_value = int'(kept);
    end
    if (member) begin
      state[26:25] = kept;
      state[30:29] = untaken;
    end else begin
      state[24:23] = kept;
      state[28:27] = untaken;
    end
    return member_grade_value;
  endfunction

  // Rules for pairs without commands, hold-off 0 and no timer tick,
  // which is all this bench provisions; the count field holds WTR only
  function automatic logic [31:0] select_pair(input logic [31:0] state,
                                              input int        grade_working,
                                              input int        grade_protection,
                                              output bit       post);
    logic       active;
    logic [2:0] request;
    logic [13:0] wait_count;
    logic       better;
    logic [2:0] defect_request;
    logic [31:0] next;

    active     = state[0];
    request    = state[4:2];
    wait_count = state[22:9];

    if (grade_working != grade_protection) begin
      better         = grade_working < grade_protection ? 1'b0 : 1'b1;
      defect_request = (grade_working == 2 || grade_protection == 2) ? REQUEST_SF : REQUEST_SD;
      active         = better;
      request        = defect_request;
      wait_count     = 14'd0;
    end else if (grade_working == 0 && active && request != REQUEST_WTR) begin
      request    = REQUEST_WTR;
      wait_count = 14'(WTR_TICKS);
    end else if (grade_working == 0 && request == REQUEST_WTR) begin
      if (wait_count == 14'd0) begin
        active  = 1'b0;
        request = REQUEST_NR;
      end
    end else begin
      request    = REQUEST_NR;
      wait_count = 14'd0;
    end

    next        = 32'd0;
    next[0]     = active;
    next[1]     = active;
    next[4:2]   = request;
    next[22:9]  = wait_count;
    next[30:23] = state[30:23];
    post        = active != state[1];
    return next;
  endfunction

  // ==========================================================================
  // Shared tables and random source
  // ==========================================================================

  logic [9:0] vt_pointer [PORTS][VTS];
  logic [2:0] vt_label   [PORTS][VTS];

  // Time each VT last had its V1, V2 and V5 sent, since the last reframe
  realtime    vt_v1_sent [PORTS][VTS];
  realtime    vt_v2_sent [PORTS][VTS];
  realtime    vt_v5_sent [PORTS][VTS];

  // Multiframe starts that an idle source still has to send
  int         idle_multiframes [PORTS];

  int unsigned error_count;

  task automatic fail(input string message);
    error_count++;
    if (error_count <= 40)
      $error("%s", message);
  endtask

  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Draws of a bench's own settings; each line source keeps its own state
  int unsigned random_state;

  function automatic int random_range(input int low, input int high);
    return low + int'(next_random(random_state) % (high - low + 1));
  endfunction

  // Pointer and label of every VT of a port
  function automatic void draw_vts(input int port);
    for (int vt = 0; vt < VTS; vt++) begin
      vt_pointer[port][vt] = 10'(random_range(0, 103));
      vt_label[port][vt]   = 3'(random_range(1, 7));
    end
  endfunction

  // VT column of a byte's STS-12 column, -1 for path overhead and fixed stuff
  function automatic int vt_column_at(input int column);
    int sts_column;
    sts_column = column / 12;
    if (sts_column >= 4 && sts_column <= 31)
      return sts_column - 4;
    if (sts_column >= 33 && sts_column <= 60)
      return sts_column - 5;
    if (sts_column >= 62)
      return sts_column - 6;
    return -1;
  endfunction

  function automatic logic [1:0] byte_parity(input logic [7:0] value);
    return {value[7] ^ value[5] ^ value[3] ^ value[1],
            value[6] ^ value[4] ^ value[2] ^ value[0]};
  endfunction

endpackage
