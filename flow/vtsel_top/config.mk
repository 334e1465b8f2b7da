# ==============================================================================
# config.mk
# Layout settings of the top level
# ==============================================================================

export DESIGN_NAME             = vtsel_top

include $(dir $(DESIGN_CONFIG))../common.mk

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
SRAM_NAMES = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist

# The partition comes as the abstract and timing views of its placed layout
LINE_DIR := $(REPO_DIR)/build/vtsel_line

export ADDITIONAL_LEFS        += $(LINE_DIR)/vtsel_line.lef
export ADDITIONAL_GDS         += $(LINE_DIR)/final.gds
export ADDITIONAL_SLOW_LIBS   += $(LINE_DIR)/vtsel_line_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS   += $(LINE_DIR)/vtsel_line_fast_1p32V_m40C.lib
export ADDITIONAL_TYP_LIBS    += $(LINE_DIR)/vtsel_line_typ_1p20V_25C.lib

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# Die and core in um, derived in Avesta-VTSEL Floorplan, section 2.1
export DIE_AREA                = 0 0 1643.52 3103.38
export CORE_AREA               = 4.80 3.78 1638.72 3099.60
export FLOORPLAN_LEVEL         = top

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------
# TopMetal2 carries only the supply, which alone crosses the partitions
export MAX_ROUTING_LAYER       = TopMetal1
export SUPPLY_TOP_LAYER        = TopMetal2

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
export PLACE_DENSITY           = 0.55

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
# Eight chains of the top's own on scan_in[39:32]. The partitions' chains
# take scan_in[31:0] through the netlist.
export SCAN_FIRST_PORT         = 32

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# Half the groups go beside the selector and the pair banks
export SPARE_FOCUS             = u_selector u_pair_banks
export SPARE_FOCUS_SHARE       = 50

# The ten groups of releases 1.1 to 1.6 (Avesta-VTSEL Floorplan, section 3.2)
export SPARE_GROUPS_MIN        = 10

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# The partitions' sys_clk pins are sinks whose insertion comes from their
# timing views, so the tree balances the top's registers against the
# partitions' own. The scan clock muxes keep their one instance each.
export CTS_ARGS               += -max_skew 0.4 -no_gate_clones -sink_clustering_max_diameter 60

# The pair-state and provisioning banks take over 5.4 ns of the 7.35 ns
# cycle to their data pins, and their registers sit up to a few hundred
# microns away. Repair works every path up to 0.3 ns of slack, which sizes
# the buffers on those wires.
export SETUP_SLACK_MARGIN     = 0.3

# The banks' clock pins one level nearer the root than the tree puts them
export SRAM_CLOCK_LIFT         = 1
export CLOCK_PORTS             = sys_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3

# The clock muxes select by an input ahead of the reference pins, where the
# stock metrics report does not end
export SKIP_REPORT_METRICS     = 1

# ------------------------------------------------------------------------------
# Scan clock legs
# ------------------------------------------------------------------------------
# scan_clk reaches each partition's rx_clk pin this long (ns, slow corner)
# before its sys_clk pin, derived in Avesta-VTSEL Floorplan, section 2.7
export SCAN_LEGS_LEAD          = 0.185

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# The release 1.2 pins, which the chip's floorplan holds (make top-pin-list)
export PIN_LIST_FILE           = $(REPO_DIR)/flow/vtsel_top/pins.txt
