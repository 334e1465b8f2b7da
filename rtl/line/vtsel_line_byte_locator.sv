// ============================================================================
// vtsel_line_byte_locator.sv
// Line input registers and VT byte position
// ============================================================================

module vtsel_line_byte_locator (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       enable,
  input  logic [7:0] line_data,
  input  logic       line_frame,
  input  logic       line_spe,
  input  logic       line_v1,
  output logic       next_read_valid,
  output logic [8:0] next_read_addr,
  output logic       next_v_byte,
  output logic [1:0] next_phase,
  output logic       read_valid,
  output logic [8:0] read_addr,
  output logic [7:0] byte_data,
  output logic       v_byte,
  output logic [1:0] phase,
  output logic [6:0] position,
  output logic       multiframe_start
);

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic [7:0] input_data;
  logic       input_frame;
  logic       input_spe;
  logic       input_v1;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      input_data  <= 8'd0;
      input_frame <= 1'b0;
      input_spe   <= 1'b0;
      input_v1    <= 1'b0;
    end else begin
      input_data  <= line_data;
      input_frame <= line_frame;
      input_spe   <= line_spe;
      input_v1    <= line_v1;
    end
  end

  // ==========================================================================
  // Row, column and phase counters
  // ==========================================================================

  logic [3:0] sts;
  logic [6:0] column;
  logic [3:0] row;
  logic [1:0] frame_phase;
  logic [7:0] located_data;
  logic       located_spe;
  logic       located_frame;
  logic       aligned;
  logic       last_sts;
  logic       last_column;
  logic       last_row;

  assign last_sts    = sts == 4'd11;
  assign last_column = column == 7'd89;
  assign last_row    = row == 4'd8;

  // Bytes count only from the first V1 frame, where the phase is known
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sts           <= 4'd0;
      column        <= 7'd0;
      row           <= 4'd0;
      frame_phase   <= 2'd0;
      located_data  <= 8'd0;
      located_spe   <= 1'b0;
      located_frame <= 1'b0;
      aligned       <= 1'b0;
    end else begin
      located_data  <= input_data;
      located_spe   <= input_spe;
      located_frame <= input_frame;
      if (input_frame && input_v1) begin
        aligned <= 1'b1;
      end
      if (input_frame) begin
        sts         <= 4'd0;
        column      <= 7'd0;
        row         <= 4'd0;
        frame_phase <= input_v1 ? 2'd0 : frame_phase + 2'd1;
      end else begin
        sts <= last_sts ? 4'd0 : sts + 4'd1;
        if (last_sts) begin
          column <= last_column ? 7'd0 : column + 7'd1;
        end
        if (last_sts && last_column) begin
          row <= last_row ? 4'd0 : row + 4'd1;
        end
      end
    end
  end

  // ==========================================================================
  // VT column decode
  // ==========================================================================

  logic       vt_column;
  logic [1:0] group;
  logic [4:0] member;

  // Columns 0 to 3 are overhead, 32 and 61 fixed stuff
  always_comb begin
    vt_column = 1'b1;
    group     = 2'd0;
    member    = 5'(column - 7'd4);
    if (column < 7'd4 || column == 7'd32 || column == 7'd61) begin
      vt_column = 1'b0;
    end else if (column > 7'd61) begin
      group  = 2'd2;
      member = 5'(column - 7'd62);
    end else if (column > 7'd32) begin
      group  = 2'd1;
      member = 5'(column - 7'd33);
    end
  end

  logic [8:0] vt_index;
  logic [4:0] byte_number;
  logic [1:0] block;
  logic [6:0] payload_position;

  assign vt_index    = 9'(sts) * 9'd28 + 9'(member);
  assign byte_number = 5'(row) * 5'd3 + 5'(group);

  // Positions count from the byte after V2
  assign block            = frame_phase - 2'd1;
  assign payload_position = 7'(block) * 7'd26 + 7'(byte_number) - 7'd1;

  // The pointer context is read a cycle ahead of the address stage, so that
  // its state decides the overhead context's read
  assign next_read_valid = enable && aligned && located_spe && vt_column;
  assign next_read_addr  = vt_index;
  assign next_v_byte     = byte_number == 5'd0;
  assign next_phase      = frame_phase;

  // ==========================================================================
  // Address stage
  // ==========================================================================

  // The multiframe starts on the first byte of a phase 0 frame, also before alignment
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_valid       <= 1'b0;
      read_addr        <= 9'd0;
      byte_data        <= 8'd0;
      v_byte           <= 1'b0;
      phase            <= 2'd0;
      position         <= 7'd0;
      multiframe_start <= 1'b0;
    end else begin
      read_valid       <= next_read_valid;
      read_addr        <= next_read_addr;
      byte_data        <= located_data;
      v_byte           <= next_v_byte;
      phase            <= next_phase;
      position         <= payload_position;
      multiframe_start <= located_frame && (frame_phase == 2'd0);
    end
  end

endmodule
