# ==============================================================================
# tools.mk
# Synthesis, layout and equivalence commands
# ==============================================================================

# ------------------------------------------------------------------------------
# Tools and shared settings
# ------------------------------------------------------------------------------
SYNTH_EXE    := gatesyn
LAYOUT_EXE   := /usr/local/bin/laypnr
EQUIV_EXE    := eqcheck
PICTURE_EXE  := openroad

THREADS      ?= 8
BUILD_DIR    ?= $(CURDIR)/build
REAL_BUILD    = $(shell mkdir -p $(BUILD_DIR) && cd $(BUILD_DIR) && pwd -P)
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CELL_SLOW    := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_FAST    := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
CELL_TYP     := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
TECH_LEF     := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF     := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

# The constraints source the sign-off helper
SIGNOFF_SDC_DIR := /opt/signoff

vtsel_line_SRAMS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist
vtsel_top_SRAMS  := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist

# Packages first, then the rest in name order
rtl_files = $(sort $(wildcard $(addsuffix /*_pkg.sv,$(1)))) \
            $(filter-out %_pkg.sv,$(sort $(wildcard $(addsuffix /*.sv,$(1)))))

vtsel_line_RTL := $(call rtl_files,rtl/common rtl/line)
vtsel_top_RTL  := $(call rtl_files,rtl/common rtl/line rtl/top)

# Constraints: the flow's own file, else the functional mode of the faster
# grade, whose setup binds, else the functional one, else a scratch file
level_sdc = $(firstword $(wildcard constraints/$(1).flow.sdc constraints/$(1).func136.sdc \
                                   constraints/$(1).func.sdc $(BUILD_DIR)/$(1)/scratch.sdc))

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# $(1) level
define synth_rule
$(BUILD_DIR)/$(1)/synth.v: $$($(1)_RTL) $$(call level_sdc,$(1)) tools/synth.tcl $$($(1)_EXTRA_LIBS)
	@test -n "$$($(1)_RTL)" || { echo "synthesis: no RTL for $(1)"; exit 1; }
	@test -n "$$(call level_sdc,$(1))" || { echo "synthesis: no SDC for $(1)"; exit 1; }
	mkdir -p $(BUILD_DIR)/$(1)/synth
	printf '%s\n' $$(abspath $$($(1)_RTL)) > $(BUILD_DIR)/$(1)/synth/sources.f
	SYNTH_TOP=$(1) SYNTH_OUT_DIR=$(BUILD_DIR)/$(1)/synth SYNTH_THREADS=$(THREADS) \
	SYNTH_SDC=$$(abspath $$(call level_sdc,$(1))) SYNTH_SOURCES=$(BUILD_DIR)/$(1)/synth/sources.f \
	SYNTH_LIBS="$(CELL_SLOW) $$(foreach s,$$($(1)_SRAMS),$(SRAM_DIR)/lib/$$(s)_slow_1p08V_125C.lib) $$($(1)_EXTRA_LIBS)" \
	SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF) $$(foreach s,$$($(1)_SRAMS),$(SRAM_DIR)/lef/$$(s).lef) $$($(1)_EXTRA_LEFS)" \
	SYNTH_BLACKBOXES="$$($(1)_BLACKBOXES)" SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	$(SYNTH_EXE) tools/synth.tcl > $(BUILD_DIR)/$(1)/synth/synth.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/$(1)/synth/synth.log; exit 1; }
	cp $(BUILD_DIR)/$(1)/synth/synth.v $$@
	grep -E 'FLOW-04[0-2]' $(BUILD_DIR)/$(1)/synth/synth.log || true
endef

# The partition is a hardened block at the top, timed by its slow view
vtsel_top_BLACKBOXES := vtsel_line
vtsel_top_EXTRA_LIBS  = $(wildcard $(BUILD_DIR)/vtsel_line/vtsel_line_slow_1p08V_125C.lib)
vtsel_top_EXTRA_LEFS  = $(wildcard $(BUILD_DIR)/vtsel_line/vtsel_line.lef)

$(eval $(call synth_rule,vtsel_line))
$(eval $(call synth_rule,vtsel_top))

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
# The check run of make ci-flow places in a folder of its own, so it leaves
# the stages of the full layout as they are
LAYOUT_WORK ?= orfs

# Settings of the layout tool that every repair step of the flow reads
LAYOUT_TOOL_SETTINGS := $(CURDIR)/tools/repair_settings.tcl
export LAYOUT_TOOL_SETTINGS

# $(1) level
orfs_call = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(BUILD_DIR)/$(1)/$(LAYOUT_WORK) \
  OPENROAD_EXE=$(LAYOUT_EXE) \
  NUM_CORES=$(THREADS) \
  SYNTH_NETLIST_FILES=$(BUILD_DIR)/$(1)/synth.v \
  SDC_FILE=$(abspath $(call level_sdc,$(1)))

# A level's settings, the shared file first. The level's own value wins where
# both set a name.
level_configs = $(CURDIR)/flow/common.mk $(CURDIR)/flow/$(1)/config.mk
config_value  = $(shell sed -n 's/^export $(2) *= *//p' $(call level_configs,$(1)) | tail -n 1)

orfs_results = $(BUILD_DIR)/$(1)/$(LAYOUT_WORK)/results/ihp-sg13g2/$(1)/base
orfs_reports = $(BUILD_DIR)/$(1)/$(LAYOUT_WORK)/reports/ihp-sg13g2/$(1)/base

level_lefs = $(TECH_LEF) $(CELL_LEF) $(foreach s,$($(1)_SRAMS),$(SRAM_DIR)/lef/$(s).lef) $($(1)_EXTRA_LEFS)
slow_libs  = $(CELL_SLOW) $(foreach s,$($(1)_SRAMS),$(SRAM_DIR)/lib/$(s)_slow_1p08V_125C.lib) $($(1)_EXTRA_LIBS)
fast_libs  = $(CELL_FAST) $(foreach s,$($(1)_SRAMS),$(SRAM_DIR)/lib/$(s)_fast_1p32V_m55C.lib) \
             $(subst _slow_1p08V_125C.lib,_fast_1p32V_m40C.lib,$($(1)_EXTRA_LIBS))
typ_libs   = $(CELL_TYP) $(foreach s,$($(1)_SRAMS),$(SRAM_DIR)/lib/$(s)_typ_1p20V_25C.lib) \
             $(subst _slow_1p08V_125C.lib,_typ_1p20V_25C.lib,$($(1)_EXTRA_LIBS))

# Stages of the stock flow, each run by name, so the netlist of synthesis is
# taken as it stands and a run can start again at the stage that changed
stages_place  := do-1_synth do-floorplan do-3_1_place_gp_skip_io do-3_2_place_iop \
                 do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
stages_gp     := do-1_synth do-floorplan do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
stages_cts    := do-4_1_cts do-4_cts
stages_grt    := do-5_1_grt
stages_route  := do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
stages_finish := do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# The repair on the routed database runs once for each mode whose constraints
# exist, the functional mode first; a level's own edits come from flow/LEVEL/eco.tcl
eco_modes = $(patsubst constraints/$(1).%.sdc,%,$(wildcard constraints/$(1).func.sdc constraints/$(1).func136.sdc \
                                                              constraints/$(1).shift.sdc constraints/$(1).capture.sdc))

# make layout-line FROM=grt UNTIL=grt restarts at global routing and stops there
layout_order   := place cts legs grt route eco finish
FROM           ?= place
UNTIL          ?= finish
stage_position  = $(strip $(foreach i,1 2 3 4 5 6 7,$(if $(filter $(1),$(word $(i),$(layout_order))),$(i))))
layout_steps    = $(wordlist $(call stage_position,$(FROM)),$(call stage_position,$(UNTIL)),$(layout_order))

# $(1) level, $(2) database, $(3) global route, $(4) name of the reports
define report_run
	LAYOUT_DB=$(call orfs_results,$(1))/$(2) LAYOUT_SDC=$(abspath $(call level_sdc,$(1))) \
	LAYOUT_OUT=$(BUILD_DIR)/$(1) LAYOUT_NAME=$(4) LAYOUT_LIBS="$(call slow_libs,$(1))" \
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_GRT=$(3) FASTROUTE_SCRIPT=$(CURDIR)/flow/scripts/fastroute.tcl \
	MIN_ROUTING_LAYER=$(call config_value,$(1),MIN_ROUTING_LAYER) \
	MAX_ROUTING_LAYER=$(call config_value,$(1),MAX_ROUTING_LAYER) \
	$(LAYOUT_EXE) -threads $(THREADS) -exit flow/scripts/report_place.tcl \
	  > $(BUILD_DIR)/$(1)/report_$(4).log 2>&1 || { tail -20 $(BUILD_DIR)/$(1)/report_$(4).log; exit 1; }
endef

# $(1) level, $(2) corner name, $(3) libraries
define final_report_run
	LAYOUT_DB=$(call orfs_results,$(1))/6_final.odb LAYOUT_SDC=$(abspath $(call level_sdc,$(1))) \
	LAYOUT_OUT=$(BUILD_DIR)/$(1) LAYOUT_CORNER=$(2) LAYOUT_LIBS="$(3)" PLATFORM_DIR=$(PLATFORM_DIR) \
	LAYOUT_DRC=$(call orfs_reports,$(1))/5_route_drc.rpt LAYOUT_ECO_MARKERS=$(call orfs_results,$(1))/5_4_eco_markers.txt \
	$(LAYOUT_EXE) -threads $(THREADS) -exit flow/scripts/report_final.tcl \
	  > $(BUILD_DIR)/$(1)/report_final_$(2).log 2>&1 || { tail -20 $(BUILD_DIR)/$(1)/report_final_$(2).log; exit 1; }
endef

# Widths that keep each picture under 300 kB
vtsel_line_PICTURE_WIDTH := 560
vtsel_top_PICTURE_WIDTH  := 420

# $(1) level, $(2) DEF, $(3) picture
define picture_run
	LAYOUT_LEFS="$(call level_lefs,$(1))" LAYOUT_DEF=$(2) LAYOUT_PNG=$(3) LAYOUT_PNG_WIDTH=$($(1)_PICTURE_WIDTH) \
	QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -no_splash -exit flow/scripts/picture.tcl \
	  > $(BUILD_DIR)/$(1)/picture.log 2>&1 || { tail -20 $(BUILD_DIR)/$(1)/picture.log; exit 1; }
endef

# The scan legs of the clock muxes are built on the database of the clock
# tree, in the shift constraints, and written as the stage's result that
# global routing reads
# $(1) level
define scan_legs_run
LAYOUT_DB=$(call orfs_results,$(1))/4_1_cts.odb LAYOUT_DB_OUT=$(call orfs_results,$(1))/4_cts.odb \
	            LAYOUT_SDC=$(CURDIR)/constraints/$(1).shift.sdc LAYOUT_LIBS="$(call slow_libs,$(1))" \
	            LAYOUT_REPORT=$(BUILD_DIR)/$(1)/scan_legs.txt LAYOUT_MARKS=$(BUILD_DIR)/$(1)/scan_legs_marks.txt \
	            PLATFORM_DIR=$(PLATFORM_DIR) \
	            SCAN_LEGS_LEAD=$(call config_value,$(1),SCAN_LEGS_LEAD) MACRO_HALO=$(call config_value,$(1),MACRO_HALO) \
	            FASTROUTE_SCRIPT=$(CURDIR)/flow/scripts/fastroute.tcl \
	            MIN_ROUTING_LAYER=$(call config_value,$(1),MIN_ROUTING_LAYER) \
	            MAX_ROUTING_LAYER=$(call config_value,$(1),MAX_ROUTING_LAYER) \
	            $(LAYOUT_EXE) -threads $(THREADS) -exit flow/scripts/scan_legs.tcl > $$log 2>&1 || { tail -30 $$log; exit 1; }
endef

# Tie cells at the SRAM pins after a stage, against the floorplan's count:
# $(1) level, $(2) database, $(3) stage
tie_check_run = LAYOUT_DB=$(call orfs_results,$(1))/$(2) TIE_STAGE=$(3) \
	      TIE_COUNT_FILE=$(BUILD_DIR)/$(1)/$(LAYOUT_WORK)/tie_count.txt \
	      TIE_SHARE_FILE=$(BUILD_DIR)/$(1)/$(LAYOUT_WORK)/tie_share.txt \
	      $(LAYOUT_EXE) -threads $(THREADS) -exit flow/scripts/tie_check.tcl > $(BUILD_DIR)/$(1)/ties_$(3).log 2>&1 \
	      || { grep -E '^FAIL|Error' $(BUILD_DIR)/$(1)/ties_$(3).log || tail -5 $(BUILD_DIR)/$(1)/ties_$(3).log; exit 1; }; \
	      grep -h 'FLW-0945' $(BUILD_DIR)/$(1)/ties_$(3).log

# $(1) level. Each step logs to build/LEVEL/layout_STEP.log.
define layout_flow
	mkdir -p $(call orfs_results,$(1))
	@set -e; for step in $(layout_steps); do \
	  echo "layout $(1): $$step"; \
	  log=$(BUILD_DIR)/$(1)/layout_$$step.log; \
	  case $$step in \
	    place)  rm -f $(BUILD_DIR)/$(1)/$(LAYOUT_WORK)/tie_share.txt $(BUILD_DIR)/$(1)/$(LAYOUT_WORK)/tie_count.txt; \
	            cp $(BUILD_DIR)/$(1)/synth.v $(call orfs_results,$(1))/1_2_yosys.v; \
	            cp $(call level_sdc,$(1)) $(call orfs_results,$(1))/1_2_yosys.sdc; \
	            $(call orfs_call,$(1)) $(stages_place) > $$log 2>&1 || { tail -30 $$log; exit 1; }; \
	            $(call tie_check_run,$(1),2_floorplan.odb,floorplan); \
	            $(call tie_check_run,$(1),3_place.odb,placement) ;; \
	    cts)    $(call orfs_call,$(1)) $(stages_cts) > $$log 2>&1 || { tail -30 $$log; exit 1; }; \
	            $(call tie_check_run,$(1),4_cts.odb,cts) ;; \
	    legs)   $(if $(call config_value,$(1),SCAN_LEGS_LEAD),$(call scan_legs_run,$(1)); $(call tie_check_run,$(1),4_cts.odb,legs),echo "no scan legs") ;; \
	    grt)    $(call orfs_call,$(1)) $(stages_grt) > $$log 2>&1 || { tail -30 $$log; exit 1; }; \
	            $(call tie_check_run,$(1),5_1_grt.odb,grt) ;; \
	    route)  $(call orfs_call,$(1)) $(stages_route) > $$log 2>&1 || { tail -30 $$log; exit 1; }; \
	            $(call tie_check_run,$(1),5_route.odb,route) ;; \
	    eco)    rm -f $(call orfs_results,$(1))/5_4_eco_markers.txt $(call orfs_results,$(1))/5_4_eco_drc.rpt; \
	            for mode in $(call eco_modes,$(1)); do \
	              drc=$(call orfs_reports,$(1))/5_route_drc.rpt; \
	              test -f $(call orfs_results,$(1))/5_4_eco_drc.rpt && drc=$(call orfs_results,$(1))/5_4_eco_drc.rpt; \
	              LAYOUT_DIR=$(call orfs_results,$(1)) LAYOUT_MODE=$$mode \
	              LAYOUT_SDC=$(CURDIR)/constraints/$(1).$$mode.sdc \
	              LAYOUT_SLOW_LIBS="$(call slow_libs,$(1))" LAYOUT_FAST_LIBS="$(call fast_libs,$(1))" \
	              LAYOUT_ECO=$(CURDIR)/flow/$(1)/eco.tcl PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DRC=$$drc \
	              MIN_ROUTING_LAYER=$(call config_value,$(1),MIN_ROUTING_LAYER) \
	              MAX_ROUTING_LAYER=$(call config_value,$(1),MAX_ROUTING_LAYER) \
	              FASTROUTE_SCRIPT=$(CURDIR)/flow/scripts/fastroute.tcl \
	              LEVEL_FILL_CELLS="$(call config_value,$(1),LEVEL_FILL_CELLS)" \
	              $(LAYOUT_EXE) -threads $(THREADS) -exit tools/eco.tcl > $${log%.log}_$$mode.log 2>&1 \
	                || { tail -30 $${log%.log}_$$mode.log; exit 1; }; \
	              $(call tie_check_run,$(1),5_route.odb,eco_$$mode); \
	            done ;; \
	    finish) $(call orfs_call,$(1)) $(stages_finish) > $$log 2>&1 || { tail -30 $$log; exit 1; }; \
	            $(call tie_check_run,$(1),6_final.odb,final) ;; \
	  esac; \
	done
	$(if $(filter place,$(layout_steps)),$(call report_run,$(1),3_place.odb,0,placed))
	$(if $(filter place,$(layout_steps)),$(call picture_run,$(1),$(BUILD_DIR)/$(1)/placed.def,$(BUILD_DIR)/$(1)/placed.png))
	$(if $(filter finish,$(layout_steps)),$(call layout_outputs,$(1)))
endef

# Every spare of the list is present, tied and unloaded, and each one that a
# metal-only change took drives its logic: $(1) level, $(2) database, $(3) log
define spares_check_run
	CHECK_LAYOUT=$(2) CHECK_SPARES=$(BUILD_DIR)/$(1)/spares.txt \
	CHECK_SPARES_USED=$$(ls $(BUILD_DIR)/$(1)/spares_used.txt 2>/dev/null) \
	  $(LAYOUT_EXE) -exit flow/scripts/spares_check.tcl > $(3) 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|INFO|spares check)' $(3) || tail -20 $(3); test $$status -eq 0
endef

# $(1) level
define layout_outputs
	cp $(call orfs_results,$(1))/6_final.def $(BUILD_DIR)/$(1)/final.def
	cp $(call orfs_results,$(1))/6_final.gds $(BUILD_DIR)/$(1)/final.gds
	cp $(call orfs_results,$(1))/6_final.v   $(BUILD_DIR)/$(1)/final.v
	cp $(call orfs_results,$(1))/6_final.odb $(BUILD_DIR)/$(1)/final.odb
	cp $(BUILD_DIR)/$(1)/$(LAYOUT_WORK)/scan_chains.txt $(BUILD_DIR)/$(1)/scan_chains.txt
	cp $(BUILD_DIR)/$(1)/$(LAYOUT_WORK)/spares.txt $(BUILD_DIR)/$(1)/spares.txt
	rm -f $(BUILD_DIR)/$(1)/spares_used.txt
	$(call spares_check_run,$(1),$(BUILD_DIR)/$(1)/final.odb,$(BUILD_DIR)/$(1)/spares_check.log)
	$(call final_report_run,$(1),slow_1p08V_125C,$(call slow_libs,$(1)))
	$(call final_report_run,$(1),fast_1p32V_m40C,$(call fast_libs,$(1)))
	$(call picture_run,$(1),$(BUILD_DIR)/$(1)/final.def,$(BUILD_DIR)/$(1)/final.png)
	cat $(BUILD_DIR)/$(1)/final_summary_*.txt
endef

.PHONY: layout-line layout-top layout-line-gp gds
layout-line: $(BUILD_DIR)/vtsel_line/synth.v
	$(call layout_flow,vtsel_line)

layout-line-gp: $(BUILD_DIR)/vtsel_line/synth.v
	mkdir -p $(call orfs_results,vtsel_line)
	cp $(BUILD_DIR)/vtsel_line/synth.v $(call orfs_results,vtsel_line)/1_2_yosys.v
	cp $(call level_sdc,vtsel_line) $(call orfs_results,vtsel_line)/1_2_yosys.sdc
	$(call orfs_call,vtsel_line) $(stages_gp) > $(BUILD_DIR)/vtsel_line/layout_gp.log 2>&1 \
	  || { tail -30 $(BUILD_DIR)/vtsel_line/layout_gp.log; exit 1; }
	$(call report_run,vtsel_line,3_3_place_gp.odb,0,global_placed)

layout-top: $(BUILD_DIR)/vtsel_top/synth.v
	$(call layout_flow,vtsel_top)

# The partition placed with its shared SRAM ties left without dont_touch,
# and the check of the marks off: the repair after placement parts them,
# and the tie check must fail there on the count
TIE_FAULT_DIR := $(REAL_BUILD)/checks/fault/ties

.PHONY: tie-keep-fault
tie-keep-fault: $(BUILD_DIR)/vtsel_line/synth.v
	@echo "tie-keep-fault: deliberate fault, the partition placed with TIE_SHARE_KEEP=0"
	@rm -rf $(TIE_FAULT_DIR) && mkdir -p $(TIE_FAULT_DIR)/vtsel_line
	@cp $(BUILD_DIR)/vtsel_line/synth.v $(TIE_FAULT_DIR)/vtsel_line/synth.v
	@if $(MAKE) --no-print-directory layout-line FROM=place UNTIL=place BUILD_DIR=$(TIE_FAULT_DIR) \
	    TIE_SHARE_KEEP=0 TIE_CHECK_MARKS=0 > $(TIE_FAULT_DIR)/make.log 2>&1; then \
	  tail -5 $(TIE_FAULT_DIR)/make.log; echo "tie-keep-fault: not detected"; exit 1; fi
	@grep -h 'FLW-0941\|FLW-0945\|^FAIL' $(TIE_FAULT_DIR)/vtsel_line/orfs/logs/ihp-sg13g2/vtsel_line/base/2_2_floorplan_macro.log \
	  $(TIE_FAULT_DIR)/vtsel_line/ties_*.log
	@grep -q '^FAIL ties placement: [0-9]* tie cells at SRAM pins' $(TIE_FAULT_DIR)/vtsel_line/ties_placement.log \
	  || { tail -5 $(TIE_FAULT_DIR)/make.log; echo "tie-keep-fault: failed without the tie check's message"; exit 1; }
	@echo "tie-keep-fault: detected"
	@rm -rf $(TIE_FAULT_DIR)/vtsel_line/orfs/results

# The routed repair of the partition in capture on a copy of its routed
# database, with a fanout limit of seven: the scan_en tree's leaves of eight
# are dont_touch, so the repair cannot mend them and must fail the layout
ECO_FAULT_DIR := $(REAL_BUILD)/checks/fault/eco_limit

.PHONY: eco-limit-fault
eco-limit-fault:
	@echo "eco-limit-fault: deliberate fault, the partition's routed repair in capture with set_max_fanout 7"
	@rm -rf $(ECO_FAULT_DIR) && mkdir -p $(ECO_FAULT_DIR)
	@cp $(call orfs_results,vtsel_line)/5_route.odb $(ECO_FAULT_DIR)/5_route.odb
	@{ cat constraints/vtsel_line.capture.sdc; echo "set_max_fanout 7 [current_design]"; } > $(ECO_FAULT_DIR)/capture.sdc
	@if LAYOUT_DIR=$(ECO_FAULT_DIR) LAYOUT_MODE=capture LAYOUT_SDC=$(ECO_FAULT_DIR)/capture.sdc \
	    LAYOUT_SLOW_LIBS="$(call slow_libs,vtsel_line)" LAYOUT_FAST_LIBS="$(call fast_libs,vtsel_line)" \
	    LAYOUT_ECO=$(CURDIR)/flow/vtsel_line/eco.tcl PLATFORM_DIR=$(PLATFORM_DIR) \
	    LAYOUT_DRC=$(call orfs_reports,vtsel_line)/5_route_drc.rpt \
	    MIN_ROUTING_LAYER=$(call config_value,vtsel_line,MIN_ROUTING_LAYER) \
	    MAX_ROUTING_LAYER=$(call config_value,vtsel_line,MAX_ROUTING_LAYER) \
	    FASTROUTE_SCRIPT=$(CURDIR)/flow/scripts/fastroute.tcl \
	    LEVEL_FILL_CELLS="$(call config_value,vtsel_line,LEVEL_FILL_CELLS)" \
	    $(LAYOUT_EXE) -threads $(THREADS) -exit tools/eco.tcl > $(ECO_FAULT_DIR)/eco.log 2>&1; then \
	  tail -5 $(ECO_FAULT_DIR)/eco.log; echo "eco-limit-fault: not detected"; exit 1; fi
	@grep -h '^eco before\|^eco after: limit\|FLW-0949' $(ECO_FAULT_DIR)/eco.log
	@grep -q 'FLW-0949' $(ECO_FAULT_DIR)/eco.log \
	  || { tail -5 $(ECO_FAULT_DIR)/eco.log; echo "eco-limit-fault: failed without the repair's message"; exit 1; }
	@echo "eco-limit-fault: detected"
	@rm -f $(ECO_FAULT_DIR)/*.odb

# The layout tool's own tie sharing on release 1.6's partition, whose log
# excerpt is tools/logs/tie_probe.txt
.PHONY: tie-probe
tie-probe: release-1-6
	@mkdir -p $(REAL_BUILD)/checks
	PROBE_LEFS="$(call level_lefs,vtsel_line)" PROBE_LIBS="$(call slow_libs,vtsel_line)" \
	PROBE_DEF=$(RELEASE_1_6_DIR)/vtsel_line/final.def PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(LAYOUT_EXE) -threads $(THREADS) -exit tools/tie_probe.tcl > $(REAL_BUILD)/checks/tie_probe.log 2>&1 \
	  || { tail -20 $(REAL_BUILD)/checks/tie_probe.log; exit 1; }
	@grep -E '^probe:|RSZ-9491|RSZ-9912' $(REAL_BUILD)/checks/tie_probe.log

# The tie check of the final partition against copies of the floorplan's
# record: one with a tied pin's value turned over, one with a count one lower
TIE_RECORD := $(BUILD_DIR)/vtsel_line/$(LAYOUT_WORK)/tie_count.txt

.PHONY: tie-check-fault
tie-check-fault:
	@echo "tie-check-fault: deliberate faults, the floorplan's record of the final partition with one pin's tie value turned over and with a count one lower"
	@rm -rf $(TIE_FAULT_DIR)/record && mkdir -p $(TIE_FAULT_DIR)/record
	@awk 'NR == 2 { sub(/tielo$$/, "tiehiX"); sub(/tiehi$$/, "tielo"); sub(/tiehiX$$/, "tiehi") } { print }' $(TIE_RECORD) \
	  > $(TIE_FAULT_DIR)/record/value.txt
	@awk 'NR == 1 { $$1 = $$1 - 1 } { print }' $(TIE_RECORD) > $(TIE_FAULT_DIR)/record/count.txt
	@for case in value count; do \
	  if cmp -s $(TIE_RECORD) $(TIE_FAULT_DIR)/record/$$case.txt; then echo "tie-check-fault: the $$case fault was not planted"; exit 1; fi; \
	  if LAYOUT_DB=$(call orfs_results,vtsel_line)/6_final.odb TIE_STAGE=final TIE_COUNT_FILE=$(TIE_FAULT_DIR)/record/$$case.txt \
	      $(LAYOUT_EXE) -threads $(THREADS) -exit flow/scripts/tie_check.tcl > $(TIE_FAULT_DIR)/record/$$case.log 2>&1; then \
	    echo "tie-check-fault: $$case not detected"; exit 1; fi; \
	  grep '^FAIL' $(TIE_FAULT_DIR)/record/$$case.log || { tail -5 $(TIE_FAULT_DIR)/record/$$case.log; exit 1; }; \
	done
	@grep -q 'lost their tie or its value' $(TIE_FAULT_DIR)/record/value.log \
	  || { echo "tie-check-fault: the value fault failed for another reason"; exit 1; }
	@grep -q 'tie cells at SRAM pins, [0-9]* after the floorplan' $(TIE_FAULT_DIR)/record/count.log \
	  || { echo "tie-check-fault: the count fault failed for another reason"; exit 1; }
	@echo "tie-check-fault: detected"

# ------------------------------------------------------------------------------
# Partition views for the top
# ------------------------------------------------------------------------------
# The views hold the arcs of every mode, since the top's sign-off reads one
# view a corner in func, func136, shift and capture
VIEW_SDC := constraints/vtsel_line.views.sdc

# $(1) corner, $(2) libraries, $(3) capacitance scale
define view_run
	LAYOUT_DB=$(BUILD_DIR)/vtsel_line/final.odb LAYOUT_SDC=$(abspath $(VIEW_SDC)) \
	LAYOUT_LIBS="$(2)" LAYOUT_CORNER=$(1) LAYOUT_C_SCALE=$(3) LAYOUT_OUT=$(BUILD_DIR)/vtsel_line PLATFORM_DIR=$(PLATFORM_DIR) \
	$(LAYOUT_EXE) -threads $(THREADS) -exit flow/scripts/abstract.tcl \
	  > $(BUILD_DIR)/vtsel_line/views_$(1).log 2>&1 || { tail -20 $(BUILD_DIR)/vtsel_line/views_$(1).log; exit 1; }
endef

# One corner a session, from constraints without driving cells, so each view
# keeps its own clock-to-output
.PHONY: views-line check-view-modes
views-line:
	test -f $(BUILD_DIR)/vtsel_line/final.odb || { echo "views: no routed partition, run make layout-line"; exit 1; }
	$(call view_run,slow_1p08V_125C,$(call slow_libs,vtsel_line),1.12)
	$(call view_run,typ_1p20V_25C,$(call typ_libs,vtsel_line),1.00)
	$(call view_run,fast_1p32V_m40C,$(call fast_libs,vtsel_line),0.88)
	$(MAKE) --no-print-directory check-view-modes

# Each merged view against a view of each mode, written by the hand-off's
# view script on the parasitics that the merged view read. With scan_mode
# free, the clear gate of each reset synchronizer takes the slower input slew
# of rst_n and scan_mode, which puts 8 to 11 ps on the rst_n recovery arcs
# of the layouts so far (the worst of these slacks at the top is over 6 ns),
# so the margin allows 20 ps.
#
# With scan_mode free, rst_n also reaches the SRAM enables (MEN): through a
# reset select's scan leg, which passes with scan_mode at 1, and the enable
# gate's scan term, which passes with scan_mode at 0. No mode has these
# paths, but the SRAMs' MEN setup and hold then set the merged view's rst_n
# tables, up to 647 ps above the capture view's in the release 1.5 partition
# and 753 to 939 ps in release 1.6's layouts (hold to rx_clk, slow corner),
# as placement moves the enable gates. The model writer leaves out
# exceptions with -to, so they can't be cut there. The excess is pessimism
# at the top, never optimism, which the check still holds to 1 ps, so rst_n
# alone is allowed 1 ns.
VIEW_MODES_DIR    := $(BUILD_DIR)/vtsel_line/view_modes
VIEW_MODES_MARGIN ?= 0.020
VIEW_MODES_RST_MARGIN ?= 1.000

# $(1) corner, $(2) libraries, $(3) mode
define view_mode_run
	HANDOFF_MODE=$(3) HANDOFF_CORNER=$(1) HANDOFF_DB=$(BUILD_DIR)/vtsel_line/final.odb HANDOFF_LIBS="$(2)" \
	HANDOFF_SPEF=$(BUILD_DIR)/vtsel_line/views_$(1).spef HANDOFF_SDC=constraints/vtsel_line.$(3).sdc \
	HANDOFF_LIB=$(VIEW_MODES_DIR)/vtsel_line_$(3)_$(1).lib \
	  $(LAYOUT_EXE) -threads $(THREADS) -exit flow/handoff/views.tcl > $(VIEW_MODES_DIR)/$(3)_$(1).log 2>&1 \
	  || { tail -20 $(VIEW_MODES_DIR)/$(3)_$(1).log; status=1; }; \

endef

# The clock pins' minimum_period is judged against each mode's period, read
# from the mode's constraints. Capture is compared too, since rst_n's
# recovery and removal arcs to every reset pin come from it.
VIEW_MODES := func func136 shift capture

# $(1) corner, $(2) libraries
define view_modes_corner
	$(foreach m,$(VIEW_MODES),$(call view_mode_run,$(1),$(2),$(m))) \
	$(PYTHON_EXE) checks/view_modes.py --merged $(BUILD_DIR)/vtsel_line/vtsel_line_$(1).lib \
	  $(foreach m,$(VIEW_MODES),--mode $(m)=$(VIEW_MODES_DIR)/vtsel_line_$(m)_$(1).lib \
	  --sdc $(m)=constraints/vtsel_line.$(m).sdc) \
	  --margin $(VIEW_MODES_MARGIN) --pin-margin rst_n=$(VIEW_MODES_RST_MARGIN) \
	  --report $(VIEW_MODES_DIR)/$(1).txt || status=1; \

endef

check-view-modes:
	@rm -rf $(VIEW_MODES_DIR) && mkdir -p $(VIEW_MODES_DIR)
	@status=0; \
	$(call view_modes_corner,slow_1p08V_125C,$(call slow_libs,vtsel_line)) \
	$(call view_modes_corner,typ_1p20V_25C,$(call typ_libs,vtsel_line)) \
	$(call view_modes_corner,fast_1p32V_m40C,$(call fast_libs,vtsel_line)) \
	if [ $$status -ne 0 ]; then echo "check-view-modes: FAIL"; exit 1; fi; echo "check-view-modes: PASS"

# The spare check on a copy of the partition's final database with the spare
# faults of tests/faults planted, so the target fails when the check catches them
SPARES_FAULT_DIR ?= $(BUILD_DIR)/checks/fault/spares

.PHONY: check-spares-fault
check-spares-fault:
	@echo "check-spares-fault: deliberate fault, a spare removed, a spare output loaded, a spare flop on sys_clk"
	@rm -rf $(SPARES_FAULT_DIR) && mkdir -p $(SPARES_FAULT_DIR)
	@FAULT_DB=$(BUILD_DIR)/vtsel_line/final.odb FAULT_OUT=$(SPARES_FAULT_DIR)/final.odb \
	  $(LAYOUT_EXE) -exit tests/faults/spares_fault.tcl > $(SPARES_FAULT_DIR)/plant.log 2>&1 \
	  || { tail -20 $(SPARES_FAULT_DIR)/plant.log; echo "check-spares-fault: the fault was not planted"; exit 2; }
	@$(call spares_check_run,vtsel_line,$(SPARES_FAULT_DIR)/final.odb,$(SPARES_FAULT_DIR)/spares_check.log)

# Both levels to GDS, the partition first
gds:
	$(MAKE) layout-line
	$(MAKE) views-line
	$(MAKE) $(BUILD_DIR)/vtsel_top/synth.v
	$(MAKE) layout-top

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
# $(1) level, $(2) layout file (DEF or database)
check_env = CHECK_LAYOUT=$(2) CHECK_LEVEL=$(1) \
  CHECK_LEFS="$(TECH_LEF) $(CELL_LEF) $(foreach s,$($(1)_SRAMS),$(SRAM_DIR)/lef/$(s).lef) $($(1)_EXTRA_LEFS)" \
  CHECK_LIBS="$(CELL_SLOW) $(foreach s,$($(1)_SRAMS),$(SRAM_DIR)/lib/$(s)_slow_1p08V_125C.lib) $($(1)_EXTRA_LIBS)" \
  CHECK_CONFIG="$(call level_configs,$(1))"

# The finished layout's database by default; another can be named, as
# LINE_LAYOUT=file.odb. A DEF has no core area of its own, so the check takes
# its core from the rows, which the keep-outs cut.
LINE_LAYOUT ?= $(BUILD_DIR)/vtsel_line/final.odb
TOP_LAYOUT  ?= $(BUILD_DIR)/vtsel_top/final.odb

.PHONY: floorplan-check-line floorplan-check-top
floorplan-check-line:
	$(call check_env,vtsel_line,$(LINE_LAYOUT)) \
	  $(LAYOUT_EXE) -exit flow/scripts/floorplan_check.tcl > $(BUILD_DIR)/vtsel_line/floorplan_check.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|INFO|floorplan check)' $(BUILD_DIR)/vtsel_line/floorplan_check.log; test $$status -eq 0

floorplan-check-top:
	mkdir -p $(BUILD_DIR)/vtsel_top
	$(call check_env,vtsel_top,$(TOP_LAYOUT)) \
	  $(LAYOUT_EXE) -exit flow/scripts/floorplan_check.tcl > $(BUILD_DIR)/vtsel_top/floorplan_check.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|INFO|floorplan check)' $(BUILD_DIR)/vtsel_top/floorplan_check.log; test $$status -eq 0

LINE_CHECK_SDC ?= $(abspath $(call level_sdc,vtsel_line))
LINE_CHECK_DB  ?= $(call orfs_results,vtsel_line)/3_3_place_gp.odb

# Setup of the placed partition: every endpoint timed, every constraint
# matched, macros legal and every supply pin connected
.PHONY: setup-check-line
setup-check-line:
	$(call check_env,vtsel_line,$(LINE_CHECK_DB)) \
	CHECK_SDC=$(LINE_CHECK_SDC) \
	  $(LAYOUT_EXE) -exit flow/scripts/setup_check.tcl > $(BUILD_DIR)/vtsel_line/setup_check.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|INFO|setup check)' $(BUILD_DIR)/vtsel_line/setup_check.log; \
	  if grep -E 'WARNING STA-[0-9]+\].*(not found|does nothing)' $(BUILD_DIR)/vtsel_line/setup_check.log; then \
	    echo "FAIL constraints: objects named in the SDC are missing"; exit 1; fi; \
	  test $$status -eq 0
	CHECK_LAYOUT=$(call orfs_results,vtsel_line)/2_floorplan.odb \
	  $(LAYOUT_EXE) -exit flow/scripts/grid_check.tcl > $(BUILD_DIR)/vtsel_line/grid_check.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|grid check)' $(BUILD_DIR)/vtsel_line/grid_check.log; test $$status -eq 0

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------
# The checker refuses links and inputs in its working folder, so it runs in
# the real build folder with its inputs one folder below
comma  := ,
empty  :=
space  := $(empty) $(empty)

# Each level's synthesized netlist against its RTL. The clock gates of the
# RTL are proved as the enables they stand for (clock_gates: as_enables); the
# partition is a box at the top, compared at its pins.
eq_dir  = $(REAL_BUILD)/$(1)/equivalence
eq_libs = $(CELL_SLOW) $(foreach s,$($(1)_SRAMS),$(SRAM_DIR)/lib/$(s)_slow_1p08V_125C.lib) $($(1)_EXTRA_LIBS)

define equivalence_rule
.PHONY: equivalence-$(2)
equivalence-$(2): $(BUILD_DIR)/$(1)/synth.v
	rm -rf $$(call eq_dir,$(1))
	mkdir -p $$(call eq_dir,$(1))/in
	cp $(BUILD_DIR)/$(1)/synth.v $$(call eq_dir,$(1))/in/net.v
	cp -r $(BUILD_DIR)/$(1)/synth/synth_stages $$(call eq_dir,$(1))/in/stages
	$(SYNTH_EXE) ref --top $(1) $$(foreach l,$$(call eq_libs,$(1)),--lib $$(l)) \
	  $$(foreach b,$$($(1)_BLACKBOXES),--blackbox $$(b)) \
	  --findings $$(call eq_dir,$(1))/in/findings.txt -o $$(call eq_dir,$(1))/in/ref.v $$(abspath $$($(1)_RTL)) \
	  > $$(call eq_dir,$(1))/ref.log 2>&1 || { tail -20 $$(call eq_dir,$(1))/ref.log; exit 1; }
	sed -e "s|@LIBS@|$$(subst $$(space),$$(comma) ,$$(foreach l,$$(call eq_libs,$(1)),'$$(l)'))|" \
	  -e "s|^threads: .*|threads: $(THREADS)|" tools/eqcheck/$(1).yaml.in > $$(call eq_dir,$(1))/job.yaml
	cd $$(call eq_dir,$(1)) && $(EQUIV_EXE) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$$$?; tail -5 eqcheck.log; \
	  test $$$$status -eq 0 || { echo "equivalence $(1): exit $$$$status, not a pass"; exit 1; }
endef

$(eval $(call equivalence_rule,vtsel_line,line))
$(eval $(call equivalence_rule,vtsel_top,top))

# ------------------------------------------------------------------------------
# Pictures for the run records
# ------------------------------------------------------------------------------
RUNS_PICTURE_WIDTH ?= 210

# The top with the cells and nets of its scan_clk legs marked
.PHONY: scan-legs-picture
scan-legs-picture:
	$(PYTHON_EXE) flow/scripts/picture_eco.py --def $(BUILD_DIR)/vtsel_top/final.def \
	  $(addprefix --lef ,$(call level_lefs,vtsel_top)) --record $(BUILD_DIR)/vtsel_top/scan_legs_marks.txt \
	  --png $(BUILD_DIR)/vtsel_top/scan_legs.png --width $(vtsel_top_PICTURE_WIDTH) \
	  > $(BUILD_DIR)/vtsel_top/picture_scan_legs.log 2>&1 || { tail -20 $(BUILD_DIR)/vtsel_top/picture_scan_legs.log; exit 1; }

.PHONY: runs-pictures
runs-pictures:
	@$(foreach level,vtsel_line vtsel_top, \
	  LAYOUT_LEFS="$(call level_lefs,$(level))" LAYOUT_DEF=$(BUILD_DIR)/$(level)/final.def \
	  LAYOUT_PNG=$(CURDIR)/runs/$(level).png LAYOUT_PNG_WIDTH=$(RUNS_PICTURE_WIDTH) \
	  QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -no_splash -exit flow/scripts/picture.tcl \
	    > $(BUILD_DIR)/$(level)/picture_runs.log 2>&1 || { tail -20 $(BUILD_DIR)/$(level)/picture_runs.log; exit 1; };)
	@ls -l runs/vtsel_line.png runs/vtsel_top.png
