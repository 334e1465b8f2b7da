# ==============================================================================
# release_1_6.mk
# Final netlists against release 1.6's, scan mode off
# ==============================================================================

.PHONY: equivalence-release-1-6 equivalence-release-1-6-fault

EQ_1_6_DIR      ?= $(REAL_BUILD)/equivalence_1_6
EQ_1_6_NETLISTS ?= $(BUILD_DIR)
EQ_1_6_RELEASE  ?= $(RELEASE_1_6_DIR)

# Release 1.8 changes the top's function, so by default the partition alone
# is compared. EQ_1_6_LEVELS="vtsel_line vtsel_top" compares both levels of a
# layout that keeps the top's function, such as release 1.7's.
EQ_1_6_LEVELS          ?= vtsel_line
eq_1_6_boxes_vtsel_top := vtsel_line

eq_1_6_libs   = $(CELL_SLOW) $(foreach s,$($(1)_SRAMS),$(SRAM_DIR)/lib/$(s)_slow_1p08V_125C.lib)
eq_1_6_clocks = $(shell sed -n 's/^clock: \[\(.*\)\]$$/\1/p' tools/eqcheck/$(1).yaml.in)

# ------------------------------------------------------------------------------
# Netlist edits
# ------------------------------------------------------------------------------
# scan_out leaves the port list and stays a wire, since the two layouts may
# stitch their chains in another order
eq_1_6_no_scan_out = awk '/^module / { header = 1 } header && $$1 == "scan_out," { next } \
  header && /\);$$/ { header = 0 } $$1 == "output" && $$NF == "scan_out;" { sub(/output/, "wire") } { print }'

# A box of a partition at its pins, from the header of its release netlist
eq_1_6_box = awk '/^module / { on = 1; print "(* blackbox *)" } on && ports && ($$1 == "wire" || NF == 0) { print "endmodule"; exit } \
  on { print; if ($$1 == "input" || $$1 == "output") ports = 1 }'

# ------------------------------------------------------------------------------
# One level
# ------------------------------------------------------------------------------
# The release's netlist is the golden one. The job's exit status is kept in
# status and its verdict printed; the caller judges it.
# $(1) level, $(2) netlist, $(3) folder
define eq_1_6_job
	rm -rf $(3) && mkdir -p $(3)/in
	$(eq_1_6_no_scan_out) $(EQ_1_6_RELEASE)/$(1)/final.v > $(3)/in/release.v
	$(eq_1_6_no_scan_out) $(2) > $(3)/in/netlist.v
	for netlist in $(3)/in/release.v $(3)/in/netlist.v; do \
	  if sed -n '/^module /,/);$$/p' $$netlist | grep -qw scan_out || grep -q '^ *output.* scan_out;' $$netlist; then \
	    echo "equivalence release 1.6 $(1): scan_out still a port of $$netlist"; exit 1; fi; \
	done
	echo '// boxes of $(1)' > $(3)/in/boxes.v
	for box in $(eq_1_6_boxes_$(1)); do \
	  $(eq_1_6_box) $(EQ_1_6_RELEASE)/$$box/final.v >> $(3)/in/boxes.v; \
	  grep -q '^endmodule' $(3)/in/boxes.v || { echo "equivalence release 1.6 $(1): no ports of $$box"; exit 1; }; \
	done
	sed -e "s|@LIBS@|$(subst $(space),$(comma) ,$(foreach l,$(call eq_1_6_libs,$(1)),'$(l)'))|" \
	  -e "s|@TOP@|$(1)|" -e "s|@CLOCKS@|$(call eq_1_6_clocks,$(1))|" \
	  -e "s|^threads: .*|threads: $(THREADS)|" tools/eqcheck/release_netlist.yaml.in > $(3)/job.yaml
	grep -q '^clock: \[.\+\]$$' $(3)/job.yaml || { echo "equivalence release 1.6 $(1): no clocks"; exit 1; }
	cd $(3) && start=$$(date +%s.%N); $(EQUIV_EXE) --config job.yaml > eqcheck.log 2>&1; \
	  echo $$? > status; end=$$(date +%s.%N); \
	  grep -m 1 'Verdict' eqcheck.log | sed 's/^.*Verdict/equivalence release 1.6 $(1): Verdict/'; \
	  echo "equivalence release 1.6 $(1): exit $$(cat status) after $$(echo "$$start $$end" | awk '{ printf "%.1f", $$2 - $$1 }') s"
endef

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------
# The final netlist of each level of EQ_1_6_LEVELS against release 1.6's,
# the partition a box at the top. The release copy is checked against its
# sums first.
equivalence-release-1-6:
	@$(MAKE) --no-print-directory release-1-6-check RELEASE_1_6_DIR=$(EQ_1_6_RELEASE) > /dev/null \
	  || { echo "equivalence release 1.6: $(EQ_1_6_RELEASE) is not release 1.6 (make release-1-6)"; exit 1; }
	$(call eq_1_6_job,vtsel_line,$(EQ_1_6_NETLISTS)/vtsel_line/final.v,$(EQ_1_6_DIR)/vtsel_line)
	$(if $(filter vtsel_top,$(EQ_1_6_LEVELS)),$(call eq_1_6_job,vtsel_top,$(EQ_1_6_NETLISTS)/vtsel_top/final.v,$(EQ_1_6_DIR)/vtsel_top))
	@failed=""; for level in $(EQ_1_6_LEVELS); do \
	  test "$$(cat $(EQ_1_6_DIR)/$$level/status)" = 0 || failed="$$failed $$level"; done; \
	  if [ -n "$$failed" ]; then echo "equivalence release 1.6: FAIL in$$failed"; exit 1; fi; \
	  echo "equivalence release 1.6: PASS, $(EQ_1_6_LEVELS) equal to release 1.6 with scan_mode and scan_en at 0"

# ------------------------------------------------------------------------------
# Planted faults
# ------------------------------------------------------------------------------
# The output buffer of one port made an inverter in a copy of each compared
# level's netlist must give NOT-EQUIVALENT at that port. A copy with every
# register renamed and the scan data of two flops swapped must still pass, so
# a pass rests on more than equal text.
EQ_1_6_FAULT_DIR      ?= $(REAL_BUILD)/equivalence_1_6_fault
eq_1_6_port_vtsel_line := status_data[0]
eq_1_6_port_vtsel_top  := cfg_out_data[0]

eq_1_6_inverted = awk -v port='$(eq_1_6_port_$(1))' 'NR == FNR { if (previous ~ /^ sg13g2_buf_[0-9]+ / && $$0 == "    .X(" port "));") target = FNR; \
  previous = $$0; next } FNR == target - 1 { sub(/sg13g2_buf_/, "sg13g2_inv_") } FNR == target { sub(/\.X\(/, ".Y(") } { print }'

eq_1_6_renamed = awk 'NR == FNR { if (/^    \.SCD\(/ && !/spare_/ && count < 2) line[++count] = FNR; text[FNR] = $$0; next } \
  FNR == line[1] { print text[line[2]]; next } FNR == line[2] { print text[line[1]]; next } \
  { sub(/^ sg13g2_s?dfrbpq_[0-9]+ \\[^ ]*/, "&_renamed") } { print }'

# $(1) level
define eq_1_6_fault
	mkdir -p $(EQ_1_6_FAULT_DIR)/copies
	$(call eq_1_6_inverted,$(1)) $(EQ_1_6_NETLISTS)/$(1)/final.v $(EQ_1_6_NETLISTS)/$(1)/final.v \
	  > $(EQ_1_6_FAULT_DIR)/copies/$(1)_inverted.v
	test "$$(diff $(EQ_1_6_NETLISTS)/$(1)/final.v $(EQ_1_6_FAULT_DIR)/copies/$(1)_inverted.v | grep -c '^>')" = 2 \
	  || { echo "equivalence-release-1-6-fault: no buffer drives $(eq_1_6_port_$(1)) in $(1)"; exit 1; }
	$(call eq_1_6_job,$(1),$(EQ_1_6_FAULT_DIR)/copies/$(1)_inverted.v,$(EQ_1_6_FAULT_DIR)/$(1)_inverted)
	test "$$(cat $(EQ_1_6_FAULT_DIR)/$(1)_inverted/status)" = 1 \
	  && grep -q 'Verdict: NOT-EQUIVALENT' $(EQ_1_6_FAULT_DIR)/$(1)_inverted/eqcheck.log \
	  || { echo "equivalence-release-1-6-fault: $(1), $(eq_1_6_port_$(1)) inverted, not detected"; exit 1; }
	grep -qF '"golden":"$(eq_1_6_port_$(1))"' $(EQ_1_6_FAULT_DIR)/$(1)_inverted/report.json \
	  || { echo "equivalence-release-1-6-fault: $(1), the difference is not reported at $(eq_1_6_port_$(1))"; exit 1; }
	echo "equivalence-release-1-6-fault: $(1), $(eq_1_6_port_$(1)) inverted, detected"
	$(eq_1_6_renamed) $(EQ_1_6_NETLISTS)/$(1)/final.v $(EQ_1_6_NETLISTS)/$(1)/final.v > $(EQ_1_6_FAULT_DIR)/copies/$(1)_renamed.v
	test "$$(diff $(EQ_1_6_NETLISTS)/$(1)/final.v $(EQ_1_6_FAULT_DIR)/copies/$(1)_renamed.v | grep -c '^> *\.SCD(')" = 2 \
	  || { echo "equivalence-release-1-6-fault: no two scan flops to swap in $(1)"; exit 1; }
	$(call eq_1_6_job,$(1),$(EQ_1_6_FAULT_DIR)/copies/$(1)_renamed.v,$(EQ_1_6_FAULT_DIR)/$(1)_renamed)
	test "$$(cat $(EQ_1_6_FAULT_DIR)/$(1)_renamed/status)" = 0 \
	  || { echo "equivalence-release-1-6-fault: $(1), registers renamed and scan data swapped, not proved equal"; exit 1; }
	renamed=$$(grep -o '"renamed_count":[0-9]*' $(EQ_1_6_FAULT_DIR)/$(1)_renamed/report.json | cut -d: -f2); \
	  test "$${renamed:-0}" -gt 0 || { echo "equivalence-release-1-6-fault: $(1), no register paired as renamed"; exit 1; }; \
	  echo "equivalence-release-1-6-fault: $(1), $$renamed registers renamed and scan data swapped, proved equal"
endef

equivalence-release-1-6-fault:
	@echo "equivalence-release-1-6-fault: deliberate fault, one output buffer of a copy of each compared final netlist made an inverter"
	@$(MAKE) --no-print-directory release-1-6-check RELEASE_1_6_DIR=$(EQ_1_6_RELEASE) > /dev/null \
	  || { echo "equivalence-release-1-6-fault: $(EQ_1_6_RELEASE) is not release 1.6 (make release-1-6)"; exit 1; }
	@rm -rf $(EQ_1_6_FAULT_DIR)
	$(call eq_1_6_fault,vtsel_line)
	$(if $(filter vtsel_top,$(EQ_1_6_LEVELS)),$(call eq_1_6_fault,vtsel_top))
