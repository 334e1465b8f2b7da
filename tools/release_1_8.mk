# ==============================================================================
# release_1_8.mk
# Unchanged modules against release 1.8
# ==============================================================================

.PHONY: equivalence-release-1-8 equivalence-release-1-8-module release-1-8-eq-rtl release-1-8-eq-modules \
        equivalence-release-1-8-fault

RELEASE_1_8 := 920c762

EQ_1_8_DIR  ?= $(REAL_BUILD)/equivalence_1_8
EQ_1_8_ROOT ?= $(CURDIR)
EQ_1_8_RTL   = $(REAL_BUILD)/equivalence_1_8_release

# Modules whose function changes after release 1.8. Every other module of
# rtl/ must be declared in both trees and proved equal to release 1.8's.
EQ_1_8_CHANGED := vtsel_line_defects vtsel_line_pointer vtsel_line_rx_pipeline vtsel_line_v5_monitor \
                  vtsel_selector

# ------------------------------------------------------------------------------
# Release 1.8 RTL
# ------------------------------------------------------------------------------
release-1-8-eq-rtl:
	rm -rf $(EQ_1_8_RTL) && mkdir -p $(EQ_1_8_RTL)
	git archive $(RELEASE_1_8) rtl | tar -x -C $(EQ_1_8_RTL)
	@test -d $(EQ_1_8_RTL)/rtl || { echo "equivalence release 1.8: no rtl/ taken from commit $(RELEASE_1_8)"; exit 1; }

# ------------------------------------------------------------------------------
# Changed and unchanged modules
# ------------------------------------------------------------------------------
# A module that one tree lacks fails unless EQ_1_8_CHANGED names it
eq_1_8_modules_dir = $(EQ_1_8_DIR)/modules

release-1-8-eq-modules: release-1-8-eq-rtl
	rm -rf $(eq_1_8_modules_dir) && mkdir -p $(eq_1_8_modules_dir)/logs
	: > $(eq_1_8_modules_dir)/unconstrained.sdc
	cd $(EQ_1_8_ROOT) && $(eq_1_7_declared) > $(eq_1_8_modules_dir)/declared_rtl.txt
	cd $(EQ_1_8_RTL) && $(eq_1_7_declared) > $(eq_1_8_modules_dir)/declared_release.txt
	@cd $(eq_1_8_modules_dir) && for module in $$(cut -d' ' -f1 declared_rtl.txt declared_release.txt | sort -u); do \
	  if echo " $(EQ_1_8_CHANGED) " | grep -q " $$module "; then state=changed; \
	  elif ! grep -q "^$$module " declared_release.txt; then state=added; \
	  elif ! grep -q "^$$module " declared_rtl.txt; then state=removed; \
	  else state=unchanged; fi; \
	  echo "$$module $$state"; \
	done > modules.txt
	@test -s $(eq_1_8_modules_dir)/modules.txt || { echo "equivalence release 1.8: no modules found"; exit 1; }
	@failed=""; for module in $(EQ_1_8_CHANGED); do \
	  grep -q "^$$module changed$$" $(eq_1_8_modules_dir)/modules.txt || failed="$$failed $$module"; done; \
	  if [ -n "$$failed" ]; then echo "equivalence release 1.8: FAIL, listed as changed but declared in neither tree:$$failed"; exit 1; fi
	@awk '$$2 == "added" { print "equivalence release 1.8 " $$1 ": FAIL, declared only in rtl/ and not listed as changed" } \
	  $$2 == "removed" { print "equivalence release 1.8 " $$1 ": FAIL, missing from rtl/ and not listed as changed" }' \
	  $(eq_1_8_modules_dir)/modules.txt
	@! grep -q ' added$$\| removed$$' $(eq_1_8_modules_dir)/modules.txt

# ------------------------------------------------------------------------------
# All unchanged modules
# ------------------------------------------------------------------------------
# The final netlists of both levels are not compared, since the partition's
# function changes after release 1.8
equivalence-release-1-8: release-1-8-eq-modules
	@for module in $(EQ_1_8_CHANGED); do \
	  same=1; for file in $$(awk -v name=$$module '$$1 == name { print $$2 }' \
	      $(eq_1_8_modules_dir)/declared_rtl.txt $(eq_1_8_modules_dir)/declared_release.txt | sort -u); do \
	    cmp -s $(EQ_1_8_ROOT)/$$file $(EQ_1_8_RTL)/$$file || same=0; done; \
	  if [ $$same = 1 ]; then echo "equivalence release 1.8 $$module: listed as changed, not proved, source equal to release 1.8's"; \
	  else echo "equivalence release 1.8 $$module: listed as changed, not proved"; fi; \
	done
	@boxes="$(EQ_1_8_CHANGED)"; failed=""; proved=0; listed=""; \
	for module in $$(awk '$$2 == "unchanged" { print $$1 }' $(eq_1_8_modules_dir)/modules.txt); do \
	  if $(MAKE) --no-print-directory equivalence-release-1-8-module EQ_1_8_MODULE=$$module EQ_1_8_BOXES="$$boxes" \
	      > $(eq_1_8_modules_dir)/logs/$$module.log 2>&1; then \
	    if echo " $(EQ_1_8_NO_OUTPUTS) " | grep -q " $$module "; then listed="$$listed $$module"; \
	    else proved=$$((proved + 1)); fi; \
	  else \
	    failed="$$failed $$module"; tail -5 $(eq_1_8_modules_dir)/logs/$$module.log; \
	  fi; \
	  grep -E "^equivalence release 1.8 $$module[ :]" $(eq_1_8_modules_dir)/logs/$$module.log | cut -c 1-140; \
	done; \
	if [ -n "$$failed" ]; then echo "equivalence release 1.8: FAIL in$$failed"; exit 1; fi; \
	if [ $$proved -eq 0 ]; then echo "equivalence release 1.8: FAIL, no unchanged module to prove"; exit 1; fi; \
	echo "equivalence release 1.8: PASS, $$proved unchanged modules proved, boxes: $$boxes, no outputs and same source:$${listed:- none}"

# ------------------------------------------------------------------------------
# One module
# ------------------------------------------------------------------------------
EQ_1_8_MODULE_DIR = $(eq_1_8_modules_dir)/$(EQ_1_8_MODULE)

# Synthesis and reference come from eq_1_7_build, which reads the module,
# its boxes and the folder of the empty SDC from these names
equivalence-release-1-8-module: EQ_1_7_MODULE      = $(EQ_1_8_MODULE)
equivalence-release-1-8-module: EQ_1_7_BOXES       = $(EQ_1_8_BOXES)
equivalence-release-1-8-module: eq_1_7_modules_dir = $(eq_1_8_modules_dir)

# $(1) job, $(2) folder of the reference, $(3) netlist, $(4) folder of the
# netlist's synthesis stages
define eq_1_8_job
	rm -rf $(EQ_1_8_MODULE_DIR)/$(1) && mkdir -p $(EQ_1_8_MODULE_DIR)/$(1)/in
	cp $(2)/ref.v $(2)/ref.v.boxes $(EQ_1_8_MODULE_DIR)/$(1)/in/
	cp $(3) $(EQ_1_8_MODULE_DIR)/$(1)/in/net.v
	cp -r $(4) $(EQ_1_8_MODULE_DIR)/$(1)/in/stages
	sed -e "s|@LIBS@|$(subst $(space),$(comma) ,$(foreach l,$(eq_1_7_libs),'$(l)'))|" \
	  -e "s|@TOP@|$(EQ_1_8_MODULE)|" -e "s|@CLOCKS@|$$(cat $(EQ_1_8_MODULE_DIR)/clocks.txt)|" \
	  -e "s|^threads: .*|threads: $(THREADS)|" tools/eqcheck/module.yaml.in > $(EQ_1_8_MODULE_DIR)/$(1)/job.yaml
	cd $(EQ_1_8_MODULE_DIR)/$(1) && $(EQUIV_EXE) --config job.yaml > eqcheck.log 2>&1; \
	  echo $$? > status; grep -m 1 'Verdict' eqcheck.log \
	    | sed 's/^.*Verdict/equivalence release 1.8 $(EQ_1_8_MODULE) $(1): Verdict/'; \
	  test -s status
endef

# A module with no output ends undecided in every job. It passes only when
# listed here, with that verdict in all four jobs and its source equal to
# release 1.8's.
EQ_1_8_NO_OUTPUTS := vtsel_enable_observe
eq_1_8_listed      = $(filter $(EQ_1_8_MODULE),$(EQ_1_8_NO_OUTPUTS))

eq_1_8_same_source = for file in $$(awk '$$1 == "$(EQ_1_8_MODULE)" { print $$2 }' $(eq_1_8_modules_dir)/declared_rtl.txt); do \
	  cmp -s $(EQ_1_8_ROOT)/$$file $(EQ_1_8_RTL)/$$file \
	    || { echo "equivalence release 1.8 $(EQ_1_8_MODULE): FAIL, source $$file differs from release 1.8's"; exit 1; }; \
	done

eq_1_8_rtl     = $(EQ_1_8_MODULE_DIR)/rtl
eq_1_8_release = $(EQ_1_8_MODULE_DIR)/release

# Clocks are the one-bit inputs named clk or ending in clk and a number
equivalence-release-1-8-module:
	@test -n "$(EQ_1_8_MODULE)" || { echo "equivalence release 1.8: no module named"; exit 1; }
	rm -rf $(EQ_1_8_MODULE_DIR) && mkdir -p $(EQ_1_8_MODULE_DIR)
	$(call eq_1_7_build,$(eq_1_8_rtl),$(EQ_1_8_ROOT))
	$(call eq_1_7_build,$(eq_1_8_release),$(EQ_1_8_RTL))
	sed -n 's/^  input \([A-Za-z0-9_]*clk[0-9]*\);$$/'"'"'\1'"'"'/p' $(eq_1_8_rtl)/ref.v \
	  | paste -sd, - | sed 's/,/, /g' > $(EQ_1_8_MODULE_DIR)/clocks.txt
	$(call eq_1_8_job,rtl_ref,$(eq_1_8_rtl),$(eq_1_8_release)/synth/synth.v,$(eq_1_8_release)/synth/synth_stages)
	$(call eq_1_8_job,release_ref,$(eq_1_8_release),$(eq_1_8_rtl)/synth/synth.v,$(eq_1_8_rtl)/synth/synth_stages)
	$(call eq_1_8_job,rtl_own,$(eq_1_8_rtl),$(eq_1_8_rtl)/synth/synth.v,$(eq_1_8_rtl)/synth/synth_stages)
	$(call eq_1_8_job,release_own,$(eq_1_8_release),$(eq_1_8_release)/synth/synth.v,$(eq_1_8_release)/synth/synth_stages)
	@for job in rtl_ref release_ref rtl_own release_own; do \
	  status=$$(cat $(EQ_1_8_MODULE_DIR)/$$job/status); \
	  if [ -n "$(eq_1_8_listed)" ]; then \
	    test "$$status" = 2 && grep -q 'Verdict: INCONCLUSIVE (exit 2): no-compare-points' $(EQ_1_8_MODULE_DIR)/$$job/eqcheck.log \
	      || { echo "equivalence release 1.8 $(EQ_1_8_MODULE): $$job exit $$status, not the listed no-compare-points"; exit 1; }; \
	  else \
	    test "$$status" = 0 || { echo "equivalence release 1.8 $(EQ_1_8_MODULE): $$job exit $$status, not a pass"; exit 1; }; \
	  fi; \
	done
	@if [ -n "$(eq_1_8_listed)" ]; then \
	  $(eq_1_8_same_source); \
	  echo "equivalence release 1.8 $(EQ_1_8_MODULE): PASS as listed, no outputs and source equal to release 1.8's"; \
	else \
	  echo "equivalence release 1.8 $(EQ_1_8_MODULE): PASS"; \
	fi

# ------------------------------------------------------------------------------
# Planted faults
# ------------------------------------------------------------------------------
# Each patch changes a module that is not listed, on a copy of rtl/, and the
# copy must fail with NOT-EQUIVALENT in both jobs that compare the trees for
# every module that the patch edits. A copy without the file of an unlisted
# module must fail on the missing module.
EQ_1_8_FAULT_DIR    ?= $(REAL_BUILD)/equivalence_1_8_fault
EQ_1_8_FAULTS       := reset_sync_one_stage init_load_missed
EQ_1_8_FAULT_REMOVE := rtl/common/vtsel_sync_falling.sv

equivalence-release-1-8-fault:
	@rm -rf $(EQ_1_8_FAULT_DIR) && mkdir -p $(EQ_1_8_FAULT_DIR)
	@for fault in $(EQ_1_8_FAULTS); do \
	  scratch=$(EQ_1_8_FAULT_DIR)/$$fault; \
	  echo "equivalence-release-1-8-fault: deliberate fault, tests/faults/$$fault.patch on a copy of rtl/"; \
	  rm -rf $$scratch && mkdir -p $$scratch/root && cp -r rtl $$scratch/root/rtl; \
	  patch -s -p1 -d $$scratch/root < tests/faults/$$fault.patch || { echo "fault $$fault: patch does not apply"; exit 1; }; \
	  modules=$$(for file in $$(sed -n 's|^+++ b/\(rtl/.*\.sv\)$$|\1|p' tests/faults/$$fault.patch); do \
	    sed -n 's/^[[:space:]]*module[[:space:]]\{1,\}\([A-Za-z_][A-Za-z0-9_]*\).*/\1/p' $$scratch/root/$$file; done); \
	  test -n "$$modules" || { echo "fault $$fault: the patch edits no module of rtl/"; exit 1; }; \
	  if $(MAKE) --no-print-directory equivalence-release-1-8 EQ_1_8_ROOT=$$scratch/root \
	    EQ_1_8_DIR=$$scratch/equivalence > $$scratch/make.log 2>&1; then \
	    tail -8 $$scratch/make.log; echo "equivalence-release-1-8-fault: $$fault not detected"; exit 1; fi; \
	  grep -E '^equivalence release 1.8 .*(NOT-EQUIVALENT|FAIL)' $$scratch/make.log | cut -c 1-110; \
	  for module in $$modules; do \
	    for job in rtl_ref release_ref; do \
	      grep -q "^equivalence release 1.8 $$module $$job: Verdict: NOT-EQUIVALENT" $$scratch/make.log \
	        || { echo "equivalence-release-1-8-fault: $$fault without NOT-EQUIVALENT in $$module $$job"; exit 1; }; \
	    done; \
	  done; \
	  echo "equivalence-release-1-8-fault: $$fault detected in $$modules"; \
	done
	@scratch=$(EQ_1_8_FAULT_DIR)/removed; \
	  echo "equivalence-release-1-8-fault: deliberate fault, $(EQ_1_8_FAULT_REMOVE) taken out of a copy of rtl/"; \
	  rm -rf $$scratch && mkdir -p $$scratch/root && cp -r rtl $$scratch/root/rtl; \
	  rm $$scratch/root/$(EQ_1_8_FAULT_REMOVE) || exit 1; \
	  if $(MAKE) --no-print-directory release-1-8-eq-modules EQ_1_8_ROOT=$$scratch/root \
	    EQ_1_8_DIR=$$scratch/equivalence > $$scratch/make.log 2>&1; then \
	    echo "equivalence-release-1-8-fault: missing module not detected"; exit 1; fi; \
	  grep '^equivalence release 1.8 .*missing from rtl/' $$scratch/make.log \
	    || { tail -5 $$scratch/make.log; echo "equivalence-release-1-8-fault: failed without the missing module"; exit 1; }; \
	  echo "equivalence-release-1-8-fault: missing module detected"
	@echo "equivalence-release-1-8-fault: PASS, every planted fault detected"

# ------------------------------------------------------------------------------
# Bench runs of the three line and selector mends on release 1.8
# ------------------------------------------------------------------------------
# Each run that tests a mend must end in BENCH FAIL on release 1.8's RTL, so
# that its pass on rtl/ rests on the mend
BENCH_1_8_DIR  ?= $(REAL_BUILD)/bench_release_1_8
BENCH_1_8_RUNS := justification:9 uneq_fill:10 wtr_revert:11

.PHONY: bench-release-1-8
bench-release-1-8:
	@rm -rf $(BENCH_1_8_DIR) && mkdir -p $(BENCH_1_8_DIR)/root
	@git archive $(RELEASE_1_8) rtl | tar -x -C $(BENCH_1_8_DIR)/root
	@$(MAKE) --no-print-directory bench-build BENCH_RTL_ROOT=$(BENCH_1_8_DIR)/root BENCH_DIR=$(BENCH_1_8_DIR)/tb \
	  > $(BENCH_1_8_DIR)/build.log 2>&1 || { tail -20 $(BENCH_1_8_DIR)/build.log; echo "bench-release-1-8: FAIL, no bench"; exit 1; }
	@for run in $(BENCH_1_8_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; log=$(BENCH_1_8_DIR)/$$test.log; \
	  $(BENCH_1_8_DIR)/tb/obj_dir/vtsel_tb +test=$$test +seed=$$seed +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  last=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  case "$$last" in \
	    "BENCH FAIL $$test:"*) echo "release 1.8 $$test seed $$seed: $$last";; \
	    *) echo "bench-release-1-8: FAIL, $$test ended with '$$last' on release 1.8"; exit 1;; \
	  esac; \
	done
	@echo "bench-release-1-8: PASS, every run of the mends fails on release 1.8's RTL"
