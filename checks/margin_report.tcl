# ==============================================================================
# margin_report.tcl
# Setup and hold by path class, one mode and corner
# ==============================================================================

source [file join [file dirname [info script]] flat_design.tcl]
source [file join [file dirname [info script]] path_classes.tcl]

set mode   $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set out    $::env(CHECK_OUT)

# ------------------------------------------------------------------------------
# Classes ahead of the common ones
# ------------------------------------------------------------------------------
# Recovery and removal are taken by their check, whatever the start, so that
# rst_n and the synchronizer outputs at reset pins are not counted with the
# data paths of the same blocks. Scan chain paths are taken by their SCD end.
set margin_classes [concat {
  {reset_pins     "reset pins, recovery and removal"}
  {scan_chain     "scan chain, SCD pins"}
} $classes]

proc margin_class {path_end} {
  set pin [$path_end pin]
  if {[$path_end check_role] in {recovery removal}} {
    return reset_pins
  }
  if {[get_property $pin lib_pin_name] eq "SCD"} {
    return scan_chain
  }
  set start [get_full_name [$path_end startpoint]]
  set end [get_full_name $pin]
  set start_is_port [expr {[get_ports -quiet $start] ne ""}]
  set end_is_port [expr {[get_ports -quiet $end] ne ""}]
  return [path_class $start $end $start_is_port $end_is_port]
}

# A scan flop whose SCE pin the mode holds at 1 loads SCD, so its D pin is
# not observed. The cell's checks on D carry no condition and are still
# timed, so they are counted apart, as the flat timing check does.
proc unobserved {pin} {
  if {[get_property $pin lib_pin_name] ne "D"} {
    return 0
  }
  foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $other lib_pin_name] eq "SCE" && [sta::pin_sim_logic_value $other] eq "1"} {
      return 1
    }
  }
  return 0
}

# ------------------------------------------------------------------------------
# Worst path of every endpoint
# ------------------------------------------------------------------------------
set handle [open $out/margin_${mode}_${corner}.txt.[pid] w]
set paths_file [open $out/margin_${mode}_${corner}_paths.rpt w]

foreach {kind name} {max setup min hold} {
  set counts  [dict create]
  set misses  [dict create]
  set worsts  [dict create]
  set samples [dict create]
  set worst_ends [dict create]
  set skipped 0
  set skipped_worst ""

  set path_ends [find_timing_paths -path_delay $kind -group_path_count 1000000 -endpoint_path_count 1]
  if {[llength $path_ends] == 0} {
    check_fail "$mode $corner: no $name path was timed"
  }
  foreach path_end $path_ends {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      continue
    }
    set pin [$path_end pin]
    if {[unobserved $pin]} {
      incr skipped
      if {$skipped_worst eq "" || $slack < $skipped_worst} {
        set skipped_worst $slack
      }
      continue
    }
    set key [margin_class $path_end]
    if {$key eq ""} {
      check_fail "$mode $corner: $name path to [get_full_name $pin] fits no class"
    }
    dict incr counts $key
    if {$slack < 0} {
      dict incr misses $key
    }
    if {![dict exists $worsts $key] || $slack < [dict get $worsts $key]} {
      dict set worsts $key $slack
      dict set samples $key "[get_full_name [$path_end startpoint]] -> [get_full_name $pin]"
      dict set worst_ends $key $path_end
    }
  }

  # Section
  puts $handle [format "# %s at %s %s, worst path of each endpoint by class, of %d paths" \
    $name $mode $corner [llength $path_ends]]
  puts $handle [format "%-16s %9s %7s %10s  %s" class endpoints misses worst_ns worst_path]
  set seen {}
  foreach entry $margin_classes {
    set key [lindex $entry 0]
    if {$key in $seen} {
      continue
    }
    lappend seen $key
    if {![dict exists $counts $key]} {
      puts $handle [format "%-16s %9d %7d %10s  %s" $key 0 0 "none" "no path"]
      continue
    }
    set missed [expr {[dict exists $misses $key] ? [dict get $misses $key] : 0}]
    puts $handle [format "%-16s %9d %7d %10.3f  %s" $key [dict get $counts $key] $missed \
      [dict get $worsts $key] [dict get $samples $key]]
  }
  if {$skipped > 0} {
    puts $handle [format "unobserved       %9d %7s %10.3f  D pins under SCE at 1, not judged" \
      $skipped "-" $skipped_worst]
  }
  puts $handle "# end $name"
  puts $handle ""

  # Worst path of each class
  dict for {key path_end} $worst_ends {
    puts $paths_file "==== $name $mode $corner $key"
    sta::redirect_string_begin
    report_checks -path_delay $kind -through [$path_end startpoint] -to [$path_end pin] \
      -fields {slew cap fanout} -digits 3
    puts $paths_file [sta::redirect_string_end]
  }

  set total 0
  dict for {key count} $counts {
    incr total $count
  }
  puts [format "RESULT margin %s %s %s: %d endpoints in %d classes, %d not judged" \
    $mode $corner $name $total [dict size $counts] $skipped]
}
close $paths_file
close $handle
file rename -force $out/margin_${mode}_${corner}.txt.[pid] $out/margin_${mode}_${corner}.txt
