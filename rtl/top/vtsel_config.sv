// ============================================================================
// vtsel_config.sv
// Configuration packets, pending request and global registers
// ============================================================================

module vtsel_config (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        running,

  input  logic [15:0] cfg_in_data,
  input  logic        cfg_in_valid,
  output logic        cfg_in_ready,
  output logic [15:0] cfg_out_data,
  output logic        cfg_out_valid,
  input  logic        cfg_out_ready,

  output logic [3:0]  pcfg_write,
  output logic [15:0] pcfg_data,
  input  logic [3:0]  pcfg_busy,
  input  logic [3:0]  port_lost,
  input  logic [3:0]  override_seen,

  output logic        provision_request,
  output logic        provision_write,
  output logic [9:0]  provision_pair,
  output logic [15:0] provision_data,
  input  logic        provision_grant,
  input  logic        provision_read_valid,
  input  logic [15:0] provision_read_data,

  output logic        pending_valid,
  output logic        pending_is_command,
  output logic        pending_is_status,
  output logic [9:0]  pending_pair,
  output logic [2:0]  pending_command,
  output logic        pending_member,
  input  logic        eval_served,
  input  logic        eval_result,
  input  logic [31:0] eval_state,
  input  logic [15:0] eval_status,
  input  logic        eval_reject,

  output logic        log_pop,
  input  logic [29:0] log_head,
  input  logic        log_empty,
  input  logic [6:0]  log_level,
  input  logic [15:0] log_drop_count,

  output logic [15:0] tick_frames,
  output logic [13:0] wtr_ticks
);

  localparam logic [3:0]  OPCODE_WRITE_PROV  = 4'd1;
  localparam logic [3:0]  OPCODE_READ_PROV   = 4'd2;
  localparam logic [3:0]  OPCODE_WRITE_PORT  = 4'd3;
  localparam logic [3:0]  OPCODE_COMMAND     = 4'd4;
  localparam logic [3:0]  OPCODE_READ_STATE  = 4'd5;
  localparam logic [3:0]  OPCODE_READ_STATUS = 4'd6;
  localparam logic [3:0]  OPCODE_DRAIN_LOG   = 4'd7;
  localparam logic [3:0]  OPCODE_WRITE_REG   = 4'd8;
  localparam logic [3:0]  OPCODE_READ_REG    = 4'd9;
  localparam logic [3:0]  OPCODE_ERROR       = 4'd15;

  localparam logic [1:0]  ERROR_OPCODE       = 2'd1;
  localparam logic [1:0]  ERROR_COUNT        = 2'd2;
  localparam logic [1:0]  ERROR_RANGE        = 2'd3;

  localparam logic [9:0]  PAIR_COUNT         = 10'd672;
  localparam logic [8:0]  VT_COUNT           = 9'd336;
  localparam logic [15:0] DEFAULT_TICKS      = 16'd800;
  localparam logic [13:0] DEFAULT_WTR        = 14'd3000;

  typedef enum logic [3:0] {
    PARSE_HEADER,
    PARSE_BODY,
    CHECK,
    EXECUTE,
    PROVISION_ACCESS,
    PROVISION_RETURN,
    PORT_WAIT,
    PORT_DONE,
    PENDING_WAIT,
    RESPOND
  } parser_state_t;

  parser_state_t parser_state;

  // ----------------------------------------------------------------------------
  // Input registers (north edge)
  // ----------------------------------------------------------------------------

  logic [15:0] in_data;
  logic        in_valid;
  logic        in_ready;
  logic        in_taken;
  logic [3:0]  lost_seen;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      in_data   <= 16'd0;
      in_valid  <= 1'b0;
      in_ready  <= 1'b0;
      lost_seen <= 4'hf;
    end else begin
      in_data   <= cfg_in_data;
      in_valid  <= cfg_in_valid;
      in_ready  <= cfg_in_ready;
      lost_seen <= port_lost;
    end
  end

  assign in_taken = in_valid && in_ready;

  // ----------------------------------------------------------------------------
  // Request checks
  // ----------------------------------------------------------------------------

  logic [3:0]  opcode;
  logic [3:0]  word_count;
  logic [7:0]  tag;
  logic [3:0]  words_left;
  logic [1:0]  word_index;
  logic [15:0] word1;
  logic [15:0] word2;
  logic        opcode_known;
  logic [3:0]  expected_count;
  logic        range_ok;
  logic [1:0]  error_code;
  logic        request_error;
  logic [1:0]  error_code_held;
  logic        error_held;

  always_comb begin
    opcode_known   = 1'b1;
    expected_count = 4'd1;
    range_ok       = 1'b1;
    case (opcode)
      OPCODE_WRITE_PROV : begin
        expected_count = 4'd2;
        range_ok       = (word1[9:0] < PAIR_COUNT);
      end
      OPCODE_READ_PROV : begin
        range_ok       = (word1[9:0] < PAIR_COUNT);
      end
      OPCODE_WRITE_PORT : begin
        expected_count = 4'd2;
      end
      OPCODE_COMMAND : begin
        expected_count = 4'd2;
        range_ok       = (word1[9:0] < PAIR_COUNT) && (word2[2:0] != 3'd0) && (word2[2:0] != 3'd7);
      end
      OPCODE_READ_STATE : begin
        range_ok       = (word1[9:0] < PAIR_COUNT);
      end
      OPCODE_READ_STATUS : begin
        range_ok       = (word1[8:0] < VT_COUNT);
      end
      OPCODE_DRAIN_LOG : begin
        expected_count = 4'd0;
      end
      OPCODE_WRITE_REG : begin
        expected_count = 4'd2;
        range_ok       = (word1 < 16'd2);
      end
      OPCODE_READ_REG : begin
        range_ok       = (word1 < 16'd6);
      end
      default : begin
        opcode_known   = 1'b0;
      end
    endcase
  end

  always_comb begin
    if (!opcode_known) begin
      error_code = ERROR_OPCODE;
    end else if (word_count != expected_count) begin
      error_code = ERROR_COUNT;
    end else begin
      error_code = ERROR_RANGE;
    end
  end

  assign request_error = !opcode_known || (word_count != expected_count) || !range_ok;

  // Checks held for a cycle, so the event log pop and the writes start from registers
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      error_held      <= 1'b0;
      error_code_held <= 2'd0;
    end else if (parser_state == CHECK) begin
      error_held      <= request_error;
      error_code_held <= error_code;
    end
  end

  // ----------------------------------------------------------------------------
  // Register read
  // ----------------------------------------------------------------------------

  logic [15:0] reject_count;
  logic [15:0] register_value;

  always_comb begin
    case (word1[2:0])
      3'd0    : register_value = tick_frames;
      3'd1    : register_value = {2'b00, wtr_ticks};
      3'd2    : register_value = reject_count;
      3'd3    : register_value = log_drop_count;
      3'd4    : register_value = {8'h00, override_seen, lost_seen};
      default : register_value = {9'd0, log_level};
    endcase
  end

  // ----------------------------------------------------------------------------
  // Event log entry words
  // ----------------------------------------------------------------------------

  logic [15:0] entry_word1;
  logic [15:0] entry_word2;

  assign entry_word1 = log_empty ? 16'd0 : {1'b1, log_head[29:26], 1'b0, log_head[25:16]};
  assign entry_word2 = log_empty ? 16'd0 : log_head[15:0];

  // ----------------------------------------------------------------------------
  // Parser and responses
  // ----------------------------------------------------------------------------

  logic        response_load;
  logic [15:0] response_header;
  logic [15:0] response_first;
  logic [15:0] response_second;
  logic [15:0] response_third;
  logic [1:0]  response_length;
  logic [15:0] response_word1;
  logic [15:0] response_word2;
  logic [15:0] response_word3;
  logic [1:0]  response_left;
  logic        response_done;
  logic [1:0]  port_index;

  assign port_index    = word1[1:0];
  assign response_done = cfg_out_valid && cfg_out_ready && (response_left == 2'd0);

  // Response chosen by state
  always_comb begin
    response_load   = 1'b0;
    response_header = {opcode, 4'd0, tag};
    response_first  = 16'd0;
    response_second = 16'd0;
    response_third  = 16'd0;
    response_length = 2'd0;
    case (parser_state)
      EXECUTE : begin
        if (error_held) begin
          response_load   = 1'b1;
          response_header = {OPCODE_ERROR, 4'd1, tag};
          response_first  = {14'd0, error_code_held};
          response_length = 2'd1;
        end else if (opcode == OPCODE_DRAIN_LOG) begin
          response_load   = 1'b1;
          response_header = {opcode, 4'd2, tag};
          response_first  = entry_word1;
          response_second = entry_word2;
          response_length = 2'd2;
        end else if (opcode == OPCODE_WRITE_REG) begin
          response_load   = 1'b1;
        end else if (opcode == OPCODE_READ_REG) begin
          response_load   = 1'b1;
          response_header = {opcode, 4'd1, tag};
          response_first  = register_value;
          response_length = 2'd1;
        end
      end
      PROVISION_ACCESS : begin
        response_load = provision_grant && provision_write;
      end
      PROVISION_RETURN : begin
        response_load   = provision_read_valid;
        response_header = {opcode, 4'd1, tag};
        response_first  = provision_read_data;
        response_length = 2'd1;
      end
      PORT_DONE : begin
        response_load = 1'b1;
      end
      PENDING_WAIT : begin
        response_load = eval_served;
        if (opcode == OPCODE_COMMAND) begin
          response_header = {opcode, 4'd3, tag};
          response_first  = {15'd0, eval_result};
          response_second = eval_state[15:0];
          response_third  = eval_state[31:16];
          response_length = 2'd3;
        end else if (opcode == OPCODE_READ_STATE) begin
          response_header = {opcode, 4'd2, tag};
          response_first  = eval_state[15:0];
          response_second = eval_state[31:16];
          response_length = 2'd2;
        end else begin
          response_header = {opcode, 4'd1, tag};
          response_first  = eval_status;
          response_length = 2'd1;
        end
      end
      default : begin
        response_load = 1'b0;
      end
    endcase
  end

  assign log_pop = (parser_state == EXECUTE) && !error_held && (opcode == OPCODE_DRAIN_LOG);

  // Ready falls after any word that may end the request, because the taken word is seen one cycle late
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      parser_state <= PARSE_HEADER;
      cfg_in_ready <= 1'b0;
      words_left   <= 4'd0;
      word_index   <= 2'd0;
    end else begin
      case (parser_state)
        PARSE_HEADER : begin
          if (in_taken) begin
            words_left <= in_data[11:8];
            word_index <= 2'd0;
            if (in_data[11:8] == 4'd0) begin
              parser_state <= CHECK;
              cfg_in_ready <= 1'b0;
            end else begin
              parser_state <= PARSE_BODY;
              cfg_in_ready <= 1'b1;
            end
          end else begin
            cfg_in_ready <= running && !cfg_in_ready;
          end
        end
        PARSE_BODY : begin
          if (in_taken) begin
            words_left <= words_left - 4'd1;
            if (word_index != 2'd2) begin
              word_index <= word_index + 2'd1;
            end
            if (words_left == 4'd1) begin
              parser_state <= CHECK;
              cfg_in_ready <= 1'b0;
            end else begin
              cfg_in_ready <= (words_left > 4'd2) || !cfg_in_ready;
            end
          end else begin
            cfg_in_ready <= (words_left > 4'd1) || !cfg_in_ready;
          end
        end
        CHECK : begin
          parser_state <= EXECUTE;
        end
        EXECUTE : begin
          if (response_load) begin
            parser_state <= RESPOND;
          end else if ((opcode == OPCODE_WRITE_PROV) || (opcode == OPCODE_READ_PROV)) begin
            parser_state <= PROVISION_ACCESS;
          end else if (opcode == OPCODE_WRITE_PORT) begin
            parser_state <= PORT_WAIT;
          end else begin
            parser_state <= PENDING_WAIT;
          end
        end
        PROVISION_ACCESS : begin
          if (response_load) begin
            parser_state <= RESPOND;
          end else if (provision_grant) begin
            parser_state <= PROVISION_RETURN;
          end
        end
        PROVISION_RETURN : begin
          if (response_load) begin
            parser_state <= RESPOND;
          end
        end
        PORT_WAIT : begin
          if (!pcfg_busy[port_index]) begin
            parser_state <= PORT_DONE;
          end
        end
        PORT_DONE : begin
          parser_state <= RESPOND;
        end
        PENDING_WAIT : begin
          if (response_load) begin
            parser_state <= RESPOND;
          end
        end
        default : begin
          if (response_done) begin
            parser_state <= PARSE_HEADER;
            cfg_in_ready <= running;
          end
        end
      endcase
    end
  end

  // ----------------------------------------------------------------------------
  // Request words
  // ----------------------------------------------------------------------------

  logic header_load;
  logic word1_load;
  logic word2_load;
  logic header_clk;
  logic word1_clk;
  logic word2_clk;

  assign header_load = (parser_state == PARSE_HEADER) && in_taken;
  assign word1_load  = (parser_state == PARSE_BODY) && in_taken && (word_index == 2'd0);
  assign word2_load  = (parser_state == PARSE_BODY) && in_taken && (word_index == 2'd1);

  vtsel_clock_gate u_header_clock_gate (
    .clk         (clk),
    .enable      (header_load),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  vtsel_clock_gate u_word1_clock_gate (
    .clk         (clk),
    .enable      (word1_load),
    .test_enable (scan_en),
    .gated_clk   (word1_clk)
  );

  vtsel_clock_gate u_word2_clock_gate (
    .clk         (clk),
    .enable      (word2_load),
    .test_enable (scan_en),
    .gated_clk   (word2_clk)
  );

  always_ff @(posedge header_clk or negedge reset_n) begin
    if (!reset_n) begin
      opcode     <= 4'd0;
      word_count <= 4'd0;
      tag        <= 8'd0;
    end else begin
      opcode     <= in_data[15:12];
      word_count <= in_data[11:8];
      tag        <= in_data[7:0];
    end
  end

  always_ff @(posedge word1_clk or negedge reset_n) begin
    if (!reset_n) begin
      word1 <= 16'd0;
    end else begin
      word1 <= in_data;
    end
  end

  always_ff @(posedge word2_clk or negedge reset_n) begin
    if (!reset_n) begin
      word2 <= 16'd0;
    end else begin
      word2 <= in_data;
    end
  end

  // ----------------------------------------------------------------------------
  // Response words
  // ----------------------------------------------------------------------------

  logic [1:0]  response_index;
  logic [15:0] response_next;

  // The words stay put and an index picks the next, so cfg_out_ready fans out to few registers
  always_comb begin
    case (response_index)
      2'd0    : response_next = response_word1;
      2'd1    : response_next = response_word2;
      default : response_next = response_word3;
    endcase
  end

  logic response_clk;

  vtsel_clock_gate u_response_clock_gate (
    .clk         (clk),
    .enable      (response_load),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk or negedge reset_n) begin
    if (!reset_n) begin
      response_word1 <= 16'd0;
      response_word2 <= 16'd0;
      response_word3 <= 16'd0;
    end else begin
      response_word1 <= response_first;
      response_word2 <= response_second;
      response_word3 <= response_third;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      cfg_out_data   <= 16'd0;
      cfg_out_valid  <= 1'b0;
      response_index <= 2'd0;
      response_left  <= 2'd0;
    end else if (response_load) begin
      cfg_out_data   <= response_header;
      cfg_out_valid  <= 1'b1;
      response_index <= 2'd0;
      response_left  <= response_length;
    end else if (cfg_out_valid && cfg_out_ready) begin
      cfg_out_data   <= response_next;
      cfg_out_valid  <= (response_left != 2'd0);
      response_index <= response_index + 2'd1;
      response_left  <= response_left - 2'd1;
    end
  end

  // ----------------------------------------------------------------------------
  // Provisioning access
  // ----------------------------------------------------------------------------

  assign provision_request = (parser_state == PROVISION_ACCESS);
  assign provision_write   = (opcode == OPCODE_WRITE_PROV);
  assign provision_pair    = word1[9:0];
  assign provision_data    = word2;

  // ----------------------------------------------------------------------------
  // Pending request
  // ----------------------------------------------------------------------------

  logic pending_load;
  logic pending_clk;

  assign pending_load = (parser_state == EXECUTE) && !response_load && (opcode >= OPCODE_COMMAND) && (opcode <= OPCODE_READ_STATUS);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pending_valid <= 1'b0;
    end else if (pending_load) begin
      pending_valid <= 1'b1;
    end else if (eval_served) begin
      pending_valid <= 1'b0;
    end
  end

  vtsel_clock_gate u_pending_clock_gate (
    .clk         (clk),
    .enable      (pending_load),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  // A status read waits for pair 2v + port div 2
  always_ff @(posedge pending_clk or negedge reset_n) begin
    if (!reset_n) begin
      pending_is_command <= 1'b0;
      pending_is_status  <= 1'b0;
      pending_pair       <= 10'd0;
      pending_command    <= 3'd0;
      pending_member     <= 1'b0;
    end else begin
      pending_is_command <= (opcode == OPCODE_COMMAND);
      pending_is_status  <= (opcode == OPCODE_READ_STATUS);
      pending_command    <= word2[2:0];
      if (opcode == OPCODE_READ_STATUS) begin
        pending_pair   <= {word1[8:0], word1[10]};
        pending_member <= word1[9];
      end else begin
        pending_pair   <= word1[9:0];
        pending_member <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Port configuration writes
  // ----------------------------------------------------------------------------

  logic port_load;
  logic port_data_clk;

  assign port_load = (parser_state == EXECUTE) && !error_held && (opcode == OPCODE_WRITE_PORT);

  // The write is held until a cycle with pcfg_busy at 0, when the partition takes it
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pcfg_write <= 4'h0;
    end else if (port_load) begin
      pcfg_write[port_index] <= 1'b1;
    end else if ((parser_state == PORT_WAIT) && !pcfg_busy[port_index]) begin
      pcfg_write <= 4'h0;
    end
  end

  vtsel_clock_gate u_port_data_clock_gate (
    .clk         (clk),
    .enable      (port_load),
    .test_enable (scan_en),
    .gated_clk   (port_data_clk)
  );

  always_ff @(posedge port_data_clk or negedge reset_n) begin
    if (!reset_n) begin
      pcfg_data <= 16'd0;
    end else begin
      pcfg_data <= word2;
    end
  end

  // ----------------------------------------------------------------------------
  // Global registers
  // ----------------------------------------------------------------------------

  logic tick_load;
  logic wtr_load;
  logic reject_load;
  logic tick_clk;
  logic wtr_clk;
  logic reject_clk;

  assign tick_load   = (parser_state == EXECUTE) && !error_held && (opcode == OPCODE_WRITE_REG) && (word1[0] == 1'b0);
  assign wtr_load    = (parser_state == EXECUTE) && !error_held && (opcode == OPCODE_WRITE_REG) && (word1[0] == 1'b1);
  assign reject_load = eval_reject && (reject_count != 16'hffff);

  vtsel_clock_gate u_tick_clock_gate (
    .clk         (clk),
    .enable      (tick_load),
    .test_enable (scan_en),
    .gated_clk   (tick_clk)
  );

  vtsel_clock_gate u_wtr_clock_gate (
    .clk         (clk),
    .enable      (wtr_load),
    .test_enable (scan_en),
    .gated_clk   (wtr_clk)
  );

  vtsel_clock_gate u_reject_clock_gate (
    .clk         (clk),
    .enable      (reject_load),
    .test_enable (scan_en),
    .gated_clk   (reject_clk)
  );

  always_ff @(posedge tick_clk or negedge reset_n) begin
    if (!reset_n) begin
      tick_frames <= DEFAULT_TICKS;
    end else begin
      tick_frames <= word2;
    end
  end

  always_ff @(posedge wtr_clk or negedge reset_n) begin
    if (!reset_n) begin
      wtr_ticks <= DEFAULT_WTR;
    end else begin
      wtr_ticks <= word2[13:0];
    end
  end

  always_ff @(posedge reject_clk or negedge reset_n) begin
    if (!reset_n) begin
      reject_count <= 16'd0;
    end else begin
      reject_count <= reject_count + 16'd1;
    end
  end

endmodule
