# ==============================================================================
# spares_check.tcl
# Spare cells of a finished level against their list
# ==============================================================================

set layout $::env(CHECK_LAYOUT)
set list   $::env(CHECK_SPARES)

foreach file [list $layout $list] {
  if {![file exists $file]} {
    puts "FAIL input: $file is missing"
    exit 1
  }
}
read_db $layout

set block    [ord::get_db_block]
set failures 0

proc fail {text} {
  incr ::failures
  puts "FAIL spares: $text"
}

# ------------------------------------------------------------------------------
# List
# ------------------------------------------------------------------------------
set expected [dict create]
set handle [open $list r]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+(\S+)\s+(\S+)$} $line -> name cell region]} {
    puts "FAIL input: unread line '$line' in $list"
    exit 1
  }
  dict set expected $name [list $cell $region]
}
close $handle
if {[dict size $expected] == 0} {
  puts "FAIL input: $list lists no spare"
  exit 1
}

# Spares that a metal-only change has taken, one name a line
set used {}
if {[info exists ::env(CHECK_SPARES_USED)] && $::env(CHECK_SPARES_USED) ne ""} {
  if {![file exists $::env(CHECK_SPARES_USED)]} {
    puts "FAIL input: $::env(CHECK_SPARES_USED) is missing"
    exit 1
  }
  set handle [open $::env(CHECK_SPARES_USED) r]
  set used [regexp -all -inline {\S+} [read $handle]]
  close $handle
}

# ------------------------------------------------------------------------------
# Each spare
# ------------------------------------------------------------------------------
# A spare keeps its cell and place, every input on a tie cell of its own
# group, no load on its output, and dont_touch on all but the flop
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set groups  [dict create]
set by_cell [dict create]
dict for {name item} $expected {
  lassign $item cell region
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "$name is missing"
    continue
  }
  set master [[$inst getMaster] getName]
  if {$master ne $cell} {
    fail "$name is $master, listed as $cell"
  }
  if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM FIXED}} {
    fail "$name is [$inst getPlacementStatus]"
  }
  set is_flop [string match "sg13g2_sdf*" $master]
  set is_tie  [string match "sg13g2_tie*" $master]
  if {$is_flop && [$inst isDoNotTouch]} {
    fail "$name is a dont_touch flop, which stops the tree builder"
  }
  if {!$is_flop && ![$inst isDoNotTouch]} {
    fail "$name is not dont_touch"
  }
  regexp {^(spare_\d+)_} $name -> group
  dict set groups $group 1
  dict incr by_cell $master

  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$mterm getName]
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net eq "NULL"} {
        continue
      }
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      if {$is_tie} {
        if {$loads > 8} {
          fail "$name/$pin drives $loads inputs, over the fanout limit of 8"
        }
        foreach load [$net getITerms] {
          if {![string match "${group}_*" [[$load getInst] getName]]} {
            fail "$name/$pin drives [[$load getInst] getName], outside its group"
          }
        }
      } elseif {$loads > 0} {
        fail "$name/$pin has a connected output net [$net getName]"
      }
      continue
    }
    set driver [expr {$net eq "NULL" ? "" : [net_driver $net]}]
    if {$driver eq "" || ![string match "sg13g2_tie*" [[$driver getMaster] getName]] ||
        ![string match "${group}_*" [$driver getName]]} {
      if {$pin eq "CLK"} {
        fail "$name/CLK is on net [expr {$net eq "NULL" ? "none" : [$net getName]}], not its group's tie cell"
      } else {
        fail "$name/$pin is not tied by its group's tie cell"
      }
    }
  }
}

# A taken spare keeps its cell and place, stays dont_touch, and has left
# its tie cells for the logic that it now drives
foreach name $used {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "taken spare $name is missing"
    continue
  }
  if {[dict exists $expected $name]} {
    fail "taken spare $name is also listed as free"
  }
  if {![$inst isDoNotTouch]} {
    fail "taken spare $name is not dont_touch"
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "taken spare $name/[[$iterm getMTerm] getName] is open"
    } elseif {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] < 2} {
        fail "taken spare $name drives nothing"
      }
    } elseif {[set driver [net_driver $net]] ne "" && [string match "sg13g2_tie*" [[$driver getMaster] getName]]} {
      fail "taken spare $name/[[$iterm getMTerm] getName] is still tied"
    }
  }
}
if {[llength $used] > 0} {
  puts "INFO spares: [llength $used] taken by a metal-only change ([join $used {, }])"
}

# Spares that the list does not hold
set extra 0
foreach inst [$block getInsts] {
  if {[string match "spare_*" [$inst getName]] && ![dict exists $expected [$inst getName]] &&
      [lsearch -exact $used [$inst getName]] < 0} {
    incr extra
    fail "[$inst getName] is not on the list"
  }
}

set mix {}
dict for {cell count} $by_cell {
  lappend mix "$count $cell"
}
puts "INFO spares: [join $mix {, }]"
if {$failures == 0} {
  set ties 0
  dict for {cell count} $by_cell {
    if {[string match "sg13g2_tie*" $cell]} {
      incr ties $count
    }
  }
  puts "PASS spares: [expr {[dict size $expected] - $ties}] gates and $ties tie cells in [dict size $groups] groups, inputs tied, outputs open"
}
puts "spares check: $failures failed"
if {$failures > 0} {
  exit 1
}
