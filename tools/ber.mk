# ==============================================================================
# ber.mk
# BER detector test of the line partition in Verilator
# ==============================================================================

.PHONY: ber-test ber-build ber-faults ber-seeds ber-replica

BER_DIR       ?= $(CURDIR)/build/ber
BER_SEED      ?= 1
BER_THREADS   ?= 4
BER_TIMEOUT   ?= 900
BER_TESTS     := random test_windows long_windows
BER_ROOT      ?= $(CURDIR)

BER_SRAM      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BER_CELLS     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BER_KIT       := $(BER_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                 $(BER_SRAM)/RM_IHPSG13_2P_512x16_c2_bm_bist.v \
                 $(BER_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                 $(BER_CELLS)/sg13g2_stdcell.v \
                 $(BER_CELLS)/sg13g2_udp.v
BER_BENCH     := model/vtsel_ber_model_pkg.sv \
                 tests/common/vtsel_line_clock_pkg.sv \
                 tests/ber/vtsel_ber_test_pkg.sv \
                 tests/ber/vtsel_ber_tb.sv

# ------------------------------------------------------------------------------
# Build: $(1) RTL root, $(2) build folder; the shell expands the RTL lists, so a
# scratch root made inside a recipe is read as it stands then
# ------------------------------------------------------------------------------
# Each run is one simulation thread, so the three runs share BER_THREADS cores
ber_build = mkdir -p $(2) && cd $(2) && verilator --binary --timing +define+FUNCTIONAL \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ps/1ps --no-sched-zero-delay --threads 1 -j $(BER_THREADS) \
	  $(BER_KIT) $(1)/rtl/common/vtsel_sync.sv $(1)/rtl/common/vtsel_sync_falling.sv $(1)/rtl/common/vtsel_reset_sync.sv $(1)/rtl/common/vtsel_enable_observe.sv $(1)/rtl/common/vtsel_clock_gate.sv \
	  $(1)/rtl/common/vtsel_sram_2p_*.sv $(1)/rtl/line/*.sv \
	  $(addprefix $(CURDIR)/,$(BER_BENCH)) --top-module vtsel_ber_tb -o vtsel_ber_tb --Mdir obj \
	  > build.log 2>&1 || { tail -n 30 $(2)/build.log; exit 1; }

# One run: $(1) binary, $(2) test, $(3) log, $(4) plusargs; FIGURE of its wall time
ber_run = start=$$(date +%s.%N); \
	  timeout $(BER_TIMEOUT) $(1) +test=$(2) +seed=$(BER_SEED) $(4) > $(3) 2>&1; \
	  end=$$(date +%s.%N); \
	  echo "FIGURE ber_run_seconds $(2) $$(echo "$$end - $$start" | bc | xargs printf '%.1f')" >> $(3)

ber-build:
	@$(call ber_build,$(BER_ROOT),$(BER_DIR))

# The three runs in parallel, a pass only on a final BER PASS of each
ber-test: ber-build
	@start=$$(date +%s.%N); \
	for test in $(BER_TESTS); do \
	  ( $(call ber_run,$(BER_DIR)/obj/vtsel_ber_tb,$$test,$(BER_DIR)/$$test.log,) ) & \
	done; wait; \
	end=$$(date +%s.%N); \
	failed=0; \
	for test in $(BER_TESTS); do \
	  grep -E "^FIGURE" $(BER_DIR)/$$test.log; \
	  last=$$(grep -E "^BER (PASS|FAIL)" $(BER_DIR)/$$test.log | tail -n 1); \
	  echo "$$test: $${last:-no result}"; \
	  if [ "$$last" != "BER PASS" ]; then grep -m 20 "BER FAIL" $(BER_DIR)/$$test.log; failed=1; fi; \
	done; \
	echo "FIGURE ber_runs_seconds $$(echo "$$end - $$start" | bc | xargs printf '%.1f')"; \
	exit $$failed

# ------------------------------------------------------------------------------
# Seed sweep of the random run
# ------------------------------------------------------------------------------
BER_SEEDS     ?= 1 2 3 4
BER_SEEDS_DIR ?= $(BER_DIR)/seeds
BER_SEED_ARGS ?=

# One random run a seed, BER_THREADS at once, then the pooled window means;
# the summary judges every log, so a run that timed out or crashed fails there
ber-seeds: ber-build
	@rm -rf $(BER_SEEDS_DIR); mkdir -p $(BER_SEEDS_DIR)
	@start=$$(date +%s.%N); \
	printf '%s\n' $(BER_SEEDS) | xargs -P $(BER_THREADS) -I{} \
	  sh -c 'timeout $(BER_TIMEOUT) $(BER_DIR)/obj/vtsel_ber_tb +test=random +seed=$$1 $(BER_SEED_ARGS) > $(BER_SEEDS_DIR)/random_$$1.log 2>&1' sh {} \
	  || echo "ber-seeds: at least one run exited non-zero"; \
	end=$$(date +%s.%N); \
	echo "FIGURE ber_seeds_seconds $$(echo "$$end - $$start" | bc | xargs printf '%.1f')"
	@python3 $(CURDIR)/tests/ber/window_means.py --logs $(BER_SEEDS_DIR) $(BER_SEEDS)

# Replica of the injection outside the simulator, two million windows a ratio;
# the off-by-one gap at 1.25E-3 must fail
BER_REPLICA := python3 $(CURDIR)/tests/ber/injection_replica.py --streams 2000

ber-replica:
	@for ratio in 1E-4 1.25E-3; do $(BER_REPLICA) --ratio $$ratio --windows 200 --batches 5 || exit 1; done
	@for ratio in 1E-6 1.25E-5; do $(BER_REPLICA) --ratio $$ratio --windows 100 --batches 10 || exit 1; done
	@if $(BER_REPLICA) --ratio 1.25E-3 --windows 200 --fault skip_one; then \
	  echo "fault skip_one: not detected"; exit 1; fi; \
	echo "fault skip_one: detected"

# ------------------------------------------------------------------------------
# Deliberate faults
# ------------------------------------------------------------------------------
# RTL faults as patch:test:patterns, each patch applied to a scratch copy of rtl/,
# and bench faults as fault:test:patterns on the real RTL; every run must end in
# BER FAIL and print each of its comma-separated patterns
BER_RTL_FAULTS   := declare_off_by_one:test_windows:planted.counts.call.for.1,SD-V.[01].SF-V.[01].*model,overhead.context.*model \
                    clear_off_by_one:test_windows:planted.counts.call.for.0 \
                    test_window:test_windows:planted.counts.call.for \
                    resync_ignored:test_windows:planted.counts.call.for.0 \
                    partial_clear:test_windows:planted.counts.call.for.1 \
                    window_bit:long_windows:planted.counts.call.for.0 \
                    saturation:long_windows:planted.63 \
                    own_v5:long_windows:planted.counts.call.for \
                    sf3_window:random:not.a.window.end \
                    counter_bit15:long_windows:overhead.context.*model
BER_BENCH_FAULTS := first_whole:random:changes.later.than.the.first.whole.window..limit,not.declared.within \
                    late_bound:random:limit.-1 \
                    scaling:random:mean.SF.window.count \
                    flap:random:while.the.error.ratio.stays \
                    real_windows:test_windows:planted.counts.call.for \
                    load_bit:long_windows:planted.counts.call.for \
                    pointer:test_windows:not.in.NORM \
                    parity:test_windows:even.parity,reads.[0-9a-f]*.and.[0-9a-f]*.differ \
                    read_late:test_windows:ran.into.the.next.frame \
                    busy:test_windows:pcfg_busy.set.before \
                    load_wait:test_windows:still.loading \
                    lost:test_windows:read.with.port_override \
                    fill:test_windows:port_override.still.set \
                    watchdog:test_windows:watchdog:.run.not.finished \
                    none:none:unknown.test,no.status.read.checked,no.planted-count.check
BER_FAULT_LENGTH := +multiframes=1100

ber_expect_fail = last=$$(grep -E "^BER (PASS|FAIL)" $(2) | tail -n 1); \
	if [ "$$last" = "BER PASS" ] || [ -z "$$last" ]; then echo "fault $(1): not detected ($${last:-no result})"; exit 1; fi; \
	echo "$(3)" | tr ',' '\n' | while read -r message; do \
	  grep -q -- "$$message" $(2) || { echo "fault $(1): failed without the message '$$message'"; exit 1; }; \
	  echo "fault $(1): detected: $$(grep -m 1 -- "$$message" $(2) | cut -c 1-160)"; \
	done || exit 1

ber-faults: ber-build
	@for item in $(BER_RTL_FAULTS); do \
	  name=$${item%%:*}; rest=$${item#*:}; test=$${rest%%:*}; pattern=$${rest#*:}; \
	  scratch=$(BER_DIR)/faults/$$name; rm -rf $$scratch; mkdir -p $$scratch; \
	  cp -r $(BER_ROOT)/rtl $$scratch/rtl; \
	  patch -s -p1 -d $$scratch < $(CURDIR)/tests/ber/faults/$$name.patch || { echo "fault $$name: patch does not apply"; exit 1; }; \
	  $(call ber_build,$$scratch,$$scratch/build) ; \
	  $(call ber_run,$$scratch/build/obj/vtsel_ber_tb,$$test,$$scratch/run.log,$(BER_FAULT_LENGTH)); \
	  $(call ber_expect_fail,$$name,$$scratch/run.log,$$pattern); \
	done
	@for item in $(BER_BENCH_FAULTS); do \
	  name=$${item%%:*}; rest=$${item#*:}; test=$${rest%%:*}; pattern=$${rest#*:}; \
	  log=$(BER_DIR)/fault_$$name.log; \
	  $(call ber_run,$(BER_DIR)/obj/vtsel_ber_tb,$$test,$$log,+fault=$$name $(BER_FAULT_LENGTH)); \
	  $(call ber_expect_fail,$$name,$$log,$$pattern); \
	done
