// ============================================================================
// vtsel_line_v5_monitor.sv
// BIP-2, signal label, RDI-V and BER detectors
// ============================================================================

module vtsel_line_v5_monitor (
  input  logic [31:0] context_in,
  input  logic [7:0]  byte_data,
  input  logic        payload_byte,
  input  logic        v5_byte,
  input  logic        restart,
  input  logic        norm_change,
  input  logic        resync,
  input  logic [5:0]  sd_threshold,
  input  logic [5:0]  sf_threshold,
  input  logic        test_window,
  input  logic [26:0] multiframe_count,
  output logic [31:0] context_out
);

  // ==========================================================================
  // Context fields
  // ==========================================================================

  logic [1:0] bip;
  logic       started;
  logic [2:0] candidate_label;
  logic [2:0] label_count;
  logic [5:0] sf_errors;
  logic       sf_epoch;
  logic       sd_epoch;
  logic       sf_partial;
  logic       sd_partial;
  logic       sd;
  logic       sf;
  logic [5:0] sd_errors;

  assign bip             = context_in[1:0];
  assign started         = context_in[2];
  assign candidate_label = context_in[8:6];
  assign label_count     = context_in[11:9];
  assign sf_errors       = context_in[17:12];
  assign sf_epoch        = context_in[18];
  assign sd_epoch        = context_in[19];
  assign sf_partial      = context_in[20];
  assign sd_partial      = context_in[21];
  assign sd              = context_in[22];
  assign sf              = context_in[23];
  assign sd_errors       = {1'b0, context_in[29:25]};

  // ==========================================================================
  // BIP-2 check
  // ==========================================================================

  logic [1:0] byte_parity;
  logic [1:0] mismatch;

  // Bit 1 of V5 is the byte's MSB
  assign byte_parity[1] = byte_data[7] ^ byte_data[5] ^ byte_data[3] ^ byte_data[1];
  assign byte_parity[0] = byte_data[6] ^ byte_data[4] ^ byte_data[2] ^ byte_data[0];

  assign mismatch = started ? (bip ^ byte_data[7:6]) : 2'b00;

  // ==========================================================================
  // Label persistency
  // ==========================================================================

  logic [2:0] received_label;
  logic       same_label;
  logic [2:0] label_count_next;

  assign received_label   = byte_data[3:1];
  assign same_label       = (label_count != 3'd0) && (received_label == candidate_label);
  assign label_count_next = !same_label ? 3'd1 : (label_count == 3'd7) ? label_count : label_count + 3'd1;

  // ==========================================================================
  // BER detectors
  // ==========================================================================

  logic [5:0] sd_errors_next;
  logic       sd_epoch_next;
  logic       sd_partial_next;
  logic       sd_next;
  logic [5:0] sf_errors_next;
  logic       sf_epoch_next;
  logic       sf_partial_next;
  logic       sf_next;
  logic [4:0] sd_errors_kept;

  vtsel_line_ber_window #(
    .DEGRADE (1'b1)
  ) u_sd_window (
    .threshold        (sd_threshold),
    .test_window      (test_window),
    .multiframe_count (multiframe_count),
    .v5_byte          (v5_byte),
    .norm_change      (norm_change),
    .resync           (resync),
    .mismatch         (mismatch),
    .errors           (sd_errors),
    .epoch            (sd_epoch),
    .partial          (sd_partial),
    .defect           (sd),
    .errors_next      (sd_errors_next),
    .epoch_next       (sd_epoch_next),
    .partial_next     (sd_partial_next),
    .defect_next      (sd_next)
  );

  vtsel_line_ber_window #(
    .DEGRADE (1'b0)
  ) u_sf_window (
    .threshold        (sf_threshold),
    .test_window      (test_window),
    .multiframe_count (multiframe_count),
    .v5_byte          (v5_byte),
    .norm_change      (norm_change),
    .resync           (resync),
    .mismatch         (mismatch),
    .errors           (sf_errors),
    .epoch            (sf_epoch),
    .partial          (sf_partial),
    .defect           (sf),
    .errors_next      (sf_errors_next),
    .epoch_next       (sf_epoch_next),
    .partial_next     (sf_partial_next),
    .defect_next      (sf_next)
  );

  // SD's T is at most 30 and its C at most 17, so a count kept to 31 gives
  // every decision that a full count would
  assign sd_errors_kept = sd_errors_next[5] ? 5'd31 : sd_errors_next[4:0];

  // ==========================================================================
  // Context update
  // ==========================================================================

  always_comb begin
    context_out        = context_in;
    context_out[17:12] = sf_errors_next;
    context_out[18]    = sf_epoch_next;
    context_out[19]    = sd_epoch_next;
    context_out[20]    = sf_partial_next;
    context_out[21]    = sd_partial_next;
    context_out[22]    = sd_next;
    context_out[23]    = sf_next;
    context_out[29:25] = sd_errors_kept;
    if (v5_byte) begin
      context_out[1:0]  = byte_parity;
      context_out[2]    = 1'b1;
      context_out[8:6]  = received_label;
      context_out[11:9] = label_count_next;
      context_out[24]   = byte_data[0];
      if (label_count_next >= 3'd5) begin
        context_out[5:3] = received_label;
        context_out[30]  = 1'b1;
      end
    end else if (payload_byte) begin
      context_out[1:0] = bip ^ byte_parity;
    end
    if (restart) begin
      context_out[2] = 1'b0;
    end
  end

endmodule
