# ==============================================================================
# release_1_3.mk
# Release 1.3 layouts from their commit, and the abstract check
# ==============================================================================

.PHONY: release-1-3 release-1-3-check release-1-3-fault lef-compare lef-compare-fault

RELEASE_1_3        := 1404206
RELEASE_1_3_SUMS   := eco/release_1_3.sha256
RELEASE_1_3_DIR    ?= $(BUILD_DIR)/release_1_3
RELEASE_1_3_SOURCE := $(BUILD_DIR)/release_1_3/src

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------
# Release 1.3 was laid out from rtl/ with all layers, so make gds of its own
# commit gives it, with no earlier release's layouts. It was made at 8
# threads, and a layout repeats exactly only at the thread count that made it.
release_1_3_make = (cd $(RELEASE_1_3_SOURCE) && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make $(1) THREADS=8)

release-1-3:
	@if $(MAKE) --no-print-directory release-1-3-check > /dev/null 2>&1; then \
	  echo "release-1-3: kept copy in $(RELEASE_1_3_DIR) matches release 1.3"; exit 0; fi; \
	set -e; \
	rm -rf $(RELEASE_1_3_DIR) && mkdir -p $(RELEASE_1_3_SOURCE); \
	git archive $(RELEASE_1_3) | tar -x -C $(RELEASE_1_3_SOURCE); \
	echo "release-1-3: commit $(RELEASE_1_3) in $(RELEASE_1_3_SOURCE), make gds THREADS=8"; \
	$(call release_1_3_make,gds) > $(RELEASE_1_3_DIR)/gds.log 2>&1 \
	  || { tail -30 $(RELEASE_1_3_DIR)/gds.log; echo "release-1-3: make gds failed"; exit 1; }; \
	mkdir -p $(RELEASE_1_3_DIR)/vtsel_line $(RELEASE_1_3_DIR)/vtsel_top; \
	cp $(RELEASE_1_3_SOURCE)/build/vtsel_line/final.def $(RELEASE_1_3_SOURCE)/build/vtsel_line/vtsel_line.lef \
	  $(RELEASE_1_3_DIR)/vtsel_line/; \
	cp $(RELEASE_1_3_SOURCE)/build/vtsel_top/final.def $(RELEASE_1_3_DIR)/vtsel_top/; \
	$(MAKE) --no-print-directory release-1-3-check; \
	rm -rf $(RELEASE_1_3_SOURCE)

# The kept files against release 1.3's sums; those of the DEFs begin as run
# R012 gives them
release-1-3-check:
	@cd $(RELEASE_1_3_DIR) && sha256sum -c $(CURDIR)/$(RELEASE_1_3_SUMS) \
	  || { echo "release-1-3-check: FAIL, $(RELEASE_1_3_DIR) differs from release 1.3"; exit 1; }
	@echo "release-1-3-check: PASS"

# A copy with one placed cell of the partition moved must fail the check
release-1-3-fault:
	@echo "release-1-3-fault: deliberate fault, the x of one placed cell of a copy of the partition's DEF scaled by ten"
	@rm -rf $(BUILD_DIR)/release_1_3_fault && mkdir -p $(BUILD_DIR)/release_1_3_fault/vtsel_line $(BUILD_DIR)/release_1_3_fault/vtsel_top
	@awk '!done && /\+ PLACED \( [0-9]+ [0-9]+ \)/ { sub(/\+ PLACED \( [0-9]+/, "&0"); done = 1 } { print }' \
	  $(BUILD_DIR)/release_1_3/vtsel_line/final.def > $(BUILD_DIR)/release_1_3_fault/vtsel_line/final.def
	@cp $(BUILD_DIR)/release_1_3/vtsel_line/vtsel_line.lef $(BUILD_DIR)/release_1_3_fault/vtsel_line/
	@cp $(BUILD_DIR)/release_1_3/vtsel_top/final.def $(BUILD_DIR)/release_1_3_fault/vtsel_top/
	@if $(MAKE) --no-print-directory release-1-3-check RELEASE_1_3_DIR=$(BUILD_DIR)/release_1_3_fault; then \
	  echo "release-1-3-fault: not detected"; exit 1; fi
	@echo "release-1-3-fault: detected"

# ------------------------------------------------------------------------------
# Partition abstract against release 1.3's
# ------------------------------------------------------------------------------
# The chip keeps the partition's abstract of release 1.3: size, pins and their
# shapes must be equal, while obstructions and antenna figures are reported
LEF_COMPARE_REFERENCE ?= $(BUILD_DIR)/release_1_3/vtsel_line/vtsel_line.lef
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
