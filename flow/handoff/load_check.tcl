# ==============================================================================
# load_check.tcl
# Hand-off views read back into a fresh timing session
# ==============================================================================

set level  $::env(HANDOFF_LEVEL)
set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set report $::env(HANDOFF_REPORT)

foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $level
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------
set paths [file rootname $report]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 4 > ${paths}_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 4 > ${paths}_hold.rpt

# A driver without parasitics is allowed only where nothing loads it
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set handle [open ${paths}_parasitics.rpt w]
puts -nonewline $handle $annotation
close $handle
set unloaded 0
set loaded   {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] != 1} {
    error "load check: driver $name of the annotation report is not found"
  }
  # An open output pin, such as a spare gate's, gives the timer's null net
  set net [get_nets -quiet -of_objects $pin]
  set loads 0
  if {[llength $net] && $net ne "NULL"} {
    incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {$loads} {
    lappend loaded $name
  } else {
    incr unloaded
  }
}

# ------------------------------------------------------------------------------
# Minimum period
# ------------------------------------------------------------------------------
# A block's view gives each clock pin one minimum period, which the slack of
# the paths leaves out
sta::redirect_string_begin
report_check_types -min_period -digits 4
set periods [sta::redirect_string_end]
set min_period "min_period none"
foreach line [split $periods "\n"] {
  if {[regexp {^\s*(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+) \((MET|VIOLATED)\)} $line -> pin period minimum slack]} {
    set min_period [format "min_period %+.4f ns at %s, period %.4f against %.4f" $slack $pin $period $minimum]
  } elseif {[regexp {\d} $line] && ![regexp {^\s*(Pin|Min|-+)} $line]} {
    error "load check: minimum period line not understood: $line"
  }
}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------
set setup [sta::worst_slack -max]
set hold  [sta::worst_slack -min]
set endpoints [llength [sta::endpoints]]

set handle [open $report w]
puts $handle [format "%s %s %s setup %+.4f hold %+.4f ns, %d endpoints, %d loaded drivers without parasitics" \
  $level $mode $corner $setup $hold $endpoints [llength $loaded]]
puts $handle $min_period
puts $handle "lef     $::env(HANDOFF_LEFS)"
puts $handle "liberty $::env(HANDOFF_LIBS)"
puts $handle "netlist $::env(HANDOFF_NETLIST)"
puts $handle "spef    $::env(HANDOFF_SPEF)"
puts $handle "sdc     $::env(HANDOFF_SDC)"
puts $handle "drivers without parasitics: $unloaded with no load"
foreach name $loaded {
  puts $handle "loaded driver without parasitics: $name"
}
close $handle
