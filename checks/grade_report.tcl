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
# Synchronizers into sys_clk
# ------------------------------------------------------------------------------
# The settling time that a first stage has is the slack of its path to the
# second stage, since the path holds no logic
puts $handle ""
puts $handle [format "%-32s %10s" synchronizer settling_ns]
set synchronizers [list u_sys_reset_sync]
foreach instance $::env(CHECK_INSTANCES) {
  foreach name {u_sys_reset_sync u_toggle_sync u_init_done_sync u_ack_sync} {
    lappend synchronizers $instance/$name
  }
}
foreach name $synchronizers {
  set first  [get_pins -quiet $name.stage1*/CLK]
  set second [get_pins -quiet $name.stage2*/D]
  if {[llength $first] != 1 || [llength $second] != 1} {
    check_fail "$mode $corner: synchronizer $name has [llength $first] first and [llength $second] second stages"
  }
  set paths [find_timing_paths -from $first -to $second -path_delay max]
  if {[llength $paths] == 0} {
    check_fail "$mode $corner: no timed path through synchronizer $name"
  }
  puts $handle [format "%-32s %10.3f" $name [sta::time_sta_ui [[lindex $paths 0] slack]]]
}
close $handle

set handle [open $out/grade_${mode}_${corner}.txt r]
read $handle
close $handle
puts "RESULT grade report $mode $corner written"
