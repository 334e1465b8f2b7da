# ==============================================================================
# clock_slew.tcl
# Slew at every clock tree pin against the mode's limits
# ==============================================================================

source [file join [file dirname [info script]] flat_design.tcl]

set mode   $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set out    $::env(CHECK_OUT)
set failed 0

proc fail_later {message} {
  global failed
  puts "FAIL $message"
  set failed 1
}

proc read_limits {path} {
  set handle [open $path r]
  set text [string trim [read $handle]]
  close $handle
  set limits {}
  foreach line [split $text "\n"] {
    if {$line ne ""} {
      lappend limits [list [lindex $line 0] [lrange $line 1 end-1] [lindex $line end]]
    }
  }
  return $limits
}

# ------------------------------------------------------------------------------
# Clocks of the mode
# ------------------------------------------------------------------------------
set top_clocks {}
foreach clock [all_clocks] {
  lappend top_clocks [get_name $clock]
}
if {$top_clocks eq ""} {
  check_fail "$mode $corner: the top's constraints create no clock"
}

# A partition clock stands for the top clocks that reach its ports in each copy
lassign [partition_record $::env(CHECK_BLOCK_SDC)] recorded clock_ports
if {[dict size $clock_ports] == 0} {
  check_fail "$mode $corner: the partition's constraints create no clock"
}
set copies [dict create]
dict for {name ports} $clock_ports {
  foreach instance $::env(CHECK_INSTANCES) {
    set reached {}
    foreach port $ports {
      lappend reached {*}[partition_pin_clocks $instance $port]
    }
    if {$reached eq ""} {
      check_fail "$mode $corner: no top clock reaches partition clock $name in $instance"
    }
    dict set copies $name $instance [lsort -unique $reached]
  }
}

# ------------------------------------------------------------------------------
# Limits by clock
# ------------------------------------------------------------------------------
# The top's limits bind every pin of their clocks at both levels, and the
# partition's bind the pins inside each copy as well. The tightest that
# covers a pin applies. Every clock of either file needs a limit from its
# own file.
set top_limits  [dict create]
set copy_limits [dict create]

set top_file [file tail $::env(CHECK_SDC)]
set top_list [read_limits $::env(CHECK_CLOCK_SLEW_TOP_LIMITS)]
if {$top_list eq ""} {
  fail_later "$mode: $top_file sets no clock path limit"
}
foreach limit $top_list {
  lassign $limit value patterns where
  foreach pattern $patterns {
    set matched [lsearch -all -inline -glob $top_clocks $pattern]
    if {$matched eq ""} {
      fail_later "$mode: the limit at $where names clock $pattern, which the mode lacks"
    }
    foreach name $matched {
      if {![dict exists $top_limits $name] || $value < [dict get $top_limits $name]} {
        dict set top_limits $name $value
      }
    }
  }
}
foreach name $top_clocks {
  if {$top_list ne "" && ![dict exists $top_limits $name]} {
    fail_later "$mode: no limit of $top_file covers clock $name"
  }
}

set block_file [file tail $::env(CHECK_BLOCK_SDC)]
set block_list [read_limits $::env(CHECK_CLOCK_SLEW_LINE_LIMITS)]
if {$block_list eq ""} {
  fail_later "$mode: $block_file sets no clock path limit"
}
set block_covered {}
foreach limit $block_list {
  lassign $limit value patterns where
  foreach pattern $patterns {
    set matched [lsearch -all -inline -glob [dict keys $clock_ports] $pattern]
    if {$matched eq ""} {
      fail_later "$mode: the limit at $where names partition clock $pattern, which the mode lacks"
    }
    foreach name $matched {
      lappend block_covered $name
      dict for {instance reached} [dict get $copies $name] {
        foreach clock $reached {
          set key [list $instance $clock]
          if {![dict exists $copy_limits $key] || $value < [dict get $copy_limits $key]} {
            dict set copy_limits $key $value
          }
        }
      }
    }
  }
}
foreach name [dict keys $clock_ports] {
  if {$block_list ne "" && $name ni $block_covered} {
    fail_later "$mode: no limit of $block_file covers partition clock $name"
  }
}

set shown {}
foreach name $top_clocks {
  set text "$name [expr {[dict exists $top_limits $name] ? [dict get $top_limits $name] : {none}}]"
  set inside {}
  dict for {key value} $copy_limits {
    if {[lindex $key 1] eq $name} {
      lappend inside $value
    }
  }
  if {$inside ne ""} {
    append text " (inside the copies [tcl::mathfunc::min {*}$inside])"
  }
  lappend shown $text
}
puts "INFO $mode $corner: limits [join $shown {, }]"

# ------------------------------------------------------------------------------
# Clock tree pins
# ------------------------------------------------------------------------------
# A pin is in a clock's tree where the timer propagates that clock as a
# clock: ports, buffers, inverters, gates and muxes on the way, and the sinks
set checked 0
set unjudged 0
set over {}
set worst [dict create]
foreach pin [concat [get_ports -quiet *] [get_pins -hierarchical *]] {
  set clocks [get_property $pin clocks]
  if {$clocks eq ""} {
    continue
  }
  set name [get_full_name $pin]
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    check_fail "no slew at clock pin $name"
  }
  set instance [lindex [split $name /] 0]
  foreach clock $clocks {
    set clock [get_name $clock]
    set found {}
    if {[dict exists $top_limits $clock]} {
      lappend found [dict get $top_limits $clock]
    }
    if {[dict exists $copy_limits [list $instance $clock]]} {
      lappend found [dict get $copy_limits [list $instance $clock]]
    }
    if {$found eq ""} {
      incr unjudged
      continue
    }
    incr checked
    set limit [tcl::mathfunc::min {*}$found]
    if {![dict exists $worst $clock] || $limit - $slew < [lindex [dict get $worst $clock] 0]} {
      dict set worst $clock [list [expr {$limit - $slew}] $slew $limit $name]
    }
    if {$slew > $limit} {
      lappend over [list $slew $limit $clock $name]
    }
  }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set over [lsort -real -decreasing -index 0 $over]
set report [open $out/clock_slew_${mode}_$corner.txt w]
puts $report [format "%-10s %8s %8s  %s" clock slew limit pin]
foreach item $over {
  lassign $item slew limit clock name
  puts $report [format "%-10s %8.3f %8.3f  %s" $clock $slew $limit $name]
}
close $report

if {$unjudged > 0} {
  fail_later "$mode $corner: $unjudged clock pins of clocks without a limit not judged"
}
if {$checked == 0} {
  fail_later "$mode $corner: no clock tree pin was judged"
  exit 1
}

set least ""
dict for {clock entry} $worst {
  lassign $entry margin slew limit name
  puts [format "INFO %s %s: worst of %s %.3f ns against %.3f ns at %s" $mode $corner $clock $slew $limit $name]
  if {$least eq "" || $margin < [lindex $least 0]} {
    set least [list $margin $slew $limit $name $clock]
  }
}
lassign $least margin slew limit name clock
puts [format "RESULT mode %-7s corner %-16s pins %d over %d worst %.3f ns against %.3f ns at %s (%s)" \
  $mode $corner $checked [llength $over] $slew $limit $name $clock]

# The worst pins in the log, every one in the report
if {$over ne ""} {
  foreach item [lrange $over 0 19] {
    lassign $item slew limit clock name
    puts [format "FAIL %s %s: %s %.3f ns over %.3f ns at %s" $mode $corner $clock $slew $limit $name]
  }
  if {[llength $over] > 20} {
    puts "FAIL $mode $corner: [expr {[llength $over] - 20}] more pins over, not printed"
  }
  fail_later "$mode $corner: [llength $over] clock pins over their slew limit, listed in clock_slew_${mode}_$corner.txt"
}
exit $failed
