# ==============================================================================
# grid_check.tcl
# Supply connections of a floorplan
# ==============================================================================

# Run on the floorplan, where every placed shape must already join the grid;
# cells of a global placement sit off their rows and would show as open.

read_db $::env(CHECK_LAYOUT)

set block    [ord::get_db_block]
set failures 0

proc fail {item text} {
  incr ::failures
  puts "FAIL $item: $text"
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
      if {$open_pins <= 10} {
        puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$open_pins > 0} {
  fail supply "$open_pins supply pins are unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail supply "$net: $message"
  }
}

puts "grid check: $failures failed"
if {$failures > 0} {
  exit 1
}
