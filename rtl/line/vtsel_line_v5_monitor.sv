// ============================================================================
// vtsel_line_v5_monitor.sv
// BIP-2, signal label, RDI-V and SD/SF windows
// ============================================================================

module vtsel_line_v5_monitor (
  input  logic [31:0] context_in,
  input  logic [7:0]  byte_data,
  input  logic        payload_byte,
  input  logic        v5_byte,
  input  logic        restart,
  input  logic [5:0]  sd_threshold,
  input  logic [5:0]  sf_threshold,
  output logic [31:0] context_out
);

  // ==========================================================================
  // Context fields
  // ==========================================================================

  logic [1:0] bip;
  logic       started;
  logic [2:0] candidate_label;
  logic [2:0] label_count;
  logic [5:0] errors;
  logic [3:0] window;

  assign bip             = context_in[1:0];
  assign started         = context_in[2];
  assign candidate_label = context_in[8:6];
  assign label_count     = context_in[11:9];
  assign errors          = context_in[17:12];
  assign window          = context_in[21:18];

  // ==========================================================================
  // BIP-2 check
  // ==========================================================================

  logic [1:0] byte_parity;
  logic [1:0] mismatch;
  logic [6:0] error_sum;
  logic [5:0] errors_next;

  // Bit 1 of V5 is the byte's MSB
  assign byte_parity[1] = byte_data[7] ^ byte_data[5] ^ byte_data[3] ^ byte_data[1];
  assign byte_parity[0] = byte_data[6] ^ byte_data[4] ^ byte_data[2] ^ byte_data[0];

  assign mismatch    = started ? (bip ^ byte_data[7:6]) : 2'b00;
  assign error_sum   = 7'(errors) + 7'(mismatch[1]) + 7'(mismatch[0]);
  assign errors_next = error_sum[6] ? 6'd63 : error_sum[5:0];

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
  // Window end
  // ==========================================================================

  logic window_end;
  logic sd_next;
  logic sf_next;

  assign window_end = window == 4'd15;
  assign sd_next    = (sd_threshold != 6'd0) && (errors_next >= sd_threshold);
  assign sf_next    = (sf_threshold != 6'd0) && (errors_next >= sf_threshold);

  // ==========================================================================
  // Context update
  // ==========================================================================

  always_comb begin
    context_out = context_in;
    if (v5_byte) begin
      context_out[1:0]   = byte_parity;
      context_out[2]     = 1'b1;
      context_out[8:6]   = received_label;
      context_out[11:9]  = label_count_next;
      context_out[24]    = byte_data[0];
      if (label_count_next >= 3'd5) begin
        context_out[5:3] = received_label;
      end
      if (window_end) begin
        context_out[17:12] = 6'd0;
        context_out[21:18] = 4'd0;
        context_out[22]    = sd_next;
        context_out[23]    = sf_next;
      end else begin
        context_out[17:12] = errors_next;
        context_out[21:18] = window + 4'd1;
      end
    end else if (payload_byte) begin
      context_out[1:0] = bip ^ byte_parity;
    end
    if (restart) begin
      context_out[2] = 1'b0;
    end
  end

endmodule
