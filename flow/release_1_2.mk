# ==============================================================================
# release_1_2.mk
# Release 1.2 layouts from their commit, and the top's pin list
# ==============================================================================

.PHONY: release-1-2 release-1-2-check release-1-2-fault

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
# Top pins
# ------------------------------------------------------------------------------
# The top's pins as release 1.2 placed them, which the top's layout fixes
.PHONY: top-pin-list
top-pin-list: release-1-2
	$(PYTHON_EXE) flow/scripts/pin_list.py $(RELEASE_1_2_DIR)/vtsel_top/final.def \
	  --source "the release 1.2 top (commit $(RELEASE_1_2), final DEF SHA-256 $$(sha256sum $(RELEASE_1_2_DIR)/vtsel_top/final.def | cut -c1-8))" \
	  > flow/vtsel_top/pins.txt
