# ==============================================================================
# activity.mk
# Enable activity of named signals in a testbench run
# ==============================================================================

.PHONY: activity activity-base activity-compare activity-check activity-faults

ACTIVITY_DIR    ?= $(CURDIR)/build/activity
ACTIVITY_PROBES ?= tests/activity/vtsel_top_probes.txt
ACTIVITY_RUN    ?= workload:1
ACTIVITY_BASE   ?= 1f008c1
ACTIVITY_TOOL   := tests/activity/activity_probe.py
ACTIVITY_GATES  := tests/activity/vtsel_top_gates.txt tests/activity/vtsel_line_gates.txt
ACTIVITY_LIMITS := tests/activity/vtsel_top_gate_limits.txt tests/activity/vtsel_line_gate_limits.txt

ACTIVITY_ROOT   ?= $(CURDIR)

# ------------------------------------------------------------------------------
# Build and run: $(1) root holding rtl/, $(2) folder
# ------------------------------------------------------------------------------
# The bench and the probe lists always come from this checkout; only the RTL
# comes from $(1), so one list measures two revisions
activity_run = mkdir -p $(2) && \
	{ test -d $(1)/rtl/line || { echo "activity: no RTL under '$(1)'"; exit 1; }; } && \
	python3 $(CURDIR)/$(ACTIVITY_TOOL) $(addprefix $(CURDIR)/,$(ACTIVITY_PROBES)) $(2)/vtsel_activity_probe.sv && \
	cd $(2) && verilator --binary --timing +define+FUNCTIONAL +incdir+$(CURDIR)/tb -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  -j 4 $(BENCH_KIT) $(1)/rtl/common/*.sv $(1)/rtl/line/*.sv $(1)/rtl/top/*.sv \
	  $(addprefix $(CURDIR)/,$(BENCH_SOURCES)) $(2)/vtsel_activity_probe.sv \
	  --top-module vtsel_tb -o vtsel_tb --Mdir obj > build.log 2>&1 || { tail -n 30 $(2)/build.log; exit 1; }; \
	run=$(ACTIVITY_RUN); \
	$(2)/obj/vtsel_tb +test=$${run%%:*} +seed=$${run\#\#*:} +period_ns=$(BENCH_PERIOD) > $(2)/run.log 2>&1; \
	last=$$(grep -E '^BENCH (PASS|FAIL)' $(2)/run.log | tail -n 1); \
	if [ "$$last" != "BENCH PASS" ]; then tail -n 20 $(2)/run.log; echo "activity: run ended in '$${last:-no result}'"; exit 1; fi; \
	grep '^ACTIVITY ' $(2)/run.log > $(2)/activity.txt; \
	probes=$$(cat $(addprefix $(CURDIR)/,$(ACTIVITY_PROBES)) | grep -cvE '^[[:space:]]*(\#|$$)'); \
	lines=$$(wc -l < $(2)/activity.txt); \
	if [ "$$lines" -ne "$$probes" ]; then echo "activity: $$lines results for $$probes probes"; exit 1; fi; \
	cat $(2)/activity.txt

activity:
	@echo "activity: RTL of $(ACTIVITY_ROOT)"
	@$(call activity_run,$(ACTIVITY_ROOT),$(ACTIVITY_DIR)/current)

# The RTL of revision ACTIVITY_BASE, taken from git into the build folder
activity-base:
	@rm -rf $(ACTIVITY_DIR)/base && mkdir -p $(ACTIVITY_DIR)/base
	@git archive $(ACTIVITY_BASE) rtl | tar -x -C $(ACTIVITY_DIR)/base
	@$(call activity_run,$(ACTIVITY_DIR)/base,$(ACTIVITY_DIR)/base)

# Both, side by side: percent of cycles at ACTIVITY_BASE and now
activity-compare: activity-base activity
	@awk '{print $$2, $$7}' $(ACTIVITY_DIR)/base/activity.txt | sort > $(ACTIVITY_DIR)/base.sorted
	@awk '{print $$2, $$7}' $(ACTIVITY_DIR)/current/activity.txt | sort > $(ACTIVITY_DIR)/current.sorted
	@{ echo "probe base_percent current_percent"; \
	  join -a 1 -a 2 -e missing -o 0,1.2,2.2 $(ACTIVITY_DIR)/base.sorted $(ACTIVITY_DIR)/current.sorted; } | column -t

# ------------------------------------------------------------------------------
# Clock gate enables against their limits
# ------------------------------------------------------------------------------
# A gate whose enable is held on changes no port, so the bench can't see it;
# this check fails where an enable is high in more cycles than its limit
activity-check activity-faults: ACTIVITY_PROBES = $(ACTIVITY_GATES)

activity-check:
	@echo "activity: RTL of $(ACTIVITY_ROOT)"
	@$(call activity_run,$(ACTIVITY_ROOT),$(ACTIVITY_DIR)/gates)
	@python3 tests/activity/activity_limits.py $(ACTIVITY_DIR)/gates/activity.txt $(ACTIVITY_LIMITS)

# Each patch under tests/activity/faults, applied to a scratch copy of the
# RTL that activity-check reads, must pass the bench and fail the limits with
# a FAIL line for a probe. The first FAIL line is shown with the signal that
# its probe counts, which names the gate.
activity-faults:
	@for patch in tests/activity/faults/*.patch; do \
	  name=$$(basename $$patch .patch); scratch=$(ACTIVITY_DIR)/faults/$$name; \
	  rm -rf $$scratch && mkdir -p $$scratch && cp -r $(ACTIVITY_ROOT)/rtl $$scratch/rtl; \
	  patch -s -p1 -d $$scratch < $$patch || { echo "fault $$name: patch does not apply"; exit 1; }; \
	  ( $(call activity_run,$$scratch,$$scratch/run) ) > $$scratch/activity.log 2>&1 || \
	    { tail -n 5 $$scratch/activity.log; echo "fault $$name: the bench run failed"; exit 1; }; \
	  if python3 tests/activity/activity_limits.py $$scratch/run/activity.txt $(ACTIVITY_LIMITS) > $$scratch/limits.log; then \
	    echo "fault $$name: not detected"; exit 1; fi; \
	  grep -q '^FAIL ' $$scratch/limits.log || { echo "fault $$name: failed without a FAIL line"; exit 1; }; \
	  first=$$(grep -m 1 '^FAIL ' $$scratch/limits.log); probe=$$(echo "$$first" | awk '{sub(":", "", $$2); print $$2}'); \
	  signal=$$(cat $(ACTIVITY_PROBES) | awk -v probe=$$probe '$$1 == probe {$$1 = ""; $$2 = ""; sub(/^ +/, ""); print}'); \
	  echo "fault $$name: detected: $$first ($$signal), $$(grep -c '^FAIL ' $$scratch/limits.log) probes failed"; \
	done
