// ============================================================================
// vtsel_ber_test_pkg.sv
// Sizes, error scaling and schedules of the BER test
// ============================================================================

package vtsel_ber_test_pkg;

  import vtsel_line_clock_pkg::next_random;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int VTS            = 336;
  localparam int SYS_PERIOD_PS  = 8573;
  localparam int RX_PERIOD_PS   = 12859;
  localparam int FRAME_BYTES    = 1080;
  localparam int SD_COUNT_LIMIT = 31;
  localparam int SF_COUNT_LIMIT = 63;

  // Bits under each BIP-2 bit: a full multiframe, and the three error-carrying
  // payload bytes of a compact multiframe (the V5 is sent clean)
  localparam int FULL_BITS      = 416;
  localparam int COMPACT_BITS   = 12;

  // ==========================================================================
  // Words
  // ==========================================================================

  function automatic logic [15:0] config_word(input int sf_exponent, input int sd_exponent,
                                              input bit test_windows);
    logic [15:0] word;
    word        = 16'd0;
    word[8:3]   = 6'(sd_exponent);
    word[14:9]  = 6'(sf_exponent);
    word[15]    = test_windows;
    return word;
  endfunction

  function automatic string defect_name(input bit is_sd, input int exponent);
    return $sformatf("%s 1E-%0d", is_sd ? "SD" : "SF", exponent);
  endfunction

  // ==========================================================================
  // Error ratios
  // ==========================================================================

  // Probability that one BIP-2 bit of a full multiframe mismatches at ratio p
  function automatic real mismatch_probability(input real ber);
    return (1.0 - (1.0 - 2.0 * ber) ** FULL_BITS) / 2.0;
  endfunction

  // Per-bit ratio of the compact stream that gives the same mismatch
  // probability over COMPACT_BITS bits as a full multiframe at ratio p
  function automatic real compact_ratio(input real ber);
    return (1.0 - (1.0 - 2.0 * ber) ** (real'(FULL_BITS) / real'(COMPACT_BITS))) / 2.0;
  endfunction

  // Smallest L with P(Binomial(n, r) > L) below the tail
  function automatic int binomial_bound(input int trials, input real ratio, input real tail);
    real term;
    real total;
    term  = (1.0 - ratio) ** trials;
    total = term;
    for (int count = 0; count < trials; count++) begin
      if (1.0 - total < tail)
        return count;
      term  = term * real'(trials - count) / real'(count + 1) * ratio / (1.0 - ratio);
      total = total + term;
    end
    return trials;
  endfunction

  // ==========================================================================
  // Draws from the line benches' random source
  // ==========================================================================

  function automatic int random_range(inout int unsigned state, input int low, input int high);
    return low + int'(next_random(state) % (high - low + 1));
  endfunction

  // Error-free bits before the next error at per-bit ratio r
  function automatic longint error_gap(inout int unsigned state, input real ratio);
    real uniform;
    if (ratio <= 0.0)
      return 64'h4000_0000_0000_0000;
    uniform = (real'(next_random(state)) + 1.0) / 4294967296.0;
    return longint'($floor($ln(uniform) / $ln(1.0 - ratio)));
  endfunction

endpackage
