# ==============================================================================
# Makefile
# Implementation targets of both levels
# ==============================================================================

.DEFAULT_GOAL := ci-flow
BUILD_DIR     := $(CURDIR)/build

# ------------------------------------------------------------------------------
# Release 1.2 RTL
# ------------------------------------------------------------------------------
# rtl/ stays as frozen at release 1.1, so that make rebuilds the layouts that
# the metal-only change starts from. The patches of eco/rtl are applied to a
# copy, which every test and the sign-off of release 1.2 read, with design
# files that name the copy.
ECO_DIR     := $(BUILD_DIR)/eco
ECO_RTL     := build/eco/rtl
ECO_PATCHES := $(sort $(wildcard eco/rtl/*.patch))
ECO_INPUTS  := $(ECO_PATCHES) $(sort $(shell find rtl -type f)) designs/vtsel_line.json design.json

# The copy is named by its inputs' content, so it is made again whenever they
# change, whatever their dates
ECO_STAMP   := $(firstword $(shell cat $(ECO_INPUTS) | sha256sum))

$(ECO_DIR)/rtl.$(ECO_STAMP).mk: $(ECO_INPUTS)
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/designs $(ECO_DIR)/rtl.*.mk
	mkdir -p $(ECO_DIR)/designs
	cp -r rtl $(ECO_DIR)/rtl
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_DIR) < $$patch || exit 1; done
	sed 's#"rtl/#"$(ECO_RTL)/#' designs/vtsel_line.json > $(ECO_DIR)/designs/vtsel_line.json
	sed 's#"rtl/#"$(ECO_RTL)/#' design.json > $(ECO_DIR)/design.json
	printf 'ECO_RTL_PATCHES := %s\n' "$(ECO_PATCHES)" > $@

include $(ECO_DIR)/rtl.$(ECO_STAMP).mk

-include $(sort $(wildcard tools/*.mk))
include checks/checks.mk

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
ci: ci-signoff ci-flow ci-early ci-floorplan line-clock-test reset-x-test ber-test reject-test \
    activity-check sram-activity equivalence-line-eco status-refresh-test status-refresh-base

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
# From an empty build folder: both levels of release 1.1 to GDS from rtl/,
# the metal-only change of release 1.2 on them, the partition signed off
# before the top that reads its views, then the project's own checks
.PHONY: signoff
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_ARGS ?=

signoff:
	$(MAKE) gds
	$(MAKE) eco
	$(MAKE) eco-paths
	$(MAKE) equivalence-line-eco
	$(SIGNOFF_CMD) run signoff/vtsel_line.toml -j $(THREADS) $(SIGNOFF_ARGS)
	$(SIGNOFF_CMD) run signoff/vtsel_top.toml -j $(THREADS) $(SIGNOFF_ARGS)
	$(MAKE) own-checks
	$(MAKE) line-clock-test
	$(MAKE) reset-x-test
	$(MAKE) ber-test
	$(MAKE) reject-test
	$(MAKE) activity-check
	$(MAKE) sram-activity
	$(MAKE) status-refresh-test
	$(MAKE) status-refresh-base
	$(MAKE) status-refresh-faults
	$(MAKE) eco-top-check-fault
	$(MAKE) eco-base-fault
	$(MAKE) eco-line-fault

# Views of both levels for integration, from the layouts of make gds
include flow/handoff.mk

# Release 1.2 layouts from their commit, and the abstract check against them
include flow/release_1_2.mk
