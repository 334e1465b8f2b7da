# ==============================================================================
# Makefile
# Implementation targets of both levels
# ==============================================================================

.DEFAULT_GOAL := ci-flow
BUILD_DIR     := $(CURDIR)/build

-include $(sort $(wildcard tools/*.mk))
include checks/checks.mk
include checks/mtbf.mk
include checks/mutant_proofs.mk

.PHONY: synth-line synth-top ci-flow floorplan-check

# ------------------------------------------------------------------------------
# Partition
# ------------------------------------------------------------------------------
synth-line: $(BUILD_DIR)/vtsel_line/synth.v

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------
# The top reads the routed partition's abstract and timing views
synth-top: views-line
	$(MAKE) $(BUILD_DIR)/vtsel_top/synth.v

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
ci-flow: $(BUILD_DIR)/vtsel_line/synth.v
	$(MAKE) layout-line-gp LAYOUT_WORK=orfs_check
	$(MAKE) setup-check-line LAYOUT_WORK=orfs_check
	$(MAKE) equivalence-line

floorplan-check: floorplan-check-line floorplan-check-top

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
SIGNOFF_CMD ?= signoff
CI_OUT      := $(BUILD_DIR)/signoff-ci

.PHONY: ci ci-signoff ci-early ci-floorplan
ci: ci-signoff ci-flow ci-early ci-floorplan line-clock-test line-clock-two-state reset-x-test ber-test reject-test \
    activity-check sram-activity status-refresh-test status-refresh-base bench-136-rtl short-stop-test-rtl status-parity-test \
    short-stop-test-release-1-5 collision-test-rtl collision-test-release-1-7 bench-release-1-8

# The 136.08 MHz runs on rtl/ alone, since ci lays out no top
.PHONY: bench-136-rtl
bench-136-rtl:
	$(MAKE) bench-136 BENCH_136_LEVELS=rtl

# Mutants joined with the first passing bench, coverage at RTL freeze
ci-signoff:
	$(SIGNOFF_CMD) lock
	$(SIGNOFF_CMD) run signoff/vtsel_top.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/vtsel_top
	$(SIGNOFF_CMD) run signoff/vtsel_line.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/vtsel_line

# Global placement leaves cells in the keep-outs until legalization, so the
# check reads the partition that ci-early lays out
ci-floorplan: ci-early
	$(MAKE) floorplan-check-line

# The top is judged on its synthesized netlist, which needs the partition's views
ci-early: ci-flow
	$(SIGNOFF_CMD) run signoff/vtsel_line.toml --early $(BUILD_DIR)/vtsel_line/global_placed.def --out $(CI_OUT)/vtsel_line.early
	$(MAKE) layout-line
	$(MAKE) views-line
	$(MAKE) $(BUILD_DIR)/vtsel_top/synth.v
	$(MAKE) equivalence-top
	$(SIGNOFF_CMD) run signoff/vtsel_top.toml --early $(BUILD_DIR)/vtsel_top/synth.v --out $(CI_OUT)/vtsel_top.early

# ------------------------------------------------------------------------------
# Sign-off and hand-off
# ------------------------------------------------------------------------------
# From an empty build folder: release 1.7's layouts from its commit, which
# both frozen tables start from, both levels to GDS from rtl/, the partition
# signed off before the top that reads its views, then the project's own checks
.PHONY: signoff
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_ARGS ?=

signoff:
	$(MAKE) release-1-7
	$(MAKE) gds
	$(MAKE) scan-legs-picture
	$(SIGNOFF_CMD) run signoff/vtsel_line.toml -j $(THREADS) $(SIGNOFF_ARGS)
	$(SIGNOFF_CMD) run signoff/vtsel_top.toml -j $(THREADS) $(SIGNOFF_ARGS)
	$(MAKE) own-checks
	$(MAKE) area-report
	$(MAKE) area-report-fault
	$(MAKE) tie-keep-fault
	$(MAKE) tie-check-fault
	$(MAKE) eco-limit-fault
	$(MAKE) grade-report
	$(MAKE) grade-report-fault
	$(MAKE) mtbf MTBF_THREADS=$(THREADS)
	$(MAKE) mtbf-fault
	$(MAKE) line-clock-test
	$(MAKE) short-stop-test
	$(MAKE) short-stop-clean
	$(MAKE) short-stop-duty
	$(MAKE) short-stop-faults
	$(MAKE) short-stop-test-release-1-5
	$(MAKE) collision-test
	$(MAKE) collision-faults
	$(MAKE) collision-test-release-1-7
	$(MAKE) bench-release-1-8
	$(MAKE) reset-x-test
	$(MAKE) ber-test
	$(MAKE) reject-test
	$(MAKE) activity-check
	$(MAKE) sram-activity
	$(MAKE) sram-activity-faults
	$(MAKE) activity-faults
	$(MAKE) status-parity-test
	$(MAKE) status-parity-base
	$(MAKE) status-parity-faults
	$(MAKE) status-refresh-test
	$(MAKE) status-refresh-base
	$(MAKE) status-refresh-faults
	$(MAKE) capture-test
	$(MAKE) capture-test-faults
	$(MAKE) capture-fault-gates-fault
	$(MAKE) scan-entry-exit-test
	$(MAKE) scan-entry-exit-faults
	$(MAKE) atpg-coverage-listed
	$(MAKE) atpg-fault
	$(MAKE) lef-compare
	$(MAKE) equivalence-release-1-5
	$(MAKE) equivalence-release-1-5-fault
	$(MAKE) equivalence-release-1-8
	$(MAKE) equivalence-release-1-8-fault
	$(MAKE) bench-136-faults
	$(MAKE) bench-136
	$(MAKE) grade-power
	$(MAKE) mutant-proofs
	$(MAKE) mutant-proofs-fault

# ------------------------------------------------------------------------------
# Power at both grades
# ------------------------------------------------------------------------------
# Power and IR drop of both levels at 136.08 and 116.64 MHz on the layouts
# that the main sign-off judged, both on the workload of seed 1, as the main
# sign-off's own power. The top counts each partition with
# the partition's power at the same grade, written by checks/grade_power.py.
# Earlier output is removed first, so that no stale report or power can pass.
GRADE_OUT := $(BUILD_DIR)/signoff

grade_vars_136 :=
grade_vars_116 := -D power_mode=func

# $(1) grade
define grade_power_run
	rm -rf $(GRADE_OUT)/vtsel_line_grade$(1) $(GRADE_OUT)/vtsel_top_grade$(1) $(GRADE_OUT)/vtsel_line_grade$(1).power.toml; \
	$(SIGNOFF_CMD) run signoff/vtsel_line.grade.toml --only power,ir -j $(THREADS) $(grade_vars_$(1)) \
	  $(if $(filter 116,$(1)),-D design_file=designs/vtsel_line.json) --out $(GRADE_OUT)/vtsel_line_grade$(1) || status=1; \
	if python3 checks/grade_power.py $(GRADE_OUT)/vtsel_line_grade$(1) --macro vtsel_line \
	    --write $(GRADE_OUT)/vtsel_line_grade$(1).power.toml; then \
	  $(SIGNOFF_CMD) run signoff/vtsel_top.grade.toml --only power,ir -j $(THREADS) $(grade_vars_$(1)) \
	    $(if $(filter 116,$(1)),-D design_file=design.json) -D line_power=$(GRADE_OUT)/vtsel_line_grade$(1).power.toml \
	    --out $(GRADE_OUT)/vtsel_top_grade$(1) || status=1; \
	else \
	  echo "grade-power: vtsel_top not run at $(1), the partition has no power there"; status=1; \
	fi; \
	python3 checks/grade_power.py $(GRADE_OUT)/vtsel_line_grade$(1) $(GRADE_OUT)/vtsel_top_grade$(1) || status=1; \

endef

.PHONY: grade-power
grade-power:
	python3 designs/grade136.py --check
	@status=0; \
	$(call grade_power_run,136) \
	$(call grade_power_run,116) \
	if [ $$status -ne 0 ]; then echo "grade-power: FAIL"; exit 1; fi; echo "grade-power: PASS"

# Views of both levels for integration, from the layouts of make gds
include flow/handoff.mk

# Releases 1.2 to 1.7 from their commits, the pin lists and the abstract
# check against release 1.7
include flow/releases.mk
