# ==============================================================================
# Makefile
# Implementation targets of both levels
# ==============================================================================

.DEFAULT_GOAL := ci-flow
BUILD_DIR     := $(CURDIR)/build

-include $(sort $(wildcard tools/*.mk))
include checks/checks.mk

.PHONY: synth-line place-line synth-top place-top ci-flow floorplan-check

# ------------------------------------------------------------------------------
# Partition
# ------------------------------------------------------------------------------
synth-line: $(BUILD_DIR)/vtsel_line/synth.v

place-line: $(BUILD_DIR)/vtsel_line/synth.v
	$(MAKE) layout-line UNTIL=place

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------
# The top reads the routed partition's abstract and timing views
synth-top: views-line
	$(MAKE) $(BUILD_DIR)/vtsel_top/synth.v

place-top: $(BUILD_DIR)/vtsel_top/synth.v
	$(MAKE) layout-top UNTIL=place

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
ci-flow: $(BUILD_DIR)/vtsel_line/synth.v
	$(MAKE) layout-line-gp LAYOUT_WORK=orfs_check
	$(MAKE) setup-check-line LAYOUT_WORK=orfs_check
	$(MAKE) equivalence-line

floorplan-check: floorplan-check-line floorplan-check-top
