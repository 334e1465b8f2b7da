# ==============================================================================
# Makefile
# Implementation targets of both levels
# ==============================================================================

.DEFAULT_GOAL := ci-flow
BUILD_DIR     := $(CURDIR)/build

-include $(sort $(wildcard tools/*.mk))

.PHONY: synth-line place-line synth-top place-top ci-flow floorplan-check

# ------------------------------------------------------------------------------
# Partition
# ------------------------------------------------------------------------------
synth-line: $(BUILD_DIR)/vtsel_line/synth.v

place-line: layout-line

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------
# The top reads the placed partition's abstract and timing views
synth-top: abstract-line
	$(MAKE) $(BUILD_DIR)/vtsel_top/synth.v

place-top: synth-top
	$(MAKE) layout-top

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
ci-flow: layout-line-gp
	$(MAKE) setup-check-line
	$(MAKE) equivalence-line

floorplan-check: floorplan-check-line floorplan-check-top
