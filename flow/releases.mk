# ==============================================================================
# releases.mk
# Earlier releases' layouts from their commits
# ==============================================================================

# Each release commit's own Makefile runs in a clean export of that commit,
# with its own build folder inside, and the files that the release's sums
# name are kept and checked against them: the final DEFs and the partition's
# abstract, and from release 1.6 the final netlists of both levels. Every
# release was made at 8 threads, and a layout repeats exactly only at the
# thread count that made it. The outer make's flags and variables are kept
# out. Release 1.2 changed release 1.1's layouts in metal, so its commit's
# make eco follows make gds. Releases 1.3 to 1.7 were laid out from rtl/
# with all layers.

RELEASE_1_2       := e4c0ddc
RELEASE_1_2_STEPS := gds eco
RELEASE_1_2_DIR   ?= $(BUILD_DIR)/release_1_2
RELEASE_1_3       := 1404206
RELEASE_1_3_STEPS := gds
RELEASE_1_3_DIR   ?= $(BUILD_DIR)/release_1_3
RELEASE_1_4       := 67abf2c
RELEASE_1_4_STEPS := gds
RELEASE_1_4_DIR   ?= $(BUILD_DIR)/release_1_4
RELEASE_1_5       := 2fb83e6
RELEASE_1_5_STEPS := gds
RELEASE_1_5_DIR   ?= $(BUILD_DIR)/release_1_5
RELEASE_1_6       := a55f67d
RELEASE_1_6_STEPS := gds
RELEASE_1_6_DIR   ?= $(BUILD_DIR)/release_1_6
RELEASE_1_7       := 5bb13ba
RELEASE_1_7_STEPS := gds
RELEASE_1_7_DIR   ?= $(BUILD_DIR)/release_1_7

# Files that a release's sums name, as paths below its folder
release_files = sed -n 's/^[0-9a-f]\{64\}  //p' $(CURDIR)/eco/release_$(1).sha256

# ------------------------------------------------------------------------------
# Build, check and fault
# ------------------------------------------------------------------------------
# $(1) release as 1_2, $(2) as 1-2, $(3) as 1.2; the sums begin as the
# release's run gives them
define release_rules
.PHONY: release-$(2) release-$(2)-check release-$(2)-fault

release-$(2):
	@if $$(MAKE) --no-print-directory release-$(2)-check > /dev/null 2>&1; then \
	  echo "release-$(2): kept copy in $$(RELEASE_$(1)_DIR) matches release $(3)"; exit 0; fi; \
	set -e; \
	rm -rf $$(RELEASE_$(1)_DIR) && mkdir -p $$(RELEASE_$(1)_DIR)/src; \
	git archive $$(RELEASE_$(1)) | tar -x -C $$(RELEASE_$(1)_DIR)/src; \
	for step in $$(RELEASE_$(1)_STEPS); do \
	  echo "release-$(2): commit $$(RELEASE_$(1)), make $$$$step THREADS=8"; \
	  (cd $$(RELEASE_$(1)_DIR)/src && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make $$$$step THREADS=8) \
	    > $$(RELEASE_$(1)_DIR)/$$$$step.log 2>&1 \
	    || { tail -30 $$(RELEASE_$(1)_DIR)/$$$$step.log; echo "release-$(2): make $$$$step failed"; exit 1; }; \
	done; \
	for file in $$$$($(call release_files,$(1))); do \
	  mkdir -p $$(RELEASE_$(1)_DIR)/$$$$(dirname $$$$file); \
	  cp $$(RELEASE_$(1)_DIR)/src/build/$$$$file $$(RELEASE_$(1)_DIR)/$$$$file; \
	done; \
	$$(MAKE) --no-print-directory release-$(2)-check; \
	rm -rf $$(RELEASE_$(1)_DIR)/src

release-$(2)-check:
	@cd $$(RELEASE_$(1)_DIR) && sha256sum -c $$(CURDIR)/eco/release_$(1).sha256 \
	  || { echo "release-$(2)-check: FAIL, $$(RELEASE_$(1)_DIR) differs from release $(3)"; exit 1; }
	@echo "release-$(2)-check: PASS"

# A copy with one placed cell of the partition moved must fail the check
release-$(2)-fault:
	@echo "release-$(2)-fault: deliberate fault, the x of one placed cell of a copy of the partition's DEF scaled by ten"
	@rm -rf $$(BUILD_DIR)/release_$(1)_fault
	@for file in $$$$($(call release_files,$(1))); do \
	  mkdir -p $$(BUILD_DIR)/release_$(1)_fault/$$$$(dirname $$$$file); \
	  cp $$(RELEASE_$(1)_DIR)/$$$$file $$(BUILD_DIR)/release_$(1)_fault/$$$$file || exit 1; \
	done
	@awk '!done && /\+ PLACED \( [0-9]+ [0-9]+ \)/ { sub(/\+ PLACED \( [0-9]+/, "&0"); done = 1 } { print }' \
	  $$(RELEASE_$(1)_DIR)/vtsel_line/final.def > $$(BUILD_DIR)/release_$(1)_fault/vtsel_line/final.def
	@if $$(MAKE) --no-print-directory release-$(2)-check RELEASE_$(1)_DIR=$$(BUILD_DIR)/release_$(1)_fault; then \
	  echo "release-$(2)-fault: not detected"; exit 1; fi
	@echo "release-$(2)-fault: detected"
endef

$(eval $(call release_rules,1_2,1-2,1.2))
$(eval $(call release_rules,1_3,1-3,1.3))
$(eval $(call release_rules,1_4,1-4,1.4))
$(eval $(call release_rules,1_5,1-5,1.5))
$(eval $(call release_rules,1_6,1-6,1.6))
$(eval $(call release_rules,1_7,1-7,1.7))

# ------------------------------------------------------------------------------
# Top pins
# ------------------------------------------------------------------------------
# The top's pins as release 1.2 placed them, which the top's layout fixes
.PHONY: top-pin-list
top-pin-list: release-1-2
	$(PYTHON_EXE) flow/scripts/pin_list.py $(RELEASE_1_2_DIR)/vtsel_top/final.def \
	  --source "the release 1.2 top (commit $(RELEASE_1_2), final DEF SHA-256 $$(sha256sum $(RELEASE_1_2_DIR)/vtsel_top/final.def | cut -c1-8))" \
	  > flow/vtsel_top/pins.txt

# The partition's pins as release 1.4 placed them, which the partition's
# layout fixes, since the pin placer moves a group within its edge range when
# the logic behind it changes
.PHONY: line-pin-list
line-pin-list: release-1-4
	$(PYTHON_EXE) flow/scripts/pin_list.py $(RELEASE_1_4_DIR)/vtsel_line/final.def \
	  --source "the release 1.4 partition (commit $(RELEASE_1_4), final DEF SHA-256 $$(sha256sum $(RELEASE_1_4_DIR)/vtsel_line/final.def | cut -c1-8))" \
	  > flow/vtsel_line/pins.txt

# ------------------------------------------------------------------------------
# Partition abstract against release 1.7's
# ------------------------------------------------------------------------------
# The chip keeps the partition's abstract of release 1.7: size, pins and their
# shapes must be equal, while obstructions and antenna figures are reported
LEF_COMPARE_REFERENCE ?= $(RELEASE_1_7_DIR)/vtsel_line/vtsel_line.lef
LEF_COMPARE_LEF       ?= $(BUILD_DIR)/vtsel_line/vtsel_line.lef
LEF_COMPARE_FAULT_DIR := $(BUILD_DIR)/checks/fault/lef_compare

lef-compare:
	@$(PYTHON_EXE) checks/lef_compare.py --reference $(LEF_COMPARE_REFERENCE) --lef $(LEF_COMPARE_LEF) --macro vtsel_line

# A copy of the reference with one pin shape moved by 0.48 um must fail, and
# a copy with one obstruction shape taken out must pass with a note
lef-compare-fault:
	@echo "lef-compare-fault: deliberate fault, the shape of pin line_data[0] moved up by 0.48 um in a copy"
	@rm -rf $(LEF_COMPARE_FAULT_DIR) && mkdir -p $(LEF_COMPARE_FAULT_DIR)
	@awk '/^ *PIN line_data\[0\]$$/ { pin = 1 } pin && !done && $$1 == "RECT" { $$3 += 0.48; $$5 += 0.48; done = 1 } { print }' \
	  $(LEF_COMPARE_REFERENCE) > $(LEF_COMPARE_FAULT_DIR)/pin_moved.lef
	@awk '/^ *OBS$$/ { obs = 1 } obs && !done && $$1 == "RECT" { done = 1; next } { print }' \
	  $(LEF_COMPARE_REFERENCE) > $(LEF_COMPARE_FAULT_DIR)/obstruction.lef
	@if $(MAKE) --no-print-directory lef-compare LEF_COMPARE_LEF=$(LEF_COMPARE_FAULT_DIR)/pin_moved.lef \
	  > $(LEF_COMPARE_FAULT_DIR)/pin_moved.log 2>&1; then \
	  cat $(LEF_COMPARE_FAULT_DIR)/pin_moved.log; echo "lef-compare-fault: pin moved, not detected"; exit 1; fi
	@grep -q '^FAIL pin line_data\[0\]: shapes differ' $(LEF_COMPARE_FAULT_DIR)/pin_moved.log \
	  || { cat $(LEF_COMPARE_FAULT_DIR)/pin_moved.log; echo "lef-compare-fault: failed without the pin's message"; exit 1; }
	@grep '^FAIL' $(LEF_COMPARE_FAULT_DIR)/pin_moved.log
	@echo "lef-compare-fault: pin moved, detected"
	@$(MAKE) --no-print-directory lef-compare LEF_COMPARE_LEF=$(LEF_COMPARE_FAULT_DIR)/obstruction.lef \
	  > $(LEF_COMPARE_FAULT_DIR)/obstruction.log 2>&1 \
	  || { cat $(LEF_COMPARE_FAULT_DIR)/obstruction.log; echo "lef-compare-fault: an obstruction change failed the check"; exit 1; }
	@grep '^NOTE obstruction' $(LEF_COMPARE_FAULT_DIR)/obstruction.log \
	  || { echo "lef-compare-fault: the obstruction change was not reported"; exit 1; }
	@echo "lef-compare-fault: obstruction change reported, not failed"
