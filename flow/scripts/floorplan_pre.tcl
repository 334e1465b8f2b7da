# ==============================================================================
# floorplan_pre.tcl
# Holds the scan observation registers through dead-logic removal
# ==============================================================================

# The enable observation registers are read only by the scan chains, which
# the scan swap and the stitch connect later, so the floorplan's dead-logic
# pass would remove them and the gates that feed them
set observers [get_cells -hierarchical *enable_observe.observed*]
if {[llength $observers] == 0} {
  utl::error FLW 931 "floorplan: no enable observation register found"
}
set_dont_touch $observers
utl::info FLW 932 "floorplan: [llength $observers] enable observation registers held"
