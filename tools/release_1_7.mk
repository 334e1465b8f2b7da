# ==============================================================================
# release_1_7.mk
# Partition netlist and unchanged modules against release 1.7
# ==============================================================================

.PHONY: equivalence-release-1-7 equivalence-release-1-7-line equivalence-release-1-7-modules \
        equivalence-release-1-7-module release-1-7-eq-rtl release-1-7-eq-modules equivalence-release-1-7-fault

EQ_1_7_DIR      ?= $(REAL_BUILD)/equivalence_1_7
EQ_1_7_NETLISTS ?= $(BUILD_DIR)
EQ_1_7_RELEASE  ?= $(RELEASE_1_7_DIR)
EQ_1_7_ROOT     ?= $(CURDIR)
EQ_1_7_RTL       = $(REAL_BUILD)/equivalence_1_7_release

# Modules whose function release 1.8 changes. Every other module of rtl/ must
# be declared in both trees and proved equal to release 1.7's.
EQ_1_7_CHANGED := vtsel_selector vtsel_status_capture vtsel_top

# Outputs that release 1.8 adds to a module that it leaves otherwise as it
# was, as module.port. The comparison with release 1.7 takes them off rtl/'s
# reference and netlist, and every other output must be equal.
EQ_1_7_ADDED_OUTPUTS := vtsel_config.pending_is_status

# ------------------------------------------------------------------------------
# Partition netlist
# ------------------------------------------------------------------------------
eq_1_7_line_libs   = $(CELL_SLOW) $(foreach s,$(vtsel_line_SRAMS),$(SRAM_DIR)/lib/$(s)_slow_1p08V_125C.lib)
eq_1_7_line_clocks = $(shell sed -n 's/^clock: \[\(.*\)\]$$/\1/p' tools/eqcheck/vtsel_line.yaml.in)

# scan_out leaves the port list and stays a wire, since two layouts may
# stitch their chains in another order
eq_1_7_no_scan_out = awk '/^module / { header = 1 } header && $$1 == "scan_out," { next } \
  header && /\);$$/ { header = 0 } $$1 == "output" && $$NF == "scan_out;" { sub(/output/, "wire") } { print }'

# The release's netlist is the golden one. The exit status is kept in status
# and the verdict printed; the caller judges it.
# $(1) netlist, $(2) folder
define eq_1_7_line_job
	rm -rf $(2) && mkdir -p $(2)/in
	$(eq_1_7_no_scan_out) $(EQ_1_7_RELEASE)/vtsel_line/final.v > $(2)/in/release.v
	$(eq_1_7_no_scan_out) $(1) > $(2)/in/netlist.v
	for netlist in $(2)/in/release.v $(2)/in/netlist.v; do \
	  if sed -n '/^module /,/);$$/p' $$netlist | grep -qw scan_out || grep -q '^ *output.* scan_out;' $$netlist; then \
	    echo "equivalence release 1.7 vtsel_line: scan_out still a port of $$netlist"; exit 1; fi; \
	done
	echo '// no boxes' > $(2)/in/boxes.v
	sed -e "s|@LIBS@|$(subst $(space),$(comma) ,$(foreach l,$(eq_1_7_line_libs),'$(l)'))|" \
	  -e "s|@TOP@|vtsel_line|" -e "s|@CLOCKS@|$(eq_1_7_line_clocks)|" \
	  -e "s|^threads: .*|threads: $(THREADS)|" tools/eqcheck/release_netlist.yaml.in > $(2)/job.yaml
	grep -q '^clock: \[.\+\]$$' $(2)/job.yaml || { echo "equivalence release 1.7 vtsel_line: no clocks"; exit 1; }
	cd $(2) && start=$$(date +%s.%N); $(EQUIV_EXE) --config job.yaml > eqcheck.log 2>&1; \
	  echo $$? > status; end=$$(date +%s.%N); \
	  grep -m 1 'Verdict' eqcheck.log | sed 's/^.*Verdict/equivalence release 1.7 vtsel_line: Verdict/'; \
	  echo "equivalence release 1.7 vtsel_line: exit $$(cat status) after $$(echo "$$start $$end" | awk '{ printf "%.1f", $$2 - $$1 }') s"
endef

eq_1_7_release_check = $(MAKE) --no-print-directory release-1-7-check RELEASE_1_7_DIR=$(EQ_1_7_RELEASE) > /dev/null \
	  || { echo "$(1): $(EQ_1_7_RELEASE) is not release 1.7 (make release-1-7)"; exit 1; }

# The partition's final netlist against release 1.7's, with scan_mode and
# scan_en at 0
equivalence-release-1-7-line:
	@$(call eq_1_7_release_check,equivalence release 1.7)
	$(call eq_1_7_line_job,$(EQ_1_7_NETLISTS)/vtsel_line/final.v,$(EQ_1_7_DIR)/vtsel_line)
	@test "$$(cat $(EQ_1_7_DIR)/vtsel_line/status)" = 0 \
	  || { echo "equivalence release 1.7 vtsel_line: FAIL"; exit 1; }
	@echo "equivalence release 1.7 vtsel_line: PASS, equal to release 1.7 with scan_mode and scan_en at 0"

# ------------------------------------------------------------------------------
# Release 1.7 RTL
# ------------------------------------------------------------------------------
release-1-7-eq-rtl:
	rm -rf $(EQ_1_7_RTL) && mkdir -p $(EQ_1_7_RTL)
	git archive $(RELEASE_1_7) rtl | tar -x -C $(EQ_1_7_RTL)

# ------------------------------------------------------------------------------
# Changed and unchanged modules
# ------------------------------------------------------------------------------
# A module is changed when EQ_1_7_CHANGED names it. Any other module must be
# declared in both trees, and a module that one tree lacks fails here.
eq_1_7_declared = find rtl -name '*.sv' | sort | while read file; do \
  sed -n 's/^[[:space:]]*module[[:space:]]\{1,\}\([A-Za-z_][A-Za-z0-9_]*\).*/\1/p' $$file | sed "s|$$| $$file|"; done

eq_1_7_modules_dir = $(EQ_1_7_DIR)/modules

release-1-7-eq-modules: release-1-7-eq-rtl
	rm -rf $(eq_1_7_modules_dir) && mkdir -p $(eq_1_7_modules_dir)/logs
	: > $(eq_1_7_modules_dir)/unconstrained.sdc
	cd $(EQ_1_7_ROOT) && $(eq_1_7_declared) > $(eq_1_7_modules_dir)/declared_rtl.txt
	cd $(EQ_1_7_RTL) && $(eq_1_7_declared) > $(eq_1_7_modules_dir)/declared_release.txt
	@cd $(eq_1_7_modules_dir) && for module in $$(cut -d' ' -f1 declared_rtl.txt declared_release.txt | sort -u); do \
	  if echo " $(EQ_1_7_CHANGED) " | grep -q " $$module "; then state=changed; \
	  elif ! grep -q "^$$module " declared_release.txt; then state=added; \
	  elif ! grep -q "^$$module " declared_rtl.txt; then state=removed; \
	  else state=unchanged; fi; \
	  echo "$$module $$state"; \
	done > modules.txt
	@test -s $(eq_1_7_modules_dir)/modules.txt || { echo "equivalence release 1.7: no modules found"; exit 1; }
	@failed=""; for module in $(EQ_1_7_CHANGED); do \
	  grep -q "^$$module changed$$" $(eq_1_7_modules_dir)/modules.txt || failed="$$failed $$module"; done; \
	  if [ -n "$$failed" ]; then echo "equivalence release 1.7: FAIL, listed as changed but declared in neither tree:$$failed"; exit 1; fi
	@awk '$$2 == "added" { print "equivalence release 1.7 " $$1 ": FAIL, declared only in rtl/ and not listed as changed" } \
	  $$2 == "removed" { print "equivalence release 1.7 " $$1 ": FAIL, missing from rtl/ and not listed as changed" }' \
	  $(eq_1_7_modules_dir)/modules.txt
	@! grep -q ' added$$\| removed$$' $(eq_1_7_modules_dir)/modules.txt
	@failed=""; for module in $(sort $(basename $(EQ_1_7_ADDED_OUTPUTS))); do \
	  grep -q "^$$module unchanged$$" $(eq_1_7_modules_dir)/modules.txt || failed="$$failed $$module"; done; \
	  if [ -n "$$failed" ]; then echo "equivalence release 1.7: FAIL, added outputs named in modules not proved:$$failed"; exit 1; fi

# ------------------------------------------------------------------------------
# All unchanged modules
# ------------------------------------------------------------------------------
# Each unchanged module is proved with its unchanged submodules inside and
# every changed module a box, so a parent is proved at the parameters that it
# gives its submodules. A listed module whose files equal release 1.7's is
# reported, since the list may then be out of date.
equivalence-release-1-7-modules: release-1-7-eq-modules
	@for module in $(EQ_1_7_CHANGED); do \
	  same=1; for file in $$(awk -v name=$$module '$$1 == name { print $$2 }' \
	      $(eq_1_7_modules_dir)/declared_rtl.txt $(eq_1_7_modules_dir)/declared_release.txt | sort -u); do \
	    cmp -s $(EQ_1_7_ROOT)/$$file $(EQ_1_7_RTL)/$$file || same=0; done; \
	  if [ $$same = 1 ]; then echo "equivalence release 1.7 $$module: listed as changed, not proved, source equal to release 1.7's"; \
	  else echo "equivalence release 1.7 $$module: listed as changed, not proved"; fi; \
	done
	@boxes="$(EQ_1_7_CHANGED)"; failed=""; proved=0; listed=""; \
	for module in $$(awk '$$2 == "unchanged" { print $$1 }' $(eq_1_7_modules_dir)/modules.txt); do \
	  if $(MAKE) --no-print-directory equivalence-release-1-7-module EQ_1_7_MODULE=$$module EQ_1_7_BOXES="$$boxes" \
	      > $(eq_1_7_modules_dir)/logs/$$module.log 2>&1; then \
	    if echo " $(EQ_1_7_NO_OUTPUTS) " | grep -q " $$module "; then listed="$$listed $$module"; \
	    else proved=$$((proved + 1)); fi; \
	  else \
	    failed="$$failed $$module"; tail -5 $(eq_1_7_modules_dir)/logs/$$module.log; \
	  fi; \
	  grep -E "^equivalence release 1.7 $$module[ :]" $(eq_1_7_modules_dir)/logs/$$module.log | cut -c 1-140; \
	done; \
	if [ -n "$$failed" ]; then echo "equivalence release 1.7 modules: FAIL in$$failed"; exit 1; fi; \
	if [ $$proved -eq 0 ]; then echo "equivalence release 1.7 modules: FAIL, no unchanged module to prove"; exit 1; fi; \
	echo "equivalence release 1.7 modules: PASS, $$proved unchanged modules proved, boxes: $$boxes, no outputs and same source:$${listed:- none}"

# ------------------------------------------------------------------------------
# One module
# ------------------------------------------------------------------------------
EQ_1_7_MODULE_DIR = $(eq_1_7_modules_dir)/$(EQ_1_7_MODULE)

eq_1_7_srams = $(vtsel_line_SRAMS) $(vtsel_top_SRAMS)
eq_1_7_libs  = $(CELL_SLOW) $(foreach s,$(eq_1_7_srams),$(SRAM_DIR)/lib/$(s)_slow_1p08V_125C.lib)
eq_1_7_lefs  = $(TECH_LEF) $(CELL_LEF) $(foreach s,$(eq_1_7_srams),$(SRAM_DIR)/lef/$(s).lef)

# The levels keep their own constraints, and a submodule is built for area
eq_1_7_sdc = $(abspath $(or $(call level_sdc,$(EQ_1_7_MODULE)),$(eq_1_7_modules_dir)/unconstrained.sdc))

# $(1) folder, $(2) root of rtl/
define eq_1_7_build
	mkdir -p $(1)/synth
	printf '%s\n' $(call rtl_files,$(wildcard $(2)/rtl/*)) > $(1)/synth/sources.f
	SYNTH_TOP=$(EQ_1_7_MODULE) SYNTH_OUT_DIR=$(1)/synth SYNTH_THREADS=$(THREADS) \
	SYNTH_SDC=$(eq_1_7_sdc) SYNTH_SOURCES=$(1)/synth/sources.f \
	SYNTH_LIBS="$(eq_1_7_libs)" SYNTH_LEFS="$(eq_1_7_lefs)" \
	SYNTH_BLACKBOXES="$(EQ_1_7_BOXES)" SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	$(SYNTH_EXE) tools/synth.tcl > $(1)/synth/synth.log 2>&1 \
	  || { tail -20 $(1)/synth/synth.log; exit 1; }
	$(SYNTH_EXE) ref --top $(EQ_1_7_MODULE) $(foreach l,$(eq_1_7_libs),--lib $(l)) \
	  $(foreach b,$(EQ_1_7_BOXES),--blackbox $(b)) --findings $(1)/findings.txt -o $(1)/ref.v \
	  $(call rtl_files,$(wildcard $(2)/rtl/*)) > $(1)/ref.log 2>&1 \
	  || { tail -20 $(1)/ref.log; exit 1; }
endef

# The added outputs of the module, and rtl/'s reference and netlist without
# them, the netlist's ports turned into wires
eq_1_7_added = $(patsubst $(EQ_1_7_MODULE).%,%,$(filter $(EQ_1_7_MODULE).%,$(EQ_1_7_ADDED_OUTPUTS)))

# $(1) folder of rtl/'s build
define eq_1_7_cut
	mkdir -p $(1)/cut
	$(SYNTH_EXE) ref --top $(EQ_1_7_MODULE) $(foreach l,$(eq_1_7_libs),--lib $(l)) \
	  $(foreach b,$(EQ_1_7_BOXES),--blackbox $(b)) $(foreach o,$(eq_1_7_added),--remove-port $(o)) \
	  --findings $(1)/cut/findings.txt -o $(1)/cut/ref.v \
	  $(call rtl_files,$(wildcard $(EQ_1_7_ROOT)/rtl/*)) > $(1)/cut/ref.log 2>&1 \
	  || { tail -20 $(1)/cut/ref.log; exit 1; }
	cp $(1)/synth/synth.v $(1)/cut/synth.v
	for port in $(eq_1_7_added); do \
	  grep -qE "^ *output( .*)? $$port;$$" $(1)/cut/synth.v \
	    || { echo "equivalence release 1.7 $(EQ_1_7_MODULE): no output $$port in rtl/'s netlist"; exit 1; }; \
	  awk -v port=$$port '/^module / { header = 1 } header { gsub("(^|[ (])" port ",", "&\001"); gsub(port ",\001 ?", "") } \
	    header && /\);$$/ { header = 0 } $$1 == "output" && $$NF == port ";" { sub(/output/, "wire") } { print }' \
	    $(1)/cut/synth.v > $(1)/cut/synth.v.next && mv $(1)/cut/synth.v.next $(1)/cut/synth.v; \
	  if sed -n '/^module /,/);$$/p' $(1)/cut/synth.v | grep -qw "$$port" || grep -qE "^ *output( .*)? $$port;$$" $(1)/cut/synth.v; then \
	    echo "equivalence release 1.7 $(EQ_1_7_MODULE): $$port still a port of rtl/'s netlist"; exit 1; fi; \
	done
endef

# Each tree's reference against the other tree's netlist, and each netlist
# against its own tree's reference
# $(1) job, $(2) folder of the reference, $(3) netlist, $(4) folder of the
# netlist's synthesis stages
define eq_1_7_job
	rm -rf $(EQ_1_7_MODULE_DIR)/$(1) && mkdir -p $(EQ_1_7_MODULE_DIR)/$(1)/in
	cp $(2)/ref.v $(2)/ref.v.boxes $(EQ_1_7_MODULE_DIR)/$(1)/in/
	cp $(3) $(EQ_1_7_MODULE_DIR)/$(1)/in/net.v
	cp -r $(4) $(EQ_1_7_MODULE_DIR)/$(1)/in/stages
	sed -e "s|@LIBS@|$(subst $(space),$(comma) ,$(foreach l,$(eq_1_7_libs),'$(l)'))|" \
	  -e "s|@TOP@|$(EQ_1_7_MODULE)|" -e "s|@CLOCKS@|$$(cat $(EQ_1_7_MODULE_DIR)/clocks.txt)|" \
	  -e "s|^threads: .*|threads: $(THREADS)|" tools/eqcheck/module.yaml.in > $(EQ_1_7_MODULE_DIR)/$(1)/job.yaml
	cd $(EQ_1_7_MODULE_DIR)/$(1) && $(EQUIV_EXE) --config job.yaml > eqcheck.log 2>&1; \
	  echo $$? > status; grep -m 1 'Verdict' eqcheck.log \
	    | sed 's/^.*Verdict/equivalence release 1.7 $(EQ_1_7_MODULE) $(1): Verdict/'; \
	  test -s status
endef

# A module with no output ends undecided in every job. It passes only when
# listed here, with that verdict in all four jobs and its source equal to
# release 1.7's. The observation register is read by the scan chain alone.
EQ_1_7_NO_OUTPUTS := vtsel_enable_observe
eq_1_7_listed      = $(filter $(EQ_1_7_MODULE),$(EQ_1_7_NO_OUTPUTS))

eq_1_7_same_source = for file in $$(awk '$$1 == "$(EQ_1_7_MODULE)" { print $$2 }' $(eq_1_7_modules_dir)/declared_rtl.txt); do \
	  cmp -s $(EQ_1_7_ROOT)/$$file $(EQ_1_7_RTL)/$$file \
	    || { echo "equivalence release 1.7 $(EQ_1_7_MODULE): FAIL, source $$file differs from release 1.7's"; exit 1; }; \
	done

eq_1_7_rtl_net        = $(EQ_1_7_MODULE_DIR)/rtl/$(if $(eq_1_7_added),cut/synth.v,synth/synth.v)
eq_1_7_rtl_stages     = $(EQ_1_7_MODULE_DIR)/rtl/synth/synth_stages
eq_1_7_release_net    = $(EQ_1_7_MODULE_DIR)/release/synth/synth.v
eq_1_7_release_stages = $(EQ_1_7_MODULE_DIR)/release/synth/synth_stages

# Clocks are the one-bit inputs named clk or ending in clk and a number
equivalence-release-1-7-module:
	@test -n "$(EQ_1_7_MODULE)" || { echo "equivalence release 1.7: no module named"; exit 1; }
	rm -rf $(EQ_1_7_MODULE_DIR) && mkdir -p $(EQ_1_7_MODULE_DIR)
	$(call eq_1_7_build,$(EQ_1_7_MODULE_DIR)/rtl,$(EQ_1_7_ROOT))
	$(call eq_1_7_build,$(EQ_1_7_MODULE_DIR)/release,$(EQ_1_7_RTL))
	sed -n 's/^  input \([A-Za-z0-9_]*clk[0-9]*\);$$/'"'"'\1'"'"'/p' $(EQ_1_7_MODULE_DIR)/rtl/ref.v \
	  | paste -sd, - | sed 's/,/, /g' > $(EQ_1_7_MODULE_DIR)/clocks.txt
	$(if $(eq_1_7_added),$(call eq_1_7_cut,$(EQ_1_7_MODULE_DIR)/rtl))
	$(call eq_1_7_job,rtl_ref,$(EQ_1_7_MODULE_DIR)/rtl$(if $(eq_1_7_added),/cut),$(eq_1_7_release_net),$(eq_1_7_release_stages))
	$(call eq_1_7_job,release_ref,$(EQ_1_7_MODULE_DIR)/release,$(eq_1_7_rtl_net),$(eq_1_7_rtl_stages))
	$(call eq_1_7_job,rtl_own,$(EQ_1_7_MODULE_DIR)/rtl,$(EQ_1_7_MODULE_DIR)/rtl/synth/synth.v,$(eq_1_7_rtl_stages))
	$(call eq_1_7_job,release_own,$(EQ_1_7_MODULE_DIR)/release,$(eq_1_7_release_net),$(eq_1_7_release_stages))
	@for job in rtl_ref release_ref rtl_own release_own; do \
	  status=$$(cat $(EQ_1_7_MODULE_DIR)/$$job/status); \
	  if [ -n "$(eq_1_7_listed)" ]; then \
	    test "$$status" = 2 && grep -q 'Verdict: INCONCLUSIVE (exit 2): no-compare-points' $(EQ_1_7_MODULE_DIR)/$$job/eqcheck.log \
	      || { echo "equivalence release 1.7 $(EQ_1_7_MODULE): $$job exit $$status, not the listed no-compare-points"; exit 1; }; \
	  else \
	    test "$$status" = 0 || { echo "equivalence release 1.7 $(EQ_1_7_MODULE): $$job exit $$status, not a pass"; exit 1; }; \
	  fi; \
	done
	@if [ -n "$(eq_1_7_listed)" ]; then \
	  $(eq_1_7_same_source); \
	  echo "equivalence release 1.7 $(EQ_1_7_MODULE): PASS as listed, no outputs and source equal to release 1.7's"; \
	elif [ -n "$(eq_1_7_added)" ]; then \
	  echo "equivalence release 1.7 $(EQ_1_7_MODULE): PASS, added outputs taken off: $(eq_1_7_added)"; \
	else \
	  echo "equivalence release 1.7 $(EQ_1_7_MODULE): PASS"; \
	fi

# ------------------------------------------------------------------------------
# Both parts
# ------------------------------------------------------------------------------
# The top's final netlist is not compared, since release 1.8 changes its
# function
equivalence-release-1-7:
	@status=0; \
	$(MAKE) --no-print-directory equivalence-release-1-7-line || status=1; \
	$(MAKE) --no-print-directory equivalence-release-1-7-modules || status=1; \
	if [ $$status -ne 0 ]; then echo "equivalence release 1.7: FAIL"; exit 1; fi; \
	echo "equivalence release 1.7: PASS, the partition's final netlist and every module but $(EQ_1_7_CHANGED) equal to release 1.7," \
	  "added outputs taken off: $(EQ_1_7_ADDED_OUTPUTS)"

# ------------------------------------------------------------------------------
# Planted faults
# ------------------------------------------------------------------------------
# The partition: the output buffer of status_data[0] made an inverter in a
# copy of the netlist must give NOT-EQUIVALENT at that port, and a copy with
# every register renamed and the scan data of two flops swapped must pass,
# so a pass rests on more than equal text.
EQ_1_7_FAULT_DIR ?= $(REAL_BUILD)/equivalence_1_7_fault
eq_1_7_fault_port := status_data[0]
eq_1_7_line_netlist = $(EQ_1_7_NETLISTS)/vtsel_line/final.v

eq_1_7_inverted = awk -v port='$(eq_1_7_fault_port)' 'NR == FNR { if (previous ~ /^ sg13g2_buf_[0-9]+ / && $$0 == "    .X(" port "));") target = FNR; \
  previous = $$0; next } FNR == target - 1 { sub(/sg13g2_buf_/, "sg13g2_inv_") } FNR == target { sub(/\.X\(/, ".Y(") } { print }'

eq_1_7_renamed = awk 'NR == FNR { if (/^    \.SCD\(/ && !/spare_/ && count < 2) line[++count] = FNR; text[FNR] = $$0; next } \
  FNR == line[1] { print text[line[2]]; next } FNR == line[2] { print text[line[1]]; next } \
  { sub(/^ sg13g2_s?dfrbpq_[0-9]+ \\[^ ]*/, "&_renamed") } { print }'

# The modules: each patch changes a module that is not listed, on a copy of
# rtl/, and the copy must fail with NOT-EQUIVALENT in both jobs that compare
# the trees for every module that the patch edits. So must a copy whose
# module with an added output has an older output inverted. A copy without
# the file of an unlisted module must fail on the missing module.
EQ_1_7_FAULTS       := reset_sync_one_stage
EQ_1_7_FAULT_MODULE := vtsel_config
EQ_1_7_FAULT_FILE   := rtl/top/vtsel_config.sv
EQ_1_7_FAULT_EDIT   := s/pending_is_command <= (opcode == OPCODE_COMMAND);/pending_is_command <= (opcode != OPCODE_COMMAND);/
EQ_1_7_FAULT_REMOVE := rtl/common/vtsel_sync_falling.sv

equivalence-release-1-7-fault:
	@echo "equivalence-release-1-7-fault: deliberate fault, the buffer of $(eq_1_7_fault_port) made an inverter in a copy of the partition's final netlist"
	@$(call eq_1_7_release_check,equivalence-release-1-7-fault)
	@rm -rf $(EQ_1_7_FAULT_DIR) && mkdir -p $(EQ_1_7_FAULT_DIR)/copies
	$(eq_1_7_inverted) $(eq_1_7_line_netlist) $(eq_1_7_line_netlist) > $(EQ_1_7_FAULT_DIR)/copies/inverted.v
	@test "$$(diff $(eq_1_7_line_netlist) $(EQ_1_7_FAULT_DIR)/copies/inverted.v | grep -c '^>')" = 2 \
	  || { echo "equivalence-release-1-7-fault: no buffer drives $(eq_1_7_fault_port)"; exit 1; }
	$(call eq_1_7_line_job,$(EQ_1_7_FAULT_DIR)/copies/inverted.v,$(EQ_1_7_FAULT_DIR)/inverted)
	@test "$$(cat $(EQ_1_7_FAULT_DIR)/inverted/status)" = 1 \
	  && grep -q 'Verdict: NOT-EQUIVALENT' $(EQ_1_7_FAULT_DIR)/inverted/eqcheck.log \
	  || { echo "equivalence-release-1-7-fault: $(eq_1_7_fault_port) inverted, not detected"; exit 1; }
	@grep -qF '"golden":"$(eq_1_7_fault_port)"' $(EQ_1_7_FAULT_DIR)/inverted/report.json \
	  || { echo "equivalence-release-1-7-fault: the difference is not reported at $(eq_1_7_fault_port)"; exit 1; }
	@echo "equivalence-release-1-7-fault: vtsel_line, $(eq_1_7_fault_port) inverted, detected"
	$(eq_1_7_renamed) $(eq_1_7_line_netlist) $(eq_1_7_line_netlist) > $(EQ_1_7_FAULT_DIR)/copies/renamed.v
	@test "$$(diff $(eq_1_7_line_netlist) $(EQ_1_7_FAULT_DIR)/copies/renamed.v | grep -c '^> *\.SCD(')" = 2 \
	  || { echo "equivalence-release-1-7-fault: no two scan flops to swap"; exit 1; }
	$(call eq_1_7_line_job,$(EQ_1_7_FAULT_DIR)/copies/renamed.v,$(EQ_1_7_FAULT_DIR)/renamed)
	@test "$$(cat $(EQ_1_7_FAULT_DIR)/renamed/status)" = 0 \
	  || { echo "equivalence-release-1-7-fault: registers renamed and scan data swapped, not proved equal"; exit 1; }
	@renamed=$$(grep -o '"renamed_count":[0-9]*' $(EQ_1_7_FAULT_DIR)/renamed/report.json | cut -d: -f2); \
	  test "$${renamed:-0}" -gt 0 || { echo "equivalence-release-1-7-fault: no register paired as renamed"; exit 1; }; \
	  echo "equivalence-release-1-7-fault: vtsel_line, $$renamed registers renamed and scan data swapped, proved equal"
	@for fault in $(EQ_1_7_FAULTS); do \
	  scratch=$(EQ_1_7_FAULT_DIR)/$$fault; \
	  echo "equivalence-release-1-7-fault: deliberate fault, tests/faults/$$fault.patch on a copy of rtl/"; \
	  rm -rf $$scratch && mkdir -p $$scratch/root && cp -r rtl $$scratch/root/rtl; \
	  patch -s -p1 -d $$scratch/root < tests/faults/$$fault.patch || { echo "fault $$fault: patch does not apply"; exit 1; }; \
	  modules=$$(for file in $$(sed -n 's|^+++ b/\(rtl/.*\.sv\)$$|\1|p' tests/faults/$$fault.patch); do \
	    sed -n 's/^[[:space:]]*module[[:space:]]\{1,\}\([A-Za-z_][A-Za-z0-9_]*\).*/\1/p' $$scratch/root/$$file; done); \
	  test -n "$$modules" || { echo "fault $$fault: the patch edits no module of rtl/"; exit 1; }; \
	  if $(MAKE) --no-print-directory equivalence-release-1-7-modules EQ_1_7_ROOT=$$scratch/root \
	    EQ_1_7_DIR=$$scratch/equivalence > $$scratch/make.log 2>&1; then \
	    tail -8 $$scratch/make.log; echo "equivalence-release-1-7-fault: $$fault not detected"; exit 1; fi; \
	  grep -E '^equivalence release 1.7 .*(NOT-EQUIVALENT|FAIL)' $$scratch/make.log | cut -c 1-110; \
	  for module in $$modules; do \
	    for job in rtl_ref release_ref; do \
	      grep -q "^equivalence release 1.7 $$module $$job: Verdict: NOT-EQUIVALENT" $$scratch/make.log \
	        || { echo "equivalence-release-1-7-fault: $$fault without NOT-EQUIVALENT in $$module $$job"; exit 1; }; \
	    done; \
	  done; \
	  echo "equivalence-release-1-7-fault: $$fault detected in $$modules"; \
	done
	@scratch=$(EQ_1_7_FAULT_DIR)/older_output; \
	  echo "equivalence-release-1-7-fault: deliberate fault, pending_is_command inverted in $(EQ_1_7_FAULT_FILE) of a copy of rtl/"; \
	  rm -rf $$scratch && mkdir -p $$scratch/root && cp -r rtl $$scratch/root/rtl; \
	  sed -i '$(EQ_1_7_FAULT_EDIT)' $$scratch/root/$(EQ_1_7_FAULT_FILE); \
	  cmp -s $(EQ_1_7_FAULT_FILE) $$scratch/root/$(EQ_1_7_FAULT_FILE) \
	    && { echo "equivalence-release-1-7-fault: the edit of $(EQ_1_7_FAULT_FILE) does not apply"; exit 1; }; \
	  if $(MAKE) --no-print-directory equivalence-release-1-7-modules EQ_1_7_ROOT=$$scratch/root \
	    EQ_1_7_DIR=$$scratch/equivalence > $$scratch/make.log 2>&1; then \
	    tail -8 $$scratch/make.log; echo "equivalence-release-1-7-fault: inverted output not detected"; exit 1; fi; \
	  grep -E '^equivalence release 1.7 .*(NOT-EQUIVALENT|FAIL)' $$scratch/make.log | cut -c 1-110; \
	  for job in rtl_ref release_ref; do \
	    grep -q "^equivalence release 1.7 $(EQ_1_7_FAULT_MODULE) $$job: Verdict: NOT-EQUIVALENT" $$scratch/make.log \
	      || { echo "equivalence-release-1-7-fault: inverted output without NOT-EQUIVALENT in $(EQ_1_7_FAULT_MODULE) $$job"; exit 1; }; \
	  done; \
	  echo "equivalence-release-1-7-fault: inverted output detected in $(EQ_1_7_FAULT_MODULE)"
	@scratch=$(EQ_1_7_FAULT_DIR)/removed; \
	  echo "equivalence-release-1-7-fault: deliberate fault, $(EQ_1_7_FAULT_REMOVE) taken out of a copy of rtl/"; \
	  rm -rf $$scratch && mkdir -p $$scratch/root && cp -r rtl $$scratch/root/rtl; \
	  rm $$scratch/root/$(EQ_1_7_FAULT_REMOVE) || exit 1; \
	  if $(MAKE) --no-print-directory release-1-7-eq-modules EQ_1_7_ROOT=$$scratch/root \
	    EQ_1_7_DIR=$$scratch/equivalence > $$scratch/make.log 2>&1; then \
	    echo "equivalence-release-1-7-fault: missing module not detected"; exit 1; fi; \
	  grep '^equivalence release 1.7 .*missing from rtl/' $$scratch/make.log \
	    || { tail -5 $$scratch/make.log; echo "equivalence-release-1-7-fault: failed without the missing module"; exit 1; }; \
	  echo "equivalence-release-1-7-fault: missing module detected"
