# ==============================================================================
# release_1_4.mk
# rtl/ against release 1.4's RTL, scan mode off
# ==============================================================================

.PHONY: release-1-4-eq-rtl equivalence-release-1-4 equivalence-release-1-4-line equivalence-release-1-4-top \
        equivalence-release-1-4-flat equivalence-release-1-4-fault

EQ_1_4_DIR  ?= $(REAL_BUILD)/equivalence_1_4
EQ_1_4_ROOT ?= $(CURDIR)
EQ_1_4_RTL   = $(REAL_BUILD)/equivalence_1_4_release

# Proofs: the partition, the top with each partition a box, and the top flat
eq_1_4_level_line   = vtsel_line
eq_1_4_level_top    = vtsel_top
eq_1_4_level_flat   = vtsel_top
eq_1_4_srams_line   = $(vtsel_line_SRAMS)
eq_1_4_srams_top    = $(vtsel_top_SRAMS)
eq_1_4_srams_flat   = $(vtsel_top_SRAMS) $(vtsel_line_SRAMS)
eq_1_4_boxes_top    = vtsel_line

eq_1_4_libs  = $(CELL_SLOW) $(foreach s,$(eq_1_4_srams_$(1)),$(SRAM_DIR)/lib/$(s)_slow_1p08V_125C.lib)
eq_1_4_lefs  = $(TECH_LEF) $(CELL_LEF) $(foreach s,$(eq_1_4_srams_$(1)),$(SRAM_DIR)/lef/$(s).lef)
eq_1_4_dirs  = $(addprefix $(2)/rtl/,common line $(if $(filter line,$(1)),,top))

# ------------------------------------------------------------------------------
# Release 1.4 RTL
# ------------------------------------------------------------------------------
release-1-4-eq-rtl:
	rm -rf $(EQ_1_4_RTL) && mkdir -p $(EQ_1_4_RTL)
	git archive $(RELEASE_1_4) rtl | tar -x -C $(EQ_1_4_RTL)

# ------------------------------------------------------------------------------
# Netlist and reference of one RTL tree
# ------------------------------------------------------------------------------
# The synthesis rule's settings. The boxed top reads no partition view,
# since the proof sees each box at its pins only.
# $(1) proof, $(2) folder, $(3) root of rtl/
define eq_1_4_build
	mkdir -p $(2)/synth
	printf '%s\n' $(call rtl_files,$(call eq_1_4_dirs,$(1),$(3))) > $(2)/synth/sources.f
	SYNTH_TOP=$(eq_1_4_level_$(1)) SYNTH_OUT_DIR=$(2)/synth SYNTH_THREADS=$(THREADS) \
	SYNTH_SDC=$(abspath $(call level_sdc,$(eq_1_4_level_$(1)))) SYNTH_SOURCES=$(2)/synth/sources.f \
	SYNTH_LIBS="$(call eq_1_4_libs,$(1))" SYNTH_LEFS="$(call eq_1_4_lefs,$(1))" \
	SYNTH_BLACKBOXES="$(eq_1_4_boxes_$(1))" SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	$(SYNTH_EXE) tools/synth.tcl > $(2)/synth/synth.log 2>&1 \
	  || { tail -20 $(2)/synth/synth.log; exit 1; }
	$(SYNTH_EXE) ref --top $(eq_1_4_level_$(1)) $(foreach l,$(call eq_1_4_libs,$(1)),--lib $(l)) \
	  $(foreach b,$(eq_1_4_boxes_$(1)),--blackbox $(b)) --findings $(2)/findings.txt -o $(2)/ref.v \
	  $(call rtl_files,$(call eq_1_4_dirs,$(1),$(3))) > $(2)/ref.log 2>&1 \
	  || { tail -20 $(2)/ref.log; exit 1; }
endef

# ------------------------------------------------------------------------------
# Proofs
# ------------------------------------------------------------------------------
# Each tree's reference against the other tree's netlist with scan_mode held
# at 0, and each netlist against its own tree's reference as the level's
# check runs it. Every job runs before the verdict, so a fault shows in each
# direction.
# $(1) proof, $(2) job, $(3) folder of the reference, $(4) folder of the
# netlist, $(5) job file
define eq_1_4_job
	rm -rf $(EQ_1_4_DIR)/$(1)/$(2) && mkdir -p $(EQ_1_4_DIR)/$(1)/$(2)/in
	cp $(3)/ref.v $(3)/ref.v.boxes $(EQ_1_4_DIR)/$(1)/$(2)/in/
	cp $(4)/synth/synth.v $(EQ_1_4_DIR)/$(1)/$(2)/in/net.v
	cp -r $(4)/synth/synth_stages $(EQ_1_4_DIR)/$(1)/$(2)/in/stages
	sed -e "s|@LIBS@|$(subst $(space),$(comma) ,$(foreach l,$(call eq_1_4_libs,$(1)),'$(l)'))|" \
	  -e "s|^threads: .*|threads: $(THREADS)|" tools/eqcheck/$(5).yaml.in > $(EQ_1_4_DIR)/$(1)/$(2)/job.yaml
	cd $(EQ_1_4_DIR)/$(1)/$(2) && $(EQUIV_EXE) --config job.yaml > eqcheck.log 2>&1; \
	  echo $$? > status; grep 'Verdict' eqcheck.log | sed 's/^.*Verdict/equivalence release 1.4 $(1) $(2): Verdict/'; \
	  test -s status
endef

# $(1) proof
define eq_1_4_rule
equivalence-release-1-4-$(1): release-1-4-eq-rtl
	rm -rf $$(EQ_1_4_DIR)/$(1) && mkdir -p $$(EQ_1_4_DIR)/$(1)
	$$(call eq_1_4_build,$(1),$$(EQ_1_4_DIR)/$(1)/rtl,$$(EQ_1_4_ROOT))
	$$(call eq_1_4_build,$(1),$$(EQ_1_4_DIR)/$(1)/release,$$(EQ_1_4_RTL))
	$$(call eq_1_4_job,$(1),rtl_ref,$$(EQ_1_4_DIR)/$(1)/rtl,$$(EQ_1_4_DIR)/$(1)/release,$(eq_1_4_level_$(1)).scan_off)
	$$(call eq_1_4_job,$(1),release_ref,$$(EQ_1_4_DIR)/$(1)/release,$$(EQ_1_4_DIR)/$(1)/rtl,$(eq_1_4_level_$(1)).scan_off)
	$$(call eq_1_4_job,$(1),rtl_own,$$(EQ_1_4_DIR)/$(1)/rtl,$$(EQ_1_4_DIR)/$(1)/rtl,$(eq_1_4_level_$(1)))
	$$(call eq_1_4_job,$(1),release_own,$$(EQ_1_4_DIR)/$(1)/release,$$(EQ_1_4_DIR)/$(1)/release,$(eq_1_4_level_$(1)))
	@for job in rtl_ref release_ref rtl_own release_own; do \
	  status=$$$$(cat $$(EQ_1_4_DIR)/$(1)/$$$$job/status); \
	  test "$$$$status" = 0 || { echo "equivalence release 1.4 $(1): $$$$job exit $$$$status, not a pass"; exit 1; }; \
	done
	@echo "equivalence release 1.4 $(1): PASS"
endef

$(foreach proof,line top flat,$(eval $(call eq_1_4_rule,$(proof))))

equivalence-release-1-4:
	$(MAKE) --no-print-directory equivalence-release-1-4-line
	$(MAKE) --no-print-directory equivalence-release-1-4-top
	$(MAKE) --no-print-directory equivalence-release-1-4-flat

# ------------------------------------------------------------------------------
# Planted faults
# ------------------------------------------------------------------------------
# Each patch on a copy of rtl/ must give NOT-EQUIVALENT in both jobs that
# compare the two trees, in each proof named. The line-loss fault sits inside
# the partition, which is a box in the top's own proof, so that proof is not
# given it.
EQ_1_4_FAULTS := line_loss_inverted:line line_loss_inverted:flat reset_sync_one_stage:line \
                 reset_sync_one_stage:top reset_sync_one_stage:flat

equivalence-release-1-4-fault:
	@for item in $(EQ_1_4_FAULTS); do \
	  fault=$${item%%:*}; level=$${item#*:}; scratch=$(REAL_BUILD)/equivalence_1_4_fault/$$fault-$$level; \
	  echo "equivalence-release-1-4-fault: deliberate fault, tests/faults/$$fault.patch on a copy of rtl/, proof $$level"; \
	  rm -rf $$scratch && mkdir -p $$scratch/root && cp -r rtl $$scratch/root/rtl; \
	  patch -s -p1 -d $$scratch/root < tests/faults/$$fault.patch || { echo "fault $$fault: patch does not apply"; exit 1; }; \
	  if $(MAKE) --no-print-directory equivalence-release-1-4-$$level EQ_1_4_ROOT=$$scratch/root \
	    EQ_1_4_DIR=$$scratch/equivalence > $$scratch/make.log 2>&1; then \
	    tail -8 $$scratch/make.log; echo "equivalence-release-1-4-fault: $$fault at $$level not detected"; exit 1; fi; \
	  grep -E '^equivalence release 1.4 .*Verdict' $$scratch/make.log | cut -c 1-100; \
	  for job in rtl_ref release_ref; do \
	    grep -q "^equivalence release 1.4 $$level $$job: Verdict: NOT-EQUIVALENT" $$scratch/make.log \
	      || { echo "equivalence-release-1-4-fault: $$fault at $$level without NOT-EQUIVALENT in $$job"; exit 1; }; \
	  done; \
	  echo "equivalence-release-1-4-fault: $$fault at $$level detected"; \
	done
