# ==============================================================================
# place_pre.tcl
# Repair settings ahead of global placement
# ==============================================================================

# The settings belong to the layout tool and come with its make include
source $::env(LAYOUT_TOOL_SETTINGS)
