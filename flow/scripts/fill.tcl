# ==============================================================================
# fill.tcl
# Fill cells ahead of detailed routing
# ==============================================================================

filler_placement $::env(LEVEL_FILL_CELLS)
global_connect
check_placement
