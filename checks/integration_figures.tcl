# ==============================================================================
# integration_figures.tcl
# Clock insertion and unobserved D pins, flat
# ==============================================================================

# A measurement for the integration notes, not a check. It fails only where
# a figure it reports cannot be read.

source [file join [file dirname [info script]] flat_design.tcl]

set mode   $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set report [open $::env(CHECK_OUT)/integration_${mode}_$corner.txt w]

proc result {line} {
  global report mode corner
  set line [format "RESULT %-5s %-15s %s" $mode $corner $line]
  puts $report $line
  puts $line
}

proc arrival {pin {kind max}} {
  set value [get_property $pin arrival_${kind}_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    check_fail "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  # Spare flops have their clock pin tied low
  if {$clocks eq "" && [regexp {(^|/)spare_[0-9]+_[^/]+/CLK$} [get_full_name $pin]]} {
    continue
  }
  if {$clocks eq ""} {
    check_fail "unclocked sink [get_full_name $pin]"
  }
  foreach clock $clocks {
    dict lappend sinks [get_name $clock] $pin
  }
}

proc clock_sinks {clock} {
  global sinks
  if {[get_ports -quiet $clock] eq "" || [get_clocks -quiet $clock] eq ""} {
    check_fail "no clock $clock at a top pin"
  }
  if {![dict exists $sinks $clock]} {
    check_fail "$clock reaches no sink"
  }
  return [dict get $sinks $clock]
}

proc matching {pins pattern} {
  set found {}
  foreach pin $pins {
    if {[string match $pattern [get_full_name $pin]]} {
      lappend found $pin
    }
  }
  return $found
}

proc outside_partitions {pins} {
  set found {}
  foreach pin $pins {
    if {![string match u_line* [get_full_name $pin]]} {
      lappend found $pin
    }
  }
  return $found
}

# First leaf input pins inside a copy on the net of one of its pins
proc entry_pins {instance pin_name} {
  set entry {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $instance/$pin_name]] {
    if {[get_property $pin direction] eq "input" && [string match $instance/* [get_full_name $pin]]
        && ![get_property $pin is_hierarchical]} {
      lappend entry $pin
    }
  }
  return $entry
}

# ------------------------------------------------------------------------------
# Insertion rows
# ------------------------------------------------------------------------------
# Late rising arrival less that at the clock's top pin, as minimum, mean and
# maximum, and the earliest early arrival less the pin's early arrival
puts $report [format "%-6s %-5s %-15s %-8s %-26s %5s %7s %7s %7s %7s" # mode corner clock group sinks \
  min mean max early]

proc insertion {clock group pins} {
  if {$pins eq ""} {
    check_fail "$clock $group: no sink"
  }
  set port [get_ports $clock]
  set late_origin [arrival $port max]
  set early_origin [arrival $port min]
  set low ""
  set high ""
  set earliest ""
  set sum 0.0
  foreach pin $pins {
    set value [expr {[arrival $pin max] - $late_origin}]
    set early [expr {[arrival $pin min] - $early_origin}]
    set sum [expr {$sum + $value}]
    if {$low eq "" || $value < $low} {
      set low $value
    }
    if {$high eq "" || $value > $high} {
      set high $value
    }
    if {$earliest eq "" || $early < $earliest} {
      set earliest $early
    }
  }
  set mean [expr {$sum / [llength $pins]}]
  result [format "%-8s %-26s %5d %7.3f %7.3f %7.3f %7.3f" $clock $group [llength $pins] $low $mean $high $earliest]
  return $mean
}

# ------------------------------------------------------------------------------
# Reference pins
# ------------------------------------------------------------------------------
# The hand-off constraints name one register for all corners, the project's
# constraints one for the corner of this session. Each is given with its
# insertion and its distance from the mean over the top's own sinks.
proc handoff_reference {sdc clock} {
  if {![file readable $sdc]} {
    check_fail "hand-off constraints $sdc not found"
  }
  set handle [open $sdc r]
  set text [string map [list "\\\n" " "] [read $handle]]
  close $handle
  set found [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} \
        $line -> direction name pin] && $name eq $clock} {
      dict set found $pin 1
    }
  }
  if {[dict size $found] != 1} {
    check_fail "hand-off constraints $sdc: [dict size $found] reference pins of $clock"
  }
  return [lindex [dict keys $found] 0]
}

proc session_reference {clock} {
  global references
  set found {}
  dict for {key count} $references {
    lassign $key name pin
    if {$name eq $clock && $pin ne ""} {
      lappend found $pin
    }
  }
  if {[llength $found] != 1} {
    check_fail "project constraints: [llength $found] reference pins of $clock"
  }
  return [lindex $found 0]
}

proc reference_rows {clock top_mean} {
  foreach {kind name} [list hand-off [handoff_reference $::env(CHECK_HANDOFF_SDC) $clock] \
                            session [session_reference $clock]] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      check_fail "$kind reference pin $name is not in the flat netlist"
    }
    set value [expr {[arrival $pin max] - [arrival [get_ports $clock] max]}]
    result [format "%-8s reference %-8s %s insertion %.3f top mean %.3f difference %+.3f" \
      $clock $kind $name $value $top_mean [expr {$value - $top_mean}]]
  }
}

# ------------------------------------------------------------------------------
# func: sys_clk and rx_clk0 to rx_clk3
# ------------------------------------------------------------------------------
if {$mode eq "func"} {
  set pins [clock_sinks sys_clk]
  insertion sys_clk "every sink" $pins
  set top_mean [insertion sys_clk "top sinks" [outside_partitions $pins]]
  foreach instance $::env(CHECK_INSTANCES) {
    insertion sys_clk "$instance sys_clk pin" [entry_pins $instance sys_clk]
    insertion sys_clk "$instance sinks" [matching $pins $instance/*]
  }
  insertion sys_clk "status capture" [matching $pins *u_status_capture.*]
  insertion sys_clk "cross-connect port" [matching $pins *u_xc_port.*]
  reference_rows sys_clk $top_mean

  set line 0
  foreach instance $::env(CHECK_INSTANCES) {
    set clock rx_clk$line
    set pins [clock_sinks $clock]
    set outside [llength $pins]
    incr outside -[llength [matching $pins $instance/*]]
    if {$outside > 0} {
      check_fail "$clock reaches $outside sinks outside $instance"
    }
    insertion $clock "$instance sinks" $pins
    insertion $clock "$instance rx_clk pin" [entry_pins $instance rx_clk]
    incr line
  }
}

# ------------------------------------------------------------------------------
# shift: scan_clk
# ------------------------------------------------------------------------------
# Each copy receives scan_clk at both clock pins. Its sinks are split by the
# pin whose clock network reaches them.
proc cone {start sink_names} {
  set found {}
  set seen [dict create]
  set queue $start
  while {[llength $queue]} {
    set pin [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    if {[dict exists $sink_names $name]} {
      lappend found $pin
      continue
    }
    foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
      foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $output]] {
        if {[get_property $load direction] eq "input" && ![get_property $load is_hierarchical]} {
          lappend queue $load
        }
      }
    }
  }
  return $found
}

if {$mode eq "shift"} {
  set pins [clock_sinks scan_clk]
  set names [dict create]
  foreach pin $pins {
    dict set names [get_full_name $pin] top
  }
  insertion scan_clk "every sink" $pins
  set top [outside_partitions $pins]
  set top_mean [insertion scan_clk "top sinks" $top]
  reference_rows scan_clk $top_mean

  set counted [llength $top]
  foreach instance $::env(CHECK_INSTANCES) {
    foreach pin_name {sys_clk rx_clk} {
      set entry [entry_pins $instance $pin_name]
      insertion scan_clk "$instance $pin_name pin" $entry
      set inside [cone $entry $names]
      insertion scan_clk "$instance $pin_name sinks" $inside
      foreach pin $inside {
        dict set names [get_full_name $pin] $pin_name
      }
      incr counted [llength $inside]
    }
  }
  if {$counted != [llength $pins]} {
    check_fail "scan_clk: $counted of [llength $pins] sinks in the groups"
  }
  result "scan_clk sinks in the groups $counted of [llength $pins]"

  # ----------------------------------------------------------------------------
  # Unobserved D pins
  # ----------------------------------------------------------------------------
  # The D pins of flops whose SCE the mode holds at 1, with the hold slack of
  # each as an estimate of a capture cycle. A negative one is grouped by
  # register, with the clock pins that launch and capture its worst path.
  proc tree_of {pin} {
    global names
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
      return port
    }
    foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
      if {[dict exists $names [get_full_name $other]]} {
        return [dict get $names [get_full_name $other]]
      }
    }
    check_fail "the cell of $name has no scan_clk sink"
  }

  set total 0
  set untimed 0
  set negative 0
  set groups [dict create]
  foreach pin [sta::endpoints] {
    if {[get_property $pin lib_pin_name] ne "D"} {
      continue
    }
    set held 0
    foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
      if {[get_property $other lib_pin_name] eq "SCE" && [sta::pin_sim_logic_value $other] eq "1"} {
        set held 1
      }
    }
    if {!$held} {
      continue
    }
    incr total
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack]} {
      check_fail "hold slack of [get_full_name $pin] not read ($slack)"
    }
    if {abs($slack) > 1e6} {
      incr untimed
      continue
    }
    if {$slack >= 0} {
      continue
    }
    incr negative
    set path [find_timing_paths -path_delay min -to $pin]
    if {$path eq ""} {
      check_fail "no hold path to [get_full_name $pin]"
    }
    set launch [tree_of [get_property $path startpoint]]
    set capture [tree_of $pin]
    regsub {^u_line[0-9]+/} [get_full_name $pin] {u_lineN/} group
    regsub {(\[[0-9]+\])?\$_.*$} $group {} group
    set key [list $group $launch $capture]
    if {![dict exists $groups $key]} {
      dict set groups $key [list 0 $slack]
    }
    lassign [dict get $groups $key] count worst
    dict set groups $key [list [incr count] [expr {min($worst, $slack)}]]
  }
  if {$total == 0} {
    check_fail "no D pin under SCE at 1"
  }
  result "D pins under SCE at 1 $total, untimed $untimed, negative hold $negative"
  foreach key [lsort [dict keys $groups]] {
    lassign $key group launch capture
    lassign [dict get $groups $key] count worst
    result [format "negative hold %-40s from %-7s to %-7s %5d %7.3f" $group $launch $capture $count $worst]
  }
}

close $report
