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

# ------------------------------------------------------------------------------
# Activity toggle at its two first stages
# ------------------------------------------------------------------------------
# Each first stage samples the toggle as it left its register at the stage's
# clock arrival less the toggle's delay to it. The falling-edge sample is due
# half a period after the rising-edge one, and the loss bounds allow it 1.8 ns
# off that, with the smaller of the two toggle delays under 1 ns
# (specification, section 5.5).
set offset_limit [expr {[info exists ::env(CHECK_TOGGLE_OFFSET_LIMIT)] ? $::env(CHECK_TOGGLE_OFFSET_LIMIT) : 1.8}]
set delay_limit  1.0
set half_period [expr {[get_property [get_clocks sys_clk] period] / 2.0}]
puts $handle ""
puts $handle [format "%-32s %10s %10s %10s %10s" toggle_sampling data_diff_ns clock_diff_ns offset_ns delay_ns]
foreach instance $::env(CHECK_INSTANCES) {
  set arrivals [dict create]
  foreach stage {u_toggle_sync u_toggle_fall_sync} {
    set clock_pin  [get_pins $instance/$stage.stage1*/CLK]
    set data_paths [find_timing_paths -from [get_pins $instance/u_activity.toggle*/CLK] \
      -to [get_pins $instance/$stage.stage1*/D] -path_delay max]
    if {[llength $clock_pin] != 1 || [llength $data_paths] != 1} {
      check_fail "$mode $corner: $instance $stage has [llength $clock_pin] first stages and [llength $data_paths] toggle paths"
    }
    set clock_arrival [get_property $clock_pin arrival_max_rise]
    if {![string is double -strict $clock_arrival]} {
      check_fail "$mode $corner: no clock arrival at $instance $stage"
    }
    dict set arrivals $stage data  [sta::time_sta_ui [[lindex $data_paths 0] data_arrival_time]]
    dict set arrivals $stage clock $clock_arrival
  }
  set data_diff  [expr {[dict get $arrivals u_toggle_fall_sync data] - [dict get $arrivals u_toggle_sync data]}]
  set clock_diff [expr {[dict get $arrivals u_toggle_fall_sync clock] - [dict get $arrivals u_toggle_sync clock] - $half_period}]
  set offset     [expr {$clock_diff - $data_diff}]
  set delay      [expr {min([dict get $arrivals u_toggle_fall_sync data], [dict get $arrivals u_toggle_sync data])}]
  puts $handle [format "%-32s %10.3f %10.3f %10.3f %10.3f" $instance $data_diff $clock_diff $offset $delay]
  if {abs($offset) > $offset_limit} {
    check_fail [format "%s %s: %s samples the toggle %.3f ns off half a period, over %.1f ns" \
      $mode $corner $instance $offset $offset_limit]
  }
  # The loss declaration waits for the smaller of the two delays
  if {$delay > $delay_limit} {
    check_fail [format "%s %s: %s takes the toggle %.3f ns to its first stages, over %.1f ns" \
      $mode $corner $instance $delay $delay_limit]
  }
}
close $handle

set handle [open $out/grade_${mode}_${corner}.txt r]
read $handle
close $handle
puts "RESULT grade report $mode $corner written"
