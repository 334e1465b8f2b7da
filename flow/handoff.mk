# ==============================================================================
# handoff.mk
# Views of both levels for integration
# ==============================================================================

HANDOFF_DIR     := $(BUILD_DIR)/handoff
HANDOFF_LOGS    := $(HANDOFF_DIR)/logs
HANDOFF_CHECK   := $(HANDOFF_DIR)/check
HANDOFF_LEVELS  := vtsel_line vtsel_top
HANDOFF_MODES   := func func136 shift capture
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# Largest difference allowed between a view and its netlist on the port paths
HANDOFF_VIEW_TOLERANCE ?= 0.025

# Sign-off's figures, and its report of each mode and corner where one exists
HANDOFF_SIGNOFF_CSV ?= runs/signoff.csv
HANDOFF_SIGNOFF_DIR ?= $(BUILD_DIR)/signoff

# ------------------------------------------------------------------------------
# Run stamp
# ------------------------------------------------------------------------------
# Taken once, when the first file of a run needs it, so every file of the run
# names the same commit and time
handoff_stamp = written by make handoff at commit $(shell git rev-parse --short HEAD)$(if \
  $(shell git status --porcelain), with uncommitted changes), run $(shell date -u +%Y-%m-%dT%H:%M:%SZ)
HANDOFF_STAMP = $(eval HANDOFF_STAMP := $(handoff_stamp))$(HANDOFF_STAMP)

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------
# Sign-off times the slow corner with max RC, the typical with nominal and the
# fast with min RC. The kit gives one nominal rule set, so max and min RC take
# its capacitance 12% up and down, as sign-off does.
HANDOFF_RC_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

rc_slow_1p08V_125C := rcmax
rc_typ_1p20V_25C   := rcnom
rc_fast_1p32V_m40C := rcmin

c_scale_rcmax := 1.12
c_scale_rcmin := 0.88

cell_lib_slow_1p08V_125C := $(CELL_SLOW)
cell_lib_typ_1p20V_25C   := $(CELL_TYP)
cell_lib_fast_1p32V_m40C := $(CELL_FAST)

# The SRAM views exist at m55C, so the fast corner pairs them with the cells' m40C
sram_corner_slow_1p08V_125C := slow_1p08V_125C
sram_corner_typ_1p20V_25C   := typ_1p20V_25C
sram_corner_fast_1p32V_m40C := fast_1p32V_m55C

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------
# $(1) level
handoff_gds     = $(HANDOFF_DIR)/$(1)/$(1).gds
handoff_lef     = $(HANDOFF_DIR)/$(1)/$(1).lef
handoff_netlist = $(HANDOFF_DIR)/$(1)/$(1).v
handoff_chains  = $(HANDOFF_DIR)/$(1)/$(1)_scan_chains.txt

# $(1) level, $(2) mode or corner
handoff_sdc  = $(HANDOFF_DIR)/$(1)/$(1).$(2).sdc
handoff_spef = $(HANDOFF_DIR)/$(1)/$(1)_$(rc_$(2)).spef

# $(1) level, $(2) mode, $(3) corner
handoff_view  = $(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).lib
handoff_check = $(HANDOFF_CHECK)/$(1)_$(2)_$(3).txt

# $(1) level, $(2) mode, $(3) corner, $(4) netlist or view
handoff_boundary = $(HANDOFF_CHECK)/$(1)_$(2)_$(3)_boundary_$(4).txt

# The partition sits in the top as a block, by its own hand-off views
vtsel_top_BLOCKS := vtsel_line

# Kit views of a level: $(1) level, $(2) corner
handoff_kit_libs = $(cell_lib_$(2)) $(foreach s,$($(1)_SRAMS),$(SRAM_DIR)/lib/$(s)_$(sram_corner_$(2)).lib)
handoff_kit_lefs = $(TECH_LEF) $(CELL_LEF) $(foreach s,$($(1)_SRAMS),$(SRAM_DIR)/lef/$(s).lef)

# Every view of a level: $(1) level, $(2) mode, $(3) corner
handoff_libs = $(call handoff_kit_libs,$(1),$(3)) $(foreach b,$($(1)_BLOCKS),$(call handoff_view,$(b),$(2),$(3)))
handoff_lefs = $(call handoff_kit_lefs,$(1)) $(foreach b,$($(1)_BLOCKS),$(call handoff_lef,$(b)))

HANDOFF_VIEWS := $(foreach l,$(HANDOFF_LEVELS),\
  $(call handoff_gds,$(l)) $(call handoff_lef,$(l)) $(call handoff_netlist,$(l)) $(call handoff_chains,$(l)) \
  $(foreach m,$(HANDOFF_MODES),$(call handoff_sdc,$(l),$(m)) $(foreach c,$(HANDOFF_CORNERS),$(call handoff_view,$(l),$(m),$(c)))) \
  $(foreach c,$(HANDOFF_CORNERS),$(call handoff_spef,$(l),$(c))))

HANDOFF_CHECKS := $(foreach l,$(HANDOFF_LEVELS),$(foreach m,$(HANDOFF_MODES),\
  $(foreach c,$(HANDOFF_CORNERS),$(call handoff_check,$(l),$(m),$(c)) \
    $(foreach s,netlist view,$(call handoff_boundary,$(l),$(m),$(c),$(s))))))

# ------------------------------------------------------------------------------
# Views of a level
# ------------------------------------------------------------------------------
# $(1) level
define handoff_level

# Layout, with the kit's cells and SRAMs merged in by the flow
$(call handoff_gds,$(1)): $(BUILD_DIR)/$(1)/final.gds
	mkdir -p $$(@D)
	cp $$< $$@

# Parasitics of the final DEF, read with the LEF that the layout was made with
$(call handoff_spef,$(1),typ_1p20V_25C): $(BUILD_DIR)/$(1)/final.def flow/handoff/spef.tcl \
                                         $(foreach b,$($(1)_BLOCKS),$(BUILD_DIR)/$(b)/$(b).lef)
	mkdir -p $$(@D) $(HANDOFF_LOGS)
	HANDOFF_LEFS="$(call handoff_kit_lefs,$(1)) $(foreach b,$($(1)_BLOCKS),$(BUILD_DIR)/$(b)/$(b).lef)" \
	HANDOFF_DEF=$(BUILD_DIR)/$(1)/final.def HANDOFF_RC_RULES=$(HANDOFF_RC_RULES) HANDOFF_SPEF=$$@ \
	  $$(call handoff_extract,flow/handoff/spef.tcl,$(HANDOFF_LOGS)/$(1)_spef.log)
	grep -q '^\*C_UNIT 1 PF$$$$' $$@ || { echo "handoff: $$@ has no capacitance unit of 1 pF"; exit 1; }

$(call handoff_spef,$(1),slow_1p08V_125C): $(call handoff_spef,$(1),typ_1p20V_25C)
	sed 's/^\*C_UNIT 1 PF$$$$/*C_UNIT $(c_scale_rcmax) PF/' $$< > $$@

$(call handoff_spef,$(1),fast_1p32V_m40C): $(call handoff_spef,$(1),typ_1p20V_25C)
	sed 's/^\*C_UNIT 1 PF$$$$/*C_UNIT $(c_scale_rcmin) PF/' $$< > $$@

# Abstract and netlist
$(call handoff_lef,$(1)) $(call handoff_netlist,$(1)) &: $(BUILD_DIR)/$(1)/final.odb flow/handoff/abstract.tcl
	mkdir -p $$(@D) $(HANDOFF_LOGS)
	HANDOFF_DB=$(BUILD_DIR)/$(1)/final.odb HANDOFF_LEF=$(call handoff_lef,$(1)) \
	HANDOFF_NETLIST=$(call handoff_netlist,$(1)) \
	  $$(call handoff_layout,flow/handoff/abstract.tcl,$(HANDOFF_LOGS)/$(1)_abstract.log)

# Scan chains
$(call handoff_chains,$(1)): $(BUILD_DIR)/$(1)/final.odb flow/handoff/scan_chains.tcl \
                             $(foreach b,$($(1)_BLOCKS),$(call handoff_chains,$(b)))
	mkdir -p $$(@D) $(HANDOFF_LOGS)
	HANDOFF_DB=$(BUILD_DIR)/$(1)/final.odb HANDOFF_CHAINS=$$@ HANDOFF_STAMP="$$(HANDOFF_STAMP)" \
	HANDOFF_BLOCK_CHAINS="$(foreach b,$($(1)_BLOCKS),$(call handoff_chains,$(b)))" \
	  $$(call handoff_layout,flow/handoff/scan_chains.tcl,$(HANDOFF_LOGS)/$(1)_scan_chains.log)
	grep '^scan chains:' $(HANDOFF_LOGS)/$(1)_scan_chains.log

$(foreach m,$(HANDOFF_MODES),$(eval $(call handoff_mode,$(1),$(m))))
endef

# ------------------------------------------------------------------------------
# Views of a mode
# ------------------------------------------------------------------------------
# $(1) level, $(2) mode
define handoff_mode

# Constraints that stand alone, with every port budget resolved
$(call handoff_sdc,$(1),$(2)): $(BUILD_DIR)/$(1)/final.odb constraints/$(1).$(2).sdc flow/handoff/constraints.tcl \
                               $(foreach c,$(HANDOFF_CORNERS),$(call handoff_spef,$(1),$(c)) \
                                 $(foreach b,$($(1)_BLOCKS),$(call handoff_view,$(b),$(2),$(c))))
	mkdir -p $$(@D) $(HANDOFF_LOGS)
	HANDOFF_MODE=$(2) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_DB=$(BUILD_DIR)/$(1)/final.odb \
	HANDOFF_SDC=constraints/$(1).$(2).sdc HANDOFF_OUT=$$@ HANDOFF_STAMP="$$(HANDOFF_STAMP)" \
	$(foreach c,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(c)="$(call handoff_libs,$(1),$(2),$(c))" \
	  HANDOFF_SPEF_$(c)=$(call handoff_spef,$(1),$(c))) \
	  $$(call handoff_layout,flow/handoff/constraints.tcl,$(HANDOFF_LOGS)/$(1)_$(2)_sdc.log)

$(foreach c,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(1),$(2),$(c))))
endef

# ------------------------------------------------------------------------------
# Views of a mode and corner
# ------------------------------------------------------------------------------
# $(1) level, $(2) mode, $(3) corner. One corner a session: with several
# loaded, the fast view would take the slow corner's clock-to-output.
define handoff_corner

$(call handoff_view,$(1),$(2),$(3)): $(BUILD_DIR)/$(1)/final.odb constraints/$(1).$(2).sdc flow/handoff/views.tcl \
                                     $(call handoff_spef,$(1),$(3)) \
                                     $(foreach b,$($(1)_BLOCKS),$(call handoff_view,$(b),$(2),$(3)))
	mkdir -p $$(@D) $(HANDOFF_LOGS)
	HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_DB=$(BUILD_DIR)/$(1)/final.odb \
	HANDOFF_LIBS="$(call handoff_libs,$(1),$(2),$(3))" HANDOFF_SPEF=$(call handoff_spef,$(1),$(3)) \
	HANDOFF_SDC=constraints/$(1).$(2).sdc HANDOFF_LIB=$$@ \
	  $$(call handoff_layout,flow/handoff/views.tcl,$(HANDOFF_LOGS)/$(1)_$(2)_$(3)_view.log)
	grep '^view ' $(HANDOFF_LOGS)/$(1)_$(2)_$(3)_view.log

# Each view read back: LEF, Liberty, netlist, parasitics and constraints
$(call handoff_check,$(1),$(2),$(3)): flow/handoff/load_check.tcl $(call handoff_netlist,$(1)) \
                                      $(call handoff_spef,$(1),$(3)) $(call handoff_sdc,$(1),$(2)) \
                                      $(call handoff_lefs,$(1)) $(call handoff_libs,$(1),$(2),$(3))
	mkdir -p $$(@D) $(HANDOFF_LOGS)
	HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_REPORT=$$@ \
	HANDOFF_LEFS="$(call handoff_lefs,$(1))" HANDOFF_LIBS="$(call handoff_libs,$(1),$(2),$(3))" \
	HANDOFF_NETLIST=$(call handoff_netlist,$(1)) HANDOFF_SPEF=$(call handoff_spef,$(1),$(3)) \
	HANDOFF_SDC=$(call handoff_sdc,$(1),$(2)) \
	  $$(call handoff_layout,flow/handoff/load_check.tcl,$(HANDOFF_LOGS)/$(1)_$(2)_$(3)_check.log)
	head -1 $$@

# Port paths of each view against those of the netlist it was written from.
# Nothing else reads the top's views.
$(call handoff_boundary,$(1),$(2),$(3),netlist): flow/handoff/boundary_check.tcl $(call handoff_netlist,$(1)) \
                                                 $(call handoff_spef,$(1),$(3)) $(call handoff_sdc,$(1),$(2)) \
                                                 $(call handoff_lefs,$(1)) $(call handoff_libs,$(1),$(2),$(3))
	mkdir -p $$(@D) $(HANDOFF_LOGS)
	HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_SOURCE=netlist HANDOFF_REPORT=$$@ \
	HANDOFF_LEFS="$(call handoff_lefs,$(1))" HANDOFF_LIBS="$(call handoff_libs,$(1),$(2),$(3))" \
	HANDOFF_NETLIST=$(call handoff_netlist,$(1)) HANDOFF_SPEF=$(call handoff_spef,$(1),$(3)) \
	HANDOFF_SDC=$(call handoff_sdc,$(1),$(2)) \
	  $$(call handoff_layout,flow/handoff/boundary_check.tcl,$(HANDOFF_LOGS)/$(1)_$(2)_$(3)_boundary_netlist.log)
	cat $$@

$(call handoff_boundary,$(1),$(2),$(3),view): flow/handoff/boundary_check.tcl $(call handoff_netlist,$(1)) \
                                              $(call handoff_sdc,$(1),$(2)) $(call handoff_lef,$(1)) \
                                              $(call handoff_view,$(1),$(2),$(3))
	mkdir -p $$(@D) $(HANDOFF_LOGS)
	HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_SOURCE=view HANDOFF_REPORT=$$@ \
	HANDOFF_LEFS="$(TECH_LEF) $(CELL_LEF) $(call handoff_lef,$(1))" \
	HANDOFF_LIBS="$(cell_lib_$(3)) $(call handoff_view,$(1),$(2),$(3))" \
	HANDOFF_NETLIST=$(call handoff_netlist,$(1)) HANDOFF_SDC=$(call handoff_sdc,$(1),$(2)) \
	  $$(call handoff_layout,flow/handoff/boundary_check.tcl,$(HANDOFF_LOGS)/$(1)_$(2)_$(3)_boundary_view.log)
	cat $$@
endef

$(foreach l,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(l))))

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------
# The chain descriptions and netlists of the hand-off run through the shift
# simulation of the own checks. Its testbench repeats the partition's chains
# for every copy, so it takes the top's own chains alone. The simulator's
# build stays outside the hand-off folder.
HANDOFF_SIM := $(BUILD_DIR)/views-scan

$(HANDOFF_CHECK)/scan_shift.txt: $(foreach l,$(HANDOFF_LEVELS),$(call handoff_chains,$(l)) $(call handoff_netlist,$(l)))
	mkdir -p $(HANDOFF_SIM) $(@D)
	awk '/^chain /{ own = ($$2 >= $(call config_value,vtsel_top,SCAN_FIRST_PORT)) } own || /^#/' \
	  $(call handoff_chains,vtsel_top) > $(HANDOFF_SIM)/top_own_chains.txt
	$(MAKE) --no-print-directory scan-shift-sim CHECK_DIR=$(HANDOFF_SIM) CHECK_THREADS=$(THREADS) \
	  CHECK_LINE_CHAINS=$(call handoff_chains,vtsel_line) CHECK_TOP_CHAINS=$(HANDOFF_SIM)/top_own_chains.txt \
	  CHECK_SIM_NETLISTS="$(abspath $(foreach l,$(HANDOFF_LEVELS),$(call handoff_netlist,$(l))))" \
	  > $(HANDOFF_SIM)/scan_shift.log 2>&1 || { tail -20 $(HANDOFF_SIM)/scan_shift.log; exit 1; }
	grep -E '^(chain at|SCAN SHIFT|scan-shift-sim)' $(HANDOFF_SIM)/scan_shift.log > $@
	tail -2 $@

# ------------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------------
.PHONY: handoff
handoff: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS) $(HANDOFF_CHECK)/scan_shift.txt flow/handoff/views_check.py
	$(PYTHON_EXE) flow/handoff/views_check.py --handoff $(HANDOFF_DIR) --build $(BUILD_DIR) \
	  --levels $(HANDOFF_LEVELS) --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) \
	  --rc $(foreach c,$(HANDOFF_CORNERS),$(c)=$(rc_$(c))) --scale rcmax=$(c_scale_rcmax) rcnom=1 rcmin=$(c_scale_rcmin) \
	  --top-layers $(foreach l,$(HANDOFF_LEVELS),$(l)=$(call config_value,$(l),MAX_ROUTING_LAYER)) \
	  --supply-layers $(foreach l,$(HANDOFF_LEVELS),$(l)=$(call config_value,$(l),SUPPLY_TOP_LAYER)) \
	  --blocks $(foreach l,$(HANDOFF_LEVELS),$(foreach b,$($(l)_BLOCKS),$(l)=$(b))) --tech-lef $(TECH_LEF) \
	  --kit-gds $(sort $(foreach l,$(HANDOFF_LEVELS),$(foreach s,$($(l)_SRAMS),$(SRAM_DIR)/gds/$(s).gds))) \
	  --signoff-csv $(HANDOFF_SIGNOFF_CSV) --signoff-dir $(HANDOFF_SIGNOFF_DIR) \
	  --allow $(HANDOFF_ALLOWED_MESSAGES) --tolerance $(HANDOFF_VIEW_TOLERANCE) --report $(HANDOFF_CHECK)/views.txt
