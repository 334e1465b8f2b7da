# ==============================================================================
# checks.mk
# Own checks that run the router's timer and the simulator
# ==============================================================================

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
CHECK_DIR       ?= $(BUILD_DIR)/checks
CHECK_LINE_DIR  ?= $(BUILD_DIR)/vtsel_line
CHECK_TOP_DIR   ?= $(BUILD_DIR)/vtsel_top
CHECK_THREADS   ?= 4
CHECK_INSTANCES := u_line0 u_line1 u_line2 u_line3
CHECK_MODES     := func func136 shift capture
CHECK_CORNERS   := slow_1p08V_125C fast_1p32V_m40C

CHECK_SRAMS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist \
               RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist

# The SRAM views exist at m55C, so the fast corner pairs them with the cells' m40C
CHECK_LIBS_slow_1p08V_125C = $(CELL_SLOW) $(foreach s,$(CHECK_SRAMS),$(SRAM_DIR)/lib/$(s)_slow_1p08V_125C.lib)
CHECK_LIBS_fast_1p32V_m40C = $(CELL_FAST) $(foreach s,$(CHECK_SRAMS),$(SRAM_DIR)/lib/$(s)_fast_1p32V_m55C.lib)

# The kit gives one calibrated rule set. Capacitance is taken 12% up at the
# slow corner and 12% down at the fast one, the spread of the sign-off run's
# own extraction corners.
CHECK_RC_RULES               = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
CHECK_C_UNIT_slow_1p08V_125C := 1.12
CHECK_C_UNIT_fast_1p32V_m40C := 0.88
CHECK_ANTENNA_CAP_slow_1p08V_125C = $(shell sed -n '/cell *(sg13g2_antennanp)/,/^  }/s/^ *capacitance : \([0-9.]*\);/\1/p' $(CELL_SLOW) | head -1)
CHECK_ANTENNA_CAP_fast_1p32V_m40C = $(shell sed -n '/cell *(sg13g2_antennanp)/,/^  }/s/^ *capacitance : \([0-9.]*\);/\1/p' $(CELL_FAST) | head -1)

# A flat SPEF can be named instead, as CHECK_SPEF_corner=file
CHECK_SPEF_slow_1p08V_125C ?= $(CHECK_DIR)/spef/flat_slow_1p08V_125C.spef
CHECK_SPEF_fast_1p32V_m40C ?= $(CHECK_DIR)/spef/flat_fast_1p32V_m40C.spef

CHECK_SDC_DIR ?= $(CURDIR)/constraints

# $(1) mode, $(2) corner
check_flat_env = CHECK_LIBS="$(CHECK_LIBS_$(2))" \
  CHECK_NETLISTS="$(abspath $(CHECK_LINE_DIR)/final.v $(CHECK_TOP_DIR)/final.v)" \
  CHECK_TOP=vtsel_top CHECK_SPEF=$(CHECK_SPEF_$(2)) \
  CHECK_SDC=$(CHECK_SDC_DIR)/vtsel_top.$(1).sdc \
  CHECK_BLOCK_SDC=$(CHECK_SDC_DIR)/vtsel_line.$(1).sdc \
  CHECK_INSTANCES="$(CHECK_INSTANCES)" CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_OUT=$(CHECK_DIR)

# A run's lines of result, and a failure where the timer warned that the
# parasitics name a pin or node the netlists lack: $(1) log
check_log = grep -E '^(RESULT|FAIL|INFO)' $(1) || { tail -20 $(1); status=1; }; \
  if grep -E 'WARNING STA-[0-9]+\] .*\.spef' $(1) | head -5 | grep .; then \
    echo "FAIL parasitics: the SPEF and the netlists disagree, see $(1)"; status=1; fi

.PHONY: check-spef check-flat-timing check-clock-tree check-clock-slew scan-shift-sim

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# Each level is extracted from its routed database, and the partition's nets
# are joined to the top's at every copy's pins
check-spef:
	mkdir -p $(CHECK_DIR)/spef
	@set -e; for level in line:$(CHECK_LINE_DIR) top:$(CHECK_TOP_DIR); do \
	  name=$${level%%:*}; dir=$${level#*:}; \
	  test -f $$dir/final.odb || { echo "FAIL spef: no $$dir/final.odb"; exit 1; }; \
	  CHECK_DB=$$dir/final.odb CHECK_RULES=$(CHECK_RC_RULES) CHECK_SPEF=$(CHECK_DIR)/spef/$$name.spef \
	    $(LAYOUT_EXE) -threads $(CHECK_THREADS) -exit checks/spef.tcl > $(CHECK_DIR)/spef/$$name.log 2>&1 \
	    || { tail -20 $(CHECK_DIR)/spef/$$name.log; echo "FAIL spef: extraction of $$name"; exit 1; }; \
	done
	@set -e; for corner in $(CHECK_CORNERS); do \
	  case $$corner in \
	    slow*) unit=$(CHECK_C_UNIT_slow_1p08V_125C); pin=$(CHECK_ANTENNA_CAP_slow_1p08V_125C) ;; \
	    fast*) unit=$(CHECK_C_UNIT_fast_1p32V_m40C); pin=$(CHECK_ANTENNA_CAP_fast_1p32V_m40C) ;; \
	  esac; \
	  test -n "$$pin" || { echo "FAIL spef: no antenna pin capacitance in the $$corner Liberty"; exit 1; }; \
	  for name in line top; do \
	    grep -q '^\*C_UNIT 1 PF$$' $(CHECK_DIR)/spef/$$name.spef || { echo "FAIL spef: unit of $$name"; exit 1; }; \
	    sed "s/^\*C_UNIT 1 PF$$/*C_UNIT $$unit PF/" $(CHECK_DIR)/spef/$$name.spef > $(CHECK_DIR)/spef/$${name}_$$corner.spef; \
	  done; \
	  $(PYTHON_EXE) checks/spef_merge.py --top $(CHECK_DIR)/spef/top_$$corner.spef \
	    --block $(CHECK_DIR)/spef/line_$$corner.spef --instances $(CHECK_INSTANCES) \
	    --physical sg13g2_antennanp=$$pin --output $(CHECK_DIR)/spef/flat_$$corner.spef; \
	done

# ------------------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------------------
# $(1) mode, $(2) corner
define flat_timing_run
	  $(call check_flat_env,$(1),$(2)) $(LAYOUT_EXE) -threads $(CHECK_THREADS) -exit checks/flat_timing.tcl \
	    > $(CHECK_DIR)/flat_$(1)_$(2).log 2>&1 || status=1; \
	  $(call check_log,$(CHECK_DIR)/flat_$(1)_$(2).log); \

endef

check-flat-timing: check-spef
	@status=0; \
	$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(call flat_timing_run,$(mode),$(corner)))) \
	if [ $$status -ne 0 ]; then echo "check-flat-timing: FAIL"; exit 1; fi; echo "check-flat-timing: PASS"

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------
# Limits of the specification, enforced at the slow corner and reported at
# the fast one
CHECK_SYS_INSERTION ?= 5.1
CHECK_SYS_SKEW      ?= 0.8
CHECK_RX_INSERTION  ?= 2.7
CHECK_RX_SKEW       ?= 0.5
CHECK_SCAN_INSERTION ?= 5.1
CHECK_SCAN_SKEW      ?= 0.8

# $(1) mode, $(2) corner
define clock_tree_run
	  $(call check_flat_env,$(1),$(2)) CHECK_ENFORCE=$(if $(filter slow%,$(2)),1,0) \
	  CHECK_SYS_INSERTION=$(CHECK_SYS_INSERTION) CHECK_SYS_SKEW=$(CHECK_SYS_SKEW) \
	  CHECK_RX_INSERTION=$(CHECK_RX_INSERTION) CHECK_RX_SKEW=$(CHECK_RX_SKEW) \
	  CHECK_SCAN_INSERTION=$(CHECK_SCAN_INSERTION) CHECK_SCAN_SKEW=$(CHECK_SCAN_SKEW) \
	  CHECK_SYS_REQUIRED="u_status_ram.u_macro/B_CLK" \
	  CHECK_SYS_TOP_REQUIRED="$(foreach b,$(CHECK_TOP_SRAM_INSTANCES),$(b).u_macro/A_CLK)" \
	    $(LAYOUT_EXE) -threads $(CHECK_THREADS) -exit checks/clock_tree.tcl \
	    > $(CHECK_DIR)/clock_tree_$(if $(filter func,$(1)),,$(1)_)$(2).log 2>&1 || status=1; \
	  $(call check_log,$(CHECK_DIR)/clock_tree_$(if $(filter func,$(1)),,$(1)_)$(2).log); \

endef

CHECK_TOP_SRAM_INSTANCES := u_state_bank0 u_state_bank1 u_state_bank2 u_state_bank3 u_prov_bank0 u_prov_bank1

check-clock-tree: check-spef
	@status=0; \
	$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(call clock_tree_run,$(mode),$(corner)))) \
	if [ $$status -ne 0 ]; then echo "check-clock-tree: FAIL"; exit 1; fi; echo "check-clock-tree: PASS"

# ------------------------------------------------------------------------------
# Clock slew
# ------------------------------------------------------------------------------
# Each mode is measured against the clock path limits of its own constraint
# files at both levels, vtsel_top.MODE.sdc and vtsel_line.MODE.sdc

# $(1) mode, $(2) corner
define clock_slew_run
	  $(call check_flat_env,$(1),$(2)) \
	  CHECK_CLOCK_SLEW_TOP_LIMITS=$(CHECK_DIR)/clock_slew_limits_$(1)_vtsel_top.txt \
	  CHECK_CLOCK_SLEW_LINE_LIMITS=$(CHECK_DIR)/clock_slew_limits_$(1)_vtsel_line.txt \
	    $(LAYOUT_EXE) -threads $(CHECK_THREADS) -exit checks/clock_slew.tcl > $(CHECK_DIR)/clock_slew_$(1)_$(2).log 2>&1 \
	    || status=1; \
	  $(call check_log,$(CHECK_DIR)/clock_slew_$(1)_$(2).log); \

endef

# A mode whose limits cannot be read is not measured: $(1) mode
define clock_slew_mode
	  read=1; \
	  for level in vtsel_top vtsel_line; do \
	    if $(PYTHON_EXE) checks/clock_slew_limits.py $(CHECK_SDC_DIR)/$$level.$(1).sdc \
	        > $(CHECK_DIR)/clock_slew_limits_$(1)_$$level.txt 2> $(CHECK_DIR)/clock_slew_files_$(1)_$$level.txt; \
	    then sed "s/^/INFO $(1) $$level: /" $(CHECK_DIR)/clock_slew_files_$(1)_$$level.txt; \
	    else sed "s/^/FAIL $(1) $$level: /" $(CHECK_DIR)/clock_slew_files_$(1)_$$level.txt; read=0; status=1; fi; \
	  done; \
	  if [ $$read -eq 1 ]; then \
	  $(foreach corner,$(CHECK_CORNERS),$(call clock_slew_run,$(1),$(corner))) \
	  true; else echo "FAIL $(1): not measured, since its clock path limits were not read"; fi; \

endef

check-clock-slew: check-spef
	@status=0; \
	$(foreach mode,$(CHECK_MODES),$(call clock_slew_mode,$(mode))) \
	if [ $$status -ne 0 ]; then echo "check-clock-slew: FAIL"; exit 1; fi; echo "check-clock-slew: PASS"

# ------------------------------------------------------------------------------
# Speed grades
# ------------------------------------------------------------------------------
# Setup by path class and the settling time of each synchronizer into
# sys_clk, in both functional modes at both corners, after the margin report
CHECK_GRADE_MODES ?= func136 func
CHECK_CLASS_REACH ?= 1.0

# $(1) mode, $(2) corner
define grade_report_run
	  $(call check_flat_env,$(1),$(2)) CHECK_CLASS_REACH=$(CHECK_CLASS_REACH) \
	    $(LAYOUT_EXE) -threads $(CHECK_THREADS) -exit checks/grade_report.tcl \
	    > $(CHECK_DIR)/grade_$(1)_$(2).log 2>&1 || status=1; \
	  $(call check_log,$(CHECK_DIR)/grade_$(1)_$(2).log); \

endef

.PHONY: grade-report
grade-report: check-spef margin-report
	@status=0; \
	$(foreach mode,$(CHECK_GRADE_MODES),$(foreach corner,$(CHECK_CORNERS),$(call grade_report_run,$(mode),$(corner)))) \
	for file in $(foreach mode,$(CHECK_GRADE_MODES),$(foreach corner,$(CHECK_CORNERS),$(CHECK_DIR)/grade_$(mode)_$(corner).txt)); do \
	  test -f $$file && { echo "== $$file"; cat $$file; } || status=1; done; \
	if [ $$status -ne 0 ]; then echo "grade-report: FAIL"; exit 1; fi; echo "grade-report: PASS"

# The toggle's sampling offset read against a limit below the layout's own
# offset, which must fail the report for that reason
GRADE_FAULT_LIMIT ?= 0.05

.PHONY: grade-report-fault
grade-report-fault: check-spef
	@mkdir -p $(CHECK_FAULT_DIR)/grade
	@$(call check_flat_env,func136,slow_1p08V_125C) CHECK_CLASS_REACH=$(CHECK_CLASS_REACH) \
	  CHECK_OUT=$(CHECK_FAULT_DIR)/grade CHECK_TOGGLE_OFFSET_LIMIT=$(GRADE_FAULT_LIMIT) \
	  $(LAYOUT_EXE) -threads $(CHECK_THREADS) -exit checks/grade_report.tcl \
	  > $(CHECK_FAULT_DIR)/grade/grade.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "samples the toggle" $(CHECK_FAULT_DIR)/grade/grade.log; then \
	    grep "samples the toggle" $(CHECK_FAULT_DIR)/grade/grade.log; echo "grade-report-fault: offset over $(GRADE_FAULT_LIMIT) ns detected"; \
	  else tail -5 $(CHECK_FAULT_DIR)/grade/grade.log; echo "grade-report-fault: FAIL, the offset limit did not fail the report"; exit 1; fi

# Setup and hold by path class in every mode at both corners, read back
# whole by the table script
CHECK_MARGIN_MODES ?= $(CHECK_MODES)

# $(1) mode, $(2) corner
define margin_report_run
	  rm -f $(CHECK_DIR)/margin_$(1)_$(2).txt; \
	  $(call check_flat_env,$(1),$(2)) $(LAYOUT_EXE) -threads $(CHECK_THREADS) -exit checks/margin_report.tcl \
	    > $(CHECK_DIR)/margin_$(1)_$(2).log 2>&1 || status=1; \
	  $(call check_log,$(CHECK_DIR)/margin_$(1)_$(2).log); \

endef

.PHONY: margin-report
margin-report: check-spef
	@status=0; \
	$(foreach mode,$(CHECK_MARGIN_MODES),$(foreach corner,$(CHECK_CORNERS),$(call margin_report_run,$(mode),$(corner)))) \
	$(PYTHON_EXE) checks/margin_table.py $(CHECK_DIR) --modes $(CHECK_MARGIN_MODES) || status=1; \
	if [ $$status -ne 0 ]; then echo "margin-report: FAIL"; exit 1; fi; echo "margin-report: PASS"

# ------------------------------------------------------------------------------
# Scan shift simulation
# ------------------------------------------------------------------------------
# Both levels' final netlists with the kit's cell and SRAM models, zero delay
CHECK_SIM        := poppy
CHECK_SCAN_DIR    = $(CHECK_DIR)/scan
CHECK_KIT_MODELS  = $(foreach s,$(CHECK_SRAMS),$(SRAM_DIR)/verilog/$(s).v) \
                    $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                    $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
CHECK_LINE_CHAINS ?= $(CHECK_LINE_DIR)/scan_chains.txt
CHECK_TOP_CHAINS  ?= $(CHECK_TOP_DIR)/scan_chains.txt
CHECK_SIM_NETLISTS ?= $(abspath $(CHECK_LINE_DIR)/final.v $(CHECK_TOP_DIR)/final.v)

scan-shift-sim:
	@mkdir -p $(CHECK_SCAN_DIR)
	@for file in $(CHECK_SIM_NETLISTS) $(CHECK_LINE_CHAINS) $(CHECK_TOP_CHAINS); do \
	  test -f $$file || { echo "scan-shift-sim: FAIL, no $$file"; exit 1; }; done
	@echo "netlists: $(CHECK_SIM_NETLISTS)"
	@echo "chains:   $(abspath $(CHECK_LINE_CHAINS) $(CHECK_TOP_CHAINS))"
	@echo "+define+FUNCTIONAL" > $(CHECK_SCAN_DIR)/files.f
	@for file in $(CHECK_KIT_MODELS) $(CHECK_SIM_NETLISTS) $(CURDIR)/checks/scan_shift_tb.sv; do \
	  echo $$file >> $(CHECK_SCAN_DIR)/files.f; done
	@cd $(CHECK_SCAN_DIR) && $(CHECK_SIM) sim -f files.f -nospecify --timescale 1ns/1ps \
	  --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --cache $(CHECK_SCAN_DIR)/cache \
	  --top scan_shift_tb +line_chains=$(abspath $(CHECK_LINE_CHAINS)) +top_chains=$(abspath $(CHECK_TOP_CHAINS)) \
	  > scan_shift.log 2>&1; status=$$?; \
	grep -E '^(chain at|SCAN SHIFT|ERROR)' scan_shift.log || tail -20 scan_shift.log; \
	if [ $$status -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' scan_shift.log; then \
	  echo "scan-shift-sim: FAIL (simulator exit $$status)"; exit 1; fi; \
	echo "scan-shift-sim: PASS"

# ------------------------------------------------------------------------------
# Scan capture test
# ------------------------------------------------------------------------------
# Each level's final netlist against its pre-scan netlist, zero delay. The
# partition's pre-scan netlist is named apart, since a metal-only change
# leaves synth.v behind its final netlist.
CAPTURE_DIR           = $(CHECK_DIR)/capture
CAPTURE_LEVELS       ?= line top
CAPTURE_LINE_SYNTH   ?= $(CHECK_LINE_DIR)/synth.v
CAPTURE_TOP_SYNTH    ?= $(CHECK_TOP_DIR)/synth.v
CAPTURE_LINE_FINAL   ?= $(CHECK_LINE_DIR)/final.v
CAPTURE_TOP_FINAL    ?= $(CHECK_TOP_DIR)/final.v
CAPTURE_PATTERNS_line ?= 1024
CAPTURE_PATTERNS_top  ?= 128
CAPTURE_RESET_PATTERNS_line ?= 256
CAPTURE_RESET_PATTERNS_top  ?= 32
CAPTURE_SEED         ?= 1
CAPTURE_SIM_OPTIONS   = -nospecify --timescale 1ns/1ps --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)

# Both clock pins of the partition take scan_clk; the top's functional
# clocks are held low and scan_clk reaches every sink through the muxes
CAPTURE_ARGS_line = --line-synth $(CAPTURE_LINE_SYNTH) --line-chains $(CHECK_LINE_CHAINS) \
                    --clock rx_clk sys_clk --high scan_mode --reset rst_n
CAPTURE_ARGS_top  = --line-synth $(CAPTURE_LINE_SYNTH) --line-chains $(CHECK_LINE_CHAINS) \
                    --top-synth $(CAPTURE_TOP_SYNTH) --top-chains $(CHECK_TOP_CHAINS) --instances $(CHECK_INSTANCES) \
                    --clock scan_clk --low sys_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 --high scan_mode --reset rst_n

# One run, which leaves capture.log and the simulator's exit in status:
# $(1) level, $(2) folder, $(3) partition netlist, $(4) top netlist (top only),
# $(5) plusargs, $(6) cell whose output is compared at each capture edge
define capture_run
	  rm -rf $(2) && mkdir -p $(2); start=$$(date +%s); \
	  $(PYTHON_EXE) checks/capture_reference.py $(CAPTURE_ARGS_$(1)) --line-final $(3) \
	    $(if $(4),--top-final $(4)) $(if $(6),--watch "$(6)") --out $(2) > $(2)/capture.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then \
	    { echo +define+FUNCTIONAL; printf '%s\n' $(CHECK_KIT_MODELS) $(abspath $(3) $(4)) \
	        $(CURDIR)/checks/capture_test_tb.sv $(2)/reference.v; } > $(2)/files.f; \
	    ( cd $(2) && $(CHECK_SIM) sim -f files.f $(CAPTURE_SIM_OPTIONS) --cache $(2)/cache +incdir+$(2) \
	        --top capture_test_tb --seed $(CAPTURE_SEED) +seed=$(CAPTURE_SEED) +patterns=$(CAPTURE_PATTERNS_$(1)) \
	        +reset_patterns=$(CAPTURE_RESET_PATTERNS_$(1)) $(5) \
	        >> $(2)/capture.log 2>&1 ); status=$$?; \
	  fi; \
	  grep -E '^(capture|SRAM|  (while|before)|failures|watch|CAPTURE TEST)' $(2)/capture.log || tail -20 $(2)/capture.log; \
	  grep -E '^ERROR' $(2)/capture.log | head -5; \
	  echo "$(1): simulator exit $$status, $$(( $$(date +%s) - start )) s";
endef

.PHONY: capture-test capture-test-faults capture-fault-gates capture-fault-gates-fault

capture-test:
	@for file in $(CAPTURE_LINE_SYNTH) $(CAPTURE_LINE_FINAL) $(CHECK_LINE_CHAINS) \
	    $(if $(filter top,$(CAPTURE_LEVELS)),$(CAPTURE_TOP_SYNTH) $(CAPTURE_TOP_FINAL) $(CHECK_TOP_CHAINS)); do \
	  test -f $$file || { echo "capture-test: FAIL, no $$file"; exit 1; }; done
	@echo "capture-test at commit $$(git rev-parse --short HEAD)$$(test -z "$$(git status --porcelain)" \
	  || echo ' with uncommitted changes'), seed $(CAPTURE_SEED)"
	@failed=""; \
	$(foreach level,$(CAPTURE_LEVELS),$(call capture_run,$(level),$(CAPTURE_DIR)/$(level),$(CAPTURE_LINE_FINAL),$(if $(filter top,$(level)),$(CAPTURE_TOP_FINAL))) \
	  if [ $$status -ne 0 ] || ! grep -q '^CAPTURE TEST PASS' $(CAPTURE_DIR)/$(level)/capture.log; then failed="$$failed $(level)"; fi; ) \
	if [ -n "$$failed" ]; then echo "capture-test: FAIL ($$failed )"; exit 1; fi; echo "capture-test: PASS"

# Faults planted in copies of the final netlists, as
# name:level:target:pin:value[:drive], the target an instance, net=NET for
# the one cell whose pin the net reaches, or a gate found by its connections
# as the rules below. With drive the pin is an output, left open, and its
# whole net is tied. A target +NAME runs the unchanged netlists with that
# plusarg, which leaves the SRAM read registers unknown. A chain list with a
# flop that the reference lacks is tried last. The target passes only when
# the test fails on every fault with its own summary line, so a crash or a
# missing file is no detection.
#
#   select=STAGE          cell on the stage's output that drives flop resets
#   driver=INSTANCE/PIN   cell behind the buffers on that pin
#   enable=MACRO/PIN      reset input of the SRAM pin's enable gate
#   observe=REGISTER      reset input in the register's D cone that enables
#                         no SRAM pin
#
# A found gate takes the pin output (its output) or reset (the reset input
# found), and the value inactive (that input's level out of reset). A rule
# that finds no gate or more than one stops capture-fault-gates, which runs
# first.
CAPTURE_FAULTS := line_clock_stuck:line:net=rx_clk:A:1'b0 \
                  line_test_enable:line:u_config_shadow.u_shadow_clock_gate.u_gate:SCE:1'b1 \
                  line_data_stuck:line:u_rx_pipeline.overhead_context[5]:D:1'b0 \
                  line_sram_enable:line:u_status_ram.u_macro:B_MEN:1'b1 \
                  line_sram_unset:line:+sram_unset \
                  line_sys_sync_output:line:select=u_sys_reset_sync.stage2:output:1'b1:drive \
                  line_rx_sync_output:line:select=u_rx_reset_sync.stage2:output:1'b1:drive \
                  line_rx_chip_sync_output:line:select=u_rx_chip_reset_sync.stage2:output:1'b1:drive \
                  line_sys_sync_clear1:line:u_sys_reset_sync.stage1:RESET_B:1'b1 \
                  line_sys_sync_clear2:line:u_sys_reset_sync.stage2:RESET_B:1'b1 \
                  line_rx_sync_clear1:line:u_rx_reset_sync.stage1:RESET_B:1'b1 \
                  line_rx_sync_clear2:line:u_rx_reset_sync.stage2:RESET_B:1'b1 \
                  line_rx_chip_sync_clear1:line:u_rx_chip_reset_sync.stage1:RESET_B:1'b1 \
                  line_rx_chip_sync_clear2:line:u_rx_chip_reset_sync.stage2:RESET_B:1'b1 \
                  line_loss_reset:line:driver=u_rx_reset_sync.stage1/RESET_B:output:1'b1:drive \
                  top_mux_select:top:u_rx_clock_mux2.u_mux:S:1'b0 \
                  top_sys_mux_select:top:u_sys_clock_mux.u_mux:S:1'b0 \
                  top_test_enable:top:u_config.u_header_clock_gate.u_gate:SCE:1'b1 \
                  top_data_stuck:top:u_selector.eval_state[30]:D:1'b0 \
                  top_sram_unset:top:+sram_unset \
                  top_sys_sync_output:top:select=u_sys_reset_sync.stage2:output:1'b1:drive \
                  top_sys_sync_clear1:top:u_sys_reset_sync.stage1:RESET_B:1'b1 \
                  top_sys_sync_clear2:top:u_sys_reset_sync.stage2:RESET_B:1'b1 \
                  top_state0_gate:top:enable=u_state_bank0.u_macro/A_MEN:reset:inactive \
                  top_state1_gate:top:enable=u_state_bank1.u_macro/A_MEN:reset:inactive \
                  top_state2_gate:top:enable=u_state_bank2.u_macro/A_MEN:reset:inactive \
                  top_state3_gate:top:enable=u_state_bank3.u_macro/A_MEN:reset:inactive

# Listed misses: the reset input of each SRAM enable gate held inactive, as
# name:level:target:pin:value:outcome. The gate's output is compared with the
# reference's at every capture edge. The outcome unexcited expects a pass with
# no difference, unobserved a pass with a difference at every edge with rst_n
# low. Any other outcome fails the target (scan capture test document,
# section 4). Both provisioning banks share one MEN gate, found from bank 0.
CAPTURE_FAULT_MISSES := line_status_write_gate:line:enable=u_status_ram.u_macro/A_MEN:reset:inactive:unexcited \
                        line_status_read_gate:line:enable=u_status_ram.u_macro/B_MEN:reset:inactive:unexcited \
                        line_overhead_write_gate:line:enable=u_overhead_ram.u_macro/A_MEN:reset:inactive:unexcited \
                        line_overhead_read_gate:line:enable=u_overhead_ram.u_macro/B_MEN:reset:inactive:unexcited \
                        line_pointer_write_gate:line:enable=u_pointer_ram.u_macro/A_MEN:reset:inactive:unexcited \
                        line_pointer_read_gate:line:enable=u_pointer_ram.u_macro/B_MEN:reset:inactive:unexcited \
                        top_provision_gates:top:enable=u_prov_bank0.u_macro/A_MEN:reset:inactive:unexcited \
                        top_provision_observe_gate:top:observe=u_bank_enable_observe.observed:reset:inactive:unexcited

# Cell functions for the rules
CAPTURE_LIBERTY ?= $(CELL_TYP)

capture_final = $(if $(filter top,$(1)),$(CAPTURE_TOP_FINAL),$(CAPTURE_LINE_FINAL))

# Field $(1) of fault $(2), and a fault's target where a rule finds it
capture_field = $(word $(1),$(subst :, ,$(2)))
capture_found = $(if $(findstring =,$(call capture_field,3,$(1))),$(filter-out net=%,$(call capture_field,3,$(1))))

# The fault generator's target arguments: $(1) target
capture_fault_target = $(if $(filter net=%,$(1)),--net $(patsubst net=%,%,$(1)),$(if $(findstring =,$(1)),\
  --find '$(1)' --liberty $(CAPTURE_LIBERTY),--instance '$(1)'))

# The netlist under test: $(1) name, $(2) level, $(3) target
capture_fault_netlist = $(if $(filter +%,$(3)),$(call capture_final,$(2)),$(CAPTURE_DIR)/fault/$(1).v)

# $(1) name, $(2) level, $(3) target, $(4) pin, $(5) value, $(6) drive or empty,
# $(7) watch or empty, which compares the faulty cell's output
define capture_fault_plant
	  $(if $(filter +%,$(3)),\
	  echo "=== $(1): the $(2) netlists run with $(3)"; ,\
	  echo "=== $(1): $(3) pin $(4)$(if $(6), left open and its net,) tied to $(5) in the $(2) netlist"; \
	  $(PYTHON_EXE) checks/capture_fault.py --netlist $(call capture_final,$(2)) $(if $(6),--drive) \
	    $(call capture_fault_target,$(3)) --pin $(4) --value "$(5)" \
	    --out $(CAPTURE_DIR)/fault/$(1).v --gate-out $(CAPTURE_DIR)/fault/$(1).gate; \
	  gate=$$(cat $(CAPTURE_DIR)/fault/$(1).gate 2>/dev/null); ) \
	  $(call capture_run,$(2),$(CAPTURE_DIR)/fault/$(1),$(if $(filter top,$(2)),$(CAPTURE_LINE_FINAL),$(call capture_fault_netlist,$(1),$(2),$(3))),$(if $(filter top,$(2)),$(call capture_fault_netlist,$(1),$(2),$(3))),$(filter +%,$(3)),$(if $(7),$$gate))
endef

define capture_fault_run
	$(call capture_fault_plant,$(1),$(2),$(3),$(4),$(5),$(6)) \
	  if grep -q '^CAPTURE TEST FAIL' $(CAPTURE_DIR)/fault/$(1)/capture.log && [ -f $(call capture_fault_netlist,$(1),$(2),$(3)) ]; then \
	    echo "$(1): caught"; else echo "$(1): NOT caught"; missed="$$missed $(1)"; fi; \

endef

# $(1) name, $(2) level, $(3) target, $(4) pin, $(5) value, $(6) outcome
define capture_fault_miss
	$(call capture_fault_plant,$(1),$(2),$(3),$(4),$(5),,watch) \
	  log=$(CAPTURE_DIR)/fault/$(1)/capture.log; \
	  edges=$$(sed -n 's/^captures with rst_n low through the capture edge: \([0-9]*\) patterns.*/\1/p' $$log); \
	  differs=$$(sed -n 's|^watch [^ ]*/[XY]: differs from the reference at \([0-9]*\) of .*|\1|p' $$log); \
	  if ! grep -q '^CAPTURE TEST PASS' $$log || [ -z "$$edges" ] || [ -z "$$differs" ]; then \
	    echo "$(1): expected a listed miss ($(6)), the run did not pass"; missed="$$missed $(1)"; \
	  elif [ $(6) = unexcited ] && [ $$differs -eq 0 ]; then \
	    echo "$(1): not caught, listed miss: unexcited, the gate's output equals the reference's at every capture edge"; \
	  elif [ $(6) = unobserved ] && [ $$differs -eq $$edges ] && [ $$edges -gt 0 ]; then \
	    echo "$(1): not caught, listed miss: the gate's output differs at the $$edges capture edges with rst_n low, and no unloaded bit does"; \
	  else echo "$(1): outcome changed from the listed miss ($(6)), the gate's output differs at $$differs edges"; \
	    missed="$$missed $(1)"; fi; \

endef

# Each found gate of the faults, on the netlists under test
capture-fault-gates:
	@failed=""; \
	$(foreach fault,$(CAPTURE_FAULTS) $(CAPTURE_FAULT_MISSES),$(if $(call capture_found,$(fault)),\
	  found=$$($(PYTHON_EXE) checks/capture_fault.py --netlist $(call capture_final,$(call capture_field,2,$(fault))) \
	    --find '$(call capture_found,$(fault))' --liberty $(CAPTURE_LIBERTY) --pin $(call capture_field,4,$(fault)) \
	    --value "$(call capture_field,5,$(fault))" 2>&1) || failed="$$failed $(call capture_field,1,$(fault))"; \
	  echo "$(call capture_field,1,$(fault)): $${found#capture_fault: }"; )) \
	if [ -n "$$failed" ]; then echo "capture-fault-gates: FAIL, not found once:$$failed"; exit 1; fi; \
	echo "capture-fault-gates: PASS, every rule finds one gate"

# The partition copy's rx synchronizer has its clear tied, so the loss reset
# has no driver. The top copy's state bank 0 has MEN tied, so the enable rule
# finds no gate for it and the observation rule finds two.
CAPTURE_GATES_FAULT_DIR = $(CAPTURE_DIR)/gates_fault
CAPTURE_GATES_FAULT_MISSED := line_loss_reset top_state0_gate top_provision_observe_gate

capture-fault-gates-fault:
	@echo "capture-fault-gates-fault: deliberate fault, u_rx_reset_sync.stage1/RESET_B and u_state_bank0.u_macro/A_MEN tied in netlist copies"
	@rm -rf $(CAPTURE_GATES_FAULT_DIR) && mkdir -p $(CAPTURE_GATES_FAULT_DIR)
	@$(PYTHON_EXE) checks/capture_fault.py --netlist $(CAPTURE_LINE_FINAL) --instance u_rx_reset_sync.stage1 \
	  --pin RESET_B --value "1'b1" --out $(CAPTURE_GATES_FAULT_DIR)/line.v
	@$(PYTHON_EXE) checks/capture_fault.py --netlist $(CAPTURE_TOP_FINAL) --instance u_state_bank0.u_macro \
	  --pin A_MEN --value "1'b0" --out $(CAPTURE_GATES_FAULT_DIR)/top.v
	@$(MAKE) --no-print-directory capture-fault-gates CAPTURE_LINE_FINAL=$(CAPTURE_GATES_FAULT_DIR)/line.v \
	  CAPTURE_TOP_FINAL=$(CAPTURE_GATES_FAULT_DIR)/top.v > $(CAPTURE_GATES_FAULT_DIR)/gates.log 2>&1; \
	status=$$?; for fault in $(CAPTURE_GATES_FAULT_MISSED); do grep "^$$fault:" $(CAPTURE_GATES_FAULT_DIR)/gates.log; done; \
	if [ $$status -ne 0 ] && grep -qx 'capture-fault-gates: FAIL, not found once: $(CAPTURE_GATES_FAULT_MISSED)' \
	    $(CAPTURE_GATES_FAULT_DIR)/gates.log; then echo "capture-fault-gates-fault: detected"; \
	else echo "capture-fault-gates-fault: not detected"; exit 1; fi

capture-test-faults: capture-fault-gates
	@echo "capture-test-faults at commit $$(git rev-parse --short HEAD)$$(test -z "$$(git status --porcelain)" \
	  || echo ' with uncommitted changes'), seed $(CAPTURE_SEED)"
	@rm -rf $(CAPTURE_DIR)/fault && mkdir -p $(CAPTURE_DIR)/fault; missed=""; start_all=$$(date +%s); \
	$(foreach fault,$(CAPTURE_FAULTS),$(call capture_fault_run,$(word 1,$(subst :, ,$(fault))),$(word 2,$(subst :, ,$(fault))),$(word 3,$(subst :, ,$(fault))),$(word 4,$(subst :, ,$(fault))),$(word 5,$(subst :, ,$(fault))),$(word 6,$(subst :, ,$(fault))))) \
	$(foreach fault,$(CAPTURE_FAULT_MISSES),$(call capture_fault_miss,$(word 1,$(subst :, ,$(fault))),$(word 2,$(subst :, ,$(fault))),$(word 3,$(subst :, ,$(fault))),$(word 4,$(subst :, ,$(fault))),$(word 5,$(subst :, ,$(fault))),$(word 6,$(subst :, ,$(fault))))) \
	echo "=== chain_unmatched: the first partition chain flop renamed in a copy of the chain list"; \
	sed '0,/^  u_/s/^  u_/  renamed_u_/' $(CHECK_LINE_CHAINS) > $(CAPTURE_DIR)/fault/chains_unmatched.txt; \
	$(MAKE) --no-print-directory capture-test CAPTURE_LEVELS=line CHECK_DIR=$(CAPTURE_DIR)/fault/chain_unmatched \
	  CHECK_LINE_CHAINS=$(CAPTURE_DIR)/fault/chains_unmatched.txt > $(CAPTURE_DIR)/fault/chain_unmatched.log 2>&1; \
	if [ $$? -ne 0 ] && grep -q 'chained flops not matched' $(CAPTURE_DIR)/fault/chain_unmatched.log; then \
	  grep 'is not a' $(CAPTURE_DIR)/fault/chain_unmatched/capture/line/capture.log; echo "chain_unmatched: caught"; \
	else echo "chain_unmatched: NOT caught"; missed="$$missed chain_unmatched"; fi; \
	echo "capture-test-faults: $$(( $$(date +%s) - start_all )) s"; \
	if [ -n "$$missed" ]; then echo "capture-test-faults: FAIL, not as listed:$$missed"; exit 1; fi; \
	echo "capture-test-faults: PASS, every planted fault fails the test and every listed miss ends as listed"

# ------------------------------------------------------------------------------
# Partition views at the top, by timer
# ------------------------------------------------------------------------------
# Every endpoint of the top in each mode and corner, timed on the hand-off
# netlist and parasitics with the project's constraints, once with each
# partition view and each timer: the sign-off's (openroad) and the hand-off
# load check's (laypnr). A measurement for the integration notes, not a check.
VIEW_TIMERS_DIR := $(CHECK_DIR)/view_timers
VIEW_TIMER_openroad := openroad -no_splash
VIEW_TIMER_laypnr    = $(LAYOUT_EXE)

view_timer_view_merged    = $(BUILD_DIR)/vtsel_line/vtsel_line_$(2).lib
view_timer_view_handoff_func  = $(call handoff_view,vtsel_line,func,$(2))
view_timer_view_handoff_shift = $(call handoff_view,vtsel_line,shift,$(2))

VIEW_TIMER_RUNS := openroad:merged openroad:handoff_func openroad:handoff_shift \
                   laypnr:merged laypnr:handoff_func laypnr:handoff_shift

# $(1) mode, $(2) corner, $(3) timer, $(4) view
define view_timer_run
	  CHECK_LEFS="$(call handoff_kit_lefs,vtsel_top) $(call handoff_lef,vtsel_line)" \
	  CHECK_LIBS="$(call handoff_kit_libs,vtsel_top,$(2)) $(call view_timer_view_$(4),$(1),$(2))" \
	  CHECK_NETLIST=$(call handoff_netlist,vtsel_top) CHECK_SPEF=$(call handoff_spef,vtsel_top,$(2)) \
	  CHECK_SDC=$(CURDIR)/constraints/vtsel_top.$(1).sdc CHECK_OUT=$(VIEW_TIMERS_DIR)/$(3)_$(4)_$(1)_$(2).txt \
	    $(VIEW_TIMER_$(3)) -threads $(CHECK_THREADS) -exit checks/view_timers.tcl \
	    > $(VIEW_TIMERS_DIR)/$(3)_$(4)_$(1)_$(2).log 2>&1 \
	    || { tail -20 $(VIEW_TIMERS_DIR)/$(3)_$(4)_$(1)_$(2).log; status=1; }; \

endef

.PHONY: view-timers
view-timers:
	@rm -rf $(VIEW_TIMERS_DIR) && mkdir -p $(VIEW_TIMERS_DIR)
	@status=0; \
	$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(foreach run,$(VIEW_TIMER_RUNS),\
	  $(call view_timer_run,$(mode),$(corner),$(word 1,$(subst :, ,$(run))),$(word 2,$(subst :, ,$(run))))))) \
	if [ $$status -ne 0 ]; then echo "view-timers: FAIL"; exit 1; fi; \
	{ echo "# make view-timers at commit $$(git rev-parse --short HEAD)$$(test -z "$$(git status --porcelain)" \
	    || echo ' with uncommitted changes'), run $$(date -u +%Y-%m-%dT%H:%M:%SZ)"; \
	  $(PYTHON_EXE) checks/view_timers.py --dir $(VIEW_TIMERS_DIR) --modes func shift --corners $(HANDOFF_CORNERS) \
	    --runs $(VIEW_TIMER_RUNS); } > $(VIEW_TIMERS_DIR)/summary.txt || { cat $(VIEW_TIMERS_DIR)/summary.txt; exit 1; }; \
	cat $(VIEW_TIMERS_DIR)/summary.txt
