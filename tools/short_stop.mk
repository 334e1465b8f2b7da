# ==============================================================================
# short_stop.mk
# Short line-clock stops on rtl/ and the final netlists
# ==============================================================================

.PHONY: short-stop-test short-stop-test-rtl short-stop-clean short-stop-duty short-stop-faults \
        short-stop-test-release-1-5

SHORT_STOP_DIR      ?= $(CURDIR)/build/short_stop
SHORT_STOP_SEED     ?= 1
SHORT_STOP_PERIODS  ?= 8.573 7.349
SHORT_STOP_LEVELS   ?= rtl gate
SHORT_STOP_ARGS     ?=
SHORT_STOP_THREADS  ?= 4
# SHORT_STOP_ROOT holds the rtl/ that the rtl level reads
SHORT_STOP_ROOT     ?= $(CURDIR)
SHORT_STOP_NETLISTS ?= $(CURDIR)/build/vtsel_line/final.v $(CURDIR)/build/vtsel_top/final.v
SHORT_STOP_RTL       = $(sort $(wildcard $(addprefix $(SHORT_STOP_ROOT)/,rtl/common/*_pkg.sv rtl/line/*_pkg.sv rtl/top/*_pkg.sv))) \
                       $(filter-out %_pkg.sv,$(sort $(wildcard $(addprefix $(SHORT_STOP_ROOT)/,rtl/common/*.sv rtl/line/*.sv rtl/top/*.sv))))
SHORT_STOP_BENCH     = $(LINE_TEST_BENCH) tests/short_stop/vtsel_short_stop_tb.sv
SHORT_STOP_RELEASE  := 2fb83e6

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------
# File list of a level: $(1) rtl or gate, $(2) list file
short_stop_files = { echo +define+FUNCTIONAL; echo +incdir+$(LINE_TEST_INCLUDE); \
	  $(if $(filter gate,$(1)),echo +define+VTSEL_GATE;) \
	  printf '%s\n' $(LINE_TEST_KIT) \
	    $(if $(filter gate,$(1)),$(abspath $(SHORT_STOP_NETLISTS)),$(SHORT_STOP_RTL)) \
	    $(addprefix $(CURDIR)/,$(SHORT_STOP_BENCH)); } > $(2)

# One run: $(1) folder holding files.f, $(2) log name, $(3) plusargs
short_stop_run = cd $(1) && poppy sim -f files.f -nospecify --timescale 1ns/1ps \
	--threads $(SHORT_STOP_THREADS) --build-threads $(SHORT_STOP_THREADS) --cache $(1)/cache \
	--top vtsel_short_stop_tb --seed $(SHORT_STOP_SEED) +seed=$(SHORT_STOP_SEED) $(SHORT_STOP_ARGS) $(3) \
	> $(1)/$(2).log 2>&1

# A run passes on a zero exit, its period in the first line and the pass line
short_stop_judge = { grep -q "^short-stop test: seed .* sys_clk $$(printf '%.0f' $$(echo "$(2) * 1000" | bc)) ps" $(1) && \
	grep -q "^short-stop test: PASS" $(1); }

short_stop_setup = @$(if $(filter rtl,$(SHORT_STOP_LEVELS)),test -n "$(strip $(SHORT_STOP_RTL))" || \
	  { echo "short-stop test: FAIL: no RTL under $(SHORT_STOP_ROOT)"; exit 1; };) \
	$(if $(filter gate,$(SHORT_STOP_LEVELS)),for file in $(SHORT_STOP_NETLISTS); do \
	  test -f $$file || { echo "short-stop test: FAIL: no netlist $$file"; exit 1; }; done;) \
	for level in $(SHORT_STOP_LEVELS); do mkdir -p $(SHORT_STOP_DIR)/$$level; done; \
	$(if $(filter rtl,$(SHORT_STOP_LEVELS)),$(call short_stop_files,rtl,$(SHORT_STOP_DIR)/rtl/files.f);) \
	$(if $(filter gate,$(SHORT_STOP_LEVELS)),$(call short_stop_files,gate,$(SHORT_STOP_DIR)/gate/files.f);) \
	echo "short-stop test at commit $$(git rev-parse --short HEAD)$$(test -z "$$(git status --porcelain)" \
	  || echo ' with uncommitted changes'), seed $(SHORT_STOP_SEED), levels $(SHORT_STOP_LEVELS)"

# ------------------------------------------------------------------------------
# Stops of every length at both periods
# ------------------------------------------------------------------------------
short-stop-test:
	$(short_stop_setup)
	$(if $(filter gate,$(SHORT_STOP_LEVELS)),@echo "netlists: $$(sha256sum $(SHORT_STOP_NETLISTS) | cut -c 1-16 | tr '\n' ' ')")
	@failed=""; \
	for level in $(SHORT_STOP_LEVELS); do \
	  for period in $(SHORT_STOP_PERIODS); do \
	    log=$(SHORT_STOP_DIR)/$$level/stops_$$period.log; start=$$(date +%s); \
	    $(call short_stop_run,$(SHORT_STOP_DIR)/$$level,stops_$$period,+period_ns=$$period); status=$$?; \
	    grep -E "^FIGURE|short-stop test: [0-9]" $$log | sed "s/^/$$level $$period ns: /"; \
	    echo "$$level $$period ns: FIGURE short_stop_run_seconds $$(( $$(date +%s) - start ))"; \
	    if [ $$status -ne 0 ] || ! $(call short_stop_judge,$$log,$$period); then \
	      grep -m 10 "^ERROR" $$log | sed "s/^ERROR: [^ ]* /$$level $$period ns: /"; failed="$$failed $$level/$$period"; \
	    fi; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "short-stop test: FAIL:$$failed"; exit 1; fi; \
	echo "short-stop test: PASS"

short-stop-test-rtl:
	@$(MAKE) --no-print-directory short-stop-test SHORT_STOP_LEVELS=rtl

# ------------------------------------------------------------------------------
# Clocks running at both ends of the offset, no stop
# ------------------------------------------------------------------------------
SHORT_STOP_CLEAN_CYCLES ?= 1000000
SHORT_STOP_CLEAN_LEVELS ?= rtl gate

short-stop-clean:
	@$(MAKE) --no-print-directory short-stop-test SHORT_STOP_LEVELS="$(SHORT_STOP_CLEAN_LEVELS)" \
	  SHORT_STOP_ARGS="+mode=clean +cycles=$(SHORT_STOP_CLEAN_CYCLES) $(SHORT_STOP_ARGS)" \
	  SHORT_STOP_DIR=$(SHORT_STOP_DIR)/clean

# ------------------------------------------------------------------------------
# sys_clk high for 20% and 80% of the period, the ends of the sampling window
# ------------------------------------------------------------------------------
SHORT_STOP_DUTIES ?= 20 80

short-stop-duty:
	@for duty in $(SHORT_STOP_DUTIES); do \
	  echo "sys_clk high $$duty%"; \
	  $(MAKE) --no-print-directory short-stop-test SHORT_STOP_LEVELS=rtl SHORT_STOP_ARGS="+sys_duty=$$duty" \
	    SHORT_STOP_DIR=$(SHORT_STOP_DIR)/duty_$$duty || exit 1; \
	  $(MAKE) --no-print-directory short-stop-clean SHORT_STOP_CLEAN_LEVELS=rtl SHORT_STOP_ARGS="+sys_duty=$$duty" \
	    SHORT_STOP_DIR=$(SHORT_STOP_DIR)/duty_$$duty || exit 1; \
	done

# ------------------------------------------------------------------------------
# Deliberate faults, as name:message with the run's own plusargs
# ------------------------------------------------------------------------------
# Stops of 8 periods alone, but for lost_ignored, which needs stops that end
# before the declaration, and clean_lost, which runs the clean mode
SHORT_STOP_FAULT_ARGS := +lengths=8 +write_stops=0 +fill_stops=0
SHORT_STOP_FAULTS     := bound:pairs.posted.within.100.cycles \
                         declare:not.declared.at.port_lost.within.2.cycles \
                         lost_bound:port_lost.rose.*bound.3 \
                         stale:stale.status \
                         x_output:unknown.control.output \
                         other_port:changed:.read \
                         lost_ignored:after.the.clock.s.return \
                         clean_lost:port_lost.rose

short-stop-faults:
	@$(MAKE) --no-print-directory short-stop-test SHORT_STOP_LEVELS=rtl SHORT_STOP_PERIODS=8.573 \
	  SHORT_STOP_ARGS="$(SHORT_STOP_FAULT_ARGS)" SHORT_STOP_DIR=$(SHORT_STOP_DIR)/faults > /dev/null || \
	  { echo "short-stop-faults: the run without a fault fails"; exit 1; }
	@for item in $(SHORT_STOP_FAULTS); do \
	  fault=$${item%%:*}; pattern=$${item#*:}; log=$(SHORT_STOP_DIR)/faults/rtl/fault_$$fault.log; \
	  case $$fault in \
	    clean_lost)   args="+mode=clean +cycles=20000" ;; \
	    lost_ignored) args="+lengths=1 +write_stops=0 +fill_stops=0" ;; \
	    *)            args="$(SHORT_STOP_FAULT_ARGS)" ;; \
	  esac; \
	  if $(call short_stop_run,$(SHORT_STOP_DIR)/faults/rtl,fault_$$fault,$$args +fault=$$fault) && \
	     grep -q "^short-stop test: PASS" $$log; then echo "fault $$fault: not detected"; exit 1; fi; \
	  grep -q -- "$$pattern" $$log || { echo "fault $$fault: failed without the message '$$pattern'"; exit 1; }; \
	  echo "fault $$fault: detected: $$(grep -m 1 -- "$$pattern" $$log | sed 's/^ERROR: [^ ]* //' | cut -c 1-120)"; \
	done

# ------------------------------------------------------------------------------
# Release 1.5's RTL must fail
# ------------------------------------------------------------------------------
# Its loss monitor misses stops of one and two periods, so the run must fail,
# with every stop of one period and some of two undeclared
SHORT_STOP_RELEASE_DIR := $(SHORT_STOP_DIR)/release_1_5

short-stop-test-release-1-5:
	@rm -rf $(SHORT_STOP_RELEASE_DIR) && mkdir -p $(SHORT_STOP_RELEASE_DIR)/export
	@git archive $(SHORT_STOP_RELEASE) rtl | tar -x -C $(SHORT_STOP_RELEASE_DIR)/export
	@echo "short-stop test on rtl/ of $(SHORT_STOP_RELEASE), expected to fail"
	@if $(MAKE) --no-print-directory short-stop-test SHORT_STOP_LEVELS=rtl SHORT_STOP_ROOT=$(SHORT_STOP_RELEASE_DIR)/export \
	    SHORT_STOP_DIR=$(SHORT_STOP_RELEASE_DIR) > $(SHORT_STOP_RELEASE_DIR)/make.log 2>&1; then \
	  echo "short-stop-test-release-1-5: FAIL, release 1.5 passed"; exit 1; fi
	@for period in $(SHORT_STOP_PERIODS); do \
	  log=$(SHORT_STOP_RELEASE_DIR)/rtl/stops_$$period.log; \
	  grep -q "^short-stop test: PASS" $$log && { echo "short-stop-test-release-1-5: FAIL, $$period ns passed"; exit 1; }; \
	  grep -q "^FIGURE declared 1 random phase: 0 of [1-9]" $$log || \
	    { echo "short-stop-test-release-1-5: FAIL, $$period ns: a stop of one period declared"; exit 1; }; \
	  line=$$(grep "^FIGURE declared 2 random phase:" $$log); \
	  [ -n "$$line" ] && [ "$$(echo $$line | awk '{print $$6}')" -lt "$$(echo $$line | awk '{print $$8}')" ] || \
	    { echo "short-stop-test-release-1-5: FAIL, $$period ns: every stop of two periods declared"; exit 1; }; \
	  grep "^FIGURE declared\|short-stop test: [0-9]" $$log | sed "s/^/$$period ns: /"; \
	  grep ": not declared," $$log | sed "s/^[0-9]*: /$$period ns: /"; \
	done
	@echo "short-stop-test-release-1-5: PASS, release 1.5 fails as expected"
