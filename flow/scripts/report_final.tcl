# ==============================================================================
# report_final.tcl
# Timing, clock tree and routing figures of a finished level
# ==============================================================================

set out    $::env(LAYOUT_OUT)
set corner $::env(LAYOUT_CORNER)

foreach lib $::env(LAYOUT_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 \
  > $out/final_${corner}_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $out/final_${corner}_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/final_${corner}_electrical.rpt
report_clock_latency -include_internal_latency -digits 3 > $out/final_${corner}_clocks.rpt
report_clock_skew -digits 3 >> $out/final_${corner}_clocks.rpt

set summary [open $out/final_summary_$corner.txt w]
puts $summary "corner $corner"
puts $summary [format "setup_wns %.3f" [sta::worst_slack -max]]
puts $summary [format "setup_tns %.3f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns %.3f" [sta::worst_slack -min]]
puts $summary [format "hold_tns %.3f" [sta::total_negative_slack -min]]

# Clock insertion at the register and macro clock pins, a hardened block's
# own tree included, and the spread between the earliest and the latest
foreach clock [all_clocks] {
  set name [get_name $clock]
  sta::redirect_string_begin
  report_clock_latency -clock $name -include_internal_latency -digits 3
  set text [sta::redirect_string_end]
  set earliest ""
  set latest   ""
  foreach {line early late} [regexp -all -inline -line {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency$} $text] {
    set earliest [expr {$earliest eq "" ? $early : min($earliest, $early)}]
    set latest   [expr {$latest eq "" ? $late : max($latest, $late)}]
  }
  if {$latest ne ""} {
    puts $summary [format "clock %s insertion_max %.3f insertion_min %.3f spread %.3f" \
      $name $latest $earliest [expr {$latest - $earliest}]]
  }
}

# ------------------------------------------------------------------------------
# Cells and routing
# ------------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cells 0
set area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || [$master isFiller]} {
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts $summary [format "cells %d" $cells]
puts $summary [format "cell_area %.0f" $area]

# The count after the repair on the routed database, else detailed routing's
set markers "not run"
if {[file exists $::env(LAYOUT_ECO_MARKERS)]} {
  set handle [open $::env(LAYOUT_ECO_MARKERS) r]
  set markers [string trim [read $handle]]
  close $handle
} elseif {[file exists $::env(LAYOUT_DRC)]} {
  set handle [open $::env(LAYOUT_DRC) r]
  set markers [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}
puts $summary "router_markers $markers"
puts $summary "antenna_violations [check_antennas]"
close $summary
