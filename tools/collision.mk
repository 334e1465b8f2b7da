# ==============================================================================
# collision.mk
# Status collisions and override release at a line loss
# ==============================================================================

.PHONY: collision-test collision-test-rtl collision-faults collision-test-release-1-7

COLLISION_DIR      ?= $(CURDIR)/build/collision
COLLISION_SEED     ?= 1
COLLISION_PERIODS  ?= 8.573 7.349
COLLISION_LEVELS   ?= rtl gate
COLLISION_ARGS     ?=
COLLISION_THREADS  ?= 4
# COLLISION_ROOT holds the rtl/ that the rtl level reads
COLLISION_ROOT     ?= $(CURDIR)
COLLISION_NETLISTS ?= $(CURDIR)/build/vtsel_line/final.v $(CURDIR)/build/vtsel_top/final.v
COLLISION_RTL       = $(sort $(wildcard $(addprefix $(COLLISION_ROOT)/,rtl/common/*_pkg.sv rtl/line/*_pkg.sv rtl/top/*_pkg.sv))) \
                      $(filter-out %_pkg.sv,$(sort $(wildcard $(addprefix $(COLLISION_ROOT)/,rtl/common/*.sv rtl/line/*.sv rtl/top/*.sv))))
COLLISION_BENCH    := tests/common/vtsel_line_clock_pkg.sv \
                      tests/common/vtsel_line_source.sv \
                      tests/common/vtsel_top_harness.sv \
                      tests/collision/vtsel_collision_tb.sv
COLLISION_RELEASE  := 5bb13ba

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------
# File list of a level: $(1) rtl or gate, $(2) list file
collision_files = { echo +define+FUNCTIONAL; echo +incdir+$(LINE_TEST_INCLUDE); \
	  $(if $(filter gate,$(1)),echo +define+VTSEL_GATE;) \
	  printf '%s\n' $(LINE_TEST_KIT) \
	    $(if $(filter gate,$(1)),$(abspath $(COLLISION_NETLISTS)),$(COLLISION_RTL)) \
	    $(addprefix $(CURDIR)/,$(COLLISION_BENCH)); } > $(2)

# One run: $(1) folder holding files.f, $(2) log name, $(3) plusargs
collision_run = cd $(1) && $(LINE_TEST_SIM) sim -f files.f -nospecify --timescale 1ns/1ps \
	--threads $(COLLISION_THREADS) --build-threads $(COLLISION_THREADS) --cache $(1)/cache \
	--top vtsel_collision_tb --seed $(COLLISION_SEED) +seed=$(COLLISION_SEED) $(COLLISION_ARGS) $(3) \
	> $(1)/$(2).log 2>&1

# A run passes on a zero exit, its period in the first line and the pass line
collision_judge = { grep -q "^collision test: seed .* sys_clk $$(printf '%.0f' $$(echo "$(2) * 1000" | bc)) ps" $(1) && \
	grep -q "^collision test: PASS" $(1); }

collision_setup = @$(if $(filter rtl,$(COLLISION_LEVELS)),test -n "$(strip $(COLLISION_RTL))" || \
	  { echo "collision test: FAIL: no RTL under $(COLLISION_ROOT)"; exit 1; };) \
	$(if $(filter gate,$(COLLISION_LEVELS)),for file in $(COLLISION_NETLISTS); do \
	  test -f $$file || { echo "collision test: FAIL: no netlist $$file"; exit 1; }; done;) \
	for level in $(COLLISION_LEVELS); do mkdir -p $(COLLISION_DIR)/$$level; done; \
	$(if $(filter rtl,$(COLLISION_LEVELS)),$(call collision_files,rtl,$(COLLISION_DIR)/rtl/files.f);) \
	$(if $(filter gate,$(COLLISION_LEVELS)),$(call collision_files,gate,$(COLLISION_DIR)/gate/files.f);) \
	echo "collision test at commit $$(git rev-parse --short HEAD)$$(test -z "$$(git status --porcelain)" \
	  || echo ' with uncommitted changes'), rtl/ of $(COLLISION_ROOT), seed $(COLLISION_SEED), levels $(COLLISION_LEVELS)"

# ------------------------------------------------------------------------------
# Both grades on rtl/ and the final netlists
# ------------------------------------------------------------------------------
collision-test:
	$(collision_setup)
	$(if $(filter gate,$(COLLISION_LEVELS)),@echo "netlists: $$(sha256sum $(COLLISION_NETLISTS) | cut -c 1-16 | tr '\n' ' ')")
	@failed=""; \
	for level in $(COLLISION_LEVELS); do \
	  for period in $(COLLISION_PERIODS); do \
	    log=$(COLLISION_DIR)/$$level/collision_$$period.log; start=$$(date +%s); \
	    $(call collision_run,$(COLLISION_DIR)/$$level,collision_$$period,+period_ns=$$period); status=$$?; \
	    grep -E "^FIGURE (collision|both|release|plain|calibration|worst|analysis)|collision test: [0-9]" $$log | \
	      sed "s/^/$$level $$period ns: /"; \
	    echo "$$level $$period ns: FIGURE collision_run_seconds $$(( $$(date +%s) - start ))"; \
	    if [ $$status -ne 0 ] || ! $(call collision_judge,$$log,$$period); then \
	      grep -m 12 "^ERROR\|^FATAL" $$log | sed "s/^[A-Z]*: [^ ]* /$$level $$period ns: /"; failed="$$failed $$level/$$period"; \
	    fi; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "collision test: FAIL:$$failed"; exit 1; fi; \
	echo "collision test: PASS"

collision-test-rtl:
	@$(MAKE) --no-print-directory collision-test COLLISION_LEVELS=rtl

# ------------------------------------------------------------------------------
# Deliberate faults, as name:message
# ------------------------------------------------------------------------------
# Each must end the run on rtl/ at 7.349 ns without the pass line, with its
# message
COLLISION_FAULTS := no_collision:the.collision.did.not.land \
                    release_late:the.release.did.not.land \
                    bound:limit.100 \
                    x_output:unknown.control.output \
                    other_port:not.expected..state.change \
                    reject_count:REJECT_COUNT.rose.by.[0-9]*,.expected \
                    release_state:READ_STATE.at.the.release.visit.returned \
                    target_state:READ_STATE.after.the.stop.s.visits.returned \
                    lop_rule:a.member.not.taken.at.the.release.visit \
                    rdi_rule:collision.visit.of.cycle.[0-9]*.counted.as.taken \
                    other_limit:visits.with.a.member.not.taken.besides.the.collisions

collision-faults:
	@$(MAKE) --no-print-directory collision-test COLLISION_LEVELS=rtl COLLISION_PERIODS=7.349 \
	  COLLISION_DIR=$(COLLISION_DIR)/faults > /dev/null || \
	  { echo "collision-faults: the run without a fault fails"; exit 1; }
	@for item in $(COLLISION_FAULTS); do \
	  fault=$${item%%:*}; pattern=$${item#*:}; log=$(COLLISION_DIR)/faults/rtl/fault_$$fault.log; \
	  if $(call collision_run,$(COLLISION_DIR)/faults/rtl,fault_$$fault,+period_ns=7.349 +fault=$$fault) && \
	     grep -q "^collision test: PASS" $$log; then echo "fault $$fault: not detected"; exit 1; fi; \
	  grep -q -- "$$pattern" $$log || { echo "fault $$fault: failed without the message '$$pattern'"; exit 1; }; \
	  echo "fault $$fault: detected: $$(grep -m 1 -- "$$pattern" $$log | sed 's/^[A-Z]*: [^ ]* //' | cut -c 1-120)"; \
	done

# ------------------------------------------------------------------------------
# Release 1.7's RTL must fail
# ------------------------------------------------------------------------------
# It rejects a visit at every collision and at the release, so the pair of
# the case with both posts beyond the limit at each grade, and so does the
# collision case at 7.349 ns, where two visits running collide. Every
# collision and release must still have landed.
COLLISION_RELEASE_DIR    := $(COLLISION_DIR)/release_1_7
COLLISION_RELEASE_MISSES := 8.573:both 7.349:collision 7.349:both

collision-test-release-1-7:
	@rm -rf $(COLLISION_RELEASE_DIR) && mkdir -p $(COLLISION_RELEASE_DIR)/export
	@git archive $(COLLISION_RELEASE) rtl | tar -x -C $(COLLISION_RELEASE_DIR)/export
	@echo "collision test on rtl/ of $(COLLISION_RELEASE), expected to fail"
	@if $(MAKE) --no-print-directory collision-test COLLISION_LEVELS=rtl COLLISION_ROOT=$(COLLISION_RELEASE_DIR)/export \
	    COLLISION_DIR=$(COLLISION_RELEASE_DIR) > $(COLLISION_RELEASE_DIR)/make.log 2>&1; then \
	  echo "collision-test-release-1-7: FAIL, release 1.7 passed"; exit 1; fi
	@for period in $(COLLISION_PERIODS); do \
	  log=$(COLLISION_RELEASE_DIR)/rtl/collision_$$period.log; \
	  test -f $$log || { echo "collision-test-release-1-7: FAIL, no log at $$period ns"; exit 1; }; \
	  grep -q "^collision test: PASS" $$log && { echo "collision-test-release-1-7: FAIL, $$period ns passed"; exit 1; }; \
	  grep -q "^collision test: [0-9]* cycles" $$log || { echo "collision-test-release-1-7: FAIL, $$period ns did not end"; exit 1; }; \
	  if grep -q "did not land\|no return time\|no pair with a rising edge" $$log; then \
	    echo "collision-test-release-1-7: FAIL, $$period ns: a collision or release was not placed"; exit 1; fi; \
	  grep "^FIGURE \(collision\|both\|release\|plain\) \|^FIGURE worst" $$log | sed "s/^/$$period ns: /"; \
	  grep "posted .* cycles after the last rx_clk edge, limit\|not posted within" $$log | \
	    sed "s/^[A-Z]*: [^ ]* /$$period ns: miss: /"; \
	done
	@for item in $(COLLISION_RELEASE_MISSES); do \
	  period=$${item%%:*}; case=$${item#*:}; log=$(COLLISION_RELEASE_DIR)/rtl/collision_$$period.log; \
	  grep -q "^[A-Z]*: .*$$case: pair [0-9]* \(posted .* limit\|not posted within\)" $$log || \
	    { echo "collision-test-release-1-7: FAIL, $$period ns: no miss in the $$case case"; exit 1; }; \
	done
	@echo "collision-test-release-1-7: PASS, release 1.7 misses the limit as expected"
