# ==============================================================================
# clock_slew.tcl
# Slew at every clock tree pin against the clock path limits
# ==============================================================================

source [file join [file dirname [info script]] flat_design.tcl]

set mode   $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set out    $::env(CHECK_OUT)

# ------------------------------------------------------------------------------
# Limits by clock
# ------------------------------------------------------------------------------
# A limit set in the partition names its own clocks, so rx_clk stands for
# rx_clk0 to rx_clk3 as well; the tightest limit that names a clock binds it
set limits [dict create]
set handle [open $::env(CHECK_CLOCK_SLEW_LIMITS) r]
set text [read $handle]
close $handle
foreach line [split [string trim $text] "\n"] {
  set value [lindex $line 0]
  foreach pattern [lrange $line 1 end-1] {
    foreach clock [all_clocks] {
      set name [get_name $clock]
      if {$pattern eq "*" || $name eq $pattern || [regexp "^[string map {* .*} $pattern]\[0-9\]*\$" $name]} {
        if {![dict exists $limits $name] || $value < [dict get $limits $name]} {
          dict set limits $name $value
        }
      }
    }
  }
}
puts "INFO $mode $corner: limits [expr {[dict size $limits] ? $limits : {none for this mode's clocks}}]"

# ------------------------------------------------------------------------------
# Clock tree pins
# ------------------------------------------------------------------------------
set report [open $out/clock_slew_${mode}_$corner.txt w]
set checked 0
set over 0
set worst ""
set pins [concat [get_ports -quiet *] [get_pins -hierarchical *]]
# A pin is in a clock's tree where the timer propagates that clock as a
# clock: buffers, inverters, gates and muxes on the way, and the sinks
foreach pin $pins {
  set clocks [get_property $pin clocks]
  if {$clocks eq ""} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    check_fail "no slew at clock pin [get_full_name $pin]"
  }
  foreach clock $clocks {
    set name [get_name $clock]
    if {![dict exists $limits $name]} {
      continue
    }
    incr checked
    set limit [dict get $limits $name]
    set margin [expr {$limit - $slew}]
    if {$worst eq "" || $margin < [lindex $worst 0]} {
      set worst [list $margin [get_full_name $pin] $name $slew $limit]
    }
    if {$slew > $limit} {
      incr over
      puts $report [format "%-8s %8.3f %8.3f  %s" $name $slew $limit [get_full_name $pin]]
    }
  }
}
close $report

if {[dict size $limits] && $checked == 0} {
  check_fail "$mode $corner: no clock tree pin was found"
}
if {$worst ne ""} {
  lassign $worst margin name clock slew limit
  puts [format "RESULT mode %-5s corner %-16s pins %d over %d worst %.3f ns against %.3f ns at %s (%s)" \
    $mode $corner $checked $over $slew $limit $name $clock]
}
if {$over > 0} {
  puts "FAIL $mode $corner: $over clock pins over their slew limit, listed in clock_slew_${mode}_$corner.txt"
  exit 1
}
exit 0
