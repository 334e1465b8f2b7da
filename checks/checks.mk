# ==============================================================================
# checks.mk
# Own layout checks and the target that runs every own check
# ==============================================================================

CHECK_DIR      ?= $(BUILD_DIR)/checks
CHECK_LINE_DIR ?= $(BUILD_DIR)/vtsel_line
CHECK_TOP_DIR  ?= $(BUILD_DIR)/vtsel_top
CHECK_PYTHON   ?= $(PYTHON_EXE)

.PHONY: check-utilization check-tm2-spacing own-checks check-flat-timing-fault check-clock-slew-fault \
        check-clock-slew-unlimited-fault check-grade-parity check-grade-parity-fault

# ------------------------------------------------------------------------------
# Flat design inputs
# ------------------------------------------------------------------------------
# The flat sessions read the top's constraints on the top's layout first,
# with the partition's timing view and the top's own parasitics, then link
# the flat netlist with the partition's SRAM abstracts: $(1) mode, $(2) corner
check_flat_env += CHECK_TOP_DB=$(abspath $(CHECK_TOP_DIR)/final.odb) \
  CHECK_TOP_SPEF=$(abspath $(CHECK_DIR)/spef/top_$(2).spef) \
  CHECK_VIEW_LIBS="$(abspath $(CHECK_LINE_DIR)/vtsel_line_$(2).lib)" \
  CHECK_BLOCK_LEFS="$(foreach s,$(vtsel_line_SRAMS),$(SRAM_DIR)/lef/$(s).lef)"

# ------------------------------------------------------------------------------
# Utilization and channels
# ------------------------------------------------------------------------------
# 52% is the figure the partition core was sized for. A band of 2 points
# either side holds every layout whose core, sized again from its own cells
# at 52%, would differ by less than 4% in area.
CHECK_UTILIZATION           ?= 52.0
CHECK_UTILIZATION_TOLERANCE ?= 2.0
CHECK_ASPECT                ?= 1.5
CHECK_ASPECT_TOLERANCE      ?= 0.03
CHECK_CHANNEL               ?= 25.0

CHECK_KIT_LEFS = $(TECH_LEF) $(CELL_LEF) \
  $(foreach s,$(vtsel_line_SRAMS) $(vtsel_top_SRAMS),$(SRAM_DIR)/lef/$(s).lef)

check-utilization:
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	echo "partition: $(CHECK_LINE_DIR)/final.def"; \
	$(CHECK_PYTHON) checks/utilization.py --level partition --def $(CHECK_LINE_DIR)/final.def \
	  --lef $(CHECK_KIT_LEFS) \
	  --utilization $(CHECK_UTILIZATION) --utilization-tolerance $(CHECK_UTILIZATION_TOLERANCE) \
	  --aspect $(CHECK_ASPECT) --aspect-tolerance $(CHECK_ASPECT_TOLERANCE) \
	  > $(CHECK_DIR)/utilization_partition.txt || status=1; cat $(CHECK_DIR)/utilization_partition.txt; \
	echo "top: $(CHECK_TOP_DIR)/final.def"; \
	$(CHECK_PYTHON) checks/utilization.py --level top --def $(CHECK_TOP_DIR)/final.def \
	  --lef $(CHECK_KIT_LEFS) $(CHECK_LINE_DIR)/vtsel_line.lef \
	  --channel $(CHECK_CHANNEL) --instances u_line0 u_line1 u_line2 u_line3 \
	  > $(CHECK_DIR)/utilization_top.txt || status=1; cat $(CHECK_DIR)/utilization_top.txt; \
	if [ $$status -ne 0 ]; then echo "check-utilization: FAIL"; exit 1; fi; echo "check-utilization: PASS"

# ------------------------------------------------------------------------------
# Cell area by class
# ------------------------------------------------------------------------------
# Each level's final layout, with the LEF files that the utilization check
# reads. The classes that the utilization counts must add up to its own cell
# area. Another build's layouts are named by folder or file.
AREA_LINE_DIR    ?= $(CHECK_LINE_DIR)
AREA_TOP_DIR     ?= $(CHECK_TOP_DIR)
AREA_DEF_LINE    ?= $(AREA_LINE_DIR)/final.def
AREA_DEF_TOP     ?= $(AREA_TOP_DIR)/final.def
AREA_SPARES_LINE ?= $(AREA_LINE_DIR)/spares.txt
AREA_SPARES_TOP  ?= $(AREA_TOP_DIR)/spares.txt
AREA_LINE_LEF    ?= $(AREA_LINE_DIR)/vtsel_line.lef

area_line = $(CHECK_PYTHON) checks/area_report.py --level vtsel_line --core --def $(1) \
  --spares $(AREA_SPARES_LINE) --lef $(CHECK_KIT_LEFS) --report $(2)

.PHONY: area-report area-report-fault

area-report:
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	$(call area_line,$(AREA_DEF_LINE),$(CHECK_DIR)/area_report_vtsel_line.txt) || status=1; echo; \
	$(CHECK_PYTHON) checks/area_report.py --level vtsel_top --def $(AREA_DEF_TOP) --spares $(AREA_SPARES_TOP) \
	  --lef $(CHECK_KIT_LEFS) $(AREA_LINE_LEF) --report $(CHECK_DIR)/area_report_vtsel_top.txt || status=1; \
	if [ $$status -ne 0 ]; then echo "area-report: FAIL"; exit 1; fi; echo "area-report: PASS"

# A copy of the partition's layout with its first synthesis cell renamed, in
# its component and on its nets, which no rule can then class
AREA_FAULT_DIR  ?= $(CHECK_DIR)/fault/area
AREA_FAULT_NAME := area_fault_cell

area-report-fault:
	@rm -rf $(AREA_FAULT_DIR) && mkdir -p $(AREA_FAULT_DIR)
	@name=$$(awk '/^COMPONENTS/ { inside = 1; next } inside && $$1 == "-" && $$2 ~ /^_[0-9]+_$$/ { print $$2; exit }' \
	  $(AREA_DEF_LINE)); \
	test -n "$$name" || { echo "area-report-fault: no synthesis cell in $(AREA_DEF_LINE)"; exit 2; }; \
	sed -e "s/^\( *- \)$$name /\1$(AREA_FAULT_NAME) /" -e "s/( $$name /( $(AREA_FAULT_NAME) /g" $(AREA_DEF_LINE) \
	  > $(AREA_FAULT_DIR)/final.def; \
	grep -q "^ *- $(AREA_FAULT_NAME) " $(AREA_FAULT_DIR)/final.def && ! grep -q "( $$name " $(AREA_FAULT_DIR)/final.def \
	  || { echo "area-report-fault: the fault was not planted"; exit 2; }; \
	echo "area-report-fault: deliberate fault, $$name renamed $(AREA_FAULT_NAME) in a copy of the partition's layout"; \
	$(call area_line,$(AREA_FAULT_DIR)/final.def,$(AREA_FAULT_DIR)/area_report.txt) > $(AREA_FAULT_DIR)/area_report.log 2>&1; \
	status=$$?; grep '^FAIL' $(AREA_FAULT_DIR)/area_report.log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL instance $(AREA_FAULT_NAME) .*no rule classes it' $(AREA_FAULT_DIR)/area_report.log; then \
	  echo "area-report-fault: detected"; else echo "area-report-fault: NOT detected (exit $$status)"; exit 1; fi

# ------------------------------------------------------------------------------
# TopMetal2 spacing
# ------------------------------------------------------------------------------
CHECK_TM2_GDS ?= $(CHECK_TOP_DIR)/final.gds

check-tm2-spacing:
	@mkdir -p $(CHECK_DIR)
	@echo "layout: $(CHECK_TM2_GDS)"
	@$(CHECK_PYTHON) checks/tm2_spacing.py $(CHECK_TM2_GDS) --width 5.0 --space 5.0 --run 50.0 \
	  --report $(CHECK_DIR)/tm2_spacing.txt \
	  && echo "check-tm2-spacing: PASS" || { echo "check-tm2-spacing: FAIL, places in $(CHECK_DIR)/tm2_spacing.txt"; exit 1; }

# ------------------------------------------------------------------------------
# Speed grade parity
# ------------------------------------------------------------------------------
# func136 against func at both levels, the partition's view constraints, the
# sign-off entries and the hand-off modes
GRADE_PARITY_ARGS = --levels vtsel_line vtsel_top --views constraints/vtsel_line.views.sdc \
                    --signoff signoff/vtsel_line.toml signoff/vtsel_top.toml --handoff flow/handoff.mk

check-grade-parity:
	@$(CHECK_PYTHON) checks/grade_parity.py $(GRADE_PARITY_ARGS) \
	  && echo "check-grade-parity: PASS" || { echo "check-grade-parity: FAIL"; exit 1; }

# ------------------------------------------------------------------------------
# Deliberate faults
# ------------------------------------------------------------------------------
# Each target plants a fault of tests/faults in a scratch copy and runs one
# check on it, so the target fails when the check catches the fault
CHECK_FAULT_DIR ?= $(CHECK_DIR)/fault

check-flat-timing-fault:
	@echo "check-flat-timing-fault: deliberate fault, xc_pair[9] given a 1 ns outside hold in shift"
	@rm -rf $(CHECK_FAULT_DIR)/hold && mkdir -p $(CHECK_FAULT_DIR)/hold
	@cp -r constraints $(CHECK_FAULT_DIR)/hold/
	@patch -s -p1 -d $(CHECK_FAULT_DIR)/hold < tests/faults/xc_pair_hold.patch
	@$(MAKE) --no-print-directory check-flat-timing CHECK_DIR=$(CHECK_FAULT_DIR)/hold/checks \
	  CHECK_SDC_DIR=$(CHECK_FAULT_DIR)/hold/constraints

# The cross-connect outputs given 65% of 7.349 ns outside, and the activity
# toggle's crossing left at the func bound
check-grade-parity-fault:
	@echo "check-grade-parity-fault: deliberate fault, func136 xc output delay scaled with the period, a crossing bound of 8.573 ns"
	@rm -rf $(CHECK_FAULT_DIR)/grade && mkdir -p $(CHECK_FAULT_DIR)/grade/flow
	@cp -r constraints signoff $(CHECK_FAULT_DIR)/grade/ && cp flow/handoff.mk $(CHECK_FAULT_DIR)/grade/flow/
	@sed -i 's/-max 5.573 \$$xc_outputs/-max 4.777 $$xc_outputs/' $(CHECK_FAULT_DIR)/grade/constraints/vtsel_top.func136.sdc
	@sed -i 's/set_max_delay 7.349 \(.*u_toggle_sync\)/set_max_delay 8.573 \1/' $(CHECK_FAULT_DIR)/grade/constraints/vtsel_line.func136.sdc
	@grep -q -- '-max 4.777 \$$xc_outputs' $(CHECK_FAULT_DIR)/grade/constraints/vtsel_top.func136.sdc \
	  && grep -q 'set_max_delay 8.573 .*u_toggle_sync' $(CHECK_FAULT_DIR)/grade/constraints/vtsel_line.func136.sdc \
	  || { echo "check-grade-parity-fault: the fault was not planted"; exit 2; }
	@$(CHECK_PYTHON) checks/grade_parity.py --root $(CHECK_FAULT_DIR)/grade $(GRADE_PARITY_ARGS) \
	  && echo "check-grade-parity: PASS" || { echo "check-grade-parity: FAIL"; exit 1; }

# Both clock slew faults are judged in func, the one mode that the release
# meets. For the first, the netlist is copied and the database linked, since
# only the netlist changes.
check-clock-slew-fault:
	@echo "check-clock-slew-fault: deliberate fault, every top clock tree cell at its weakest size under a 0.8 ns limit"
	@rm -rf $(CHECK_FAULT_DIR)/slew && mkdir -p $(CHECK_FAULT_DIR)/slew/vtsel_top
	@cp -r $(CHECK_SDC_DIR) $(CHECK_FAULT_DIR)/slew/constraints
	@cp $(CHECK_TOP_DIR)/final.v $(CHECK_FAULT_DIR)/slew/vtsel_top/final.v
	@ln -s $(abspath $(CHECK_TOP_DIR)/final.odb) $(CHECK_FAULT_DIR)/slew/vtsel_top/final.odb
	@patch -s -p1 -d $(CHECK_FAULT_DIR)/slew < tests/faults/clock_slew_limit.patch
	@$(CHECK_PYTHON) tests/faults/weak_clock_buffer.py $(CHECK_FAULT_DIR)/slew/vtsel_top/final.v
	@$(MAKE) --no-print-directory check-clock-slew CHECK_MODES=func CHECK_DIR=$(CHECK_FAULT_DIR)/slew/checks \
	  CHECK_TOP_DIR=$(CHECK_FAULT_DIR)/slew/vtsel_top CHECK_SDC_DIR=$(CHECK_FAULT_DIR)/slew/constraints

check-clock-slew-unlimited-fault:
	@echo "check-clock-slew-unlimited-fault: deliberate fault, func constraints of both levels without a clock path limit"
	@rm -rf $(CHECK_FAULT_DIR)/unlimited && mkdir -p $(CHECK_FAULT_DIR)/unlimited
	@cp -r $(CHECK_SDC_DIR) $(CHECK_FAULT_DIR)/unlimited/constraints
	@$(CHECK_PYTHON) tests/faults/drop_clock_slew_limit.py $(CHECK_FAULT_DIR)/unlimited/constraints/vtsel_top.func.sdc \
	  $(CHECK_FAULT_DIR)/unlimited/constraints/vtsel_line.func.sdc
	@$(MAKE) --no-print-directory check-clock-slew CHECK_MODES=func CHECK_DIR=$(CHECK_FAULT_DIR)/unlimited/checks \
	  CHECK_SDC_DIR=$(CHECK_FAULT_DIR)/unlimited/constraints

# ------------------------------------------------------------------------------
# Margins by path class
# ------------------------------------------------------------------------------
# Two check folders written by margin-report, such as two releases' layouts,
# compared class by class
MARGIN_BEFORE_DIR ?=
MARGIN_AFTER_DIR  ?=
MARGIN_LABELS     ?= before after
MARGIN_LOSS       ?= 0.05

.PHONY: margin-compare margin-report-fault

margin-compare:
	@test -n "$(MARGIN_BEFORE_DIR)" -a -n "$(MARGIN_AFTER_DIR)" \
	  || { echo "margin-compare: FAIL, MARGIN_BEFORE_DIR and MARGIN_AFTER_DIR are needed"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	@$(CHECK_PYTHON) checks/margin_table.py $(MARGIN_BEFORE_DIR) $(MARGIN_AFTER_DIR) --labels $(MARGIN_LABELS) \
	  --threshold $(MARGIN_LOSS) > $(CHECK_DIR)/margin_compare.txt \
	  && cat $(CHECK_DIR)/margin_compare.txt || { echo "margin-compare: FAIL"; exit 1; }

# Copies of a finished margin report, one left clean, which must pass: a
# report file gone, a hold section cut before its end, a class row whose
# slack is not a number, and a setup section's heading for another mode
MARGIN_FAULT_DIR ?= $(CHECK_FAULT_DIR)/margin
MARGIN_FAULTS    := missing cut unparsed heading
MARGIN_FAULT_FILE = margin_capture_fast_1p32V_m40C.txt

margin-report-fault:
	@rm -rf $(MARGIN_FAULT_DIR)
	@for case in clean $(MARGIN_FAULTS); do \
	  mkdir -p $(MARGIN_FAULT_DIR)/$$case; \
	  cp $(CHECK_DIR)/margin_*_*.txt $(MARGIN_FAULT_DIR)/$$case/ || exit 1; \
	done
	@rm $(MARGIN_FAULT_DIR)/missing/$(MARGIN_FAULT_FILE)
	@sed -i '/^# hold at/,$$d' $(MARGIN_FAULT_DIR)/cut/$(MARGIN_FAULT_FILE)
	@sed -i '0,/^reset_pins /s/^\(reset_pins \+[0-9]\+ \+[0-9]\+ \+\)[-0-9.]\+/\1n\/a/' \
	  $(MARGIN_FAULT_DIR)/unparsed/$(MARGIN_FAULT_FILE)
	@sed -i '0,/^# setup at capture /s/^# setup at capture /# setup at shift /' $(MARGIN_FAULT_DIR)/heading/$(MARGIN_FAULT_FILE)
	@for case in $(MARGIN_FAULTS); do \
	  if cmp -s $(CHECK_DIR)/$(MARGIN_FAULT_FILE) $(MARGIN_FAULT_DIR)/$$case/$(MARGIN_FAULT_FILE); then \
	    echo "margin-report-fault: the $$case fault was not planted"; exit 2; fi; \
	done
	@status=0; \
	if $(CHECK_PYTHON) checks/margin_table.py $(MARGIN_FAULT_DIR)/clean > /dev/null; then \
	  echo "clean: passes"; else echo "clean: fails"; status=1; fi; \
	for case in $(MARGIN_FAULTS); do \
	  if $(CHECK_PYTHON) checks/margin_table.py $(MARGIN_FAULT_DIR)/$$case > /dev/null 2> $(MARGIN_FAULT_DIR)/$$case.txt; \
	  then echo "$$case: not caught"; status=1; \
	  else echo "$$case: caught, `cat $(MARGIN_FAULT_DIR)/$$case.txt`"; fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "margin-report-fault: FAIL"; exit 1; fi; echo "margin-report-fault: PASS"

# ------------------------------------------------------------------------------
# Power tables
# ------------------------------------------------------------------------------
# Tables of the specification's power section from a sign-off output folder
# that holds both levels, such as the release build's build/signoff
SIGNOFF_DIR   ?= $(BUILD_DIR)/signoff
POWER_DIR     ?= $(CHECK_DIR)/power
POWER_PYTHON  ?= python3
POWER_BANKS   ?= 8
POWER_LEVELS  := vtsel_line vtsel_top

.PHONY: power-tables power-compare power-tables-fault

power-tables:
	@mkdir -p $(POWER_DIR)
	@for level in $(POWER_LEVELS); do \
	  echo "$$level: $(SIGNOFF_DIR)/$$level"; \
	  $(POWER_PYTHON) checks/power_table.py $(SIGNOFF_DIR)/$$level --banks $(POWER_BANKS) \
	    > $(POWER_DIR)/$$level.rst || { echo "power-tables: FAIL"; exit 1; }; \
	  cat $(POWER_DIR)/$$level.rst; echo; \
	done

# Before and after a change, from two sign-off output folders
POWER_BEFORE_DIR ?=
POWER_AFTER_DIR  ?=
POWER_LABELS     ?= before after

power-compare:
	@test -n "$(POWER_BEFORE_DIR)" -a -n "$(POWER_AFTER_DIR)" \
	  || { echo "power-compare: FAIL, POWER_BEFORE_DIR and POWER_AFTER_DIR are needed"; exit 1; }
	@mkdir -p $(POWER_DIR)
	@for level in $(POWER_LEVELS); do \
	  echo "$$level: $(POWER_BEFORE_DIR)/$$level against $(POWER_AFTER_DIR)/$$level"; \
	  $(POWER_PYTHON) checks/power_table.py --compare $(POWER_BEFORE_DIR)/$$level $(POWER_AFTER_DIR)/$$level \
	    --labels $(POWER_LABELS) --banks $(POWER_BANKS) \
	    > $(POWER_DIR)/$${level}_compare.rst || { echo "power-compare: FAIL"; exit 1; }; \
	  cat $(POWER_DIR)/$${level}_compare.rst; echo; \
	done

# Copies of the top's power files with one fault each, and one copy left
# clean, which must pass: a missing log, a cut line, a clock buffer taken out
# of the clock group, and no partition run beside the top
POWER_FAULT_DIR ?= $(CHECK_FAULT_DIR)/power
POWER_FAULTS    := missing unparsed total partition

power-tables-fault:
	@rm -rf $(POWER_FAULT_DIR)
	@for case in clean $(POWER_FAULTS); do \
	  for level in $(POWER_LEVELS); do \
	    mkdir -p $(POWER_FAULT_DIR)/$$case/$$level/power; \
	    cp $(SIGNOFF_DIR)/$$level/report.json $(POWER_FAULT_DIR)/$$case/$$level/ || exit 1; \
	    cp $(SIGNOFF_DIR)/$$level/power/instances.tsv $(SIGNOFF_DIR)/$$level/power/clocks.log \
	      $(POWER_FAULT_DIR)/$$case/$$level/power/ || exit 1; \
	  done; \
	done
	@rm $(POWER_FAULT_DIR)/missing/vtsel_top/power/clocks.log
	@sed -i '2s/\t[^\t]*$$//' $(POWER_FAULT_DIR)/unparsed/vtsel_top/power/instances.tsv
	@sed -i '0,/^GROUP clock /{/^GROUP clock /d}' $(POWER_FAULT_DIR)/total/vtsel_top/power/clocks.log
	@rm -r $(POWER_FAULT_DIR)/partition/vtsel_line
	@status=0; \
	if $(POWER_PYTHON) checks/power_table.py $(POWER_FAULT_DIR)/clean/vtsel_top > /dev/null; then \
	  echo "clean: passes"; else echo "clean: fails"; status=1; fi; \
	for case in $(POWER_FAULTS); do \
	  if $(POWER_PYTHON) checks/power_table.py $(POWER_FAULT_DIR)/$$case/vtsel_top > /dev/null 2> $(POWER_FAULT_DIR)/$$case.txt; \
	  then echo "$$case: not caught"; status=1; \
	  else echo "$$case: caught, `cat $(POWER_FAULT_DIR)/$$case.txt`"; fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "power-tables-fault: FAIL"; exit 1; fi; echo "power-tables-fault: PASS"

# ------------------------------------------------------------------------------
# Stuck-at coverage
# ------------------------------------------------------------------------------
# Each level's final netlist, the partition alone and the top with its four
# partition copies flattened in. The SAT solver comes from a venv of its own.
ATPG_DIR            ?= $(CHECK_DIR)/atpg
ATPG_TOOL_DIR       ?= $(BUILD_DIR)/atpg
ATPG_VENV            = $(ATPG_TOOL_DIR)/venv
ATPG_PYTHON          = $(ATPG_VENV)/bin/python
ATPG_SIMULATOR       = $(ATPG_TOOL_DIR)/faultsim
ATPG_LIBERTY        ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ATPG_LEVELS         ?= line top
ATPG_THREADS        ?= 4
ATPG_SEED           ?= 1
ATPG_TARGET         ?= 95.0
ATPG_LINE_NETLIST   ?= $(CHECK_LINE_DIR)/final.v
ATPG_TOP_NETLIST    ?= $(CHECK_TOP_DIR)/final.v
ATPG_LINE_CHAINS    ?= $(CHECK_LINE_DIR)/scan_chains.txt
ATPG_TOP_CHAINS     ?= $(CHECK_TOP_DIR)/scan_chains.txt

# Every eighth random block asserts rst_n in the capture cycle, which the
# tester procedure allows once scan_mode no longer holds the resets; 0 leaves
# rst_n high, as release 1.4's procedure requires
ATPG_RESET_PATTERNS ?= 8

# Registers that capture SRAM read data, masked at unload
ATPG_LINE_MASK := 'u_rx_pipeline\.pointer_context\[' 'u_rx_pipeline\.overhead_context\[' 'u_status_port\.status_data\['
ATPG_TOP_MASK  := $(ATPG_LINE_MASK) 'u_pair_banks\.state_read\[' 'u_pair_banks\.provision_read\['

# The partition's outputs feed the top's logic, so they count as observed;
# the top's are not strobed by the tester
ATPG_ARGS_line = --netlist $(ATPG_LINE_NETLIST) --top vtsel_line --chains $(ATPG_LINE_CHAINS) \
                 --mask $(ATPG_LINE_MASK) --pulse rx_clk sys_clk --observe-outputs
ATPG_ARGS_top  = --netlist $(ATPG_TOP_NETLIST) $(ATPG_LINE_NETLIST) --top vtsel_top \
                 --chains $(ATPG_LINE_CHAINS) $(addsuffix /,$(CHECK_INSTANCES)) --chains $(ATPG_TOP_CHAINS) - \
                 --mask $(ATPG_TOP_MASK) --pulse scan_clk --held sys_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3

.PHONY: atpg-coverage atpg-coverage-listed atpg-fault atpg-tools

$(ATPG_PYTHON):
	@mkdir -p $(ATPG_TOOL_DIR)
	python3 -m venv $(ATPG_VENV)
	$(ATPG_VENV)/bin/pip install --quiet python-sat==1.9.dev27

$(ATPG_SIMULATOR): checks/atpg/faultsim.cpp
	@mkdir -p $(ATPG_TOOL_DIR)
	g++ -O2 -std=c++17 -pthread -o $@ $<

atpg-tools: $(ATPG_PYTHON) $(ATPG_SIMULATOR)

# One level: $(1) level, $(2) output folder, $(3) extra arguments
atpg_run = $(ATPG_PYTHON) checks/atpg/atpg.py $(ATPG_ARGS_$(1)) --liberty $(ATPG_LIBERTY) \
           --reset-patterns $(ATPG_RESET_PATTERNS) --seed $(ATPG_SEED) --threads $(ATPG_THREADS) \
           --faultsim $(ATPG_SIMULATOR) --random-blocks 512 --stall 16 --out $(2) $(3) > $(2).log 2>&1

atpg-coverage: atpg-tools
	@echo "atpg-coverage at commit $$(git rev-parse --short HEAD)$$(test -z "$$(git status --porcelain)" \
	  || echo ' with uncommitted changes'), seed $(ATPG_SEED), reset patterns $(ATPG_RESET_PATTERNS)"
	@mkdir -p $(ATPG_DIR); failed=""; below=""; \
	for level in $(ATPG_LEVELS); do \
	  case $$level in line) ;; top) ;; *) echo "atpg-coverage: no level $$level"; exit 1 ;; esac; \
	done; \
	$(foreach level,$(ATPG_LEVELS), \
	  start=$$(date +%s); \
	  if $(call atpg_run,$(level),$(ATPG_DIR)/$(level)); then \
	    sed -n '/^level/,$$p' $(ATPG_DIR)/$(level).log; \
	    coverage=$$(sed -n 's/^FIGURE test_coverage //p' $(ATPG_DIR)/$(level).log); \
	    echo "$(level): $$(( $$(date +%s) - start )) s"; \
	    if [ -z "$$coverage" ]; then failed="$$failed $(level)"; \
	    elif ! awk "BEGIN { exit !($$coverage >= $(ATPG_TARGET)) }"; then below="$$below $(level)"; fi; \
	  else tail -20 $(ATPG_DIR)/$(level).log; failed="$$failed $(level)"; fi; ) \
	if [ -n "$$failed" ]; then echo "atpg-coverage: FAIL, no figure for$$failed"; exit 1; fi; \
	if [ -n "$$below" ]; then echo "atpg-coverage: FAIL, test coverage below $(ATPG_TARGET)% at$$below"; exit 1; fi; \
	echo "atpg-coverage: PASS, test coverage at least $(ATPG_TARGET)% at every level"

# make signoff runs the coverage as a listed miss while tb/pending holds the
# row atpg-coverage: it must fail on the 95% target alone, and it fails the
# target if it passes (the row is then taken out) or stops for any other cause
atpg-coverage-listed:
	@rm -f $(ATPG_DIR)/listed.log; mkdir -p $(ATPG_DIR)
	@if $(MAKE) --no-print-directory atpg-coverage > $(ATPG_DIR)/listed.log 2>&1; then \
	  cat $(ATPG_DIR)/listed.log; echo "atpg-coverage-listed: FAIL, the target is met, take the row atpg-coverage out of tb/pending"; exit 1; fi
	@cat $(ATPG_DIR)/listed.log
	@grep -q '^atpg-coverage          ' tb/pending \
	  || { echo "atpg-coverage-listed: FAIL, coverage below the target with no row atpg-coverage in tb/pending"; exit 1; }
	@grep -q '^atpg-coverage: FAIL, test coverage below' $(ATPG_DIR)/listed.log \
	  || { echo "atpg-coverage-listed: FAIL, the coverage run stopped for another cause"; exit 1; }
	@echo "atpg-coverage-listed: PASS, below the target as tb/pending lists it (row atpg-coverage)"

# A redundant OR input planted in front of one D pin of a partition copy must
# come out as redundant, its other faults as detected
ATPG_FAULT_FLOP ?= u_config_shadow.shadow[3]$$_DFF_PP0_

atpg-fault: atpg-tools
	@rm -rf $(ATPG_DIR)/fault && mkdir -p $(ATPG_DIR)/fault
	@$(ATPG_PYTHON) checks/atpg/plant.py --netlist $(ATPG_LINE_NETLIST) --instance '$(ATPG_FAULT_FLOP)' --pin D \
	  --redundant --out $(ATPG_DIR)/fault/final.v
	@$(call atpg_run,line,$(ATPG_DIR)/fault/line,--netlist $(ATPG_DIR)/fault/final.v) \
	  || { tail -20 $(ATPG_DIR)/fault/line.log; echo "atpg-fault: FAIL, the run stopped"; exit 1; }
	@grep '^atpg_planted' $(ATPG_DIR)/fault/line/faults.txt
	@grep -q '^atpg_planted_or B 0 UR ' $(ATPG_DIR)/fault/line/faults.txt && \
	 grep -q '^atpg_planted_and X 0 UR ' $(ATPG_DIR)/fault/line/faults.txt && \
	 grep -q '^atpg_planted_or B 1 D[TR] ' $(ATPG_DIR)/fault/line/faults.txt && \
	 echo "atpg-fault: PASS, the planted redundant faults are reported undetected and redundant" || \
	 { echo "atpg-fault: FAIL, the planted faults were not classed as expected"; exit 1; }

# ------------------------------------------------------------------------------
# Every own check
# ------------------------------------------------------------------------------
# Each runs even when one before it failed; the target fails if any did
OWN_CHECKS := check-flat-timing check-clock-tree check-utilization check-tm2-spacing check-grade-parity \
              check-clock-slew scan-shift-sim

own-checks:
	@mkdir -p $(CHECK_DIR)
	@failed=""; \
	for target in $(OWN_CHECKS); do \
	  echo "=== $$target"; \
	  $(MAKE) --no-print-directory $$target > $(CHECK_DIR)/$$target.log 2>&1 || failed="$$failed $$target"; \
	  cat $(CHECK_DIR)/$$target.log; \
	done; \
	echo "=== own checks"; \
	for target in $(OWN_CHECKS); do \
	  case " $$failed " in *" $$target "*) echo "FAIL $$target" ;; *) echo "PASS $$target" ;; esac; \
	done; \
	test -z "$$failed"

include checks/integration.mk

# ------------------------------------------------------------------------------
# Reset inputs of the SRAM enable gates
# ------------------------------------------------------------------------------
# Each level's final netlist, read with the cells' functions. The verdict
# lines are kept as they are, and only a run without one fails.
SRAM_GATE_LIBERTY ?= $(CELL_TYP)

.PHONY: sram-gate-reset sram-gate-reset-fault

sram-gate-reset:
	@mkdir -p $(CHECK_DIR)/sram_gate_reset; failed=""; \
	for level in line top; do \
	  netlist=$$(test $$level = top && echo $(CAPTURE_TOP_FINAL) || echo $(CAPTURE_LINE_FINAL)); \
	  $(CHECK_PYTHON) checks/sram_gate_reset.py --netlist $$netlist --liberty $(SRAM_GATE_LIBERTY) \
	    > $(CHECK_DIR)/sram_gate_reset/$$level.log 2>&1; status=$$?; \
	  cat $(CHECK_DIR)/sram_gate_reset/$$level.log; echo "$$level: exit $$status"; \
	  grep -q '^SRAM GATE RESET' $(CHECK_DIR)/sram_gate_reset/$$level.log || failed="$$failed $$level"; done; \
	if [ -n "$$failed" ]; then echo "sram-gate-reset: FAIL, no verdict for$$failed"; exit 1; fi

# The status write enable register left without its reset in a copy of the
# partition: its gate's reset input must then be reported as able to act
sram-gate-reset-fault:
	@mkdir -p $(CHECK_DIR)/sram_gate_reset
	@$(CHECK_PYTHON) checks/capture_fault.py --netlist $(CAPTURE_LINE_FINAL) \
	  --instance 'u_rx_pipeline.status_write_enable' --pin RESET_B --value "1'b1" \
	  --out $(CHECK_DIR)/sram_gate_reset/line_fault.v
	@$(CHECK_PYTHON) checks/sram_gate_reset.py --netlist $(CHECK_DIR)/sram_gate_reset/line_fault.v \
	  --liberty $(SRAM_GATE_LIBERTY) > $(CHECK_DIR)/sram_gate_reset/line_fault.log 2>&1; \
	status=$$?; grep -A4 'u_status_ram.u_macro/A_MEN' $(CHECK_DIR)/sram_gate_reset/line_fault.log; \
	tail -1 $(CHECK_DIR)/sram_gate_reset/line_fault.log; \
	if [ $$status -eq 1 ] && grep -q '^SRAM GATE RESET: 1 of 6' $(CHECK_DIR)/sram_gate_reset/line_fault.log; then \
	  echo "sram-gate-reset-fault: caught"; else echo "sram-gate-reset-fault: NOT caught"; exit 1; fi
