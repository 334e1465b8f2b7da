// ============================================================================
// vtsel_bench_packets.svh
// Configuration packets and their responses
// ============================================================================

  // FIRST_TAG comes from the bench. A bench fault sets wrong_tag, which
  // expects every response tag with bit 0 flipped.
  logic [15:0] replies [$];
  logic [7:0]  tag;
  int          taken_cycle;
  int          answer_cycle;
  bit          wrong_tag;

  initial begin
    cfg_in_data   = 16'd0;
    cfg_in_valid  = 1'b0;
    cfg_out_ready = 1'b1;
    tag           = FIRST_TAG;
  end

  always @(negedge sys_clk)
    if (cfg_out_valid === 1'b1)
      replies.push_back(cfg_out_data);

  // Header and arguments; taken_cycle is the cycle the last word was taken,
  // answer_cycle the cycle the response was whole
  task automatic request(input logic [3:0] opcode, input logic [15:0] arguments [$], input int limit,
                         output logic [15:0] words [$]);
    logic [15:0] packet [$];
    replies.delete();
    tag++;
    packet = {};
    packet.push_back({opcode, 4'(arguments.size()), tag});
    foreach (arguments[index])
      packet.push_back(arguments[index]);
    foreach (packet[index]) begin
      cfg_in_data  = packet[index];
      cfg_in_valid = 1'b1;
      @(posedge sys_clk iff cfg_in_ready === 1'b1);
      @(negedge sys_clk);
      taken_cycle = cycle;
    end
    cfg_in_valid = 1'b0;
    for (int waited = 0; waited < limit; waited++) begin
      if (replies.size() != 0 && replies.size() >= 1 + int'(replies[0][11:8]))
        break;
      @(negedge sys_clk);
    end
    answer_cycle = cycle;
    words = {};
    if (replies.size() == 0 || replies.size() < 1 + int'(replies[0][11:8]))
      fail($sformatf("no response to opcode %0d within %0d cycles", opcode, limit));
    else if (replies[0] !== {opcode, 4'(replies.size() - 1), tag ^ {7'd0, wrong_tag}})
      fail($sformatf("response header %h to opcode %0d tag %h", replies[0], opcode, tag));
    else
      words = replies[1:$];
  endtask

  task automatic read_register(input logic [15:0] index, output logic [15:0] value);
    logic [15:0] words [$];
    request(OPCODE_READ_REG, {index}, 3000, words);
    value = 16'hxxxx;
    if (words.size() != 1)
      fail($sformatf("READ_REG %0d: %0d response words", index, words.size()));
    else
      value = words[0];
  endtask

  task automatic read_state(input int pair, input int limit, output logic [31:0] value);
    logic [15:0] words [$];
    request(OPCODE_READ_STATE, {16'(pair)}, limit, words);
    value = 32'hxxxx_xxxx;
    if (words.size() != 2)
      fail($sformatf("READ_STATE pair %0d: %0d response words", pair, words.size()));
    else
      value = {words[1], words[0]};
  endtask
