# ==============================================================================
# release_1_2.mk
# Release 1.2 layouts from their commit, and the abstract check
# ==============================================================================

.PHONY: release-1-2 release-1-2-check release-1-2-fault lef-compare lef-compare-fault

RELEASE_1_2        := e4c0ddc
RELEASE_1_2_SUMS   := eco/release_1_2.sha256
RELEASE_1_2_DIR    ?= $(BUILD_DIR)/release_1_2
RELEASE_1_2_SOURCE := $(BUILD_DIR)/release_1_2/src

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------
# The release commit's own Makefile runs in a clean export of that commit,
# with its own build folder inside. Release 1.2 was made at 8 threads, and a
# layout repeats exactly only at the thread count that made it. The outer
# make's flags and variables are kept out of it.
release_1_2_make = (cd $(RELEASE_1_2_SOURCE) && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make $(1) THREADS=8)

release-1-2:
	@if $(MAKE) --no-print-directory release-1-2-check > /dev/null 2>&1; then \
	  echo "release-1-2: kept copy in $(RELEASE_1_2_DIR) matches release 1.2"; exit 0; fi; \
	set -e; \
	rm -rf $(RELEASE_1_2_DIR) && mkdir -p $(RELEASE_1_2_SOURCE); \
	git archive $(RELEASE_1_2) | tar -x -C $(RELEASE_1_2_SOURCE); \
	echo "release-1-2: commit $(RELEASE_1_2) in $(RELEASE_1_2_SOURCE), make gds THREADS=8"; \
	$(call release_1_2_make,gds) > $(RELEASE_1_2_DIR)/gds.log 2>&1 \
	  || { tail -30 $(RELEASE_1_2_DIR)/gds.log; echo "release-1-2: make gds failed"; exit 1; }; \
	echo "release-1-2: make eco THREADS=8"; \
	$(call release_1_2_make,eco) > $(RELEASE_1_2_DIR)/eco.log 2>&1 \
	  || { tail -30 $(RELEASE_1_2_DIR)/eco.log; echo "release-1-2: make eco failed"; exit 1; }; \
	mkdir -p $(RELEASE_1_2_DIR)/vtsel_line $(RELEASE_1_2_DIR)/vtsel_top; \
	cp $(RELEASE_1_2_SOURCE)/build/vtsel_line/final.def $(RELEASE_1_2_SOURCE)/build/vtsel_line/vtsel_line.lef \
	  $(RELEASE_1_2_DIR)/vtsel_line/; \
	cp $(RELEASE_1_2_SOURCE)/build/vtsel_top/final.def $(RELEASE_1_2_DIR)/vtsel_top/; \
	$(MAKE) --no-print-directory release-1-2-check; \
	rm -rf $(RELEASE_1_2_SOURCE)

# The kept files against release 1.2's sums; those of the DEFs begin as run
# R010 gives them
release-1-2-check:
	@cd $(RELEASE_1_2_DIR) && sha256sum -c $(CURDIR)/$(RELEASE_1_2_SUMS) \
	  || { echo "release-1-2-check: FAIL, $(RELEASE_1_2_DIR) differs from release 1.2"; exit 1; }
	@echo "release-1-2-check: PASS"

# A copy with one placed cell of the partition moved must fail the check
release-1-2-fault:
	@echo "release-1-2-fault: deliberate fault, the x of one placed cell of a copy of the partition's DEF scaled by ten"
	@rm -rf $(BUILD_DIR)/release_1_2_fault && mkdir -p $(BUILD_DIR)/release_1_2_fault/vtsel_line $(BUILD_DIR)/release_1_2_fault/vtsel_top
	@awk '!done && /\+ PLACED \( [0-9]+ [0-9]+ \)/ { sub(/\+ PLACED \( [0-9]+/, "&0"); done = 1 } { print }' \
	  $(BUILD_DIR)/release_1_2/vtsel_line/final.def > $(BUILD_DIR)/release_1_2_fault/vtsel_line/final.def
	@cp $(BUILD_DIR)/release_1_2/vtsel_line/vtsel_line.lef $(BUILD_DIR)/release_1_2_fault/vtsel_line/
	@cp $(BUILD_DIR)/release_1_2/vtsel_top/final.def $(BUILD_DIR)/release_1_2_fault/vtsel_top/
	@if $(MAKE) --no-print-directory release-1-2-check RELEASE_1_2_DIR=$(BUILD_DIR)/release_1_2_fault; then \
	  echo "release-1-2-fault: not detected"; exit 1; fi
	@echo "release-1-2-fault: detected"

# ------------------------------------------------------------------------------
# Partition abstract against release 1.2's
# ------------------------------------------------------------------------------
# The chip keeps the partition's abstract of release 1.2: size, pins and their
# shapes must be equal, while obstructions and antenna figures are reported
LEF_COMPARE_REFERENCE ?= $(BUILD_DIR)/release_1_2/vtsel_line/vtsel_line.lef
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

# ------------------------------------------------------------------------------
# Top pins
# ------------------------------------------------------------------------------
# The top's pins as release 1.2 placed them, which the top's layout fixes
.PHONY: top-pin-list
top-pin-list: release-1-2
	$(PYTHON_EXE) flow/scripts/pin_list.py $(RELEASE_1_2_DIR)/vtsel_top/final.def \
	  --source "the release 1.2 top (commit $(RELEASE_1_2), final DEF SHA-256 $$(sha256sum $(RELEASE_1_2_DIR)/vtsel_top/final.def | cut -c1-8))" \
	  > flow/vtsel_top/pins.txt
