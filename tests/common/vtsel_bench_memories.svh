// ============================================================================
// vtsel_bench_memories.svh
// SRAM model access and the fill check
// ============================================================================

  // The final netlists keep the macro instances under escaped names
`ifdef VTSEL_GATE
  `define VTSEL_STATUS_ARRAY(line)   u_harness.dut.line.\u_status_ram.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr
  `define VTSEL_POINTER_ARRAY(line)  u_harness.dut.line.\u_pointer_ram.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr
  `define VTSEL_OVERHEAD_ARRAY(line) u_harness.dut.line.\u_overhead_ram.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr
`else
  `define VTSEL_STATUS_ARRAY(line)   u_harness.dut.line.u_status_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr
  `define VTSEL_POINTER_ARRAY(line)  u_harness.dut.line.u_pointer_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr
  `define VTSEL_OVERHEAD_ARRAY(line) u_harness.dut.line.u_overhead_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr
`endif

  // ==========================================================================
  // SRAM model access
  // ==========================================================================

  task automatic load_vt(input int port, input int vt, input logic [31:0] pointer_word,
                         input logic [31:0] overhead_word, input logic [15:0] status_word);
    case (port)
      0: begin
        `VTSEL_POINTER_ARRAY(u_line0)[vt]  = pointer_word;
        `VTSEL_OVERHEAD_ARRAY(u_line0)[vt] = overhead_word;
        `VTSEL_STATUS_ARRAY(u_line0)[vt]   = status_word;
      end
      1: begin
        `VTSEL_POINTER_ARRAY(u_line1)[vt]  = pointer_word;
        `VTSEL_OVERHEAD_ARRAY(u_line1)[vt] = overhead_word;
        `VTSEL_STATUS_ARRAY(u_line1)[vt]   = status_word;
      end
      2: begin
        `VTSEL_POINTER_ARRAY(u_line2)[vt]  = pointer_word;
        `VTSEL_OVERHEAD_ARRAY(u_line2)[vt] = overhead_word;
        `VTSEL_STATUS_ARRAY(u_line2)[vt]   = status_word;
      end
      default: begin
        `VTSEL_POINTER_ARRAY(u_line3)[vt]  = pointer_word;
        `VTSEL_OVERHEAD_ARRAY(u_line3)[vt] = overhead_word;
        `VTSEL_STATUS_ARRAY(u_line3)[vt]   = status_word;
      end
    endcase
  endtask

  task automatic write_status(input int port, input int entry, input logic [15:0] status_word);
    case (port)
      0:       `VTSEL_STATUS_ARRAY(u_line0)[entry] = status_word;
      1:       `VTSEL_STATUS_ARRAY(u_line1)[entry] = status_word;
      2:       `VTSEL_STATUS_ARRAY(u_line2)[entry] = status_word;
      default: `VTSEL_STATUS_ARRAY(u_line3)[entry] = status_word;
    endcase
  endtask

  function automatic logic [15:0] stored_status(input int port, input int entry);
    case (port)
      0:       return `VTSEL_STATUS_ARRAY(u_line0)[entry];
      1:       return `VTSEL_STATUS_ARRAY(u_line1)[entry];
      2:       return `VTSEL_STATUS_ARRAY(u_line2)[entry];
      default: return `VTSEL_STATUS_ARRAY(u_line3)[entry];
    endcase
  endfunction

  function automatic logic [31:0] stored_pointer(input int port, input int entry);
    case (port)
      0:       return `VTSEL_POINTER_ARRAY(u_line0)[entry];
      1:       return `VTSEL_POINTER_ARRAY(u_line1)[entry];
      2:       return `VTSEL_POINTER_ARRAY(u_line2)[entry];
      default: return `VTSEL_POINTER_ARRAY(u_line3)[entry];
    endcase
  endfunction

  function automatic logic [31:0] stored_overhead(input int port, input int entry);
    case (port)
      0:       return `VTSEL_OVERHEAD_ARRAY(u_line0)[entry];
      1:       return `VTSEL_OVERHEAD_ARRAY(u_line1)[entry];
      2:       return `VTSEL_OVERHEAD_ARRAY(u_line2)[entry];
      default: return `VTSEL_OVERHEAD_ARRAY(u_line3)[entry];
    endcase
  endfunction

  // Contexts and clear status of an acquired port
  task automatic load_port(input int port);
    for (int vt = 0; vt < VTS; vt++)
      load_vt(port, vt, norm_pointer_context(vt_pointer[port][vt]),
              norm_overhead_context(vt_label[port][vt]), clear_word(vt_label[port][vt], vt));
  endtask

  // Every entry LOP-V and every pointer context LOP once init done is seen
  task automatic check_filled_port(input int port);
    int          bad_status;
    int          bad_pointer;
    logic [31:0] pointer_word;
    bad_status  = 0;
    bad_pointer = 0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      pointer_word = stored_pointer(port, entry);
      if (stored_status(port, entry) !== fill_word(entry))
        bad_status++;
      if ($isunknown(pointer_word) || pointer_word[1:0] == 2'b01 || pointer_word[1:0] == 2'b10)
        bad_pointer++;
    end
    if (bad_status != 0)
      fail($sformatf("port %0d: %0d status entries not LOP-V when init done was seen", port, bad_status));
    if (bad_pointer != 0)
      fail($sformatf("port %0d: %0d pointer contexts not LOP when init done was seen", port, bad_pointer));
  endtask
