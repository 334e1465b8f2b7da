# ==============================================================================
# release_1_5.mk
# Unchanged modules of rtl/ against release 1.5's RTL
# ==============================================================================

.PHONY: release-1-5-eq-rtl release-1-5-eq-modules equivalence-release-1-5 equivalence-release-1-5-module \
        equivalence-release-1-5-fault

EQ_1_5_DIR  ?= $(REAL_BUILD)/equivalence_1_5
EQ_1_5_ROOT ?= $(CURDIR)
EQ_1_5_RTL   = $(REAL_BUILD)/equivalence_1_5_release

eq_1_5_srams = $(vtsel_line_SRAMS) $(vtsel_top_SRAMS)
eq_1_5_libs  = $(CELL_SLOW) $(foreach s,$(eq_1_5_srams),$(SRAM_DIR)/lib/$(s)_slow_1p08V_125C.lib)
eq_1_5_lefs  = $(TECH_LEF) $(CELL_LEF) $(foreach s,$(eq_1_5_srams),$(SRAM_DIR)/lef/$(s).lef)

# ------------------------------------------------------------------------------
# Release 1.5 RTL
# ------------------------------------------------------------------------------
release-1-5-eq-rtl:
	rm -rf $(EQ_1_5_RTL) && mkdir -p $(EQ_1_5_RTL)
	git archive $(RELEASE_1_5) rtl | tar -x -C $(EQ_1_5_RTL)

# ------------------------------------------------------------------------------
# Changed and unchanged modules
# ------------------------------------------------------------------------------
# A module is changed when a file that declares it in either tree differs
# between the release commit and HEAD, and added or removed when one tree
# lacks it. The list follows the commits, so an edit of rtl/ that is not
# committed yet is proved like an untouched module and fails there.
eq_1_5_declared = find rtl -name '*.sv' | sort | while read file; do \
  sed -n 's/^[[:space:]]*module[[:space:]]\{1,\}\([A-Za-z_][A-Za-z0-9_]*\).*/\1/p' $$file | sed "s|$$| $$file|"; done

release-1-5-eq-modules: release-1-5-eq-rtl
	rm -rf $(EQ_1_5_DIR) && mkdir -p $(EQ_1_5_DIR)/logs
	: > $(EQ_1_5_DIR)/unconstrained.sdc
	git diff --name-only $(RELEASE_1_5) HEAD -- rtl > $(EQ_1_5_DIR)/changed_files.txt
	cd $(EQ_1_5_ROOT) && $(eq_1_5_declared) > $(EQ_1_5_DIR)/declared_rtl.txt
	cd $(EQ_1_5_RTL) && $(eq_1_5_declared) > $(EQ_1_5_DIR)/declared_release.txt
	cd $(EQ_1_5_DIR) && for module in $$(cut -d' ' -f1 declared_rtl.txt declared_release.txt | sort -u); do \
	  files=$$(awk -v name=$$module '$$1 == name { print $$2 }' declared_rtl.txt declared_release.txt | sort -u); \
	  if ! grep -q "^$$module " declared_release.txt; then state=added; \
	  elif ! grep -q "^$$module " declared_rtl.txt; then state=removed; \
	  elif printf '%s\n' $$files | grep -qxF -f changed_files.txt; then state=changed; \
	  else state=unchanged; fi; \
	  echo "$$module $$state"; \
	done > modules.txt
	test -s $(EQ_1_5_DIR)/modules.txt

# ------------------------------------------------------------------------------
# All unchanged modules
# ------------------------------------------------------------------------------
# Each unchanged module is proved with its unchanged submodules inside and
# every changed module a box, so a parent is proved at the parameters that it
# gives its submodules.
equivalence-release-1-5: release-1-5-eq-modules
	@awk '$$2 != "unchanged" { print "equivalence release 1.5 " $$1 ": " $$2 ", not proved" }' $(EQ_1_5_DIR)/modules.txt
	@boxes="$$(awk '$$2 != "unchanged" { print $$1 }' $(EQ_1_5_DIR)/modules.txt | paste -sd' ' -)"; \
	failed=""; proved=0; listed=""; \
	for module in $$(awk '$$2 == "unchanged" { print $$1 }' $(EQ_1_5_DIR)/modules.txt); do \
	  if $(MAKE) --no-print-directory equivalence-release-1-5-module EQ_1_5_MODULE=$$module EQ_1_5_BOXES="$$boxes" \
	      > $(EQ_1_5_DIR)/logs/$$module.log 2>&1; then \
	    if echo " $(EQ_1_5_NO_OUTPUTS) " | grep -q " $$module "; then listed="$$listed $$module"; \
	    else proved=$$((proved + 1)); fi; \
	  else \
	    failed="$$failed $$module"; tail -5 $(EQ_1_5_DIR)/logs/$$module.log; \
	  fi; \
	  grep -E "^equivalence release 1.5 $$module[ :]" $(EQ_1_5_DIR)/logs/$$module.log | cut -c 1-140; \
	done; \
	if [ -n "$$failed" ]; then echo "equivalence release 1.5: FAIL in$$failed"; exit 1; fi; \
	if [ $$proved -eq 0 ]; then echo "equivalence release 1.5: FAIL, no unchanged module to prove"; exit 1; fi; \
	echo "equivalence release 1.5: PASS, $$proved unchanged modules proved, boxes: $${boxes:-none}, no outputs and same source:$${listed:- none}"

# ------------------------------------------------------------------------------
# One module
# ------------------------------------------------------------------------------
EQ_1_5_MODULE_DIR = $(EQ_1_5_DIR)/$(EQ_1_5_MODULE)

# The levels keep their own constraints, and a submodule is built for area
eq_1_5_sdc = $(abspath $(or $(call level_sdc,$(EQ_1_5_MODULE)),$(EQ_1_5_DIR)/unconstrained.sdc))

# $(1) folder, $(2) root of rtl/
define eq_1_5_build
	mkdir -p $(1)/synth
	printf '%s\n' $(call rtl_files,$(wildcard $(2)/rtl/*)) > $(1)/synth/sources.f
	SYNTH_TOP=$(EQ_1_5_MODULE) SYNTH_OUT_DIR=$(1)/synth SYNTH_THREADS=$(THREADS) \
	SYNTH_SDC=$(eq_1_5_sdc) SYNTH_SOURCES=$(1)/synth/sources.f \
	SYNTH_LIBS="$(eq_1_5_libs)" SYNTH_LEFS="$(eq_1_5_lefs)" \
	SYNTH_BLACKBOXES="$(EQ_1_5_BOXES)" SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	$(SYNTH_EXE) tools/synth.tcl > $(1)/synth/synth.log 2>&1 \
	  || { tail -20 $(1)/synth/synth.log; exit 1; }
	$(SYNTH_EXE) ref --top $(EQ_1_5_MODULE) $(foreach l,$(eq_1_5_libs),--lib $(l)) \
	  $(foreach b,$(EQ_1_5_BOXES),--blackbox $(b)) --findings $(1)/findings.txt -o $(1)/ref.v \
	  $(call rtl_files,$(wildcard $(2)/rtl/*)) > $(1)/ref.log 2>&1 \
	  || { tail -20 $(1)/ref.log; exit 1; }
endef

# Each tree's reference against the other tree's netlist, and each netlist
# against its own tree's reference, so the comparison rests on no synthesis
# result left unproved
# $(1) job, $(2) folder of the reference, $(3) folder of the netlist
define eq_1_5_job
	rm -rf $(EQ_1_5_MODULE_DIR)/$(1) && mkdir -p $(EQ_1_5_MODULE_DIR)/$(1)/in
	cp $(2)/ref.v $(2)/ref.v.boxes $(EQ_1_5_MODULE_DIR)/$(1)/in/
	cp $(3)/synth/synth.v $(EQ_1_5_MODULE_DIR)/$(1)/in/net.v
	cp -r $(3)/synth/synth_stages $(EQ_1_5_MODULE_DIR)/$(1)/in/stages
	sed -e "s|@LIBS@|$(subst $(space),$(comma) ,$(foreach l,$(eq_1_5_libs),'$(l)'))|" \
	  -e "s|@TOP@|$(EQ_1_5_MODULE)|" -e "s|@CLOCKS@|$$(cat $(EQ_1_5_MODULE_DIR)/clocks.txt)|" \
	  -e "s|^threads: .*|threads: $(THREADS)|" tools/eqcheck/module.yaml.in > $(EQ_1_5_MODULE_DIR)/$(1)/job.yaml
	cd $(EQ_1_5_MODULE_DIR)/$(1) && $(EQUIV_EXE) --config job.yaml > eqcheck.log 2>&1; \
	  echo $$? > status; grep -m 1 'Verdict' eqcheck.log \
	    | sed 's/^.*Verdict/equivalence release 1.5 $(EQ_1_5_MODULE) $(1): Verdict/'; \
	  test -s status
endef

# A module with no output has nothing to compare, and the proof ends
# undecided. Such a module is listed here, must end exactly so in all four
# jobs, and passes only with its source equal to release 1.5's. The
# observation register is read by the scan chain alone.
EQ_1_5_NO_OUTPUTS := vtsel_enable_observe
eq_1_5_listed      = $(filter $(EQ_1_5_MODULE),$(EQ_1_5_NO_OUTPUTS))

eq_1_5_same_source = for file in $$(awk '$$1 == "$(EQ_1_5_MODULE)" { print $$2 }' $(EQ_1_5_DIR)/declared_rtl.txt); do \
	  cmp -s $(EQ_1_5_ROOT)/$$file $(EQ_1_5_RTL)/$$file \
	    || { echo "equivalence release 1.5 $(EQ_1_5_MODULE): FAIL, source $$file differs from release 1.5's"; exit 1; }; \
	done

# Clocks are the one-bit inputs named clk or ending in clk and a number
equivalence-release-1-5-module:
	@test -n "$(EQ_1_5_MODULE)" || { echo "equivalence release 1.5: no module named"; exit 1; }
	rm -rf $(EQ_1_5_MODULE_DIR) && mkdir -p $(EQ_1_5_MODULE_DIR)
	$(call eq_1_5_build,$(EQ_1_5_MODULE_DIR)/rtl,$(EQ_1_5_ROOT))
	$(call eq_1_5_build,$(EQ_1_5_MODULE_DIR)/release,$(EQ_1_5_RTL))
	sed -n 's/^  input \([A-Za-z0-9_]*clk[0-9]*\);$$/'"'"'\1'"'"'/p' $(EQ_1_5_MODULE_DIR)/rtl/ref.v \
	  | paste -sd, - | sed 's/,/, /g' > $(EQ_1_5_MODULE_DIR)/clocks.txt
	$(call eq_1_5_job,rtl_ref,$(EQ_1_5_MODULE_DIR)/rtl,$(EQ_1_5_MODULE_DIR)/release)
	$(call eq_1_5_job,release_ref,$(EQ_1_5_MODULE_DIR)/release,$(EQ_1_5_MODULE_DIR)/rtl)
	$(call eq_1_5_job,rtl_own,$(EQ_1_5_MODULE_DIR)/rtl,$(EQ_1_5_MODULE_DIR)/rtl)
	$(call eq_1_5_job,release_own,$(EQ_1_5_MODULE_DIR)/release,$(EQ_1_5_MODULE_DIR)/release)
	@for job in rtl_ref release_ref rtl_own release_own; do \
	  status=$$(cat $(EQ_1_5_MODULE_DIR)/$$job/status); \
	  if [ -n "$(eq_1_5_listed)" ]; then \
	    test "$$status" = 2 && grep -q 'Verdict: INCONCLUSIVE (exit 2): no-compare-points' $(EQ_1_5_MODULE_DIR)/$$job/eqcheck.log \
	      || { echo "equivalence release 1.5 $(EQ_1_5_MODULE): $$job exit $$status, not the listed no-compare-points"; exit 1; }; \
	  else \
	    test "$$status" = 0 || { echo "equivalence release 1.5 $(EQ_1_5_MODULE): $$job exit $$status, not a pass"; exit 1; }; \
	  fi; \
	done
	@if [ -n "$(eq_1_5_listed)" ]; then \
	  $(eq_1_5_same_source); \
	  echo "equivalence release 1.5 $(EQ_1_5_MODULE): PASS as listed, no outputs and source equal to release 1.5's"; \
	else \
	  echo "equivalence release 1.5 $(EQ_1_5_MODULE): PASS"; \
	fi

# ------------------------------------------------------------------------------
# Planted faults
# ------------------------------------------------------------------------------
# Each patch changes a module that release 1.6 leaves untouched, on a copy of
# rtl/. The copy is proved in full and must fail, with NOT-EQUIVALENT in both
# jobs that compare the trees for every module that the patch edits, or for a
# listed module with no outputs, with its source reported as changed.
EQ_1_5_FAULTS := reset_sync_one_stage observe_scan_mode_dropped

equivalence-release-1-5-fault:
	@for fault in $(EQ_1_5_FAULTS); do \
	  scratch=$(REAL_BUILD)/equivalence_1_5_fault/$$fault; \
	  echo "equivalence-release-1-5-fault: deliberate fault, tests/faults/$$fault.patch on a copy of rtl/"; \
	  rm -rf $$scratch && mkdir -p $$scratch/root && cp -r rtl $$scratch/root/rtl; \
	  patch -s -p1 -d $$scratch/root < tests/faults/$$fault.patch || { echo "fault $$fault: patch does not apply"; exit 1; }; \
	  modules=$$(for file in $$(sed -n 's|^+++ b/\(rtl/.*\.sv\)$$|\1|p' tests/faults/$$fault.patch); do \
	    sed -n 's/^[[:space:]]*module[[:space:]]\{1,\}\([A-Za-z_][A-Za-z0-9_]*\).*/\1/p' $$scratch/root/$$file; done); \
	  test -n "$$modules" || { echo "fault $$fault: the patch edits no module of rtl/"; exit 1; }; \
	  if $(MAKE) --no-print-directory equivalence-release-1-5 EQ_1_5_ROOT=$$scratch/root \
	    EQ_1_5_DIR=$$scratch/equivalence > $$scratch/make.log 2>&1; then \
	    tail -8 $$scratch/make.log; echo "equivalence-release-1-5-fault: $$fault not detected"; exit 1; fi; \
	  grep -E '^equivalence release 1.5 .*(NOT-EQUIVALENT|FAIL)' $$scratch/make.log | cut -c 1-110; \
	  for module in $$modules; do \
	    if echo " $(EQ_1_5_NO_OUTPUTS) " | grep -q " $$module "; then \
	      grep -q "^equivalence release 1.5 $$module: FAIL, source .* differs" $$scratch/make.log \
	        || { echo "equivalence-release-1-5-fault: $$fault without the changed source of $$module"; exit 1; }; \
	      continue; \
	    fi; \
	    for job in rtl_ref release_ref; do \
	      grep -q "^equivalence release 1.5 $$module $$job: Verdict: NOT-EQUIVALENT" $$scratch/make.log \
	        || { echo "equivalence-release-1-5-fault: $$fault without NOT-EQUIVALENT in $$module $$job"; exit 1; }; \
	    done; \
	  done; \
	  echo "equivalence-release-1-5-fault: $$fault detected in $$modules"; \
	done
