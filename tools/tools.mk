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

# Constraints: the flow's own file, else the functional one, else a scratch file
level_sdc = $(firstword $(wildcard constraints/$(1).flow.sdc constraints/$(1).func.sdc \
                                   $(BUILD_DIR)/$(1)/scratch.sdc))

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

# The partition is a hardened block at the top
vtsel_top_BLACKBOXES := vtsel_line
vtsel_top_EXTRA_LIBS  = $(wildcard $(BUILD_DIR)/vtsel_line/vtsel_line_slow.lib)
vtsel_top_EXTRA_LEFS  = $(wildcard $(BUILD_DIR)/vtsel_line/vtsel_line.lef)

$(eval $(call synth_rule,vtsel_line))
$(eval $(call synth_rule,vtsel_top))

# ------------------------------------------------------------------------------
# Layout through placement
# ------------------------------------------------------------------------------
# $(1) level
orfs_call = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(BUILD_DIR)/$(1)/orfs \
  OPENROAD_EXE=$(LAYOUT_EXE) \
  NUM_CORES=$(THREADS) \
  SYNTH_NETLIST_FILES=$(BUILD_DIR)/$(1)/synth.v \
  SDC_FILE=$(abspath $(call level_sdc,$(1)))

config_value = $(shell sed -n 's/^export $(2) *= *//p' flow/$(1)/config.mk)

orfs_results = $(BUILD_DIR)/$(1)/orfs/results/ihp-sg13g2/$(1)/base
orfs_logs    = $(BUILD_DIR)/$(1)/orfs/logs/ihp-sg13g2/$(1)/base

# Each stage is run by name, so the netlist of synthesis is taken as it stands
place_stages := do-1_synth do-floorplan do-3_1_place_gp_skip_io do-3_2_place_iop \
                do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
gp_stages    := do-1_synth do-floorplan do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# $(1) level, $(2) stages, $(3) database, $(4) global route, $(5) name of the reports
define layout_run
	mkdir -p $(call orfs_results,$(1))
	cp $(BUILD_DIR)/$(1)/synth.v $(call orfs_results,$(1))/1_2_yosys.v
	cp $(call level_sdc,$(1)) $(call orfs_results,$(1))/1_2_yosys.sdc
	$(call orfs_call,$(1)) $(2)
	LAYOUT_DB=$(call orfs_results,$(1))/$(3) LAYOUT_SDC=$(abspath $(call level_sdc,$(1))) \
	LAYOUT_OUT=$(BUILD_DIR)/$(1) LAYOUT_NAME=$(5) LAYOUT_LIBS="$(CELL_SLOW) $(foreach s,$($(1)_SRAMS),$(SRAM_DIR)/lib/$(s)_slow_1p08V_125C.lib) $($(1)_EXTRA_LIBS)" \
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_GRT=$(4) FASTROUTE_SCRIPT=$(CURDIR)/flow/scripts/fastroute.tcl \
	MIN_ROUTING_LAYER=$(call config_value,$(1),MIN_ROUTING_LAYER) \
	MAX_ROUTING_LAYER=$(call config_value,$(1),MAX_ROUTING_LAYER) \
	$(LAYOUT_EXE) -threads $(THREADS) -exit flow/scripts/report_place.tcl \
	  > $(BUILD_DIR)/$(1)/report_place.log 2>&1 || { tail -20 $(BUILD_DIR)/$(1)/report_place.log; exit 1; }
endef

# $(1) level
define picture_run
	LAYOUT_LEFS="$(TECH_LEF) $(CELL_LEF) $(foreach s,$($(1)_SRAMS),$(SRAM_DIR)/lef/$(s).lef) $($(1)_EXTRA_LEFS)" \
	LAYOUT_DEF=$(BUILD_DIR)/$(1)/placed.def LAYOUT_PNG=$(BUILD_DIR)/$(1)/placed.png \
	QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -no_splash -exit flow/scripts/picture.tcl \
	  > $(BUILD_DIR)/$(1)/picture.log 2>&1 || { tail -20 $(BUILD_DIR)/$(1)/picture.log; exit 1; }
endef

.PHONY: layout-line layout-top layout-line-gp
layout-line: $(BUILD_DIR)/vtsel_line/synth.v
	$(call layout_run,vtsel_line,$(place_stages),3_place.odb,1,placed)
	$(call picture_run,vtsel_line)

layout-line-gp: $(BUILD_DIR)/vtsel_line/synth.v
	$(call layout_run,vtsel_line,$(gp_stages),3_3_place_gp.odb,0,global_placed)

layout-top: $(BUILD_DIR)/vtsel_top/synth.v
	$(call layout_run,vtsel_top,$(place_stages),3_place.odb,1,placed)
	$(call picture_run,vtsel_top)

# ------------------------------------------------------------------------------
# Partition views for the top
# ------------------------------------------------------------------------------
# One corner a session, from constraints without driving cells, so each view
# keeps its own clock-to-output
ABSTRACT_CORNERS := slow fast

$(call orfs_results,vtsel_line)/3_place.odb: $(BUILD_DIR)/vtsel_line/synth.v
	$(MAKE) layout-line

.PHONY: abstract-line
abstract-line: $(call orfs_results,vtsel_line)/3_place.odb
	for corner in $(ABSTRACT_CORNERS); do \
	  case $$corner in \
	    slow) libs="$(CELL_SLOW) $(foreach s,$(vtsel_line_SRAMS),$(SRAM_DIR)/lib/$(s)_slow_1p08V_125C.lib)" ;; \
	    fast) libs="$(CELL_FAST) $(foreach s,$(vtsel_line_SRAMS),$(SRAM_DIR)/lib/$(s)_fast_1p32V_m55C.lib)" ;; \
	  esac; \
	  LAYOUT_DB=$(call orfs_results,vtsel_line)/3_place.odb LAYOUT_SDC=$(abspath $(call level_sdc,vtsel_line)) \
	  LAYOUT_LIBS="$$libs" LAYOUT_CORNER=$$corner LAYOUT_OUT=$(BUILD_DIR)/vtsel_line \
	  PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(LAYOUT_EXE) -threads $(THREADS) -exit flow/scripts/abstract.tcl \
	    > $(BUILD_DIR)/vtsel_line/abstract_$$corner.log 2>&1 || exit 1; \
	done

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
# $(1) level, $(2) layout file (DEF or database)
check_env = CHECK_LAYOUT=$(2) CHECK_LEVEL=$(1) \
  CHECK_LEFS="$(TECH_LEF) $(CELL_LEF) $(foreach s,$($(1)_SRAMS),$(SRAM_DIR)/lef/$(s).lef) $($(1)_EXTRA_LEFS)" \
  CHECK_LIBS="$(CELL_SLOW) $(foreach s,$($(1)_SRAMS),$(SRAM_DIR)/lib/$(s)_slow_1p08V_125C.lib) $($(1)_EXTRA_LIBS)" \
  CHECK_CONFIG=$(CURDIR)/flow/$(1)/config.mk

# A layout other than the placed one can be named, as LINE_LAYOUT=file.def
LINE_LAYOUT ?= $(BUILD_DIR)/vtsel_line/placed.def
TOP_LAYOUT  ?= $(BUILD_DIR)/vtsel_top/placed.def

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
	  status=$$?; grep -E '^(FAIL|setup check)' $(BUILD_DIR)/vtsel_line/setup_check.log; \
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
EQ_DIR  = $(REAL_BUILD)/vtsel_line/equivalence
comma  := ,
empty  :=
space  := $(empty) $(empty)

.PHONY: equivalence-line
equivalence-line: $(BUILD_DIR)/vtsel_line/synth.v
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	cp $(BUILD_DIR)/vtsel_line/synth.v $(EQ_DIR)/in/net.v
	cp -r $(BUILD_DIR)/vtsel_line/synth/synth_stages $(EQ_DIR)/in/stages
	$(SYNTH_EXE) ref --top vtsel_line --lib $(CELL_SLOW) \
	  $(foreach s,$(vtsel_line_SRAMS),--lib $(SRAM_DIR)/lib/$(s)_slow_1p08V_125C.lib) \
	  --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(abspath $(vtsel_line_RTL)) \
	  > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	sed -e "s|@LIBS@|$(subst $(space),$(comma) ,$(foreach l,$(CELL_SLOW) $(foreach s,$(vtsel_line_SRAMS),$(SRAM_DIR)/lib/$(s)_slow_1p08V_125C.lib),'$(l)'))|" \
	  tools/eqcheck/vtsel_line.yaml.in > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQUIV_EXE) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; \
	  test $$status -eq 0 || { echo "equivalence: exit $$status, not a pass"; exit 1; }
