// ============================================================================
// vtsel_status_capture.sv
// Double status read capture and agreement check
// ============================================================================

module vtsel_status_capture (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [3:0][15:0] status_data,
  input  logic [3:0]       port_override,
  input  logic [3:0]       port_lost,
  input  logic             first_ring,
  input  logic             second_ring,
  input  logic [8:0]       first_address,
  input  logic [8:0]       second_address,
  output logic [15:0]      word_even,
  output logic [15:0]      word_odd,
  output logic             taken_even,
  output logic             taken_odd,
  output logic             equal_even,
  output logic             equal_odd,
  output logic [3:0]       override_seen
);

  localparam logic [15:0] FAILED_WORD = 16'h0422;

  // ----------------------------------------------------------------------------
  // Port capture (R+2 and R+3)
  // ----------------------------------------------------------------------------

  logic [3:0][15:0] captured_data;
  logic [3:0]       replaced;

  // A stop is declared a few cycles after the clock's last edge, when reads
  // of the returned clock may have begun, so port_lost at the capture edge
  // also replaces the word
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      captured_data <= '0;
      override_seen <= 4'hf;
      replaced      <= 4'hf;
    end else begin
      captured_data <= status_data;
      override_seen <= port_override;
      replaced      <= port_override | port_lost;
    end
  end

  // ----------------------------------------------------------------------------
  // First read, held for the comparison
  // ----------------------------------------------------------------------------

  logic [15:0] first_even;
  logic [15:0] first_odd;
  logic        parity_even;
  logic        parity_odd;

  assign first_even = replaced[{first_ring, 1'b0}] ? FAILED_WORD : captured_data[{first_ring, 1'b0}];
  assign first_odd  = replaced[{first_ring, 1'b1}] ? FAILED_WORD : captured_data[{first_ring, 1'b1}];

  // Parity covers the word and the entry's address, so a word written
  // through a wrong address fails here. The failed word is made here and
  // needs no parity.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      word_even   <= 16'd0;
      word_odd    <= 16'd0;
      parity_even <= 1'b0;
      parity_odd  <= 1'b0;
    end else begin
      word_even   <= first_even;
      word_odd    <= first_odd;
      parity_even <= replaced[{first_ring, 1'b0}] || (^{captured_data[{first_ring, 1'b0}], first_address});
      parity_odd  <= replaced[{first_ring, 1'b1}] || (^{captured_data[{first_ring, 1'b1}], first_address});
    end
  end

  // ----------------------------------------------------------------------------
  // Second read and agreement
  // ----------------------------------------------------------------------------

  logic [15:0] second_even;
  logic [15:0] second_odd;
  logic        second_parity_even;
  logic        second_parity_odd;

  assign second_even = replaced[{second_ring, 1'b0}] ? FAILED_WORD : captured_data[{second_ring, 1'b0}];
  assign second_odd  = replaced[{second_ring, 1'b1}] ? FAILED_WORD : captured_data[{second_ring, 1'b1}];

  assign second_parity_even = replaced[{second_ring, 1'b0}] || (^{captured_data[{second_ring, 1'b0}], second_address});
  assign second_parity_odd  = replaced[{second_ring, 1'b1}] || (^{captured_data[{second_ring, 1'b1}], second_address});

  // Two different words are taken together where both fail the member
  // whatever the pair's label, since a write between the reads then leaves
  // the member failed in either order
  function automatic logic failing(input logic [15:0] word);
    return word[0] || word[1] || word[2] || word[5] || word[10];
  endfunction

  assign equal_even = (second_even == word_even);
  assign equal_odd  = (second_odd == word_odd);

  assign taken_even = parity_even && second_parity_even && (equal_even || (failing(word_even) && failing(second_even)));
  assign taken_odd  = parity_odd && second_parity_odd && (equal_odd || (failing(word_odd) && failing(second_odd)));

endmodule
