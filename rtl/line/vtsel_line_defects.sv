// ============================================================================
// vtsel_line_defects.sv
// Defect integrator and status word
// ============================================================================

module vtsel_line_defects (
  input  logic [1:0]  pointer_state,
  input  logic [2:0]  label,
  input  logic        label_accepted,
  input  logic        sd,
  input  logic        sf,
  input  logic        rdi,
  input  logic [2:0]  expected_label,
  output logic [9:0]  status_flags,
  output logic        status_parity
);

  logic       ais;
  logic       lop;
  logic       path_ok;
  logic       label_checked;
  logic       uneq;
  logic       plm;

  // Code 11 counts as LOP
  assign ais     = pointer_state == 2'b10;
  assign lop     = pointer_state[0] == pointer_state[1];
  assign path_ok = !ais && !lop;

  assign label_checked = expected_label[2:1] != 2'b00;
  assign uneq          = path_ok && label_accepted && (label == 3'd0);
  assign plm           = path_ok && label_checked && (label[2:1] != 2'b00) && (label != expected_label);

  // Status fields
  assign status_flags[0]   = ais;
  assign status_flags[1]   = lop;
  assign status_flags[2]   = uneq;
  assign status_flags[3]   = plm;
  assign status_flags[4]   = path_ok && sd;
  assign status_flags[5]   = path_ok && sf;
  assign status_flags[8:6] = label;
  assign status_flags[9]   = path_ok && rdi;

  // Odd parity
  assign status_parity = ~^status_flags;

endmodule
