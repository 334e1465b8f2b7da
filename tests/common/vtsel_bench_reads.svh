// ============================================================================
// vtsel_bench_reads.svh
// Status reads delayed to their data at the pins
// ============================================================================

  // A read's word and override reach the pins two falling edges after its
  // read enable and address
  logic        monitor_valid_d1 [PORTS];
  logic        monitor_valid_d2 [PORTS];
  logic [8:0]  monitor_addr_d1  [PORTS];
  logic [8:0]  monitor_addr_d2  [PORTS];

  initial begin
    for (int k = 0; k < PORTS; k++) begin
      monitor_valid_d1[k] = 1'b0;
      monitor_valid_d2[k] = 1'b0;
    end
  end

  // Called once a falling edge, after the read of stage 2
  task automatic shift_reads(input int port);
    monitor_valid_d2[port] = monitor_valid_d1[port];
    monitor_addr_d2[port]  = monitor_addr_d1[port];
    monitor_valid_d1[port] = probe_read_enable[port] === 1'b1;
    monitor_addr_d1[port]  = probe_read_addr[port];
  endtask
