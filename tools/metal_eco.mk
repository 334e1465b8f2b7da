# ==============================================================================
# metal_eco.mk
# Metal-only change of a released layout
# ==============================================================================

# A metal-only change starts from a release's final layouts, which make gds
# rebuilds from rtl/ as that release froze it. The change names its start,
# its patch script and its RTL patches, on make's command line or in a file
# given as ECO_SETTINGS. Release 1.2 (commit e4c0ddc) was made with these:
#
#   ECO_SUMS         = eco/release_1_1.sha256
#   ECO_SCRIPT       = flow/scripts/eco_status_refresh.tcl
#   ECO_RTL_PATCHES  = eco/rtl/status_refresh.patch
#   ECO_PATHS_SCRIPT = flow/scripts/eco_paths.tcl
#
# No target here is part of make ci or make signoff.

.PHONY: eco eco-settings eco-rtl eco-base eco-synth eco-line eco-top eco-picture eco-paths eco-top-check \
        eco-top-check-fault eco-line-fault eco-base-fault

ECO_SETTINGS ?=
ifneq ($(ECO_SETTINGS),)
include $(ECO_SETTINGS)
endif

ECO_SUMS         ?=
ECO_SCRIPT       ?=
ECO_RTL_PATCHES  ?=
ECO_PATHS_SCRIPT ?=
ECO_FAULT_SCRIPT ?= tests/faults/eco_cell_moved.tcl

ECO_DIR       := $(BUILD_DIR)/eco
ECO_RTL       := build/eco/rtl
ECO_BASE_DIR  := $(BUILD_DIR)/base
ECO_VARIANT   := eco
ECO_LINE_DIR  := $(ECO_DIR)/vtsel_line
ECO_PATCH_LOG := $(BUILD_DIR)/vtsel_line/eco_patch.log

# The router adds no cell: antennas are mended with metal alone
ECO_ROUTE_ARGS := -bridge_antennas

eco_results = $(BUILD_DIR)/$(1)/$(LAYOUT_WORK)/results/ihp-sg13g2/$(1)/$(ECO_VARIANT)
eco_reports = $(BUILD_DIR)/$(1)/$(LAYOUT_WORK)/reports/ihp-sg13g2/$(1)/$(ECO_VARIANT)
eco_logs    = $(BUILD_DIR)/$(1)/$(LAYOUT_WORK)/logs/ihp-sg13g2/$(1)/$(ECO_VARIANT)

# A target of the change stops here unless its start and patch script are named
eco-settings:
	@test -n "$(ECO_SUMS)" -a -n "$(ECO_SCRIPT)" \
	  || { echo "eco: name ECO_SUMS and ECO_SCRIPT (and ECO_RTL_PATCHES), or an ECO_SETTINGS file"; exit 1; }
	@for file in $(ECO_SUMS) $(ECO_SCRIPT) $(ECO_RTL_PATCHES); do \
	  test -f $$file || { echo "eco: $$file does not exist"; exit 1; }; \
	done

eco: eco-settings
	$(MAKE) eco-base
	$(MAKE) eco-synth
	$(MAKE) eco-line
	$(MAKE) views-line
	$(MAKE) eco-top

# ------------------------------------------------------------------------------
# Start
# ------------------------------------------------------------------------------
# A kept copy that still matches the base release's sums is used again, so
# make eco can run twice; otherwise the levels of make gds must match them
eco_base_files := final.def final.odb final.gds final.v spares.txt scan_chains.txt

eco-base: eco-settings
	@if (cd $(ECO_BASE_DIR) 2>/dev/null && sha256sum --quiet -c $(CURDIR)/$(ECO_SUMS)); then \
	  echo "eco-base: kept copy matches $(ECO_SUMS)"; \
	elif (cd $(BUILD_DIR) && sha256sum -c $(CURDIR)/$(ECO_SUMS)); then \
	  rm -rf $(ECO_BASE_DIR); \
	  for level in vtsel_line vtsel_top; do \
	    mkdir -p $(ECO_BASE_DIR)/$$level; \
	    for file in $(eco_base_files); do cp $(BUILD_DIR)/$$level/$$file $(ECO_BASE_DIR)/$$level/; done; \
	    cp $(BUILD_DIR)/$$level/final_summary_*.txt $(ECO_BASE_DIR)/$$level/; \
	    cp $(BUILD_DIR)/$$level/$(LAYOUT_WORK)/results/ihp-sg13g2/$$level/base/5_4_eco_markers.txt \
	       $(ECO_BASE_DIR)/$$level/router_markers.txt; \
	  done; \
	  cp $(BUILD_DIR)/vtsel_line/vtsel_line.lef $(BUILD_DIR)/vtsel_line/vtsel_line_*.lib $(ECO_BASE_DIR)/vtsel_line/; \
	  echo "eco-base: layouts of $(ECO_SUMS) kept in $(ECO_BASE_DIR)"; \
	else \
	  echo "eco-base: the layouts differ from $(ECO_SUMS), run make gds from rtl/ first"; exit 1; \
	fi

# ------------------------------------------------------------------------------
# RTL of the change and its netlist
# ------------------------------------------------------------------------------
# The patches are applied to a copy of rtl/, with design files that name the
# copy for the change's sign-off. The copy is made again only when its inputs'
# content differs, so the netlist is not synthesized again for nothing.
ECO_RTL_INPUTS = $(ECO_RTL_PATCHES) $(sort $(shell find rtl -type f)) designs/vtsel_line.json design.json
ECO_LINE_RTL   = $(call rtl_files,$(ECO_RTL)/common $(ECO_RTL)/line)

eco-rtl: $(ECO_DIR)/rtl.sha256

$(ECO_DIR)/rtl.sha256: eco-settings
	@mkdir -p $(ECO_DIR)
	@cat $(ECO_RTL_INPUTS) | sha256sum > $@.new
	@if cmp -s $@.new $@ && test -d $(ECO_DIR)/rtl; then \
	  rm $@.new; echo "eco-rtl: copy in $(ECO_RTL) up to date"; \
	else \
	  rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/designs && mkdir -p $(ECO_DIR)/designs && cp -r rtl $(ECO_DIR)/rtl && \
	  for patch in $(ECO_RTL_PATCHES); do patch -p1 -s -d $(ECO_DIR) < $$patch || exit 1; done && \
	  sed 's#"rtl/#"$(ECO_RTL)/#' designs/vtsel_line.json > $(ECO_DIR)/designs/vtsel_line.json && \
	  sed 's#"rtl/#"$(ECO_RTL)/#' design.json > $(ECO_DIR)/design.json && \
	  mv $@.new $@ && echo "eco-rtl: rtl/ with$(if $(ECO_RTL_PATCHES),$(addprefix $(space),$(ECO_RTL_PATCHES)), no patch) in $(ECO_RTL)"; \
	fi

eco-synth: $(ECO_LINE_DIR)/synth.v

$(ECO_LINE_DIR)/synth.v: $(ECO_DIR)/rtl.sha256 $(call level_sdc,vtsel_line) tools/synth.tcl
	mkdir -p $(ECO_LINE_DIR)/synth
	printf '%s\n' $(abspath $(ECO_LINE_RTL)) > $(ECO_LINE_DIR)/synth/sources.f
	SYNTH_TOP=vtsel_line SYNTH_OUT_DIR=$(ECO_LINE_DIR)/synth SYNTH_THREADS=$(THREADS) \
	SYNTH_SDC=$(abspath $(call level_sdc,vtsel_line)) SYNTH_SOURCES=$(ECO_LINE_DIR)/synth/sources.f \
	SYNTH_LIBS="$(call slow_libs,vtsel_line)" SYNTH_LEFS="$(call level_lefs,vtsel_line)" \
	SYNTH_BLACKBOXES="" SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	$(SYNTH_EXE) tools/synth.tcl > $(ECO_LINE_DIR)/synth/synth.log 2>&1 \
	  || { tail -20 $(ECO_LINE_DIR)/synth/synth.log; exit 1; }
	cp $(ECO_LINE_DIR)/synth/synth.v $@

# ------------------------------------------------------------------------------
# Partition patch
# ------------------------------------------------------------------------------
# The patch script writes the fill stage of a flow variant of its own, whose
# final report and GDS merge are the stock flow's. It takes the environment
# below, stops on any cell added, removed, moved or resized, and writes the
# spares it took as a line "cells NAME ..." of its record.
eco-line: eco-settings
	test -f $(ECO_BASE_DIR)/vtsel_line/final.odb || { echo "eco-line: no start, run make eco-base"; exit 1; }
	rm -rf $(call eco_results,vtsel_line) $(call eco_reports,vtsel_line) $(call eco_logs,vtsel_line)
	mkdir -p $(call eco_results,vtsel_line) $(call eco_reports,vtsel_line) $(call eco_logs,vtsel_line)
	ECO_START_DB=$(ECO_BASE_DIR)/vtsel_line/final.odb ECO_OUT_DB=$(call eco_results,vtsel_line)/6_1_fill.odb \
	ECO_RECORD=$(BUILD_DIR)/vtsel_line/eco_patch.txt ECO_DRC_REPORT=$(call eco_reports,vtsel_line)/eco_route_drc.rpt \
	ECO_ROUTE_ARGS="$(ECO_ROUTE_ARGS)" FASTROUTE_SCRIPT=$(CURDIR)/flow/scripts/fastroute.tcl \
	MIN_ROUTING_LAYER=$(call config_value,vtsel_line,MIN_ROUTING_LAYER) \
	MAX_ROUTING_LAYER=$(call config_value,vtsel_line,MAX_ROUTING_LAYER) \
	  $(LAYOUT_EXE) -threads $(THREADS) -exit $(ECO_SCRIPT) > $(ECO_PATCH_LOG) 2>&1 \
	  || { tail -30 $(ECO_PATCH_LOG); exit 1; }
	grep '^eco:' $(ECO_PATCH_LOG)
	cp $(call orfs_results,vtsel_line)/6_1_fill.sdc $(call orfs_results,vtsel_line)/6_final.sdc $(call eco_results,vtsel_line)/
	$(call orfs_call,vtsel_line) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds > $(BUILD_DIR)/vtsel_line/layout_eco_finish.log 2>&1 \
	  || { tail -30 $(BUILD_DIR)/vtsel_line/layout_eco_finish.log; exit 1; }
	cp $(call eco_results,vtsel_line)/6_final.def $(BUILD_DIR)/vtsel_line/final.def
	cp $(call eco_results,vtsel_line)/6_final.gds $(BUILD_DIR)/vtsel_line/final.gds
	cp $(call eco_results,vtsel_line)/6_final.v   $(BUILD_DIR)/vtsel_line/final.v
	cp $(call eco_results,vtsel_line)/6_final.odb $(BUILD_DIR)/vtsel_line/final.odb
	sed -n 's/^cells //p' $(BUILD_DIR)/vtsel_line/eco_patch.txt | tr ' ' '\n' > $(BUILD_DIR)/vtsel_line/spares_used.txt
	awk 'NR == FNR { used[$$1] = 1; next } !($$1 in used)' $(BUILD_DIR)/vtsel_line/spares_used.txt \
	  $(ECO_BASE_DIR)/vtsel_line/spares.txt > $(BUILD_DIR)/vtsel_line/spares.txt
	$(call spares_check_run,vtsel_line,$(BUILD_DIR)/vtsel_line/final.odb,$(BUILD_DIR)/vtsel_line/spares_check.log)
	$(call eco_report_run,vtsel_line,slow_1p08V_125C,$(call slow_libs,vtsel_line),$(call eco_reports,vtsel_line)/eco_route_drc.rpt,none)
	$(call eco_report_run,vtsel_line,fast_1p32V_m40C,$(call fast_libs,vtsel_line),$(call eco_reports,vtsel_line)/eco_route_drc.rpt,none)
	$(call picture_run,vtsel_line,$(BUILD_DIR)/vtsel_line/final.def,$(BUILD_DIR)/vtsel_line/final.png)
	$(MAKE) --no-print-directory eco-picture
	cat $(BUILD_DIR)/vtsel_line/final_summary_*.txt

# Final figures of a level's patched or re-merged database: $(1) level,
# $(2) corner, $(3) libraries, $(4) router report, $(5) marker count file
define eco_report_run
	LAYOUT_DB=$(BUILD_DIR)/$(1)/final.odb LAYOUT_SDC=$(abspath $(call level_sdc,$(1))) \
	LAYOUT_OUT=$(BUILD_DIR)/$(1) LAYOUT_CORNER=$(2) LAYOUT_LIBS="$(3)" PLATFORM_DIR=$(PLATFORM_DIR) \
	LAYOUT_DRC=$(4) LAYOUT_ECO_MARKERS=$(5) \
	$(LAYOUT_EXE) -threads $(THREADS) -exit flow/scripts/report_final.tcl \
	  > $(BUILD_DIR)/$(1)/report_final_$(2).log 2>&1 || { tail -20 $(BUILD_DIR)/$(1)/report_final_$(2).log; exit 1; }
endef

# The partition with the patched nets and the spares taken marked
eco-picture:
	$(PYTHON_EXE) flow/scripts/picture_eco.py --def $(BUILD_DIR)/vtsel_line/final.def \
	  $(addprefix --lef ,$(call level_lefs,vtsel_line)) --record $(BUILD_DIR)/vtsel_line/eco_patch.txt \
	  --png $(BUILD_DIR)/vtsel_line/eco_patch.png --zoom-png $(BUILD_DIR)/vtsel_line/eco_patch_zoom.png \
	  --width $(vtsel_line_PICTURE_WIDTH) > $(BUILD_DIR)/vtsel_line/picture_eco.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/vtsel_line/picture_eco.log; exit 1; }

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------
# The top's database, DEF and netlist stay those of the base release. Its GDS
# is merged again with the patched partition, and its figures are read again
# with the partition's new views.
eco-top:
	test -f $(ECO_BASE_DIR)/vtsel_top/final.odb || { echo "eco-top: no start, run make eco-base"; exit 1; }
	rm -rf $(call eco_results,vtsel_top) $(call eco_logs,vtsel_top)
	mkdir -p $(call eco_results,vtsel_top) $(call eco_logs,vtsel_top)
	cp $(ECO_BASE_DIR)/vtsel_top/final.def $(call eco_results,vtsel_top)/6_final.def
	cp $(ECO_BASE_DIR)/vtsel_top/final.odb $(call eco_results,vtsel_top)/6_final.odb
	cp $(ECO_BASE_DIR)/vtsel_top/final.v   $(call eco_results,vtsel_top)/6_final.v
	$(call orfs_call,vtsel_top) FLOW_VARIANT=$(ECO_VARIANT) do-gds > $(BUILD_DIR)/vtsel_top/layout_eco_merge.log 2>&1 \
	  || { tail -30 $(BUILD_DIR)/vtsel_top/layout_eco_merge.log; exit 1; }
	for file in final.def final.odb final.v; do cp $(ECO_BASE_DIR)/vtsel_top/$$file $(BUILD_DIR)/vtsel_top/; done
	cp $(call eco_results,vtsel_top)/6_final.gds $(BUILD_DIR)/vtsel_top/final.gds
	$(call eco_report_run,vtsel_top,slow_1p08V_125C,$(call slow_libs,vtsel_top),none,$(ECO_BASE_DIR)/vtsel_top/router_markers.txt)
	$(call eco_report_run,vtsel_top,fast_1p32V_m40C,$(call fast_libs,vtsel_top),none,$(ECO_BASE_DIR)/vtsel_top/router_markers.txt)
	cat $(BUILD_DIR)/vtsel_top/final_summary_*.txt
	$(MAKE) --no-print-directory eco-top-check

# The top's final DEF, netlist and database are the base release's, byte for
# byte; ECO_TOP_DIR names another folder to check
ECO_TOP_DIR ?= $(BUILD_DIR)/vtsel_top

eco-top-check: eco-settings
	@grep ' vtsel_top/final.def$$' $(ECO_SUMS) | sed 's# vtsel_top/# $(ECO_TOP_DIR)/#' | sha256sum --quiet -c \
	  || { echo "eco-top-check: FAIL, the top's final DEF is not the one of $(ECO_SUMS)"; exit 1; }
	@for file in final.def final.v final.odb; do \
	  cmp -s $(ECO_TOP_DIR)/$$file $(ECO_BASE_DIR)/vtsel_top/$$file \
	    || { echo "eco-top-check: FAIL, $$file differs from the kept start's"; exit 1; }; \
	done
	@echo "eco-top-check: PASS, final DEF, netlist and database equal the base release's"

# A copy of the top with one cell moved must fail the check
eco-top-check-fault:
	@echo "eco-top-check-fault: deliberate fault, the x of one placed cell of the top's DEF scaled by ten"
	@rm -rf $(ECO_DIR)/top_fault && mkdir -p $(ECO_DIR)/top_fault
	@cp $(BUILD_DIR)/vtsel_top/final.v $(BUILD_DIR)/vtsel_top/final.odb $(ECO_DIR)/top_fault/
	@awk '!done && /\+ PLACED \( [0-9]+ [0-9]+ \)/ { sub(/\+ PLACED \( [0-9]+/, "&0"); done = 1 } { print }' \
	  $(BUILD_DIR)/vtsel_top/final.def > $(ECO_DIR)/top_fault/final.def
	@if $(MAKE) --no-print-directory eco-top-check ECO_TOP_DIR=$(ECO_DIR)/top_fault; then \
	  echo "eco-top-check-fault: not detected"; exit 1; fi
	@echo "eco-top-check-fault: detected"

# ------------------------------------------------------------------------------
# Slack of the patched cone
# ------------------------------------------------------------------------------
# Setup and hold of the patched registers before and after the patch, each
# corner in a session of its own, in each mode. ECO_PATHS_SCRIPT names the
# registers and prints lines that begin "eco paths".
ECO_PATHS_DIR := $(BUILD_DIR)/vtsel_line/eco_paths

# $(1) name, $(2) database, $(3) corner, $(4) libraries, $(5) mode
define eco_paths_run
	LAYOUT_NAME=$(1)_$(5) LAYOUT_DB=$(2) LAYOUT_SDC=$(CURDIR)/constraints/vtsel_line.$(5).sdc LAYOUT_CORNER=$(3) \
	LAYOUT_LIBS="$(4)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(LAYOUT_EXE) -threads $(THREADS) -exit $(ECO_PATHS_SCRIPT) > $(ECO_PATHS_DIR)/$(1)_$(5)_$(3).log 2>&1 \
	  || { tail -20 $(ECO_PATHS_DIR)/$(1)_$(5)_$(3).log; exit 1; }
	grep '^eco paths' $(ECO_PATHS_DIR)/$(1)_$(5)_$(3).log >> $(ECO_PATHS_DIR)/summary.txt

endef

eco-paths:
	@test -f "$(ECO_PATHS_SCRIPT)" || { echo "eco-paths: name the change's ECO_PATHS_SCRIPT"; exit 1; }
	rm -rf $(ECO_PATHS_DIR) && mkdir -p $(ECO_PATHS_DIR)
	$(foreach mode,func shift,\
	  $(call eco_paths_run,base,$(ECO_BASE_DIR)/vtsel_line/final.odb,slow_1p08V_125C,$(call slow_libs,vtsel_line),$(mode)) \
	  $(call eco_paths_run,base,$(ECO_BASE_DIR)/vtsel_line/final.odb,fast_1p32V_m40C,$(call fast_libs,vtsel_line),$(mode)) \
	  $(call eco_paths_run,patched,$(BUILD_DIR)/vtsel_line/final.odb,slow_1p08V_125C,$(call slow_libs,vtsel_line),$(mode)) \
	  $(call eco_paths_run,patched,$(BUILD_DIR)/vtsel_line/final.odb,fast_1p32V_m40C,$(call fast_libs,vtsel_line),$(mode)))
	cat $(ECO_PATHS_DIR)/summary.txt

# ------------------------------------------------------------------------------
# Equivalence of the change's netlist
# ------------------------------------------------------------------------------
# The netlist that sign-off proves the patched layout against, checked against
# the patched RTL as equivalence-line checks rtl/
ECO_EQ_DIR = $(REAL_BUILD)/eco/vtsel_line/equivalence

.PHONY: equivalence-line-eco
equivalence-line-eco: $(ECO_LINE_DIR)/synth.v
	rm -rf $(ECO_EQ_DIR)
	mkdir -p $(ECO_EQ_DIR)/in
	cp $(ECO_LINE_DIR)/synth.v $(ECO_EQ_DIR)/in/net.v
	cp -r $(ECO_LINE_DIR)/synth/synth_stages $(ECO_EQ_DIR)/in/stages
	$(SYNTH_EXE) ref --top vtsel_line $(foreach l,$(call eq_libs,vtsel_line),--lib $(l)) \
	  --findings $(ECO_EQ_DIR)/in/findings.txt -o $(ECO_EQ_DIR)/in/ref.v $(abspath $(ECO_LINE_RTL)) \
	  > $(ECO_EQ_DIR)/ref.log 2>&1 || { tail -20 $(ECO_EQ_DIR)/ref.log; exit 1; }
	sed -e "s|@LIBS@|$(subst $(space),$(comma) ,$(foreach l,$(call eq_libs,vtsel_line),'$(l)'))|" \
	  -e "s|^threads: .*|threads: $(THREADS)|" tools/eqcheck/vtsel_line.yaml.in > $(ECO_EQ_DIR)/job.yaml
	cd $(ECO_EQ_DIR) && $(EQUIV_EXE) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; \
	  test $$status -eq 0 || { echo "equivalence vtsel_line with $(ECO_RTL_PATCHES): exit $$status, not a pass"; exit 1; }

# ------------------------------------------------------------------------------
# Faults of the change's own checks
# ------------------------------------------------------------------------------
# The patch with one cell moved by a planted script must stop at the cell
# check, and the start check must refuse a kept copy whose DEF differs. The
# patch script sources ECO_FAULT after its edits, where it is given, and
# prints "eco: cell changed" for each cell that differs from the start.
ECO_FAULT_DIR := $(ECO_DIR)/fault

eco-line-fault: eco-settings
	@echo "eco-line-fault: deliberate fault, $(ECO_FAULT_SCRIPT) moves a cell during the patch"
	@rm -rf $(ECO_FAULT_DIR)/line && mkdir -p $(ECO_FAULT_DIR)/line
	@if ECO_START_DB=$(ECO_BASE_DIR)/vtsel_line/final.odb ECO_OUT_DB=$(ECO_FAULT_DIR)/line/patched.odb \
	  ECO_RECORD=$(ECO_FAULT_DIR)/line/eco_patch.txt ECO_DRC_REPORT=$(ECO_FAULT_DIR)/line/drc.rpt \
	  ECO_ROUTE_ARGS="$(ECO_ROUTE_ARGS)" FASTROUTE_SCRIPT=$(CURDIR)/flow/scripts/fastroute.tcl \
	  ECO_FAULT=$(CURDIR)/$(ECO_FAULT_SCRIPT) \
	  MIN_ROUTING_LAYER=$(call config_value,vtsel_line,MIN_ROUTING_LAYER) \
	  MAX_ROUTING_LAYER=$(call config_value,vtsel_line,MAX_ROUTING_LAYER) \
	  $(LAYOUT_EXE) -threads $(THREADS) -exit $(ECO_SCRIPT) > $(ECO_FAULT_DIR)/line/patch.log 2>&1; then \
	  echo "eco-line-fault: not detected"; exit 1; fi
	@grep -E '^eco: cell changed|cells were added' $(ECO_FAULT_DIR)/line/patch.log \
	  || { echo "eco-line-fault: failed without the cell check's message"; exit 1; }
	@echo "eco-line-fault: detected"

eco-base-fault: eco-settings
	@echo "eco-base-fault: deliberate fault, one placed cell of a copy of the partition's DEF moved"
	@rm -rf $(ECO_FAULT_DIR)/base && mkdir -p $(ECO_FAULT_DIR)/base/build/vtsel_line $(ECO_FAULT_DIR)/base/build/vtsel_top
	@awk '!done && /\+ PLACED \( [0-9]+ [0-9]+ \)/ { sub(/\+ PLACED \( [0-9]+/, "&0"); done = 1 } { print }' \
	  $(ECO_BASE_DIR)/vtsel_line/final.def > $(ECO_FAULT_DIR)/base/build/vtsel_line/final.def
	@cp $(ECO_BASE_DIR)/vtsel_top/final.def $(ECO_FAULT_DIR)/base/build/vtsel_top/final.def
	@if $(MAKE) --no-print-directory eco-base BUILD_DIR=$(ECO_FAULT_DIR)/base/build > $(ECO_FAULT_DIR)/base/eco_base.log 2>&1; then \
	  echo "eco-base-fault: not detected"; exit 1; fi
	@grep 'eco-base: the layouts differ' $(ECO_FAULT_DIR)/base/eco_base.log \
	  || { echo "eco-base-fault: failed without the start check's message"; exit 1; }
	@echo "eco-base-fault: detected"
