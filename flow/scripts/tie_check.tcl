# ==============================================================================
# tie_check.tcl
# Tie cells of a saved stage against the floorplan's
# ==============================================================================

# Reads LAYOUT_DB and counts the tie cells, those at SRAM pins apart. At the
# floorplan the count must equal the one that the tie sharing wrote, and the
# tie value of every tied SRAM pin goes to TIE_COUNT_FILE. A later stage fails
# where it holds more tie cells at SRAM pins than the floorplan did, has lost
# or changed a tied pin, or a shared tie lost its dont_touch mark.

read_db $::env(LAYOUT_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set stage $::env(TIE_STAGE)
set limit [expr {[info exists ::env(TIE_SHARE_FANOUT)] ? $::env(TIE_SHARE_FANOUT) : 8}]
set marks [expr {[info exists ::env(TIE_CHECK_MARKS)] ? $::env(TIE_CHECK_MARKS) : 1}]

proc is_sram {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "BLOCK" && [string match "RM_IHPSG13_*" [$master getName]]}]
}

# ------------------------------------------------------------------------------
# Count
# ------------------------------------------------------------------------------
set ties        0
set at_sram     0
set most        0
set longest     0.0
set longest_net ""
set unmarked    {}
set tied        [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match "sg13g2_tie*" $master]} {
    continue
  }
  incr ties
  set net "NULL"
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL"} {
    continue
  }
  set loads 0
  set srams 0
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    incr loads
    if {[is_sram [$iterm getInst]]} {
      dict set tied "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $master
      incr srams
    }
  }
  if {$srams == 0} {
    continue
  }
  incr at_sram
  set most [expr {max($most, $loads)}]
  if {![$inst isDoNotTouch] || ![$net isDoNotTouch]} {
    lappend unmarked [$inst getName]
  }

  # Routed length where the net has wires, else the half perimeter
  if {![$inst isPlaced]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set length [expr {double([$wire getLength]) / $dbu}]
  } else {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set pin [$iterm getBBox]
      lappend xs [expr {([$pin xMin] + [$pin xMax]) / 2}]
      lappend ys [expr {([$pin yMin] + [$pin yMax]) / 2}]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set length [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
  }
  if {$length > $longest} {
    set longest $length
    set longest_net [$net getName]
  }
}
set sram_pins [dict size $tied]

utl::info FLW 945 [format "ties %s: %d tie cells, %d at SRAM pins for %d pins, at most %d pins a cell, longest %.1f um (%s)" \
  $stage $ties $at_sram $sram_pins $most $longest $longest_net]

# ------------------------------------------------------------------------------
# Judge
# ------------------------------------------------------------------------------
set failed 0
proc fail {message} {
  puts "FAIL ties $::stage: $message"
  set ::failed 1
}

if {$most > $limit} {
  fail "a tie cell drives $most pins, over $limit"
}
if {[llength $unmarked] > 0} {
  set message "[llength $unmarked] tie cells at SRAM pins without dont_touch, such as [lindex $unmarked 0]"
  if {$marks} {
    fail $message
  } else {
    utl::info FLW 946 "ties $stage: $message"
  }
}

if {$stage eq "floorplan"} {
  set handle [open $::env(TIE_SHARE_FILE)]
  lassign [gets $handle] shared_ties shared_pins
  close $handle
  if {$at_sram != $shared_ties || $sram_pins != $shared_pins} {
    fail "$at_sram tie cells for $sram_pins SRAM pins, the tie sharing gave $shared_ties for $shared_pins"
  }
  set handle [open $::env(TIE_COUNT_FILE) w]
  puts $handle "$at_sram $sram_pins"
  dict for {pin master} $tied {
    puts $handle "$pin $master"
  }
  close $handle
} else {
  set handle [open $::env(TIE_COUNT_FILE)]
  lassign [gets $handle] floorplan_ties floorplan_pins
  set changed {}
  while {[gets $handle line] >= 0} {
    lassign $line pin master
    if {![dict exists $tied $pin] || [dict get $tied $pin] ne $master} {
      lappend changed $pin
    }
  }
  close $handle
  if {![string is integer -strict $floorplan_ties] || ![string is integer -strict $floorplan_pins]} {
    fail "no count in $::env(TIE_COUNT_FILE)"
  } else {
    if {$at_sram > $floorplan_ties} {
      fail "$at_sram tie cells at SRAM pins, $floorplan_ties after the floorplan"
    }
    if {$sram_pins != $floorplan_pins} {
      fail "$sram_pins tied SRAM pins, $floorplan_pins after the floorplan"
    }
  }
  if {[llength $changed] > 0} {
    fail "[llength $changed] SRAM pins lost their tie or its value, such as [lindex $changed 0]"
  }
}

if {$failed} {
  exit 1
}
puts "PASS ties $stage"
