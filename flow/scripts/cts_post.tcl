# ==============================================================================
# cts_post.tcl
# Constraints again behind the clock tree, then timing repair
# ==============================================================================

# Port budgets count from the mean clock arrival at the registers, which the
# constraints take from the built tree only when they are read again here
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)

source $::env(LAYOUT_TOOL_SETTINGS)
if {[info exists ::env(SRAM_CLOCK_LIFT)] && $::env(SRAM_CLOCK_LIFT)} {
  source [file join [file dirname [info script]] sram_clock.tcl]
}
estimate_parasitics -placement

report_clock_skew -digits 3
report_clock_latency -digits 3

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
