# ==============================================================================
# grade_report.tcl
# Setup by path class and synchronizer settling
# ==============================================================================

source [file join [file dirname [info script]] flat_design.tcl]
source [file join [file dirname [info script]] path_classes.tcl]

set mode   $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set out    $::env(CHECK_OUT)
set reach  $::env(CHECK_CLASS_REACH)

# ------------------------------------------------------------------------------
# Endpoints within reach of the worst slack
# ------------------------------------------------------------------------------
set counts  [dict create]
set misses  [dict create]
set worsts  [dict create]
set samples [dict create]
set timed 0
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    continue
  }
  incr timed
  if {$slack >= $reach} {
    continue
  }
  set paths [find_timing_paths -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    check_fail "$mode $corner: no path to [get_full_name $pin]"
  }
  set path [lindex $paths 0]
  set start_pin [$path startpoint]
  set start [get_full_name $start_pin]
  set end [get_full_name $pin]
  set start_is_port [expr {[get_ports -quiet $start] ne ""}]
  set end_is_port [expr {[get_ports -quiet $end] ne ""}]
  set key [path_class $start $end $start_is_port $end_is_port]
  if {$key eq ""} {
    check_fail "$mode $corner: path $start to $end fits no class"
  }
  dict incr counts $key
  if {$slack < 0} {
    dict incr misses $key
  }
  if {![dict exists $worsts $key] || $slack < [dict get $worsts $key]} {
    dict set worsts $key $slack
    dict set samples $key "$start -> $end"
  }
}
if {$timed == 0} {
  check_fail "$mode $corner: no endpoint was timed"
}

set handle [open $out/grade_${mode}_${corner}.txt w]
puts $handle [format "# setup at %s %s, endpoints under %.3f ns of slack by class, of %d timed" \
  $mode $corner $reach $timed]
puts $handle [format "%-16s %9s %7s %10s  %s" class endpoints misses worst_ns worst_path]
set seen {}
foreach entry $classes {
  set key [lindex $entry 0]
  if {$key in $seen} {
    continue
  }
  lappend seen $key
  if {![dict exists $counts $key]} {
    puts $handle [format "%-16s %9d %7d %10s  %s" $key 0 0 "-" "-"]
    continue
  }
  set missed [expr {[dict exists $misses $key] ? [dict get $misses $key] : 0}]
  puts $handle [format "%-16s %9d %7d %10.3f  %s" $key [dict get $counts $key] $missed \
    [dict get $worsts $key] [dict get $samples $key]]
}

# ------------------------------------------------------------------------------
# Synchronizers
# ------------------------------------------------------------------------------
# The settling time that a first stage has is the slack of its path to the
# second stage, since the path holds no logic. Every first stage of the top
# and of each partition is listed, whatever its clock, so a synchronizer
# added to the RTL is reported without a change here.
puts $handle ""
puts $handle [format "%-32s %-10s %9s %-18s %10s" synchronizer clock period_ns cell settling_ns]
set first_pins [get_pins -quiet *_sync.stage1*/CLK]
foreach instance $::env(CHECK_INSTANCES) {
  set first_pins [concat $first_pins [get_pins -quiet $instance/*_sync.stage1*/CLK]]
}
if {[llength $first_pins] == 0} {
  check_fail "$mode $corner: no synchronizer first stage found"
}
set synchronizers [dict create]
foreach pin $first_pins {
  set pin_name [get_full_name $pin]
  if {![regexp {^(.*_sync)\.stage1} $pin_name -> name]} {
    check_fail "$mode $corner: first stage pin $pin_name names no synchronizer"
  }
  if {[dict exists $synchronizers $name]} {
    if {[get_full_name [dict get $synchronizers $name]] ne $pin_name} {
      check_fail "$mode $corner: synchronizer $name has two first stages"
    }
    continue
  }
  dict set synchronizers $name $pin
}
# A flop of a synchronizer instance that is neither stage would be left out
set sync_pins [get_pins -quiet *_sync.*/CLK]
foreach instance $::env(CHECK_INSTANCES) {
  set sync_pins [concat $sync_pins [get_pins -quiet $instance/*_sync.*/CLK]]
}
foreach pin $sync_pins {
  set pin_name [get_full_name $pin]
  if {![regexp {^(.*_sync)\.stage[12]} $pin_name -> name] || ![dict exists $synchronizers $name]} {
    check_fail "$mode $corner: flop $pin_name belongs to no listed synchronizer"
  }
}
foreach name [lsort [dict keys $synchronizers]] {
  set first  [dict get $synchronizers $name]
  set second [get_pins -quiet $name.stage2*/D]
  if {[llength $second] != 1} {
    check_fail "$mode $corner: synchronizer $name has [llength $second] second stages"
  }
  set clocks [get_property $first clocks]
  if {[llength $clocks] != 1} {
    check_fail "$mode $corner: synchronizer $name is clocked by [llength $clocks] clocks"
  }
  set clock [lindex $clocks 0]
  set paths [find_timing_paths -from $first -to $second -path_delay max]
  if {[llength $paths] == 0} {
    check_fail "$mode $corner: no timed path through synchronizer $name"
  }
  puts $handle [format "%-32s %-10s %9.3f %-18s %10.3f" $name [get_full_name $clock] \
    [sta::time_sta_ui [$clock period]] \
    [get_property [get_cells -of_objects $first] ref_name] \
    [sta::time_sta_ui [[lindex $paths 0] slack]]]
}
close $handle

set handle [open $out/grade_${mode}_${corner}.txt r]
read $handle
close $handle
puts "RESULT grade report $mode $corner written"
