# ==============================================================================
# release.mk
# Release 1.2 partition netlist proved equal to rtl/
# ==============================================================================

.PHONY: release-1-2-rtl release-1-2-synth equivalence-release-1-2 equivalence-release-1-2-fault

RELEASE_1_2_RTL   := $(BUILD_DIR)/release_1_2/rtl_source
RELEASE_1_2_SYNTH := $(BUILD_DIR)/release_1_2/synth
RELEASE_EQ_DIR    ?= $(REAL_BUILD)/release_1_2/equivalence
RELEASE_EQ_ROOT   ?= $(CURDIR)

# ------------------------------------------------------------------------------
# Release 1.2 RTL and its netlist
# ------------------------------------------------------------------------------
# rtl/ and eco/ of the release commit, with each patch of eco/rtl applied as
# that commit's make applied them
release-1-2-rtl:
	rm -rf $(RELEASE_1_2_RTL) && mkdir -p $(RELEASE_1_2_RTL)
	git archive $(RELEASE_1_2) rtl eco | tar -x -C $(RELEASE_1_2_RTL)
	for patch in $(RELEASE_1_2_RTL)/eco/rtl/*.patch; do \
	  patch -p1 -s -d $(RELEASE_1_2_RTL) < $$patch || exit 1; echo "release 1.2 RTL: $${patch#$(RELEASE_1_2_RTL)/} applied"; \
	done

# The synthesis rule's settings of the partition, on the release's files
release-1-2-synth: release-1-2-rtl
	rm -rf $(RELEASE_1_2_SYNTH) && mkdir -p $(RELEASE_1_2_SYNTH)
	printf '%s\n' $(call rtl_files,$(RELEASE_1_2_RTL)/rtl/common $(RELEASE_1_2_RTL)/rtl/line) > $(RELEASE_1_2_SYNTH)/sources.f
	SYNTH_TOP=vtsel_line SYNTH_OUT_DIR=$(RELEASE_1_2_SYNTH) SYNTH_THREADS=$(THREADS) \
	SYNTH_SDC=$(abspath $(call level_sdc,vtsel_line)) SYNTH_SOURCES=$(RELEASE_1_2_SYNTH)/sources.f \
	SYNTH_LIBS="$(call slow_libs,vtsel_line)" SYNTH_LEFS="$(call level_lefs,vtsel_line)" \
	SYNTH_BLACKBOXES="" SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	$(SYNTH_EXE) tools/synth.tcl > $(RELEASE_1_2_SYNTH)/synth.log 2>&1 \
	  || { tail -20 $(RELEASE_1_2_SYNTH)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]' $(RELEASE_1_2_SYNTH)/synth.log || true

# ------------------------------------------------------------------------------
# Equivalence with rtl/
# ------------------------------------------------------------------------------
# The release's netlist against a reference of rtl/ (RELEASE_EQ_ROOT holds
# another rtl/), as equivalence-line proves a level against its own RTL. The
# two RTL trees are compared file by file as well, which is reported only.
# From release 1.5 the resets follow rst_n in scan mode, so the proof holds
# scan_mode at 0, the functional operation that release 1.2 defined.
equivalence-release-1-2: release-1-2-synth
	rm -rf $(RELEASE_EQ_DIR) && mkdir -p $(RELEASE_EQ_DIR)/in
	cp $(RELEASE_1_2_SYNTH)/synth.v $(RELEASE_EQ_DIR)/in/net.v
	cp -r $(RELEASE_1_2_SYNTH)/synth_stages $(RELEASE_EQ_DIR)/in/stages
	$(SYNTH_EXE) ref --top vtsel_line $(foreach l,$(call eq_libs,vtsel_line),--lib $(l)) \
	  --findings $(RELEASE_EQ_DIR)/in/findings.txt -o $(RELEASE_EQ_DIR)/in/ref.v \
	  $(call rtl_files,$(RELEASE_EQ_ROOT)/rtl/common $(RELEASE_EQ_ROOT)/rtl/line) \
	  > $(RELEASE_EQ_DIR)/ref.log 2>&1 || { tail -20 $(RELEASE_EQ_DIR)/ref.log; exit 1; }
	sed -e "s|@LIBS@|$(subst $(space),$(comma) ,$(foreach l,$(call eq_libs,vtsel_line),'$(l)'))|" \
	  -e "s|^threads: .*|threads: $(THREADS)|" tools/eqcheck/vtsel_line.scan_off.yaml.in > $(RELEASE_EQ_DIR)/job.yaml
	@cd $(RELEASE_EQ_DIR) && $(EQUIV_EXE) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; \
	  if diff -r $(RELEASE_1_2_RTL)/rtl $(RELEASE_EQ_ROOT)/rtl > $(RELEASE_EQ_DIR)/rtl.diff; then \
	    echo "equivalence release 1.2: $(RELEASE_EQ_ROOT)/rtl equals release 1.2's RTL file for file"; \
	  else \
	    diff -rq $(RELEASE_1_2_RTL)/rtl $(RELEASE_EQ_ROOT)/rtl | sed 's/^/equivalence release 1.2: /'; \
	  fi; \
	  test $$status -eq 0 || { echo "equivalence release 1.2: exit $$status, not a pass"; exit 1; }; \
	  echo "equivalence release 1.2: PASS"

# rtl/ without the status refresh must not be proved equal to release 1.2
RELEASE_EQ_FAULT_DIR := $(BUILD_DIR)/release_1_2/fault

equivalence-release-1-2-fault:
	@echo "equivalence-release-1-2-fault: deliberate fault, the reference read from rtl/ with tests/faults/status_refresh_dropped.patch"
	@rm -rf $(RELEASE_EQ_FAULT_DIR) && mkdir -p $(RELEASE_EQ_FAULT_DIR)
	@cp -r rtl $(RELEASE_EQ_FAULT_DIR)/rtl
	@patch -s -p1 -d $(RELEASE_EQ_FAULT_DIR) < tests/faults/status_refresh_dropped.patch
	@if $(MAKE) --no-print-directory equivalence-release-1-2 RELEASE_EQ_ROOT=$(RELEASE_EQ_FAULT_DIR) \
	  RELEASE_EQ_DIR=$(REAL_BUILD)/release_1_2/fault_equivalence > $(RELEASE_EQ_FAULT_DIR)/make.log 2>&1; then \
	  tail -8 $(RELEASE_EQ_FAULT_DIR)/make.log; echo "equivalence-release-1-2-fault: not detected"; exit 1; fi
	@grep -E 'Verdict|equivalence release 1.2' $(RELEASE_EQ_FAULT_DIR)/make.log
	@grep -q 'Verdict: NOT-EQUIVALENT' $(RELEASE_EQ_FAULT_DIR)/make.log \
	  || { echo "equivalence-release-1-2-fault: failed without a NOT-EQUIVALENT verdict"; exit 1; }
	@echo "equivalence-release-1-2-fault: detected"
