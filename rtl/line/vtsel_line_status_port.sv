// ============================================================================
// vtsel_line_status_port.sv
// Status SRAM read port and override
// ============================================================================

module vtsel_line_status_port (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [8:0]  status_addr,
  input  logic        status_rd,
  input  logic        lost,
  input  logic        init_done_synced,
  output logic [8:0]  ram_read_addr,
  output logic        ram_read_enable,
  input  logic [15:0] ram_read_data,
  output logic [15:0] status_data,
  output logic        port_override
);

  logic override_read;

  // Address at the east edge (R-1)
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ram_read_addr   <= 9'd0;
      ram_read_enable <= 1'b0;
    end else begin
      ram_read_addr   <= status_addr;
      ram_read_enable <= status_rd;
    end
  end

  // Override sampled with the SRAM read (R)
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      override_read <= 1'b1;
    end else if (ram_read_enable) begin
      override_read <= lost || !init_done_synced;
    end
  end

  // Capture beside the SRAM pins (R+1), no logic in front
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      status_data   <= 16'd0;
      port_override <= 1'b1;
    end else begin
      status_data   <= ram_read_data;
      port_override <= override_read;
    end
  end

endmodule
