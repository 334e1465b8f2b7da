# ==============================================================================
# report_place.tcl
# Timing, area and congestion of a placed level
# ==============================================================================

set out  $::env(LAYOUT_OUT)
set name $::env(LAYOUT_NAME)

foreach lib $::env(LAYOUT_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)
read_sdc $::env(LAYOUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 \
  > $out/${name}_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $out/${name}_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/${name}_electrical.rpt

set setup_wns [sta::worst_slack -max]
set hold_wns  [sta::worst_slack -min]
set setup_tns [sta::total_negative_slack -max]

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set cells     0
set registers 0
set area      0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || [$master isFiller]} {
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match "sg13g2_*df*" [$master getName]]} {
    incr registers
  }
}

# ------------------------------------------------------------------------------
# Congestion
# ------------------------------------------------------------------------------
set overflow "not run"
if {[info exists ::env(LAYOUT_GRT)] && $::env(LAYOUT_GRT)} {
  source $::env(FASTROUTE_SCRIPT)
  file delete -force $out/${name}_congestion.rpt
  global_route -allow_congestion -congestion_report_file $out/${name}_congestion.rpt
  set overflow 0
  if {[file exists $out/${name}_congestion.rpt]} {
    set handle [open $out/${name}_congestion.rpt r]
    set overflow [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
  }
}

write_def $out/$name.def

set summary [open $out/${name}_summary.txt w]
puts $summary [format "setup_wns %.3f" $setup_wns]
puts $summary [format "setup_tns %.3f" $setup_tns]
puts $summary [format "hold_wns %.3f" $hold_wns]
puts $summary [format "cells %d" $cells]
puts $summary [format "registers %d" $registers]
puts $summary [format "cell_area %.0f" $area]
puts $summary "overflow $overflow"
close $summary
