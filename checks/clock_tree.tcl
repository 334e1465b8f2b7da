# ==============================================================================
# clock_tree.tcl
# Clock insertion and skew over every sink, flat
# ==============================================================================

source [file join [file dirname [info script]] flat_design.tcl]

set mode     $::env(CHECK_MODE)
set corner   $::env(CHECK_CORNER)
set enforced $::env(CHECK_ENFORCE)
set out      $::env(CHECK_OUT)

set sys_insertion_limit  $::env(CHECK_SYS_INSERTION)
set sys_skew_limit       $::env(CHECK_SYS_SKEW)
set rx_insertion_limit   $::env(CHECK_RX_INSERTION)
set rx_skew_limit        $::env(CHECK_RX_SKEW)
set scan_insertion_limit $::env(CHECK_SCAN_INSERTION)
set scan_skew_limit      $::env(CHECK_SCAN_SKEW)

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

# A sink behind an odd number of inverters takes the source's falling edge,
# whose own time of half a period is left out of its insertion
proc arrival {pin {kind max}} {
  set value [get_property $pin arrival_${kind}_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    check_fail "no clock arrival at [get_full_name $pin]"
  }
  set fall [get_property $pin arrival_${kind}_fall]
  if {[string is double -strict $fall] && $value > $fall + 1.0} {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      check_fail "falling-edge sink [get_full_name $pin] has [llength $clocks] clocks"
    }
    set value [expr {$value - [get_property [lindex $clocks 0] period] / 2.0}]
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

# The func table keeps the name that the integration notes read
if {$mode eq "func"} {
  set table [open $out/clock_tree_$corner.txt w]
} else {
  set table [open $out/clock_tree_${mode}_$corner.txt w]
}
puts $table [format "%-10s %-28s %6s %10s %10s %8s %8s  %s" clock reference sinks insertion earliest skew derated latest_sink]

proc report_tree {clock reference pins insertion_limit skew_limit} {
  global table mode corner early_spread
  lassign [spread $pins $reference] longest shortest
  set skew [expr {[lindex $longest 0] - [lindex $shortest 0]}]
  set line [format "%-10s %-28s %6d %10.3f %10.3f %8.3f %8.3f  %s" $clock [get_full_name $reference] \
    [llength $pins] [lindex $longest 0] [lindex $shortest 0] $skew $early_spread [lindex $longest 1]]
  puts $table $line
  puts "RESULT $mode $corner $line"
  if {[lindex $longest 0] > $insertion_limit} {
    miss [format "%s %s %s: insertion %.3f ns over %.3f ns at %s" $clock $mode $corner \
      [lindex $longest 0] $insertion_limit [lindex $longest 1]]
  }
  if {$skew > $skew_limit} {
    miss [format "%s %s %s: skew %.3f ns over %.3f ns (%s to %s)" $clock $mode $corner \
      $skew $skew_limit [lindex $shortest 1] [lindex $longest 1]]
  }
}

# ------------------------------------------------------------------------------
# Latency by group
# ------------------------------------------------------------------------------
# Minimum, mean and maximum late arrival of a group of pins, less that at the
# clock's top pin, reported and not judged
proc latency_row {name pins {port sys_clk}} {
  global table mode corner
  if {$pins eq ""} {
    check_fail "$port latency: no sink in group $name"
  }
  set origin [arrival [get_ports $port]]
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
  puts "RESULT $mode $corner latency $line"
}

# A hierarchical pin has no arrival of its own, so a partition pin is
# represented by the first cells inside the copy on its net
proc entry_pins {instance port} {
  set entry {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $instance/$port]] {
    if {[get_property $pin direction] eq "input" && [string match $instance/* [get_full_name $pin]]
        && ![get_property $pin is_hierarchical]} {
      lappend entry $pin
    }
  }
  if {$entry eq ""} {
    check_fail "no cell inside $instance on its $port pin"
  }
  return $entry
}

proc earliest {pins kind} {
  set low ""
  foreach pin $pins {
    set value [arrival $pin $kind]
    if {$low eq "" || $value < $low} {
      set low $value
    }
  }
  return $low
}

# ------------------------------------------------------------------------------
# scan_clk from the top pin, shift and capture
# ------------------------------------------------------------------------------
# Every sink of both levels must be a scan_clk sink, with sinks in each copy.
# The functional modes of both grades, func and func136, run the functional
# clocks.
set scan_mode [expr {$mode in {shift capture}}]
if {$scan_mode} {
  foreach clock [dict keys $sinks] {
    if {$clock ne "scan_clk"} {
      puts "FAIL $clock reaches [llength [dict get $sinks $clock]] sinks in $mode"
      set failed 1
    }
  }
  if {![dict exists $sinks scan_clk]} {
    check_fail "scan_clk reaches no sink in $mode"
  }
  set scan_pins [dict get $sinks scan_clk]
  set copy_pins [dict create]
  set top_pins {}
  foreach pin $scan_pins {
    if {![regexp {^u_line[0-9]+/} [get_full_name $pin]]} {
      lappend top_pins $pin
    }
  }
  puts "INFO scan_clk sinks at the top: [llength $top_pins]"
  foreach instance $::env(CHECK_INSTANCES) {
    set inside {}
    foreach pin $scan_pins {
      if {[string match $instance/* [get_full_name $pin]]} {
        lappend inside $pin
      }
    }
    if {$inside eq ""} {
      puts "FAIL scan_clk reaches no sink in $instance"
      set failed 1
    }
    puts "INFO scan_clk sinks in $instance: [llength $inside]"
    dict set copy_pins $instance $inside
  }
  report_tree scan_clk [get_ports scan_clk] $scan_pins $scan_insertion_limit $scan_skew_limit

  puts $table [format "latency %-26s %6s %8s %8s %8s" group sinks min mean max]
  foreach instance $::env(CHECK_INSTANCES) {
    latency_row "$instance sys_clk pin" [entry_pins $instance sys_clk] scan_clk
    latency_row "$instance rx_clk pin" [entry_pins $instance rx_clk] scan_clk
    latency_row "$instance sinks" [dict get $copy_pins $instance] scan_clk
  }
  latency_row "top sinks" $top_pins scan_clk

  # In capture each copy's rx_clk pin and sys_clk pin are reached by the same
  # edge at different times. The arrival at a pin is the earliest late arrival
  # at its first cells. With the derates the difference lies between the
  # rx_clk pin's early arrival less the sys_clk pin's late one and the rx_clk
  # pin's late arrival less the sys_clk pin's early one.
  if {$mode eq "capture"} {
    set late_origin  [arrival [get_ports scan_clk]]
    set early_origin [arrival [get_ports scan_clk] min]
    puts $table [format "window %-10s %8s %8s %10s %8s %8s" copy rx_clk sys_clk difference early late]
    set rows {}
    foreach instance $::env(CHECK_INSTANCES) {
      set rx_entry  [entry_pins $instance rx_clk]
      set sys_entry [entry_pins $instance sys_clk]
      set rx_late   [expr {[earliest $rx_entry max] - $late_origin}]
      set sys_late  [expr {[earliest $sys_entry max] - $late_origin}]
      set rx_early  [expr {[earliest $rx_entry min] - $early_origin}]
      set sys_early [expr {[earliest $sys_entry min] - $early_origin}]
      set row [list $rx_late $sys_late [expr {$rx_late - $sys_late}] \
        [expr {$rx_early - $sys_late}] [expr {$rx_late - $sys_early}]]
      lappend rows $row
      set line [format "%-10s %8.3f %8.3f %10.3f %8.3f %8.3f" $instance {*}$row]
      puts $table "window $line"
      puts "INFO $mode $corner window $line"
    }
    set columns {}
    foreach index {0 1 2 3 4} {
      set values [lmap row $rows {lindex $row $index}]
      lappend columns [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
    }
    puts [format "RESULT %s %s partition pins over %d copies: rx_clk %.3f to %.3f ns, sys_clk %.3f to %.3f ns,\
 rx_clk less sys_clk %.3f to %.3f ns, with the derates %.3f to %.3f ns" $mode $corner [llength $rows] \
      {*}[lrange $columns 0 5] [lindex $columns 6] [lindex $columns 9]]

    # The window that the partition's capture constraints state, as the
    # source latency of scan_clk_rx, holds the difference with the derates
    # at every corner
    set handle [open $::env(CHECK_BLOCK_SDC) r]
    set text [read $handle]
    close $handle
    set window {}
    foreach edge {early late} {
      if {![regexp -line "^set_clock_latency -source -$edge +(\\S+) +\\\[get_clocks scan_clk_rx\\\]" $text -> value]} {
        check_fail "$mode $corner: no $edge source latency of scan_clk_rx in $::env(CHECK_BLOCK_SDC)"
      }
      lappend window $value
    }
    lassign $window window_early window_late
    set low  [lindex $columns 6]
    set high [lindex $columns 9]
    puts [format "RESULT %s %s window of the partition's constraints %.3f to %.3f ns, delivered %.3f to %.3f ns" \
      $mode $corner $window_early $window_late $low $high]
    if {$low < $window_early || $high > $window_late} {
      puts [format "FAIL %s %s: scan_clk reaches rx_clk %.3f to %.3f ns from sys_clk, outside the window %.3f to %.3f ns" \
        $mode $corner $low $high $window_early $window_late]
      set failed 1
    }
  }

  close $table
  exit $failed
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
puts $table [format "latency %-26s %6s %8s %8s %8s" group sinks min mean max]
foreach instance $::env(CHECK_INSTANCES) {
  latency_row "$instance pin" [entry_pins $instance sys_clk]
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
