# ==============================================================================
# tie_check.tcl
# Tie cells of a saved stage against the floorplan's
# ==============================================================================

# Reads LAYOUT_DB and counts the tie cells, those at SRAM pins apart. The
# floorplan stage writes TIE_COUNT_FILE, and a later stage fails where it
# holds more tie cells at SRAM pins than the floorplan did.

read_db $::env(LAYOUT_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set stage $::env(TIE_STAGE)
set limit [expr {[info exists ::env(TIE_SHARE_FANOUT)] ? $::env(TIE_SHARE_FANOUT) : 8}]

proc is_sram {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "BLOCK" && [string match "RM_IHPSG13_*" [$master getName]]}]
}

# ------------------------------------------------------------------------------
# Count
# ------------------------------------------------------------------------------
set ties      0
set at_sram   0
set sram_pins 0
set most      0
set longest   0.0
set longest_net ""
set unmarked  {}
foreach inst [$block getInsts] {
  if {![string match "sg13g2_tie*" [[$inst getMaster] getName]]} {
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
      incr srams
    }
  }
  if {$srams == 0} {
    continue
  }
  incr at_sram
  incr sram_pins $srams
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

utl::info FLW 975 [format "ties %s: %d tie cells, %d at SRAM pins for %d pins, at most %d pins a cell, longest %.1f um (%s)" \
  $stage $ties $at_sram $sram_pins $most $longest $longest_net]

# ------------------------------------------------------------------------------
# Judge
# ------------------------------------------------------------------------------
set failed 0
if {$most > $limit} {
  puts "FAIL ties $stage: a tie cell drives $most SRAM pins, over $limit"
  set failed 1
}
if {$stage eq "floorplan"} {
  set out [open $::env(TIE_COUNT_FILE) w]
  puts $out "$at_sram $sram_pins"
  close $out
} else {
  set in [open $::env(TIE_COUNT_FILE)]
  lassign [gets $in] floorplan_ties floorplan_pins
  close $in
  if {$at_sram > $floorplan_ties} {
    puts "FAIL ties $stage: $at_sram tie cells at SRAM pins, $floorplan_ties after the floorplan"
    set failed 1
  }
  if {$sram_pins != $floorplan_pins} {
    puts "FAIL ties $stage: $sram_pins tied SRAM pins, $floorplan_pins after the floorplan"
    set failed 1
  }
}
if {[llength $unmarked] > 0} {
  utl::info FLW 976 "ties $stage: [llength $unmarked] tie cells at SRAM pins without dont_touch, such as [lindex $unmarked 0]"
}
if {$failed} {
  exit 1
}
puts "PASS ties $stage"
