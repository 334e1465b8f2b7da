{
  "top": "vtsel_line",
  "files": [
    "rtl/common/vtsel_sync.sv",
    "rtl/common/vtsel_sync_falling.sv",
    "rtl/common/vtsel_reset_sync.sv",
    "rtl/common/vtsel_enable_observe.sv",
    "rtl/common/vtsel_clock_gate.sv",
    "rtl/common/vtsel_sram_2p_512x32.sv",
    "rtl/common/vtsel_sram_2p_512x16.sv",
    "rtl/line/vtsel_line_activity.sv",
    "rtl/line/vtsel_line_ber_window.sv",
    "rtl/line/vtsel_line_byte_locator.sv",
    "rtl/line/vtsel_line_config_shadow.sv",
    "rtl/line/vtsel_line_defects.sv",
    "rtl/line/vtsel_line_loss_monitor.sv",
    "rtl/line/vtsel_line_pointer.sv",
    "rtl/line/vtsel_line_rx_pipeline.sv",
    "rtl/line/vtsel_line_status_port.sv",
    "rtl/line/vtsel_line_v5_monitor.sv",
    "rtl/line/vtsel_line.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "sys_clk", "period_ns": 7.349, "target_ns": 7.349},
    {"port": "rx_clk", "period_ns": 12.859, "target_ns": 12.859}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "vtsel_tb",
    "files": [
      "rtl/common/vtsel_clock_mux.sv",
      "rtl/common/vtsel_sram_1p_256x32.sv",
      "rtl/common/vtsel_sram_1p_512x16.sv",
      "rtl/top/vtsel_config.sv",
      "rtl/top/vtsel_event_log.sv",
      "rtl/top/vtsel_pair_banks.sv",
      "rtl/top/vtsel_selector.sv",
      "rtl/top/vtsel_status_capture.sv",
      "rtl/top/vtsel_sweep.sv",
      "rtl/top/vtsel_timer.sv",
      "rtl/top/vtsel_xc_port.sv",
      "rtl/top/vtsel_top.sv",
      "model/vtsel_ber_model_pkg.sv",
      "model/vtsel_line_model_pkg.sv",
      "model/vtsel_selector_model_pkg.sv",
      "tb/vtsel_stimulus_pkg.sv",
      "tb/vtsel_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_line0",
    "plusargs": ["+test=workload +seed=1", "+test=windows +seed=8", "+test=justification +seed=9", "+test=uneq_fill +seed=10"]
  },
  "spec": "doc/specification.rst",
  "model": ["model/vtsel_ber_model_pkg.sv", "model/vtsel_line_model_pkg.sv"],
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_512x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/vtsel_line/config.mk",
    "sdc": ["constraints/vtsel_line.func.sdc"]
  },
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
