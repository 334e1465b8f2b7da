# ==============================================================================
# tie_share.tcl
# Shared tie cells at the SRAMs' tied pins
# ==============================================================================

# The floorplan's tie repair gives every tied input a cell of its own, so the
# SRAMs' BIST, mask and unused pins held one tie cell each. Here the tied
# pins of one value along one macro edge share a tie cell in their order
# along it, at most the library's default_max_fanout of eight pins over at
# most 60 um of the edge. Each shared cell and its net are marked dont_touch,
# since the repairs after placement part merged ties again otherwise. A tie
# whose net also reaches a port or another cell is left as it is.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set fanout [expr {[info exists ::env(TIE_SHARE_FANOUT)] ? $::env(TIE_SHARE_FANOUT) : 8}]
set span   [expr {round(60.0 * $dbu)}]
set keep   [expr {[info exists ::env(TIE_SHARE_KEEP)] ? $::env(TIE_SHARE_KEEP) : 1}]

# Tie cell that drives a net of one tied input alone, or nothing
proc own_tie {net} {
  if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 2} {
    return ""
  }
  return [tie_driver $net]
}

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
    set tie [own_tie $net]
    if {$tie eq ""} {
      if {[tie_driver $net] ne ""} {
        utl::warn FLW 943 "tie share: [$macro getName]/[[$iterm getMTerm] getName] shares its tie net, left as it is"
      }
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
set most        0
dict for {key pins} $groups {
  set pins [lsort -real -index 0 $pins]
  set first 0
  while {$first < [llength $pins]} {
    set last $first
    while {$last + 1 < [llength $pins] && $last + 1 - $first < $fanout &&
           [lindex $pins [expr {$last + 1}] 0] - [lindex $pins $first 0] <= $span} {
      incr last
    }
    set chunk [lrange $pins $first $last]
    set kept_net [[lindex $chunk 0 1] getNet]
    set kept_tie [tie_driver $kept_net]
    foreach entry [lrange $chunk 1 end] {
      set iterm [lindex $entry 1]
      set net   [$iterm getNet]
      set tie   [tie_driver $net]
      $iterm disconnect
      $iterm connect $kept_net
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
      incr removed
    }
    if {$keep} {
      $kept_tie setDoNotTouch 1
      $kept_net setDoNotTouch 1
    }
    set most [expr {max($most, [llength $chunk])}]
    incr cells_after
    set first [expr {$last + 1}]
  }
  incr pins_total [llength $pins]
}
utl::info FLW 941 [format "tie share: %d tied SRAM pins on %d tie cells, %d cells removed, at most %d pins a cell%s" \
  $pins_total $cells_after $removed $most [expr {$keep ? ", kept by dont_touch" : ", not kept"}]]

# The tie check of the floorplan stage compares its count with this one
set handle [open $::env(WORK_HOME)/tie_share.txt w]
puts $handle "$cells_after $pins_total"
close $handle
