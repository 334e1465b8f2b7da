# ==============================================================================
# flat_timing.tcl
# Setup and hold of the flat design, one mode and corner
# ==============================================================================

source [file join [file dirname [info script]] flat_design.tcl]

set mode   $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set out    $::env(CHECK_OUT)

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 \
  > $out/flat_${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 \
  > $out/flat_${mode}_${corner}_hold.rpt

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------
# A scan flop whose SCE pin the mode holds at 1 loads SCD, and its D pin is
# not observed. The cell's timing checks on D carry no condition, so the
# timer still reports them there; they are counted apart and not judged.
proc slack_of {pin kind} {
  set value [get_property $pin slack_$kind]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

proc worst {current value} {
  if {$value eq ""} {
    return $current
  }
  if {$current eq "" || $value < $current} {
    return $value
  }
  return $current
}

# The judged endpoint with the least slack of each kind
set worst_pin [dict create max "" min ""]
proc note {kind pin value} {
  global worst_pin worst_value
  if {$value ne "" && ([dict get $worst_pin $kind] eq "" || $value < [dict get $worst_value $kind])} {
    dict set worst_pin $kind $pin
    dict set worst_value $kind $value
  }
}
set worst_value [dict create max "" min ""]

set setup ""
set hold ""
set skipped 0
set skipped_setup ""
set skipped_hold ""
set endpoints [sta::endpoints]
foreach pin $endpoints {
  set unobserved 0
  if {[get_property $pin lib_pin_name] eq "D"} {
    foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
      if {[get_property $other lib_pin_name] eq "SCE" && [sta::pin_sim_logic_value $other] eq "1"} {
        set unobserved 1
      }
    }
  }
  if {$unobserved} {
    incr skipped
    set skipped_setup [worst $skipped_setup [slack_of $pin max]]
    set skipped_hold  [worst $skipped_hold [slack_of $pin min]]
  } else {
    set setup [worst $setup [slack_of $pin max]]
    set hold  [worst $hold [slack_of $pin min]]
    note max $pin [slack_of $pin max]
    note min $pin [slack_of $pin min]
  }
}
foreach {name value} [list setup $setup hold $hold] {
  if {$value eq ""} {
    check_fail "$mode $corner: no $name check was timed"
  }
}
if {$skipped > 0} {
  puts [format "INFO %s %s: %d D pins under SCE at 1 not judged, their worst setup %.3f and hold %.3f ns" \
    $mode $corner $skipped $skipped_setup $skipped_hold]
}

foreach {kind name} {max setup min hold} {
  set pin [dict get $worst_pin $kind]
  report_checks -path_delay $kind -to $pin -fields {slew cap fanout} -digits 3 \
    > $out/flat_${mode}_${corner}_${name}_worst.rpt
  puts [format "INFO %s %s: worst %s endpoint %s" $mode $corner $name [get_full_name $pin]]
}

puts [format "RESULT mode %-7s corner %-16s setup_wns %7.3f hold_wns %7.3f endpoints %d" \
  $mode $corner $setup $hold [llength $endpoints]]
set failed 0
if {$setup < 0} {
  puts [format "FAIL %s %s: setup slack %.3f ns" $mode $corner $setup]
  set failed 1
}
if {$hold < 0} {
  puts [format "FAIL %s %s: hold slack %.3f ns" $mode $corner $hold]
  set failed 1
}
exit $failed
