// ============================================================================
// vtsel_pair_banks.sv
// Pair-state and provisioning bank ports, read registers
// ============================================================================

module vtsel_pair_banks (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  input  logic                  init_active,
  input  logic                  init_state_write,
  input  logic [8:0]            init_address,

  input  logic                  read_valid,
  input  logic [9:0]            read_pair,
  input  logic [1:0]            select_bank,
  input  logic                  writeback_valid,
  input  logic [9:0]            writeback_pair,
  input  logic [31:0]           writeback_state,
  output logic [31:0]           state_word,
  output logic [15:0]           provision_word,

  input  logic                  config_request,
  input  logic                  config_write,
  input  logic [9:0]            config_pair,
  input  logic [15:0]           config_data,
  output logic                  config_grant,
  output logic                  config_read_valid,
  output logic [15:0]           config_read_data,

  output logic [3:0]            state_bank_enable,
  output logic [3:0]            state_bank_write,
  output logic [3:0][7:0]       state_bank_address,
  output logic [31:0]           state_bank_write_data,
  input  logic [3:0][31:0]      state_bank_read_data,

  output logic [1:0]            provision_bank_enable,
  output logic [1:0]            provision_bank_write,
  output logic [1:0][8:0]       provision_bank_address,
  output logic [15:0]           provision_bank_write_data,
  input  logic [1:0][15:0]      provision_bank_read_data
);

  localparam logic [15:0] DEFAULT_PROVISION = 16'h0001;

  // ----------------------------------------------------------------------------
  // Pair-state banks
  // ----------------------------------------------------------------------------

  logic [3:0][31:0] state_read;
  logic [3:0]       read_hit;
  logic [3:0]       write_hit;
  logic             writeback_changed;

  // A state equal to the word read for the visit is not written back. The
  // bank's read register still holds that word, because only the next read of
  // the bank, 4 pairs later, reloads it.
  assign writeback_changed = writeback_valid && (writeback_state != state_read[writeback_pair[1:0]]);

  // Write-back trails the read by 3 pairs, so the two never share a bank
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      read_hit[bank]  = read_valid && (read_pair[1:0] == bank[1:0]);
      write_hit[bank] = writeback_changed && (writeback_pair[1:0] == bank[1:0]);
      if (init_active) begin
        state_bank_enable[bank]  = init_state_write;
        state_bank_write[bank]   = 1'b1;
        state_bank_address[bank] = init_address[7:0];
      end else begin
        state_bank_enable[bank]  = read_hit[bank] || write_hit[bank];
        state_bank_write[bank]   = write_hit[bank];
        state_bank_address[bank] = write_hit[bank] ? writeback_pair[9:2] : read_pair[9:2];
      end
    end
  end

  assign state_bank_write_data = init_active ? 32'd0 : writeback_state;

  // ----------------------------------------------------------------------------
  // Provisioning banks
  // ----------------------------------------------------------------------------

  logic [1:0] sweep_hit;
  logic [1:0] config_hit;

  // Configuration takes the bank that the sweep leaves free
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      sweep_hit[bank]  = read_valid && (read_pair[0] == bank[0]);
      config_hit[bank] = config_request && (config_pair[0] == bank[0]) && !sweep_hit[bank];
      if (init_active) begin
        provision_bank_enable[bank]  = 1'b1;
        provision_bank_write[bank]   = 1'b1;
        provision_bank_address[bank] = init_address;
      end else begin
        provision_bank_enable[bank]  = sweep_hit[bank] || config_hit[bank];
        provision_bank_write[bank]   = config_hit[bank] && config_write;
        provision_bank_address[bank] = config_hit[bank] ? config_pair[9:1] : read_pair[9:1];
      end
    end
  end

  assign config_grant              = !init_active && (config_hit != 2'b00);
  assign provision_bank_write_data = init_active ? DEFAULT_PROVISION : config_data;

  // ----------------------------------------------------------------------------
  // Read registers beside the SRAM outputs
  // ----------------------------------------------------------------------------

  logic [1:0][15:0] provision_read;
  logic [3:0]       state_read_issued;
  logic [1:0]       provision_read_issued;

  // A bank's output is taken only in the cycle after it was read, because no
  // other cycle's value is ever selected
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state_read_issued     <= 4'h0;
      provision_read_issued <= 2'b00;
    end else begin
      state_read_issued     <= state_bank_enable & ~state_bank_write;
      provision_read_issued <= provision_bank_enable & ~provision_bank_write;
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_state_read
    logic read_clk;

    vtsel_clock_gate u_state_read_clock_gate (
      .clk         (clk),
      .enable      (state_read_issued[bank]),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk or negedge reset_n) begin
      if (!reset_n) begin
        state_read[bank] <= '0;
      end else begin
        state_read[bank] <= state_bank_read_data[bank];
      end
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_provision_read
    logic read_clk;

    vtsel_clock_gate u_provision_read_clock_gate (
      .clk         (clk),
      .enable      (provision_read_issued[bank]),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk or negedge reset_n) begin
      if (!reset_n) begin
        provision_read[bank] <= '0;
      end else begin
        provision_read[bank] <= provision_bank_read_data[bank];
      end
    end
  end

  assign state_word     = state_read[select_bank];
  assign provision_word = provision_read[select_bank[0]];

  // ----------------------------------------------------------------------------
  // Configuration read return
  // ----------------------------------------------------------------------------

  logic config_read_issued;
  logic config_read_bank;
  logic config_return_bank;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      config_read_issued <= 1'b0;
      config_read_bank   <= 1'b0;
      config_read_valid  <= 1'b0;
      config_return_bank <= 1'b0;
    end else begin
      config_read_issued <= config_grant && !config_write;
      config_read_bank   <= config_pair[0];
      config_read_valid  <= config_read_issued;
      config_return_bank <= config_read_bank;
    end
  end

  assign config_read_data = provision_read[config_return_bank];

endmodule
