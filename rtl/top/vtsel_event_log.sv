// ============================================================================
// vtsel_event_log.sv
// Switch event FIFO with drop counter
// ============================================================================

module vtsel_event_log #(
  parameter int DEPTH = 32
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [29:0] push_entry,
  input  logic        pop,
  output logic [29:0] head_entry,
  output logic        empty,
  output logic [6:0]  level,
  output logic [15:0] drop_count
);

  localparam int          POINTER_BITS = $clog2(DEPTH);
  localparam logic [6:0]  FULL_LEVEL   = 7'(DEPTH);

  logic [DEPTH-1:0][29:0]  entries;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic                    full;
  logic                    do_push;
  logic                    do_pop;
  logic                    dropped;
  logic [DEPTH-1:0]        entry_write;

  assign empty      = (level == 7'd0);
  assign full       = (level == FULL_LEVEL);
  assign do_pop     = pop && !empty;
  assign do_push    = push && (!full || do_pop);
  assign dropped    = push && !do_push;

  // Written as a search so that a depth other than a power of 2 reads no entry past the end
  always_comb begin
    head_entry = '0;
    for (int index = 0; index < DEPTH; index++) begin
      if (read_pointer == POINTER_BITS'(index)) begin
        head_entry = entries[index];
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Entry storage
  // ----------------------------------------------------------------------------

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clk;

    assign entry_write[index] = do_push && (write_pointer == POINTER_BITS'(index));

    vtsel_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write[index]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge reset_n) begin
      if (!reset_n) begin
        entries[index] <= '0;
      end else begin
        entries[index] <= push_entry;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Pointers, level and drops
  // ----------------------------------------------------------------------------

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    if (pointer == POINTER_BITS'(DEPTH - 1)) begin
      return '0;
    end else begin
      return pointer + 1'b1;
    end
  endfunction

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      level         <= 7'd0;
    end else begin
      if (do_push) begin
        write_pointer <= advance(write_pointer);
      end
      if (do_pop) begin
        read_pointer <= advance(read_pointer);
      end
      if (do_push && !do_pop) begin
        level <= level + 7'd1;
      end else if (do_pop && !do_push) begin
        level <= level - 7'd1;
      end
    end
  end

  logic drop_load;
  logic drop_clk;

  assign drop_load = dropped && (drop_count != 16'hffff);

  vtsel_clock_gate u_drop_clock_gate (
    .clk         (clk),
    .enable      (drop_load),
    .test_enable (scan_en),
    .gated_clk   (drop_clk)
  );

  always_ff @(posedge drop_clk or negedge reset_n) begin
    if (!reset_n) begin
      drop_count <= 16'd0;
    end else begin
      drop_count <= drop_count + 16'd1;
    end
  end

endmodule
