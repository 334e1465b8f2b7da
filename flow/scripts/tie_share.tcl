# ==============================================================================
# tie_share.tcl
# Shared tie cells at the SRAMs' tied pins
# ==============================================================================

# The floorplan's tie repair gives every tied input a cell of its own, so the
# SRAMs' BIST, mask and unused pins held one tie cell each. Here the tied pins
# of one value along one macro edge share a tie cell, at most the library's
# default_max_fanout of eight pins, in their order along the edge. Each shared
# cell and its net are marked dont_touch, since the repairs after placement
# part merged ties again otherwise.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set fanout [expr {[info exists ::env(TIE_SHARE_FANOUT)] ? $::env(TIE_SHARE_FANOUT) : 8}]
set keep   [expr {[info exists ::env(TIE_SHARE_KEEP)] ? $::env(TIE_SHARE_KEEP) : 1}]

proc tie_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match "sg13g2_tie*" [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Nearest outline edge of a pin and its place along that edge
proc pin_edge {macro iterm} {
  set box  [$macro getBBox]
  set pin  [$iterm getBBox]
  set x    [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y    [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set gaps [list \
    south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}] \
    west  [expr {$x - [$box xMin]}] east  [expr {[$box xMax] - $x}]]
  set side south
  set least [dict get $gaps south]
  dict for {name gap} $gaps {
    if {$gap < $least} {
      set side $name
      set least $gap
    }
  }
  if {$side eq "south" || $side eq "north"} {
    return [list $side $x]
  }
  return [list $side $y]
}

# ------------------------------------------------------------------------------
# Tied pins by macro, edge and value
# ------------------------------------------------------------------------------
set groups [dict create]
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getType] ne "BLOCK" || ![string match "RM_IHPSG13_*" [[$macro getMaster] getName]]} {
    continue
  }
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set tie [tie_driver $net]
    if {$tie eq ""} {
      continue
    }
    lassign [pin_edge $macro $iterm] side place
    dict lappend groups [list [$macro getName] $side [[$tie getMaster] getName]] [list $place $iterm]
  }
}

# ------------------------------------------------------------------------------
# Merge
# ------------------------------------------------------------------------------
set pins_total  0
set cells_after 0
set removed     0
dict for {key pins} $groups {
  lassign $key macro_name side master
  set pins [lsort -real -index 0 $pins]
  for {set first 0} {$first < [llength $pins]} {incr first $fanout} {
    set chunk [lrange $pins $first [expr {$first + $fanout - 1}]]
    set kept_iterm [lindex $chunk 0 1]
    set kept_net   [$kept_iterm getNet]
    set kept_tie   [tie_driver $kept_net]
    foreach entry [lrange $chunk 1 end] {
      set iterm [lindex $entry 1]
      set net   [$iterm getNet]
      set tie   [tie_driver $net]
      $iterm disconnect
      $iterm connect $kept_net
      set others 0
      foreach other [$net getITerms] {
        if {[$other getInst] ne $tie} {
          incr others
        }
      }
      if {$others == 0} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
        incr removed
      }
    }
    if {$keep} {
      $kept_tie setDoNotTouch 1
      $kept_net setDoNotTouch 1
    }
    incr cells_after
  }
  incr pins_total [llength $pins]
}
utl::info FLW 971 [format "tie share: %d tied SRAM pins on %d tie cells, %d cells removed, at most %d pins a cell%s" \
  $pins_total $cells_after $removed $fanout [expr {$keep ? ", kept by dont_touch" : ", not kept"}]]
