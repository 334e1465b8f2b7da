# ==============================================================================
# global_route_pre.tcl
# Routing adjustments and partition diodes before global routing
# ==============================================================================

# The adjustments over the SRAMs need the placed SRAMs, which the floorplan
# stage, where the stock flow reads them, does not have yet
source $::env(FASTROUTE_TCL)

source $::env(LAYOUT_TOOL_SETTINGS)

if {$::env(FLOORPLAN_LEVEL) eq "top"} {
  source [file join [file dirname $::env(FASTROUTE_TCL)] partition_antennas.tcl]
}
