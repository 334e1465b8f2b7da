# ==============================================================================
# eco.tcl
# Repair on the routed database, one mode, both corners
# ==============================================================================

# The routed database is timed on extracted wires at the slow and fast
# corners, in the mode whose constraints are given. Where the functional pass
# has a level's own edits (flow/LEVEL/eco.tcl), they are made first. Where
# setup, hold or a limit then fails, the router's own repair runs on the
# routed design, with the fill cells lifted for the new cells. The shift pass
# mends hold on the scan paths, which the functional constraints do not time.

set dir  $::env(LAYOUT_DIR)
set mode $::env(LAYOUT_MODE)

define_corners slow fast
foreach lib $::env(LAYOUT_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LAYOUT_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $dir/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
extract_parasitics -for_timing {*}$extract_args

proc slack_line {label} {
  set setup [sta::worst_slack -max]
  set hold  [sta::worst_slack -min]
  puts [format "eco %s %s: setup %.3f ns, setup TNS %.3f ns, hold %.3f ns" \
    $::mode $label $setup [sta::total_negative_slack -max] $hold]
  return [list $setup $hold]
}

# Markers that detailed routing left
set markers 0
if {[file exists $::env(LAYOUT_DRC)]} {
  set handle [open $::env(LAYOUT_DRC) r]
  set markers [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}

proc limit_count {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] +
                [sta::max_fanout_violation_count]}]
}

lassign [slack_line before] setup hold
set limits [limit_count]
puts "eco before: router markers $markers, limit violations $limits"
# A level's own edits are made once, in the functional mode
set edits [expr {$mode eq "func" && [file exists $::env(LAYOUT_ECO)]}]
# Sign-off's extraction reads hold up to 25 ps below this one, so hold under
# 50 ps is repaired too, up to 80 ps
set hold_floor  0.05
set hold_margin 0.08
set repair [expr {$edits || $setup < 0 || $hold < $hold_floor || $limits > 0}]
if {!$repair && $markers == 0} {
  puts "eco: timing and limits met and no markers, the routed database stays as it is"
  exit 0
}

file copy -force $dir/5_route.odb $dir/5_route_before_eco_$mode.odb

# Markers that the mending leaves sit where wires crowd. The wires of every
# net that passes within 15 um of one are routed again, and antennas that the
# new wires break are repaired after each routing.
proc marker_boxes {report} {
  set boxes {}
  if {![file exists $report]} {
    return $boxes
  }
  set handle [open $report r]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [list $x0 $y0 $x1 $y1]
    }
  }
  close $handle
  return $boxes
}

proc clear_markers {markers} {
  set dir  $::env(LAYOUT_DIR)
  set route_args [list -output_drc $dir/5_4_eco_drc.rpt -verbose 0]
  for {set round 1} {$round <= 3 && $markers > 0} {incr round} {
    set report [expr {[file exists $dir/5_4_eco_drc.rpt] ? "$dir/5_4_eco_drc.rpt" : $::env(LAYOUT_DRC)}]
    set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
    set reach [expr {15 * $dbu}]
    set nets  {}
    foreach box [marker_boxes $report] {
      lassign $box x0 y0 x1 y1
      set x0 [expr {round($x0 * $dbu) - $reach}]
      set y0 [expr {round($y0 * $dbu) - $reach}]
      set x1 [expr {round($x1 * $dbu) + $reach}]
      set y1 [expr {round($y1 * $dbu) + $reach}]
      foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL" || $net in $nets} {
          continue
        }
        set area [$wire getBBox]
        if {[$area xMin] < $x1 && [$area xMax] > $x0 && [$area yMin] < $y1 && [$area yMax] > $y0} {
          lappend nets $net
        }
      }
    }
    puts "eco round $round: [llength $nets] nets routed again"
    foreach net $nets {
      odb::dbWire_destroy [$net getWire]
    }
    source $::env(FASTROUTE_SCRIPT)
    detailed_route {*}$route_args
    for {set pass 0} {$pass < 3 && [check_antennas] > 0} {incr pass} {
      repair_antennas
      detailed_route {*}$route_args
    }
    set markers [finish_route]
  }
  return $markers
}

set markers [clear_markers [expr {$markers > 0 ? [finish_route] : 0}]]

if {$repair} {
  source $::env(LAYOUT_TOOL_SETTINGS)
  remove_fillers
  if {$edits} {
    source $::env(LAYOUT_ECO)
  }
  file delete -force $dir/5_4_eco_drc.rpt
  repair_routed_timing -rounds 3 -hold_margin $hold_margin -extract_args $extract_args \
    -route_args [list -output_drc $dir/5_4_eco_drc.rpt]
  filler_placement $::env(LEVEL_FILL_CELLS)
  global_connect
  check_placement
  set markers [clear_markers [finish_route]]
}

# The antenna repair of the router's clean-up fills round its diodes with
# any spacer, so the level's fill cells are put back
source flow/scripts/route_post.tcl

puts "eco after: antenna violations [check_antennas]"
puts "eco after: router markers $markers"
set handle [open $dir/5_4_eco_markers.txt w]
puts $handle $markers
close $handle

extract_parasitics -for_timing {*}$extract_args
slack_line after
set limits [limit_count]
puts "eco after: limit violations $limits"
# The tree of scan_en and the shared ties are dont_touch, so the repair
# cannot mend a limit on them: the layout fails instead
if {$limits > 0} {
  utl::error FLW 949 "eco $mode: $limits slew, load or fanout violations remain after the repair"
}
write_db $dir/5_route.odb
