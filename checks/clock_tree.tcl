# ==============================================================================
# clock_tree.tcl
# Clock insertion and skew over every sink, flat
# ==============================================================================

source [file join [file dirname [info script]] flat_design.tcl]

set corner   $::env(CHECK_CORNER)
set enforced $::env(CHECK_ENFORCE)
set out      $::env(CHECK_OUT)

set sys_insertion_limit $::env(CHECK_SYS_INSERTION)
set sys_skew_limit      $::env(CHECK_SYS_SKEW)
set rx_insertion_limit  $::env(CHECK_RX_INSERTION)
set rx_skew_limit       $::env(CHECK_RX_SKEW)

set failed 0
proc miss {message} {
  global failed enforced
  if {$enforced} {
    puts "FAIL $message"
    set failed 1
  } else {
    puts "INFO over the limit, reported only: $message"
  }
}

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------
# Every clock pin of a register or SRAM, with the clocks that reach it. A sink
# that no clock reaches fails the check, but for a spare flop, whose clock pin
# is tied low.
set sinks [dict create]
set spare_flops 0
foreach pin [all_registers -clock_pins] {
  set clocks {}
  foreach clock [get_property $pin clocks] {
    lappend clocks [get_name $clock]
  }
  if {$clocks eq "" && [regexp {(^|/)spare_[0-9]+_[^/]+/CLK$} [get_full_name $pin]]} {
    incr spare_flops
    continue
  }
  if {$clocks eq ""} {
    puts "FAIL unclocked sink [get_full_name $pin]"
    set failed 1
    continue
  }
  foreach clock $clocks {
    dict lappend sinks $clock $pin
  }
}
puts "INFO spare flops with a tied clock pin, not sinks: $spare_flops"

proc arrival {pin {kind max}} {
  set value [get_property $pin arrival_${kind}_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    check_fail "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

# Insertion from a reference pin, and the spread of the sinks' late arrivals.
# The spread of the earliest early arrival to the latest late one, which
# holds the derates, is given beside it.
proc spread {pins reference} {
  global early_spread
  set origin  [arrival $reference]
  set longest ""
  set shortest ""
  set earliest ""
  foreach pin $pins {
    set early [expr {[arrival $pin min] - [arrival $reference min]}]
    if {$earliest eq "" || $early < $earliest} {
      set earliest $early
    }
    set value [expr {[arrival $pin] - $origin}]
    if {$longest eq "" || $value > [lindex $longest 0]} {
      set longest [list $value [get_full_name $pin]]
    }
    if {$shortest eq "" || $value < [lindex $shortest 0]} {
      set shortest [list $value [get_full_name $pin]]
    }
  }
  set early_spread [expr {[lindex $longest 0] - $earliest}]
  return [list $longest $shortest]
}

set table [open $out/clock_tree_$corner.txt w]
puts $table [format "%-10s %-28s %6s %10s %10s %8s %8s  %s" clock reference sinks insertion earliest skew derated latest_sink]

proc report_tree {clock reference pins insertion_limit skew_limit} {
  global table corner early_spread
  lassign [spread $pins $reference] longest shortest
  set skew [expr {[lindex $longest 0] - [lindex $shortest 0]}]
  set line [format "%-10s %-28s %6d %10.3f %10.3f %8.3f %8.3f  %s" $clock [get_full_name $reference] \
    [llength $pins] [lindex $longest 0] [lindex $shortest 0] $skew $early_spread [lindex $longest 1]]
  puts $table $line
  puts "RESULT $corner $line"
  if {[lindex $longest 0] > $insertion_limit} {
    miss [format "%s %s: insertion %.3f ns over %.3f ns at %s" $clock $corner \
      [lindex $longest 0] $insertion_limit [lindex $longest 1]]
  }
  if {$skew > $skew_limit} {
    miss [format "%s %s: skew %.3f ns over %.3f ns (%s to %s)" $clock $corner \
      $skew $skew_limit [lindex $shortest 1] [lindex $longest 1]]
  }
}

# ------------------------------------------------------------------------------
# sys_clk from the top pin
# ------------------------------------------------------------------------------
if {![dict exists $sinks sys_clk]} {
  check_fail "sys_clk reaches no sink"
}
set sys_pins [dict get $sinks sys_clk]
set sys_names {}
foreach pin $sys_pins {
  lappend sys_names [get_full_name $pin]
}

# Each partition's sys registers and status SRAM read clock must be among them
foreach instance $::env(CHECK_INSTANCES) {
  set inside [llength [lsearch -all -glob $sys_names $instance/*]]
  if {$inside == 0} {
    puts "FAIL sys_clk reaches no sink in $instance"
    set failed 1
  }
  foreach required $::env(CHECK_SYS_REQUIRED) {
    if {[lsearch -exact $sys_names $instance/$required] < 0} {
      puts "FAIL sys_clk does not reach $instance/$required"
      set failed 1
    }
  }
  puts "INFO sys_clk sinks in $instance: $inside"
}
foreach required $::env(CHECK_SYS_TOP_REQUIRED) {
  if {[lsearch -exact $sys_names $required] < 0} {
    puts "FAIL sys_clk does not reach $required"
    set failed 1
  }
}
report_tree sys_clk [get_ports sys_clk] $sys_pins \
  $sys_insertion_limit $sys_skew_limit

# ------------------------------------------------------------------------------
# sys_clk latency by group
# ------------------------------------------------------------------------------
# The partitions' pins, their inside sinks and the top's status capture and
# cross-connect registers, for the clocking section of the specification
proc latency_row {name pins} {
  global table corner
  if {$pins eq ""} {
    check_fail "sys_clk latency: no sink in group $name"
  }
  set origin [arrival [get_ports sys_clk]]
  set low ""
  set high ""
  set sum 0.0
  foreach pin $pins {
    set value [expr {[arrival $pin] - $origin}]
    set sum [expr {$sum + $value}]
    if {$low eq "" || $value < $low} {
      set low $value
    }
    if {$high eq "" || $value > $high} {
      set high $value
    }
  }
  set line [format "%-26s %6d %8.3f %8.3f %8.3f" $name [llength $pins] $low \
    [expr {$sum / [llength $pins]}] $high]
  puts $table "latency $line"
  puts "RESULT $corner latency $line"
}

puts $table [format "latency %-26s %6s %8s %8s %8s" group sinks min mean max]
foreach instance $::env(CHECK_INSTANCES) {
  set entry {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $instance/sys_clk]] {
    if {[get_property $pin direction] eq "input" && [string match $instance/* [get_full_name $pin]]
        && ![get_property $pin is_hierarchical]} {
      lappend entry $pin
    }
  }
  latency_row "$instance pin" $entry
  set inside {}
  foreach pin $sys_pins {
    if {[string match $instance/* [get_full_name $pin]]} {
      lappend inside $pin
    }
  }
  latency_row "$instance sinks" $inside
}
foreach {name pattern} {"status capture" "*u_status_capture.*" "cross-connect port" "*u_xc_port.*"} {
  set group {}
  foreach pin $sys_pins {
    if {[string match $pattern [get_full_name $pin]]} {
      lappend group $pin
    }
  }
  latency_row $name $group
}

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------
# Each gate's own clock pin, and the sinks behind it, found by walking its
# output through the tree's buffers. Sinks behind no gate form the ungated
# group of each clock.
proc gate_sinks {pin} {
  set found {}
  set pending [list $pin]
  while {$pending ne ""} {
    set driver [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach net [get_nets -quiet -of_objects $driver] {
      foreach load [get_pins -quiet -of_objects $net] {
        if {[get_property $load direction] ne "input" || [get_property $load is_hierarchical]} {
          continue
        }
        set cell [get_property [get_cells -of_objects $load] ref_name]
        if {[regexp {^sg13g2_(buf|clkbuf|inv|clkinv)_} $cell]} {
          foreach output [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
            lappend pending $output
          }
        } else {
          lappend found [get_full_name $load]
        }
      }
    }
  }
  return $found
}

set gated [dict create]
set gate_count 0
puts $table [format "gate %-56s %-8s %6s %8s %8s %8s" gate clock sinks clk_pin sink_min sink_max]
foreach cell [get_cells -hierarchical *] {
  if {![regexp {^sg13g2_s?lgcp_} [get_property $cell ref_name]]} {
    continue
  }
  incr gate_count
  set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  set output    [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"]
  set behind [gate_sinks $output]
  if {$behind eq ""} {
    puts "FAIL clock gate [get_full_name $cell] drives no sink"
    set failed 1
    continue
  }
  set origin [arrival [get_ports sys_clk]]
  set low ""
  set high ""
  set clock_names {}
  foreach name $behind {
    dict set gated $name [get_full_name $cell]
    set value [expr {[arrival [get_pins $name]] - $origin}]
    if {$low eq "" || $value < $low} {
      set low $value
    }
    if {$high eq "" || $value > $high} {
      set high $value
    }
  }
  foreach clock [get_property $clock_pin clocks] {
    lappend clock_names [get_name $clock]
  }
  puts $table [format "gate %-56s %-8s %6d %8.3f %8.3f %8.3f" [get_full_name $cell] [join $clock_names ,] \
    [llength $behind] [expr {[arrival $clock_pin] - $origin}] $low $high]
}
puts "INFO clock gates: $gate_count, sinks behind them: [dict size $gated]"

# Gated and ungated sys_clk sinks, each held to the same targets as the whole
set gated_pins {}
set free_pins {}
foreach pin $sys_pins {
  if {[dict exists $gated [get_full_name $pin]]} {
    lappend gated_pins $pin
  } else {
    lappend free_pins $pin
  }
}
foreach {name pins} [list "sys_clk gated" $gated_pins "sys_clk ungated" $free_pins] {
  if {$pins ne ""} {
    latency_row $name $pins
  }
}

# ------------------------------------------------------------------------------
# rx_clk inside each partition
# ------------------------------------------------------------------------------
# The reference is the top cell that drives the partition's rx_clk pin, so
# the insertion also holds the top's wire up to the pin
foreach instance $::env(CHECK_INSTANCES) {
  set drivers {}
  foreach net [get_nets -quiet -of_objects [get_pins -quiet $instance/rx_clk]] {
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] eq "output"} {
        lappend drivers $pin
      }
    }
  }
  if {[llength $drivers] != 1} {
    check_fail "$instance/rx_clk has [llength $drivers] drivers"
  }
  set clocks {}
  foreach clock [get_property [lindex $drivers 0] clocks] {
    lappend clocks [get_name $clock]
  }
  if {[llength $clocks] != 1} {
    check_fail "$instance/rx_clk carries clocks {$clocks}"
  }
  set clock [lindex $clocks 0]
  set pins {}
  foreach pin [dict get $sinks $clock] {
    if {[string match $instance/* [get_full_name $pin]]} {
      lappend pins $pin
    } else {
      puts "FAIL $clock reaches [get_full_name $pin] outside $instance"
      set failed 1
    }
  }
  if {$pins eq ""} {
    check_fail "$clock reaches no sink in $instance"
  }
  report_tree $clock [lindex $drivers 0] $pins $rx_insertion_limit $rx_skew_limit
}

close $table
exit $failed
