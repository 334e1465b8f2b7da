# ==============================================================================
# cts_pre.tcl
# Clock port buffers and gate moves before the tree
# ==============================================================================

set here [file dirname [info script]]
if {[info exists ::env(CLOCK_PORTS)]} {
  source $here/clock_ports.tcl
}
source $here/clock_gates.tcl
detailed_placement
