# ==============================================================================
# config.mk
# Layout settings of the line partition
# ==============================================================================

export DESIGN_NAME             = vtsel_line

include $(dir $(DESIGN_CONFIG))../common.mk

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
SRAM_NAMES = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# Die and core in um, derived in Avesta-VTSEL Floorplan, section 1.1
export DIE_AREA                = 0 0 1118.40 744.66
export CORE_AREA               = 4.80 3.78 1113.60 740.88
export FLOORPLAN_LEVEL         = partition

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------
export MAX_ROUTING_LAYER       = Metal5
export SUPPLY_TOP_LAYER        = TopMetal1

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
export PLACE_DENSITY           = 0.62

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
# Eight chains on scan_in[7:0], shared between the rx_clk and sys_clk trees
export SCAN_FIRST_PORT         = 0

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# The three groups of releases 1.1 to 1.6 (Avesta-VTSEL Floorplan, section 3.2)
export SPARE_GROUPS_MIN        = 3

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# Within 60 um a leaf cluster held about four sinks, so the clusters may span
# 100 um, which took the tree from 149 to 99 buffers at the same skew
export CTS_ARGS               += -max_skew 0.25 -sink_clustering_max_diameter 100

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# The release 1.4 pins, which the chip's floorplan holds (make line-pin-list)
export PIN_LIST_FILE           = $(REPO_DIR)/flow/vtsel_line/pins.txt
