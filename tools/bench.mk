# ============================================================================
# bench.mk
# Testbench build and runs in Verilator and Poppy
# ============================================================================

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

BENCH_DIR      ?= build/tb
BENCH_PERIOD   ?= 8.573
BENCH_THREADS  ?= 8
BENCH_POPPY_RUN ?= review:7

BENCH_SRAM     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_CELLS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BENCH_KIT      := $(BENCH_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                  $(BENCH_SRAM)/RM_IHPSG13_2P_512x16_c2_bm_bist.v \
                  $(BENCH_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                  $(BENCH_SRAM)/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
                  $(BENCH_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(BENCH_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                  $(BENCH_CELLS)/sg13g2_stdcell.v \
                  $(BENCH_CELLS)/sg13g2_udp.v
# BENCH_RTL_ROOT takes rtl/ from another folder, such as a faulty copy
BENCH_RTL_ROOT ?= .
BENCH_RTL      := $(wildcard $(addprefix $(BENCH_RTL_ROOT)/,rtl/common/*.sv rtl/line/*.sv rtl/top/*.sv))
BENCH_SOURCES  := model/vtsel_ber_model_pkg.sv \
                  model/vtsel_line_model_pkg.sv \
                  model/vtsel_selector_model_pkg.sv \
                  tb/vtsel_stimulus_pkg.sv \
                  tb/vtsel_tb.sv
BENCH_INCLUDES := $(wildcard tb/*.svh)

# test:seed, one run each
BENCH_RUNS     := workload:1 reset_traffic:2 line_restart:3 reset_cross:4 config:5 sncp:6 review:7 \
                  windows:8 justification:9 uneq_fill:10 wtr_revert:11

BENCH_BINARY   := $(BENCH_DIR)/obj_dir/vtsel_tb

# ----------------------------------------------------------------------------
# Verilator
# ----------------------------------------------------------------------------

.PHONY: bench bench-build bench-poppy

$(BENCH_DIR)/files.f: $(BENCH_KIT) $(BENCH_RTL) $(BENCH_SOURCES) $(BENCH_INCLUDES)
	@mkdir -p $(BENCH_DIR)
	@echo "+define+FUNCTIONAL" > $@
	@for file in $(BENCH_KIT); do echo $$file >> $@; done
	@test -n "$(BENCH_RTL)" || { echo "bench: no RTL under $(BENCH_RTL_ROOT)"; exit 1; }
	@for file in $(abspath $(BENCH_RTL) $(BENCH_SOURCES)); do echo $$file >> $@; done

$(BENCH_BINARY): $(BENCH_DIR)/files.f
	@cd $(BENCH_DIR) && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-SPECIFYIGN +incdir+$(CURDIR)/tb -f files.f --top vtsel_tb -o vtsel_tb -j $(BENCH_THREADS) > build.log 2>&1 \
	  || (tail -40 build.log; exit 1)

bench-build: $(BENCH_BINARY)

# Every run from the project root, with its time, and a pass only on BENCH PASS
bench: $(BENCH_BINARY)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; \
	  log=$(BENCH_DIR)/$$test.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_BINARY) +test=$$test +seed=$$seed +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  printf "%-14s seed %-2s %6.2f s  %s\n" $$test $$seed $$(echo "$$end - $$start" | bc) "$$last"; \
	  if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then failed=1; fi; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------------
# Poppy, four-state
# ----------------------------------------------------------------------------

bench-poppy: $(BENCH_DIR)/files.f
	cd $(BENCH_DIR) && run=$(BENCH_POPPY_RUN) && \
	  poppy sim -f files.f --top vtsel_tb --seed $${run##*:} \
	    +test=$${run%%:*} +seed=$${run##*:} +period_ns=$(BENCH_PERIOD) > poppy_$${run%%:*}.log 2>&1; \
	  status=$$?; tail -3 poppy_$${run%%:*}.log; \
	  grep -q '^BENCH PASS' poppy_$${run%%:*}.log && [ $$status -eq 0 ]

# ----------------------------------------------------------------------------
# Grade of 136.08 MHz
# ----------------------------------------------------------------------------
# The runs of design.json with sys_clk at 7.349 ns, on rtl/ in Verilator and
# on both levels' final netlists in Poppy, four-state from unknown with the
# kit's cell and SRAM models and no delays

.PHONY: bench-136 bench-136-faults

BENCH_136_PERIOD   ?= 7.349
BENCH_136_DIR      ?= build/bench_136
BENCH_136_LEVELS   ?= rtl gate
BENCH_136_NETLISTS ?= build/vtsel_line/final.v build/vtsel_top/final.v
BENCH_136_THREADS  ?= 4
BENCH_136_ONLY     ?=
BENCH_136_EXTRA    ?=

# Listed misses, as level/run: each must fail with the message below, and
# a listed run that passes fails the target
BENCH_136_MISSES   ?=
BENCH_136_MISS_SAYS := event log orders exceed the model's limit

# Each plusargs entry of design.json as one word, its spaces as commas
BENCH_136_RUNS := $(shell python3 -c 'import json; \
  print(" ".join(e.replace(" ", ",") for e in json.load(open("design.json"))["bench"]["plusargs"]))' 2>/dev/null)
bench_136_runs  = $(if $(BENCH_136_ONLY),$(filter $(BENCH_136_ONLY),$(BENCH_136_RUNS)),$(BENCH_136_RUNS))

# A run passes on a zero exit, the period in its first line, BENCH PASS as
# its last BENCH line and no BENCH FAIL, as the sign-off judges a run
bench-136: $(if $(filter rtl,$(BENCH_136_LEVELS)),$(BENCH_BINARY))
	@test -n "$(bench_136_runs)" || { echo "bench-136: FAIL, no runs read from design.json"; exit 1; }
	@$(if $(filter gate,$(BENCH_136_LEVELS)),for file in $(BENCH_136_NETLISTS); do \
	  test -f $$file || { echo "bench-136: FAIL: no netlist $$file"; exit 1; }; done)
	@mkdir -p $(BENCH_136_DIR)/rtl $(BENCH_136_DIR)/gate
	@{ echo +define+FUNCTIONAL; printf '%s\n' $(BENCH_KIT) $(abspath $(BENCH_136_NETLISTS)) \
	    $(addprefix $(CURDIR)/,$(BENCH_SOURCES)); } > $(BENCH_136_DIR)/gate/files.f
	@echo "bench-136 at commit $$(git rev-parse --short HEAD)$$(test -z "$$(git status --porcelain)" \
	  || echo ' with uncommitted changes'), sys_clk $(BENCH_136_PERIOD) ns"
	@period=$$(printf '%.3f' $(BENCH_136_PERIOD)); failed=""; listed=""; total=0; \
	for level in $(BENCH_136_LEVELS); do \
	  for run in $(bench_136_runs); do \
	    plusargs=$$(echo $$run | tr ',' ' '); name=$$(echo $$run | tr -d '+'); \
	    seed=$$(echo $$run | sed -n 's/.*+seed=\([0-9]*\).*/\1/p'); \
	    log=$(CURDIR)/$(BENCH_136_DIR)/$$level/$$name.log; \
	    start=$$(date +%s.%N); \
	    if [ $$level = rtl ]; then \
	      $(BENCH_BINARY) $(BENCH_136_EXTRA) $$plusargs +period_ns=$(BENCH_136_PERIOD) > $$log 2>&1; \
	    else \
	      ( cd $(BENCH_136_DIR)/gate && poppy sim -f files.f -nospecify --timescale 1ns/1ps \
	          --threads $(BENCH_136_THREADS) --build-threads $(BENCH_136_THREADS) --cache $(CURDIR)/$(BENCH_136_DIR)/gate/cache \
	          --top vtsel_tb --seed $${seed:-1} $(BENCH_136_EXTRA) $$plusargs +period_ns=$(BENCH_136_PERIOD) ) > $$log 2>&1; \
	    fi; \
	    status=$$?; end=$$(date +%s.%N); total=$$((total + 1)); \
	    last=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	    cycles=$$(sed -n 's/^FIGURE cycles //p' $$log | tail -1); \
	    applied=$$(sed -n 's/^BENCH test .* sys_clk \([0-9.]*\) ns.*/\1/p' $$log | head -1); \
	    printf "%-4s %-28s %7.1f s  %8s cycles  %s\n" $$level $$name $$(echo "$$end - $$start" | bc) "$${cycles:-no}" "$${last:-no BENCH line}"; \
	    grep -m 1 '^BENCH release probes' $$log | sed 's/^BENCH /     /'; \
	    if [ "$$applied" != "$$period" ]; then \
	      echo "     sys_clk $${applied:-not printed} ns, expected $$period ns"; failed="$$failed $$level/$$name"; \
	    elif [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q '^BENCH FAIL' $$log; then \
	      grep -m 3 '^BENCH FAIL' $$log | cut -c 1-300 | sed 's/^/     /'; \
	      if echo " $(BENCH_136_MISSES) " | grep -q " $$level/$$name " && grep -q "$(BENCH_136_MISS_SAYS)" $$log; then \
	        listed="$$listed $$level/$$name"; echo "     listed miss"; \
	      else failed="$$failed $$level/$$name"; fi; \
	    elif echo " $(BENCH_136_MISSES) " | grep -q " $$level/$$name "; then \
	      echo "     listed as a miss but passed"; failed="$$failed $$level/$$name"; \
	    fi; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "bench-136: FAIL, $$(echo $$failed | wc -w) of $$total runs:$$failed"; exit 1; fi; \
	if [ -n "$$listed" ]; then echo "bench-136: PASS but for $$(echo $$listed | wc -w) listed misses of $$total runs:$$listed"; exit 0; fi; \
	echo "bench-136: PASS, $$total of $$total runs"

# Each fault must fail the target with its message: a latency window that
# the review run fails (rtl), a run given 8.573 ns ahead of the grade's
# period (rtl), the top's selection register stuck at working (gate), and
# two faulty copies of rtl/ in the workload run at both periods. In
# release_early the status override clears one cycle early, so a port's
# words pass before its reset is through, and the release probe reads one.
# In init_load_missed no load is sent at the rise of init done, so the busy
# probe's WRITE_PORT is answered as for an idle port.
BENCH_136_FAULT_DIR  := $(BENCH_136_DIR)/fault
BENCH_136_RTL_FAULTS := release_early init_load_missed
BENCH_136_FAULTS     := latency_window period select_stuck \
                        $(foreach fault,$(BENCH_136_RTL_FAULTS),$(fault) $(fault)_8573)

bench_136_fault_args_latency_window = BENCH_136_LEVELS=rtl BENCH_136_ONLY=+test=review,+seed=7 \
                                      BENCH_136_EXTRA="+latency_min_ns=0 +latency_max_ns=80"
bench_136_fault_args_period         = BENCH_136_LEVELS=rtl BENCH_136_ONLY=+test=reset_traffic,+seed=2 \
                                      BENCH_136_EXTRA=+period_ns=8.573
bench_136_fault_args_select_stuck   = BENCH_136_LEVELS=gate BENCH_136_ONLY=+test=sncp,+seed=6 BENCH_136_MISSES= \
                                      BENCH_136_NETLISTS="$(firstword $(BENCH_136_NETLISTS)) $(BENCH_136_FAULT_DIR)/vtsel_top_select_stuck.v"
bench_136_fault_says_latency_window = BENCH FAIL review
bench_136_fault_says_period         = sys_clk 8.573 ns, expected 7.349 ns
bench_136_fault_says_select_stuck   = BENCH FAIL sncp

# $(1) fault, $(2) period; one build of each faulty copy serves both periods
define bench_136_rtl_fault
bench_136_fault_args_$(1) = BENCH_136_LEVELS=rtl BENCH_136_ONLY=+test=workload,+seed=1 BENCH_136_PERIOD=$(2) \
                            BENCH_RTL_ROOT=$(BENCH_136_FAULT_DIR)/$(1:_8573=) BENCH_DIR=$(BENCH_136_FAULT_DIR)/$(1:_8573=)/tb
endef
$(foreach fault,$(BENCH_136_RTL_FAULTS),$(eval $(call bench_136_rtl_fault,$(fault),$(BENCH_136_PERIOD))) \
  $(eval $(call bench_136_rtl_fault,$(fault)_8573,8.573)))
bench_136_fault_says_release_early         = to opcode 6 for pair
bench_136_fault_says_release_early_8573    = to opcode 6 for pair
bench_136_fault_says_init_load_missed      = as for an idle port
bench_136_fault_says_init_load_missed_8573 = as for an idle port

bench-136-faults:
	@rm -rf $(BENCH_136_FAULT_DIR) && mkdir -p $(BENCH_136_FAULT_DIR)
	@$(PYTHON_EXE) checks/capture_fault.py --netlist $(lastword $(BENCH_136_NETLISTS)) \
	  --instance u_xc_port.xc_select --pin D --value "1'b0" --out $(BENCH_136_FAULT_DIR)/vtsel_top_select_stuck.v
	@for fault in $(BENCH_136_RTL_FAULTS); do \
	  mkdir -p $(BENCH_136_FAULT_DIR)/$$fault && cp -r rtl $(BENCH_136_FAULT_DIR)/$$fault/rtl && \
	  patch -s -p1 -d $(BENCH_136_FAULT_DIR)/$$fault < tests/faults/$$fault.patch || \
	    { echo "fault $$fault: patch does not apply"; exit 1; }; \
	done
	@missed=""; \
	$(foreach fault,$(BENCH_136_FAULTS), \
	  $(MAKE) --no-print-directory bench-136 BENCH_136_DIR=$(BENCH_136_FAULT_DIR)/$(fault) $(bench_136_fault_args_$(fault)) \
	    > $(BENCH_136_FAULT_DIR)/$(fault).log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "$(bench_136_fault_says_$(fault))" $(BENCH_136_FAULT_DIR)/$(fault).log; then \
	    echo "fault $(fault): detected: $$(grep -m 1 "$(bench_136_fault_says_$(fault))" $(BENCH_136_FAULT_DIR)/$(fault).log | sed 's/^ *//' | cut -c 1-110)"; \
	  else echo "fault $(fault): not detected"; missed="$$missed $(fault)"; fi; ) \
	if [ -n "$$missed" ]; then echo "bench-136-faults: FAIL, not detected:$$missed"; exit 1; fi; \
	echo "bench-136-faults: PASS, every fault fails the target"
