// ============================================================================
// scan_shift_tb.sv
// Pattern flush through every scan chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int    PORTS          = 40;
  localparam int    COPIES         = 4;
  localparam int    COPY_CHAINS    = 8;
  localparam int    EXTRA_CYCLES   = 128;
  localparam real   SCAN_PERIOD_NS = 20.0;

  logic                scan_clk;
  logic [PORTS-1:0]    scan_in;
  wire  [PORTS-1:0]    scan_out;

  int   listed    [PORTS];
  int   measured  [PORTS];
  bit   pattern   [PORTS][$];
  logic observed  [PORTS][$];
  int   failures;

  // ==========================================================================
  // Design in shift mode
  // ==========================================================================

  vtsel_top dut (
    .sys_clk       (1'b0),
    .rx_clk0       (1'b0),
    .rx_clk1       (1'b0),
    .rx_clk2       (1'b0),
    .rx_clk3       (1'b0),
    .scan_clk      (scan_clk),
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .rst_n         (1'b1),
    .line0_data    (8'h00),
    .line0_frame   (1'b0),
    .line0_spe     (1'b0),
    .line0_v1      (1'b0),
    .line1_data    (8'h00),
    .line1_frame   (1'b0),
    .line1_spe     (1'b0),
    .line1_v1      (1'b0),
    .line2_data    (8'h00),
    .line2_frame   (1'b0),
    .line2_spe     (1'b0),
    .line2_v1      (1'b0),
    .line3_data    (8'h00),
    .line3_frame   (1'b0),
    .line3_spe     (1'b0),
    .line3_v1      (1'b0),
    .cfg_in_data   (16'h0000),
    .cfg_in_valid  (1'b0),
    .cfg_in_ready  (),
    .cfg_out_data  (),
    .cfg_out_valid (),
    .cfg_out_ready (1'b0),
    .xc_pair       (),
    .xc_select     (),
    .xc_valid      (),
    .xc_frame      (1'b0)
  );

  // ==========================================================================
  // Chain lists
  // ==========================================================================

  // Each line "chain PORT scan_in[PORT] scan_out[PORT] CLOCK LENGTH" gives
  // a chain; a partition's ports are repeated for every copy
  task automatic read_chains(string path, bit partition);
    int    handle;
    string line;
    string word;
    int    port;
    int    length;
    string name_in;
    string name_out;
    string clock;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $error("chain list %s cannot be read", path);
      $finish;
    end
    while ($fgets(line, handle)) begin
      if ($sscanf(line, "%s", word) != 1 || word != "chain")
        continue;
      if ($sscanf(line, "chain %d %s %s %s %d", port, name_in, name_out, clock, length) != 5) begin
        $error("unread line in %s: %s", path, line);
        failures++;
        continue;
      end
      if (partition) begin
        if (port < 0 || port >= COPY_CHAINS) begin
          $error("partition chain port %0d out of range", port);
          failures++;
          continue;
        end
        for (int copy = 0; copy < COPIES; copy++)
          listed[copy * COPY_CHAINS + port] = length;
      end
      else begin
        if (port < COPIES * COPY_CHAINS || port >= PORTS) begin
          $error("top chain port %0d out of range", port);
          failures++;
          continue;
        end
        listed[port] = length;
      end
    end
    $fclose(handle);
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================

  initial begin
    string line_chains;
    string top_chains;
    int    longest;
    int    cycles;
    bit    [31:0] lfsr [PORTS];

    failures = 0;
    foreach (listed[port])
      listed[port] = -1;
    if (!$value$plusargs("line_chains=%s", line_chains) || !$value$plusargs("top_chains=%s", top_chains)) begin
      $error("+line_chains= and +top_chains= name the chain lists");
      $finish;
    end
    read_chains(line_chains, 1);
    read_chains(top_chains, 0);

    longest = 0;
    foreach (listed[port]) begin
      if (listed[port] < 0) begin
        $error("scan_out[%0d] has no chain in the lists", port);
        failures++;
      end
      if (listed[port] > longest)
        longest = listed[port];
    end
    cycles = longest + EXTRA_CYCLES;

    // A different pseudo-random sequence on every input
    foreach (lfsr[port])
      lfsr[port] = 32'h1234_5678 ^ (port * 32'h9e37_79b9) | 1;

    scan_clk = 1'b0;
    scan_in  = '0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int port = 0; port < PORTS; port++) begin
        lfsr[port] = {lfsr[port][30:0], lfsr[port][31] ^ lfsr[port][21] ^ lfsr[port][1] ^ lfsr[port][0]};
        scan_in[port] = lfsr[port][0];
        pattern[port].push_back(lfsr[port][0]);
      end
      #(SCAN_PERIOD_NS / 2);
      scan_clk = 1'b1;
      #(SCAN_PERIOD_NS / 2);
      scan_clk = 1'b0;
      for (int port = 0; port < PORTS; port++)
        observed[port].push_back(scan_out[port]);
    end

    // ========================================================================
    // Lengths and data
    // ========================================================================

    // After edge k a chain of length L shows the bit driven before edge
    // k - L + 1, so observed[k - 1] is pattern[k - L]. The length measured is
    // the shortest delay at which every later bit agrees.
    for (int port = 0; port < PORTS; port++) begin
      measured[port] = -1;
      for (int delay = 1; delay <= cycles - EXTRA_CYCLES / 2 && measured[port] < 0; delay++) begin
        bit agree;
        agree = 1;
        for (int edge_index = delay; edge_index <= cycles && agree; edge_index++)
          if (observed[port][edge_index - 1] !== logic'(pattern[port][edge_index - delay]))
            agree = 0;
        if (agree)
          measured[port] = delay;
      end
      if (measured[port] != listed[port]) begin
        int first_miss;
        first_miss = -1;
        for (int edge_index = listed[port]; edge_index <= cycles && first_miss < 0; edge_index++)
          if (listed[port] > 0 && observed[port][edge_index - 1] !== logic'(pattern[port][edge_index - listed[port]]))
            first_miss = edge_index;
        $error("chain at scan_out[%0d]: listed %0d flops, flush shows %0d, first wrong bit after edge %0d (%b for %b)",
               port, listed[port], measured[port], first_miss,
               first_miss > 0 ? observed[port][first_miss - 1] : 1'bx,
               first_miss > 0 ? pattern[port][first_miss - listed[port]] : 1'bx);
        failures++;
      end
      else
        $display("chain at scan_out[%2d]: %3d flops, %0d bits flushed", port, measured[port],
                 cycles - measured[port] + 1);
    end

    if (failures == 0)
      $display("SCAN SHIFT PASS: %0d chains, %0d cycles", PORTS, cycles);
    else
      $display("SCAN SHIFT FAIL: %0d failures", failures);
    $finish;
  end

endmodule
