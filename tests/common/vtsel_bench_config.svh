// ============================================================================
// vtsel_bench_config.svh
// Configuration requests taken one at a time
// ============================================================================

  bit          config_busy;
  logic [15:0] response_words [$];
  logic [7:0]  next_tag;

  initial begin
    cfg_in_data   = 16'd0;
    cfg_in_valid  = 1'b0;
    cfg_out_ready = 1'b1;
    config_busy   = 1'b0;
    next_tag      = 8'h10;
  end

  always @(negedge sys_clk) begin
    if (cfg_out_valid === 1'b1 && cfg_out_ready)
      response_words.push_back(cfg_out_data);
  end

  // Up to two arguments and three reply words; taken_cycle is the cycle
  // that took the last argument
  task automatic config_request(input logic [3:0] opcode, input logic [15:0] argument,
                                output logic [15:0] reply [3], output int reply_count, output int taken_cycle,
                                input int argument_count = 1, input logic [15:0] second_argument = 16'd0);
    logic [15:0] header;
    logic [15:0] words [3];
    int          waited;

    while (config_busy)
      @(negedge sys_clk);
    config_busy = 1'b1;
    @(negedge sys_clk);
    response_words.delete();
    header   = {opcode, 4'(argument_count), next_tag};
    next_tag = next_tag + 8'd1;
    words[0] = header;
    words[1] = argument;
    words[2] = second_argument;
    for (int index = 0; index <= argument_count; index++) begin
      cfg_in_data  = words[index];
      cfg_in_valid = 1'b1;
      while (cfg_in_ready !== 1'b1)
        @(negedge sys_clk);
      taken_cycle = cycle + 1;
      @(negedge sys_clk);
    end
    cfg_in_valid = 1'b0;

    waited = 0;
    while ((response_words.size() == 0 || response_words.size() < 1 + int'(response_words[0][11:8])) &&
           waited < 3000) begin
      @(negedge sys_clk);
      waited++;
    end
    reply_count = 0;
    if (waited >= 3000) begin
      fail($sformatf("no response to opcode %0d within 3000 cycles", opcode));
    end else begin
      if (response_words[0] !== {opcode, 4'(response_words.size() - 1), header[7:0]})
        fail($sformatf("response header %h to request %h", response_words[0], header));
      for (int index = 1; index < response_words.size() && index <= 3; index++) begin
        reply[index - 1] = response_words[index];
        reply_count++;
      end
    end
    config_busy = 1'b0;
  endtask
