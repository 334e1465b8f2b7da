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
BENCH_RTL      := $(wildcard rtl/common/*.sv) $(wildcard rtl/line/*.sv) $(wildcard rtl/top/*.sv)
BENCH_SOURCES  := model/vtsel_ber_model_pkg.sv \
                  model/vtsel_line_model_pkg.sv \
                  model/vtsel_selector_model_pkg.sv \
                  tb/vtsel_stimulus_pkg.sv \
                  tb/vtsel_tb.sv

# test:seed, one run each
BENCH_RUNS     := workload:1 reset_traffic:2 line_restart:3 reset_cross:4 config:5 sncp:6 review:7 \
                  windows:8

BENCH_BINARY   := $(BENCH_DIR)/obj_dir/vtsel_tb

# ----------------------------------------------------------------------------
# Verilator
# ----------------------------------------------------------------------------

.PHONY: bench bench-build bench-poppy

$(BENCH_DIR)/files.f: $(BENCH_KIT) $(BENCH_RTL) $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)
	@echo "+define+FUNCTIONAL" > $@
	@for file in $(BENCH_KIT); do echo $$file >> $@; done
	@for file in $(BENCH_RTL) $(BENCH_SOURCES); do echo $(CURDIR)/$$file >> $@; done

$(BENCH_BINARY): $(BENCH_DIR)/files.f
	@cd $(BENCH_DIR) && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-SPECIFYIGN -f files.f --top vtsel_tb -o vtsel_tb -j $(BENCH_THREADS) > build.log 2>&1 \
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
