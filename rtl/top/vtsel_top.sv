// ============================================================================
// vtsel_top.sv
// VT1.5 path selector top level
// ============================================================================

module vtsel_top #(
  parameter int EVENT_LOG_DEPTH = 64
) (
  input  logic [7:0]  line0_data,
  input  logic        line0_frame,
  input  logic        line0_spe,
  input  logic        line0_v1,
  input  logic        rx_clk0,
  input  logic [7:0]  line1_data,
  input  logic        line1_frame,
  input  logic        line1_spe,
  input  logic        line1_v1,
  input  logic        rx_clk1,
  input  logic [7:0]  line2_data,
  input  logic        line2_frame,
  input  logic        line2_spe,
  input  logic        line2_v1,
  input  logic        rx_clk2,
  input  logic [7:0]  line3_data,
  input  logic        line3_frame,
  input  logic        line3_spe,
  input  logic        line3_v1,
  input  logic        rx_clk3,

  input  logic [15:0] cfg_in_data,
  input  logic        cfg_in_valid,
  output logic        cfg_in_ready,
  output logic [15:0] cfg_out_data,
  output logic        cfg_out_valid,
  input  logic        cfg_out_ready,

  output logic [9:0]  xc_pair,
  output logic        xc_select,
  output logic        xc_valid,
  input  logic        xc_frame,

  input  logic        sys_clk,
  input  logic        rst_n,

  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [39:0] scan_in,
  output logic [39:0] scan_out
);

  // ----------------------------------------------------------------------------
  // Clocks and reset
  // ----------------------------------------------------------------------------

  logic clk;
  logic reset_n;
  logic rx_clock0;
  logic rx_clock1;
  logic rx_clock2;
  logic rx_clock3;

  vtsel_clock_mux u_sys_clock_mux (
    .functional_clk (sys_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (clk)
  );

  vtsel_clock_mux u_rx_clock_mux0 (
    .functional_clk (rx_clk0),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (rx_clock0)
  );

  vtsel_clock_mux u_rx_clock_mux1 (
    .functional_clk (rx_clk1),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (rx_clock1)
  );

  vtsel_clock_mux u_rx_clock_mux2 (
    .functional_clk (rx_clk2),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (rx_clock2)
  );

  vtsel_clock_mux u_rx_clock_mux3 (
    .functional_clk (rx_clk3),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (rx_clock3)
  );

  vtsel_reset_sync u_sys_reset_sync (
    .clk           (clk),
    .async_reset_n (rst_n),
    .scan_mode     (scan_mode),
    .reset_n       (reset_n)
  );

  // ----------------------------------------------------------------------------
  // Line partitions
  // ----------------------------------------------------------------------------

  logic [8:0]       status_address_ring0;
  logic [8:0]       status_address_ring1;
  logic             status_read;
  logic [3:0][15:0] status_data;
  logic [3:0]       port_override;
  logic [3:0]       port_lost;
  logic [3:0]       pcfg_write;
  logic [15:0]      pcfg_data;
  logic [3:0]       pcfg_busy;

  vtsel_line u_line0 (
    .line_data     (line0_data),
    .line_frame    (line0_frame),
    .line_spe      (line0_spe),
    .line_v1       (line0_v1),
    .rx_clk        (rx_clock0),
    .status_addr   (status_address_ring0),
    .status_rd     (status_read),
    .status_data   (status_data[0]),
    .port_override (port_override[0]),
    .port_lost     (port_lost[0]),
    .pcfg_write    (pcfg_write[0]),
    .pcfg_data     (pcfg_data),
    .pcfg_busy     (pcfg_busy[0]),
    .sys_clk       (clk),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:0]),
    .scan_out      (scan_out[7:0])
  );

  vtsel_line u_line1 (
    .line_data     (line1_data),
    .line_frame    (line1_frame),
    .line_spe      (line1_spe),
    .line_v1       (line1_v1),
    .rx_clk        (rx_clock1),
    .status_addr   (status_address_ring0),
    .status_rd     (status_read),
    .status_data   (status_data[1]),
    .port_override (port_override[1]),
    .port_lost     (port_lost[1]),
    .pcfg_write    (pcfg_write[1]),
    .pcfg_data     (pcfg_data),
    .pcfg_busy     (pcfg_busy[1]),
    .sys_clk       (clk),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:8]),
    .scan_out      (scan_out[15:8])
  );

  vtsel_line u_line2 (
    .line_data     (line2_data),
    .line_frame    (line2_frame),
    .line_spe      (line2_spe),
    .line_v1       (line2_v1),
    .rx_clk        (rx_clock2),
    .status_addr   (status_address_ring1),
    .status_rd     (status_read),
    .status_data   (status_data[2]),
    .port_override (port_override[2]),
    .port_lost     (port_lost[2]),
    .pcfg_write    (pcfg_write[2]),
    .pcfg_data     (pcfg_data),
    .pcfg_busy     (pcfg_busy[2]),
    .sys_clk       (clk),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:16]),
    .scan_out      (scan_out[23:16])
  );

  vtsel_line u_line3 (
    .line_data     (line3_data),
    .line_frame    (line3_frame),
    .line_spe      (line3_spe),
    .line_v1       (line3_v1),
    .rx_clk        (rx_clock3),
    .status_addr   (status_address_ring1),
    .status_rd     (status_read),
    .status_data   (status_data[3]),
    .port_override (port_override[3]),
    .port_lost     (port_lost[3]),
    .pcfg_write    (pcfg_write[3]),
    .pcfg_data     (pcfg_data),
    .pcfg_busy     (pcfg_busy[3]),
    .sys_clk       (clk),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:24]),
    .scan_out      (scan_out[31:24])
  );

  // Top chains added by scan insertion
  assign scan_out[39:32] = 8'h00;

  // ----------------------------------------------------------------------------
  // Sweep and timer
  // ----------------------------------------------------------------------------

  logic        frame_pulse;
  logic [15:0] frame_count;
  logic [15:0] tick_frames;
  logic [13:0] wtr_ticks;
  logic        tick_pulse;
  logic        init_active;
  logic        init_state_write;
  logic [8:0]  init_address;
  logic        running;
  logic        stage1_valid;
  logic [9:0]  stage1_pair;
  logic        stage2_valid;
  logic [9:0]  stage2_pair;
  logic        stage3_valid;
  logic [9:0]  stage3_pair;
  logic        stage3_tick;
  logic        stage3_post_all;

  vtsel_timer u_timer (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .frame_pulse (frame_pulse),
    .tick_frames (tick_frames),
    .tick_pulse  (tick_pulse),
    .frame_count (frame_count)
  );

  vtsel_sweep u_sweep (
    .clk                  (clk),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .tick_pulse           (tick_pulse),
    .init_active          (init_active),
    .init_state_write     (init_state_write),
    .init_address         (init_address),
    .running              (running),
    .status_address_ring0 (status_address_ring0),
    .status_address_ring1 (status_address_ring1),
    .status_read          (status_read),
    .stage1_valid         (stage1_valid),
    .stage1_pair          (stage1_pair),
    .stage2_valid         (stage2_valid),
    .stage2_pair          (stage2_pair),
    .stage3_valid         (stage3_valid),
    .stage3_pair          (stage3_pair),
    .stage3_tick          (stage3_tick),
    .stage3_post_all      (stage3_post_all)
  );

  // ----------------------------------------------------------------------------
  // Status capture
  // ----------------------------------------------------------------------------

  logic [15:0] word_even;
  logic [15:0] word_odd;
  logic        taken_even;
  logic        taken_odd;
  logic        equal_even;
  logic        equal_odd;
  logic [3:0]  override_seen;

  vtsel_status_capture u_status_capture (
    .clk            (clk),
    .reset_n        (reset_n),
    .status_data    (status_data),
    .port_override  (port_override),
    .port_lost      (port_lost),
    .first_ring     (stage2_pair[0]),
    .second_ring    (stage3_pair[0]),
    .first_address  (stage2_pair[9:1]),
    .second_address (stage3_pair[9:1]),
    .word_even      (word_even),
    .word_odd       (word_odd),
    .taken_even     (taken_even),
    .taken_odd      (taken_odd),
    .equal_even     (equal_even),
    .equal_odd      (equal_odd),
    .override_seen  (override_seen)
  );

  // ----------------------------------------------------------------------------
  // Pair-state and provisioning SRAMs
  // ----------------------------------------------------------------------------

  logic [31:0]      state_word;
  logic [15:0]      provision_word;
  logic             eval_valid;
  logic [9:0]       eval_pair;
  logic [31:0]      eval_state;
  logic             provision_request;
  logic             provision_write;
  logic [9:0]       provision_pair;
  logic [15:0]      provision_data;
  logic             provision_grant;
  logic             provision_read_valid;
  logic [15:0]      provision_read_data;
  logic [3:0]       state_bank_enable;
  logic [3:0]       state_bank_write;
  logic [3:0][7:0]  state_bank_address;
  logic [31:0]      state_bank_write_data;
  logic [3:0][31:0] state_bank_read_data;
  logic [1:0]       provision_bank_enable;
  logic [1:0]       provision_bank_write;
  logic [1:0][8:0]  provision_bank_address;
  logic [15:0]      provision_bank_write_data;
  logic [1:0][15:0] provision_bank_read_data;

  vtsel_pair_banks u_pair_banks (
    .clk                       (clk),
    .reset_n                   (reset_n),
    .scan_en                   (scan_en),
    .init_active               (init_active),
    .init_state_write          (init_state_write),
    .init_address              (init_address),
    .read_valid                (stage1_valid),
    .read_pair                 (stage1_pair),
    .select_bank               (stage3_pair[1:0]),
    .writeback_valid           (eval_valid),
    .writeback_pair            (eval_pair),
    .writeback_state           (eval_state),
    .state_word                (state_word),
    .provision_word            (provision_word),
    .config_request            (provision_request),
    .config_write              (provision_write),
    .config_pair               (provision_pair),
    .config_data               (provision_data),
    .config_grant              (provision_grant),
    .config_read_valid         (provision_read_valid),
    .config_read_data          (provision_read_data),
    .state_bank_enable         (state_bank_enable),
    .state_bank_write          (state_bank_write),
    .state_bank_address        (state_bank_address),
    .state_bank_write_data     (state_bank_write_data),
    .state_bank_read_data      (state_bank_read_data),
    .provision_bank_enable     (provision_bank_enable),
    .provision_bank_write      (provision_bank_write),
    .provision_bank_address    (provision_bank_address),
    .provision_bank_write_data (provision_bank_write_data),
    .provision_bank_read_data  (provision_bank_read_data)
  );

  logic [5:0] bank_enable_observe;

  vtsel_sram_1p_256x32 u_state_bank0 (
    .clk        (clk),
    .reset_n    (reset_n),
    .enable     (state_bank_enable[0]),
    .write      (state_bank_write[0]),
    .addr       (state_bank_address[0]),
    .write_data (state_bank_write_data),
    .read_data  (state_bank_read_data[0]),
    .scan_mode  (scan_mode),
    .observe    (bank_enable_observe[0])
  );

  vtsel_sram_1p_256x32 u_state_bank1 (
    .clk        (clk),
    .reset_n    (reset_n),
    .enable     (state_bank_enable[1]),
    .write      (state_bank_write[1]),
    .addr       (state_bank_address[1]),
    .write_data (state_bank_write_data),
    .read_data  (state_bank_read_data[1]),
    .scan_mode  (scan_mode),
    .observe    (bank_enable_observe[1])
  );

  vtsel_sram_1p_256x32 u_state_bank2 (
    .clk        (clk),
    .reset_n    (reset_n),
    .enable     (state_bank_enable[2]),
    .write      (state_bank_write[2]),
    .addr       (state_bank_address[2]),
    .write_data (state_bank_write_data),
    .read_data  (state_bank_read_data[2]),
    .scan_mode  (scan_mode),
    .observe    (bank_enable_observe[2])
  );

  vtsel_sram_1p_256x32 u_state_bank3 (
    .clk        (clk),
    .reset_n    (reset_n),
    .enable     (state_bank_enable[3]),
    .write      (state_bank_write[3]),
    .addr       (state_bank_address[3]),
    .write_data (state_bank_write_data),
    .read_data  (state_bank_read_data[3]),
    .scan_mode  (scan_mode),
    .observe    (bank_enable_observe[3])
  );

  vtsel_sram_1p_512x16 u_prov_bank0 (
    .clk        (clk),
    .reset_n    (reset_n),
    .enable     (provision_bank_enable[0]),
    .write      (provision_bank_write[0]),
    .addr       (provision_bank_address[0]),
    .write_data (provision_bank_write_data),
    .read_data  (provision_bank_read_data[0]),
    .scan_mode  (scan_mode),
    .observe    (bank_enable_observe[4])
  );

  vtsel_sram_1p_512x16 u_prov_bank1 (
    .clk        (clk),
    .reset_n    (reset_n),
    .enable     (provision_bank_enable[1]),
    .write      (provision_bank_write[1]),
    .addr       (provision_bank_address[1]),
    .write_data (provision_bank_write_data),
    .read_data  (provision_bank_read_data[1]),
    .scan_mode  (scan_mode),
    .observe    (bank_enable_observe[5])
  );

  // Scan observation of the bank enable gates
  vtsel_enable_observe #(
    .WIDTH (6)
  ) u_bank_enable_observe (
    .clk       (clk),
    .scan_mode (scan_mode),
    .enables   (bank_enable_observe)
  );

  // ----------------------------------------------------------------------------
  // Selector
  // ----------------------------------------------------------------------------

  logic        pending_valid;
  logic        pending_is_command;
  logic        pending_is_status;
  logic [9:0]  pending_pair;
  logic [2:0]  pending_command;
  logic        pending_member;
  logic        eval_event;
  logic        eval_served;
  logic        eval_result;
  logic [15:0] eval_status;
  logic        eval_reject;
  logic        post_valid;
  logic [9:0]  post_pair;
  logic        post_select;

  vtsel_selector u_selector (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .stage2_valid       (stage2_valid),
    .stage2_pair        (stage2_pair),
    .stage3_valid       (stage3_valid),
    .stage3_pair        (stage3_pair),
    .stage3_tick        (stage3_tick),
    .stage3_post_all    (stage3_post_all),
    .taken_even         (taken_even),
    .taken_odd          (taken_odd),
    .equal_even         (equal_even),
    .equal_odd          (equal_odd),
    .word_even          (word_even),
    .word_odd           (word_odd),
    .state_word         (state_word),
    .provision_word     (provision_word),
    .wtr_ticks          (wtr_ticks),
    .pending_valid      (pending_valid),
    .pending_is_command (pending_is_command),
    .pending_is_status  (pending_is_status),
    .pending_pair       (pending_pair),
    .pending_command    (pending_command),
    .pending_member     (pending_member),
    .eval_valid         (eval_valid),
    .eval_pair          (eval_pair),
    .eval_state         (eval_state),
    .eval_event         (eval_event),
    .eval_served        (eval_served),
    .eval_result        (eval_result),
    .eval_status        (eval_status),
    .eval_reject        (eval_reject),
    .post_valid         (post_valid),
    .post_pair          (post_pair),
    .post_select        (post_select)
  );

  // ----------------------------------------------------------------------------
  // Event log
  // ----------------------------------------------------------------------------

  logic        log_pop;
  logic [29:0] log_head;
  logic        log_empty;
  logic [6:0]  log_level;
  logic [15:0] log_drop_count;

  vtsel_event_log #(
    .DEPTH (EVENT_LOG_DEPTH)
  ) u_event_log (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .push       (eval_event),
    .push_entry ({eval_state[4:1], eval_pair, frame_count}),
    .pop        (log_pop),
    .head_entry (log_head),
    .empty      (log_empty),
    .level      (log_level),
    .drop_count (log_drop_count)
  );

  // ----------------------------------------------------------------------------
  // Configuration
  // ----------------------------------------------------------------------------

  vtsel_config u_config (
    .clk                  (clk),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .running              (running),
    .cfg_in_data          (cfg_in_data),
    .cfg_in_valid         (cfg_in_valid),
    .cfg_in_ready         (cfg_in_ready),
    .cfg_out_data         (cfg_out_data),
    .cfg_out_valid        (cfg_out_valid),
    .cfg_out_ready        (cfg_out_ready),
    .pcfg_write           (pcfg_write),
    .pcfg_data            (pcfg_data),
    .pcfg_busy            (pcfg_busy),
    .port_lost            (port_lost),
    .override_seen        (override_seen),
    .provision_request    (provision_request),
    .provision_write      (provision_write),
    .provision_pair       (provision_pair),
    .provision_data       (provision_data),
    .provision_grant      (provision_grant),
    .provision_read_valid (provision_read_valid),
    .provision_read_data  (provision_read_data),
    .pending_valid        (pending_valid),
    .pending_is_command   (pending_is_command),
    .pending_is_status    (pending_is_status),
    .pending_pair         (pending_pair),
    .pending_command      (pending_command),
    .pending_member       (pending_member),
    .eval_served          (eval_served),
    .eval_result          (eval_result),
    .eval_state           (eval_state),
    .eval_status          (eval_status),
    .eval_reject          (eval_reject),
    .log_pop              (log_pop),
    .log_head             (log_head),
    .log_empty            (log_empty),
    .log_level            (log_level),
    .log_drop_count       (log_drop_count),
    .tick_frames          (tick_frames),
    .wtr_ticks            (wtr_ticks)
  );

  // ----------------------------------------------------------------------------
  // Cross-connect port
  // ----------------------------------------------------------------------------

  vtsel_xc_port u_xc_port (
    .clk         (clk),
    .reset_n     (reset_n),
    .post_valid  (post_valid),
    .post_pair   (post_pair),
    .post_select (post_select),
    .xc_frame    (xc_frame),
    .frame_pulse (frame_pulse),
    .xc_pair     (xc_pair),
    .xc_select   (xc_select),
    .xc_valid    (xc_valid)
  );

endmodule
