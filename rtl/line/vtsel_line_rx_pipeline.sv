// ============================================================================
// vtsel_line_rx_pipeline.sv
// Context read-modify-write, status write and reset fill
// ============================================================================

module vtsel_line_rx_pipeline (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        next_read_valid,
  input  logic [8:0]  next_read_addr,
  input  logic        next_v_byte,
  input  logic [1:0]  next_phase,
  input  logic        read_valid,
  input  logic [8:0]  read_addr,
  input  logic [7:0]  byte_data,
  input  logic        v_byte,
  input  logic [1:0]  phase,
  input  logic [6:0]  position,
  input  logic        multiframe_start,
  input  logic [31:0] pointer_read_data,
  input  logic [31:0] overhead_read_data,
  input  logic [15:0] port_config,
  output logic        pointer_read_enable,
  output logic [8:0]  pointer_read_addr,
  output logic        overhead_read_enable,
  output logic        pointer_write_enable,
  output logic [8:0]  pointer_write_addr,
  output logic        overhead_write_enable,
  output logic [8:0]  overhead_write_addr,
  output logic [31:0] pointer_write_data,
  output logic [31:0] overhead_write_data,
  output logic        status_write_enable,
  output logic [8:0]  status_write_addr,
  output logic [15:0] status_write_data,
  output logic        init_done
);

  // ==========================================================================
  // SRAM read enables
  // ==========================================================================

  // The pointer context is read a cycle ahead of the overhead context. V4
  // bytes change neither context, so they read nothing. V3 bytes read it,
  // since after a negative justification V3 carries a byte of the SPE.
  assign pointer_read_enable = next_read_valid && !(next_v_byte && (next_phase == 2'd3));
  assign pointer_read_addr   = next_read_addr;

  // The overhead context is read at V2 bytes, at payload bytes of a VT whose
  // stored pointer state is NORM, and at V3 bytes of such a VT after a
  // decrement, which carry an SPE byte. Outside NORM a payload byte changes
  // only the BIP-2 sum, which the return to NORM restarts. The state is
  // taken at the pointer SRAM's pins, and scan mode clears it there, since
  // the SRAM output is unknown in scan mode and must not reach the enables
  // and their observation register.
  logic pointer_norm_read;
  logic pointer_decrement_read;
  logic overhead_v_read;

  assign pointer_norm_read      = !scan_mode && (pointer_read_data[1:0] == 2'b01);
  assign pointer_decrement_read = pointer_norm_read && !pointer_read_data[31] && pointer_read_data[24];
  assign overhead_v_read        = (phase == 2'd1) || ((phase == 2'd2) && pointer_decrement_read);
  assign overhead_read_enable   = read_valid && (v_byte ? overhead_v_read : pointer_norm_read);

  // ==========================================================================
  // SRAM read stage
  // ==========================================================================

  // The pointer context is captured straight from the SRAM pins, since
  // t(CQ) leaves little margin
  logic [31:0] pointer_context;
  logic        read_valid_read;
  logic [8:0]  addr_read;
  logic [7:0]  data_read;
  logic        v_byte_read;
  logic [1:0]  phase_read;
  logic [6:0]  position_read;
  logic        multiframe_start_read;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pointer_context       <= 32'd0;
      read_valid_read       <= 1'b0;
      addr_read             <= 9'd0;
      data_read             <= 8'd0;
      v_byte_read           <= 1'b0;
      phase_read            <= 2'd0;
      position_read         <= 7'd0;
      multiframe_start_read <= 1'b0;
    end else begin
      pointer_context       <= pointer_read_data;
      read_valid_read       <= read_valid;
      addr_read             <= read_addr;
      data_read             <= byte_data;
      v_byte_read           <= v_byte;
      phase_read            <= phase;
      position_read         <= position;
      multiframe_start_read <= multiframe_start;
    end
  end

  // ==========================================================================
  // Pointer interpreter
  // ==========================================================================

  logic [31:0] pointer_next;
  logic        restart_monitor;
  logic        norm_change;
  logic        v1_read;
  logic        v2_read;
  logic        v3_read;
  logic        payload_read;
  logic        in_norm_read;
  logic        v5_read;

  assign v1_read      = v_byte_read && (phase_read == 2'd0);
  assign v2_read      = v_byte_read && (phase_read == 2'd1);
  assign v3_read      = v_byte_read && (phase_read == 2'd2);
  assign payload_read = !v_byte_read;

  vtsel_line_pointer u_pointer (
    .context_in      (pointer_context),
    .byte_data       (data_read),
    .v1_byte         (v1_read),
    .v2_byte         (v2_read),
    .context_out     (pointer_next),
    .restart_monitor (restart_monitor),
    .norm_change     (norm_change)
  );

  // ==========================================================================
  // V5 position
  // ==========================================================================

  // V5 sits at the payload position equal to the active pointer. In the
  // superframe of a justification the pointer has moved at V2, but the SPE
  // moves only at V3, so ahead of V3 the V5 keeps the pointer from before.
  // After an increment the byte that follows V3 is stuff, and after a
  // decrement V3 carries the SPE byte that stood at position 26.
  logic       justified_up;
  logic       justified_down;
  logic [6:0] active_read;
  logic [6:0] previous_pointer;
  logic       ahead_of_v3;
  logic       stuff_read;
  logic       v3_data_read;
  logic       spe_read;
  logic [6:0] v5_position;

  assign justified_up     = !pointer_context[31] && pointer_context[23];
  assign justified_down   = !pointer_context[31] && pointer_context[24];
  assign active_read      = pointer_context[8:2];
  assign previous_pointer = justified_up ? ((active_read == 7'd0) ? 7'd103 : active_read - 7'd1)
                                         : ((active_read == 7'd103) ? 7'd0 : active_read + 7'd1);
  assign ahead_of_v3      = position_read < 7'd26;
  assign stuff_read       = payload_read && justified_up && (position_read == 7'd26);
  assign v3_data_read     = v3_read && justified_down;
  assign spe_read         = (payload_read && !stuff_read) || v3_data_read;
  assign v5_position      = ((justified_up || justified_down) && ahead_of_v3) ? previous_pointer : active_read;

  // The record of the justification is cleared at the first payload byte
  // after position 26, so that no superframe whose V1 and V2 were missed
  // reads it again
  logic        record_done;
  logic [31:0] pointer_update;

  assign record_done    = payload_read && (position_read > 7'd26) && (justified_up || justified_down);
  assign pointer_update = record_done ? {pointer_next[31:25], 2'b00, pointer_next[22:0]} : pointer_next;

  assign in_norm_read = pointer_context[1:0] == 2'b01;
  assign v5_read      = in_norm_read && ((payload_read && !stuff_read && (position_read == v5_position)) ||
                                         (v3_data_read && (active_read == 7'd25)));

  // ==========================================================================
  // Pointer context write-back
  // ==========================================================================

  // A word is written only where it changes. The same VT is read again at
  // least 48 cycles later, far beyond the three cycles from read to write,
  // so the captured context is the stored word.
  logic        pointer_write_needed;
  logic        pointer_data_load;
  logic        pointer_data_clk;
  logic [1:0]  pointer_state_write;
  logic [29:0] pointer_field_write;
  logic [1:0]  next_state_capture;
  logic [9:0]  fill_count;
  logic        fill_active;

  assign pointer_write_needed = read_valid_read && (v1_read || v2_read || payload_read) &&
                                (pointer_update != pointer_context);
  assign pointer_data_load    = fill_active || pointer_write_needed;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pointer_write_enable <= 1'b0;
      pointer_state_write  <= 2'd0;
    end else begin
      pointer_write_enable <= pointer_data_load;
      pointer_state_write  <= fill_active ? 2'd0 : pointer_update[1:0];
    end
  end

  // Pointer bits 31:2 reach only the SRAM, so they load with its write
  vtsel_clock_gate u_pointer_data_clock_gate (
    .clk         (clk),
    .enable      (pointer_data_load),
    .test_enable (scan_en),
    .gated_clk   (pointer_data_clk)
  );

  always_ff @(posedge pointer_data_clk or negedge reset_n) begin
    if (!reset_n) begin
      pointer_field_write <= 30'd0;
    end else begin
      pointer_field_write <= fill_active ? 30'd0 : pointer_update[31:2];
    end
  end

  assign pointer_write_data = {pointer_field_write, pointer_state_write};

  // ==========================================================================
  // Overhead capture stage
  // ==========================================================================

  // The overhead context is captured straight from the SRAM pins, with what
  // the pointer interpreter gave for the byte. During the fill the address
  // is the fill count, which the pointer write takes from here. The address
  // parity is formed here once and travels with the byte to the status
  // write.
  logic [8:0]  capture_addr_next;
  logic [31:0] overhead_context;
  logic        valid_capture;
  logic [8:0]  addr_capture;
  logic        addr_parity_capture;
  logic [7:0]  data_capture;
  logic        v2_capture;
  logic        payload_capture;
  logic [1:0]  held_state_capture;
  logic        restart_capture;
  logic        v5_capture;

  assign capture_addr_next = fill_active ? fill_count[8:0] : addr_read;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      overhead_context    <= 32'd0;
      valid_capture       <= 1'b0;
      addr_capture        <= 9'd0;
      addr_parity_capture <= 1'b0;
      data_capture        <= 8'd0;
      v2_capture          <= 1'b0;
      payload_capture     <= 1'b0;
      held_state_capture  <= 2'd0;
      restart_capture     <= 1'b0;
      v5_capture          <= 1'b0;
    end else begin
      overhead_context    <= overhead_read_data;
      valid_capture       <= read_valid_read;
      addr_capture        <= capture_addr_next;
      addr_parity_capture <= ^capture_addr_next;
      data_capture        <= data_read;
      v2_capture          <= v2_read;
      payload_capture     <= spe_read;
      held_state_capture  <= pointer_context[1:0];
      restart_capture     <= restart_monitor;
      v5_capture          <= v5_read;
    end
  end

  // The pointer state after the byte is the one that its write takes, but
  // during the fill, when no byte is processed
  assign pointer_write_addr = addr_capture;
  assign next_state_capture = pointer_state_write;

  // ==========================================================================
  // Multiframe counter
  // ==========================================================================

  // Advances with the capture stage, so a byte is judged against the count of
  // its own multiframe
  logic [26:0] multiframe_count;
  logic        multiframe_clk;

  vtsel_clock_gate u_multiframe_clock_gate (
    .clk         (clk),
    .enable      (multiframe_start_read),
    .test_enable (scan_en),
    .gated_clk   (multiframe_clk)
  );

  always_ff @(posedge multiframe_clk or negedge reset_n) begin
    if (!reset_n) begin
      multiframe_count <= 27'd0;
    end else begin
      multiframe_count <= multiframe_count + 27'd1;
    end
  end

  // ==========================================================================
  // Threshold settings and resynchronization
  // ==========================================================================

  // The compute stage takes SD, SF and the test bit one cycle after the rx
  // copy, from the same edge that starts the resynchronization, so no V5 is
  // computed under a new setting outside it
  logic [12:0] settings;
  logic        settings_change;
  logic        settings_clk;
  logic [1:0]  resync_starts;
  logic        resync;

  assign settings_change = port_config[15:3] != settings;
  assign resync          = resync_starts != 2'd0;

  vtsel_clock_gate u_settings_clock_gate (
    .clk         (clk),
    .enable      (settings_change),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge reset_n) begin
    if (!reset_n) begin
      settings <= 13'd0;
    end else begin
      settings <= port_config[15:3];
    end
  end

  // A multiframe start on the edge that loads a new setting is not counted
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      resync_starts <= 2'd0;
    end else begin
      if (settings_change) begin
        resync_starts <= 2'd3;
      end else if (multiframe_start_read && resync) begin
        resync_starts <= resync_starts - 2'd1;
      end
    end
  end

  // ==========================================================================
  // Compute stage
  // ==========================================================================

  logic [31:0] overhead_next;
  logic        in_norm;
  logic        norm_change_capture;

  // A V2 byte that enters or leaves NORM, as the pointer interpreter gave it
  assign in_norm             = held_state_capture == 2'b01;
  assign norm_change_capture = v2_capture && ((next_state_capture == 2'b01) != in_norm);

  vtsel_line_v5_monitor u_v5_monitor (
    .context_in       (overhead_context),
    .byte_data        (data_capture),
    .payload_byte     (payload_capture),
    .v5_byte          (v5_capture),
    .restart          (restart_capture),
    .norm_change      (norm_change_capture),
    .resync           (resync),
    .sd_threshold     (settings[5:0]),
    .sf_threshold     (settings[11:6]),
    .test_window      (settings[12]),
    .multiframe_count (multiframe_count),
    .context_out      (overhead_next)
  );

  // ==========================================================================
  // Status flags before and after the byte
  // ==========================================================================

  // PLM-V alone depends on the expected label, which can change between two
  // bytes of a VT. Overhead bit 31 keeps the PLM-V last written to the
  // status entry, so the entry is known without reading it.
  logic [31:0] overhead_update;
  logic [9:0]  next_flags;
  logic [9:0]  held_defect_flags;
  logic [9:0]  held_flags;

  vtsel_line_defects u_next_defects (
    .pointer_state  (next_state_capture),
    .label          (overhead_next[5:3]),
    .label_accepted (overhead_next[30]),
    .sd             (overhead_next[22]),
    .sf             (overhead_next[23]),
    .rdi            (overhead_next[24]),
    .expected_label (port_config[2:0]),
    .status_flags   (next_flags),
    .status_parity  ()
  );

  vtsel_line_defects u_held_defects (
    .pointer_state  (held_state_capture),
    .label          (overhead_context[5:3]),
    .label_accepted (overhead_context[30]),
    .sd             (overhead_context[22]),
    .sf             (overhead_context[23]),
    .rdi            (overhead_context[24]),
    .expected_label (port_config[2:0]),
    .status_flags   (held_defect_flags),
    .status_parity  ()
  );

  assign held_flags      = {held_defect_flags[9:4], overhead_context[31], held_defect_flags[2:0]};
  assign overhead_update = {next_flags[3], overhead_next[30:0]};

  // ==========================================================================
  // Write gates
  // ==========================================================================

  // The overhead context was read only for these bytes. The status entry is
  // also written at every V2 byte, once a multiframe, so an entry that an
  // upset disturbed is rewritten.
  logic overhead_used;
  logic overhead_write_needed;
  logic status_write_needed;

  assign overhead_used         = valid_capture && (v2_capture || (payload_capture && in_norm));
  assign overhead_write_needed = overhead_used && (overhead_update != overhead_context);
  assign status_write_needed   = overhead_used && (v2_capture || (next_flags != held_flags));

  // ==========================================================================
  // Reset fill
  // ==========================================================================

  logic fill_behind;
  logic fill_done;

  assign fill_active = !fill_count[9];

  // The overhead and status fill follow the pointer fill by a cycle, with
  // the fill count carried in the capture stage's address. init_done rises
  // with the last fill write into the status SRAM.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fill_count  <= 10'd0;
      fill_behind <= 1'b0;
      fill_done   <= 1'b0;
      init_done   <= 1'b0;
    end else begin
      if (fill_active) begin
        fill_count <= fill_count + 10'd1;
      end
      fill_behind <= fill_active;
      fill_done   <= !fill_active && !fill_behind;
      init_done   <= fill_done;
    end
  end

  // ==========================================================================
  // Overhead context write-back
  // ==========================================================================

  logic       status_write_request;
  logic       write_addr_parity;
  logic [1:0] status_state;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      overhead_write_enable <= 1'b0;
      status_write_request  <= 1'b0;
      overhead_write_addr   <= 9'd0;
      write_addr_parity     <= 1'b0;
      status_state          <= 2'd0;
      overhead_write_data   <= 32'd0;
    end else begin
      overhead_write_enable <= fill_behind || overhead_write_needed;
      status_write_request  <= fill_behind || status_write_needed;
      overhead_write_addr   <= addr_capture;
      write_addr_parity     <= addr_parity_capture;
      status_state          <= fill_behind ? 2'd0 : next_state_capture;
      overhead_write_data   <= fill_behind ? 32'd0 : overhead_update;
    end
  end

  // ==========================================================================
  // Status write
  // ==========================================================================

  // A cleared context gives the LOP-V fill word, so the fill needs no mux
  // here. PLM-V is the one kept in overhead bit 31. The parity covers the
  // entry's address too, taken from the VT index as the byte locator issued
  // it, so a word written through a wrong address fails parity where it
  // lands.
  logic [9:0]  written_defect_flags;
  logic [9:0]  status_flags_next;
  logic [9:0]  status_flags;
  logic        status_parity;

  vtsel_line_defects u_defects (
    .pointer_state  (status_state),
    .label          (overhead_write_data[5:3]),
    .label_accepted (overhead_write_data[30]),
    .sd             (overhead_write_data[22]),
    .sf             (overhead_write_data[23]),
    .rdi            (overhead_write_data[24]),
    .expected_label (port_config[2:0]),
    .status_flags   (written_defect_flags),
    .status_parity  ()
  );

  assign status_flags_next = {written_defect_flags[9:4], overhead_write_data[31], written_defect_flags[2:0]};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      status_write_enable <= 1'b0;
    end else begin
      status_write_enable <= status_write_request;
    end
  end

  // Address and word reach only the SRAM, so they load with its write
  logic status_data_clk;

  vtsel_clock_gate u_status_data_clock_gate (
    .clk         (clk),
    .enable      (status_write_request),
    .test_enable (scan_en),
    .gated_clk   (status_data_clk)
  );

  always_ff @(posedge status_data_clk or negedge reset_n) begin
    if (!reset_n) begin
      status_write_addr <= 9'd0;
      status_parity     <= 1'b0;
      status_flags      <= 10'd0;
    end else begin
      status_write_addr <= overhead_write_addr;
      status_parity     <= ~^{status_flags_next, write_addr_parity};
      status_flags      <= status_flags_next;
    end
  end

  // Lost and reserved bits are 0 on the rx side
  assign status_write_data = {status_parity, 5'd0, status_flags};

endmodule
