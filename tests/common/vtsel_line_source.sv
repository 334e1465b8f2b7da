// ============================================================================
// vtsel_line_source.sv
// STS-12 byte stream with VT1.5 pointers and V5
// ============================================================================

`timescale 1ps/1ps

module vtsel_line_source #(
  parameter int PORT = 0
) (
  input  logic       rx_clk,
  input  logic       run,
  input  int unsigned seed,
  output logic [7:0] line_data,
  output logic       line_frame,
  output logic       line_spe,
  output logic       line_v1
);

  import vtsel_line_clock_pkg::*;

  int unsigned random_state;
  bit          aligned;
  int          row;
  int          column;
  int          frame_phase;
  logic [1:0]  accumulator [VTS];

  bit          seeded;
  string       fault;

  initial begin
    if (!$value$plusargs("fault=%s", fault))
      fault = "";
    seeded      = 1'b0;
    aligned     = 1'b0;
    line_data   = 8'd0;
    line_frame  = 1'b0;
    line_spe    = 1'b0;
    line_v1     = 1'b0;
    for (int vt = 0; vt < VTS; vt++)
      accumulator[vt] = 2'b00;
  end

  // ==========================================================================
  // Byte of the current position
  // ==========================================================================

  function automatic logic [7:0] vt_byte(input int vt, input int number);
    logic [9:0] pointer;
    logic [7:0] value;
    int         position;

    pointer = vt_pointer[PORT][vt];

    // V1 to V4, a normal pointer with NDF 0110 and size 11
    if (number == 0) begin
      case (frame_phase)
        0: begin
          value = {fault == "pointer" ? 4'b1111 : 4'b0110, 2'b11, pointer[9:8]};
          vt_v1_sent[PORT][vt] = $realtime;
        end
        1: begin
          value = fault == "pointer_v2" ? 8'hFF : pointer[7:0];
          vt_v2_sent[PORT][vt] = $realtime;
        end
        default: value = 8'(next_random(random_state));
      endcase
      return value;
    end

    position = 26 * ((frame_phase + 3) % 4) + number - 1;
    if (position == int'(pointer)) begin
      value = {fault == "bip" ? ~accumulator[vt] : accumulator[vt], 1'b0, 1'b0, vt_label[PORT][vt], 1'b0};
      accumulator[vt] = byte_parity(value);
      vt_v5_sent[PORT][vt] = $realtime;
    end else begin
      value = 8'(next_random(random_state));
      accumulator[vt] ^= byte_parity(value);
    end
    return value;
  endfunction

  // ==========================================================================
  // Stream, driven on the falling edge
  // ==========================================================================

  always @(negedge rx_clk) begin
    int sts;
    int sts_column;
    int vt_column;
    int vt;

    if (!seeded) begin
      seeded       = 1'b1;
      random_state = seed ^ (32'h9E3779B9 * (PORT + 1));
      if (random_state == 0)
        random_state = 1;
    end

    if (!run) begin
      aligned   = 1'b0;
      line_spe  <= 1'b0;
      line_data <= 8'(next_random(random_state));

      // Bare multiframe starts on every other cycle, with no SPE bytes
      if (idle_multiframes[PORT] > 0 && !line_frame) begin
        idle_multiframes[PORT]--;
        line_frame <= 1'b1;
        line_v1    <= 1'b1;
      end else begin
        line_frame <= 1'b0;
        line_v1    <= 1'b0;
      end
    end else begin
      // A new run starts a multiframe, as a framer does after reframing
      if (!aligned) begin
        aligned     = 1'b1;
        row         = 0;
        column      = 0;
        frame_phase = 0;
        for (int index = 0; index < VTS; index++) begin
          accumulator[index]      = 2'b00;
          vt_v1_sent[PORT][index] = -1.0;
          vt_v2_sent[PORT][index] = -1.0;
          vt_v5_sent[PORT][index] = -1.0;
        end
      end else if (column == 1079) begin
        column = 0;
        if (row == 8) begin
          row         = 0;
          frame_phase = (frame_phase + 1) % 4;
        end else begin
          row = row + 1;
        end
      end else begin
        column = column + 1;
      end

      sts        = column % 12;
      sts_column = column / 12;
      vt_column  = vt_column_at(column);

      line_frame <= row == 0 && column == 0;
      line_v1    <= row == 0 && column == 0 && frame_phase == 0;
      line_spe   <= sts_column >= 3;
      if (vt_column >= 0) begin
        vt = sts * 28 + vt_column % 28;
        line_data <= vt_byte(vt, 3 * row + vt_column / 28);
      end else begin
        line_data <= 8'(next_random(random_state));
      end
    end
  end

endmodule
