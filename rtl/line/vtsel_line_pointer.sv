// ============================================================================
// vtsel_line_pointer.sv
// VT pointer interpreter next-state logic
// ============================================================================

module vtsel_line_pointer (
  input  logic [31:0] context_in,
  input  logic [7:0]  byte_data,
  input  logic        v1_byte,
  input  logic        v2_byte,
  output logic [31:0] context_out,
  output logic        restart_monitor,
  output logic        norm_change
);

  // ==========================================================================
  // Context fields
  // ==========================================================================

  localparam logic [1:0] STATE_LOP  = 2'b00;
  localparam logic [1:0] STATE_NORM = 2'b01;
  localparam logic [1:0] STATE_AIS  = 2'b10;

  localparam logic [6:0] LAST_POINTER = 7'd103;

  logic [1:0]  state;
  logic [6:0]  active;
  logic [6:0]  candidate;
  logic [1:0]  ccount;
  logic [2:0]  icount;
  logic [1:0]  acount;
  logic [7:0]  saved_v1;
  logic        v1_seen;

  assign state     = context_in[1:0];
  assign active    = context_in[8:2];
  assign candidate = context_in[15:9];
  assign ccount    = context_in[17:16];
  assign icount    = context_in[20:18];
  assign acount    = context_in[22:21];
  assign saved_v1  = context_in[30:23];
  assign v1_seen   = context_in[31];

  logic in_norm;
  logic in_ais;

  // Code 11 falls through to LOP
  assign in_norm = state == STATE_NORM;
  assign in_ais  = state == STATE_AIS;

  // ==========================================================================
  // Pointer word classification
  // ==========================================================================

  logic [15:0] word;
  logic [3:0]  flag;
  logic [9:0]  value;
  logic        size_ok;
  logic        value_ok;
  logic [3:0]  enabled_flips;
  logic [3:0]  normal_flips;
  logic        flag_enabled;
  logic        flag_normal;

  assign word  = {saved_v1, byte_data};
  assign flag  = word[15:12];
  assign value = word[9:0];

  assign size_ok  = word[11:10] == 2'b11;
  assign value_ok = (value[9:7] == 3'd0) && (value[6:0] <= LAST_POINTER);

  // NDF within one bit of its code
  assign enabled_flips = flag ^ 4'b1001;
  assign normal_flips  = flag ^ 4'b0110;
  assign flag_enabled  = (enabled_flips & (enabled_flips - 4'd1)) == 4'd0;
  assign flag_normal   = (normal_flips & (normal_flips - 4'd1)) == 4'd0;

  // I and D bits inverted against the active pointer
  logic [9:0] inverted;
  logic [4:0] i_inverted;
  logic [4:0] d_inverted;
  logic       i_majority;
  logic       d_majority;

  assign inverted   = value ^ {3'd0, active};
  assign i_inverted = {inverted[9], inverted[7], inverted[5], inverted[3], inverted[1]};
  assign d_inverted = {inverted[8], inverted[6], inverted[4], inverted[2], inverted[0]};
  assign i_majority = (3'(i_inverted[0]) + 3'(i_inverted[1]) + 3'(i_inverted[2])
                       + 3'(i_inverted[3]) + 3'(i_inverted[4])) >= 3'd3;
  assign d_majority = (3'(d_inverted[0]) + 3'(d_inverted[1]) + 3'(d_inverted[2])
                       + 3'(d_inverted[3]) + 3'(d_inverted[4])) >= 3'd3;

  logic is_ais;
  logic is_ndf;
  logic is_increment;
  logic is_decrement;
  logic is_normal;
  logic is_invalid;
  logic justification;

  // Justification against the active pointer
  assign justification = v1_seen && in_norm && flag_normal && size_ok;
  assign is_increment  = justification && i_majority && !d_majority;
  assign is_decrement  = justification && d_majority && !i_majority;

  assign is_ais     = v1_seen && (word == 16'hFFFF);
  assign is_ndf     = v1_seen && flag_enabled && size_ok && value_ok;
  assign is_normal  = v1_seen && flag_normal && size_ok && value_ok && !is_increment && !is_decrement;
  assign is_invalid = !is_ais && !is_ndf && !is_normal && !is_increment && !is_decrement;

  // ==========================================================================
  // Consecutive counters
  // ==========================================================================

  logic       same_candidate;
  logic       third_normal;
  logic       third_ais;
  logic       eighth_invalid;
  logic [1:0] ccount_next;
  logic [6:0] candidate_next;
  logic [2:0] icount_next;
  logic [1:0] acount_next;

  // A count of 0 means no candidate is held
  assign same_candidate = (ccount != 2'd0) && (value[6:0] == candidate);
  assign third_normal   = is_normal && same_candidate && (ccount >= 2'd2);
  assign third_ais      = is_ais && (acount >= 2'd2);
  assign eighth_invalid = is_invalid && (icount == 3'd7);

  always_comb begin
    ccount_next    = 2'd0;
    candidate_next = candidate;
    if (is_normal) begin
      candidate_next = value[6:0];
      if (!same_candidate) begin
        ccount_next = 2'd1;
      end else if (ccount != 2'd3) begin
        ccount_next = ccount + 2'd1;
      end else begin
        ccount_next = ccount;
      end
    end
  end

  assign icount_next = !is_invalid ? 3'd0 : (icount == 3'd7) ? icount : icount + 3'd1;
  assign acount_next = !is_ais ? 2'd0 : (acount == 2'd3) ? acount : acount + 2'd1;

  // ==========================================================================
  // State machine
  // ==========================================================================

  logic [6:0] active_up;
  logic [6:0] active_down;
  logic [1:0] state_next;
  logic [6:0] active_next;

  assign active_up   = (active == LAST_POINTER) ? 7'd0 : active + 7'd1;
  assign active_down = (active == 7'd0) ? LAST_POINTER : active - 7'd1;

  always_comb begin
    state_next  = in_norm ? STATE_NORM : in_ais ? STATE_AIS : STATE_LOP;
    active_next = active;
    if (in_norm) begin
      if (is_increment) begin
        active_next = active_up;
      end else if (is_decrement) begin
        active_next = active_down;
      end else if (is_ndf || third_normal) begin
        active_next = value[6:0];
      end else if (third_ais) begin
        state_next = STATE_AIS;
      end else if (eighth_invalid) begin
        state_next = STATE_LOP;
      end
    end else if (in_ais) begin
      if (is_ndf || third_normal) begin
        state_next  = STATE_NORM;
        active_next = value[6:0];
      end else if (eighth_invalid) begin
        state_next = STATE_LOP;
      end
    end else begin
      if (third_normal) begin
        state_next  = STATE_NORM;
        active_next = value[6:0];
      end else if (third_ais) begin
        state_next = STATE_AIS;
      end
    end
  end

  // ==========================================================================
  // Context update
  // ==========================================================================

  // V1's byte is needed only until V2, so from V2 to the next V1 bits 24:23
  // hold the superframe's justification for the V5 monitor

  always_comb begin
    context_out = context_in;
    if (v1_byte) begin
      context_out[30:23] = byte_data;
      context_out[31]    = 1'b1;
    end else if (v2_byte) begin
      context_out[1:0]   = state_next;
      context_out[8:2]   = active_next;
      context_out[15:9]  = candidate_next;
      context_out[17:16] = ccount_next;
      context_out[20:18] = icount_next;
      context_out[22:21] = acount_next;
      context_out[24:23] = {is_decrement, is_increment};
      context_out[31]    = 1'b0;
    end
  end

  // A justification keeps the BIP-2 running, since its V3 and stuff bytes are
  // counted as the SPE carries them
  assign norm_change     = v2_byte && ((state_next == STATE_NORM) != in_norm);
  assign restart_monitor = norm_change || (v2_byte && (active_next != active) && !is_increment && !is_decrement);

endmodule
