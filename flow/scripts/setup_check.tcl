# ==============================================================================
# setup_check.tcl
# Constraints, macros and supplies of a placed level
# ==============================================================================

# Objects that the constraints name but the design lacks are reported by
# read_sdc as warnings only; the make rule fails on those lines of this log.

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_LAYOUT)
read_sdc $::env(CHECK_SDC)

set block    [ord::get_db_block]
set failures 0

proc fail {item text} {
  incr ::failures
  puts "FAIL $item: $text"
}

# ------------------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------------------
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_report [sta::redirect_string_end]
puts $setup_report
# The check lists endpoints that no clock reaches, though a set_max_delay
# from a port (the scan inputs) may bound their paths; those are counted apart
if {[regexp -line {^Warning: There (is|are) (\d+) unconstrained endpoint} $setup_report -> verb count]} {
  set open_ends 0
  set bounded   0
  foreach line [split [lindex [regexp -inline {unconstrained endpoints?\.\n((?:  \S+\n?)+)} $setup_report] 1] "\n"] {
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    set pins [get_pins -quiet $name]
    if {[llength $pins] && [llength [find_timing_paths -to $pins -path_delay max]] > 0} {
      incr bounded
    } else {
      incr open_ends
    }
  }
  puts "INFO endpoints: $bounded endpoints bounded by set_max_delay alone"
  if {$open_ends > 0 || $bounded + $open_ends != $count} {
    fail endpoints "[expr {$count - $bounded}] unconstrained endpoints"
  }
}
if {[regexp -line {^Warning: There (is|are) (\d+) .*no clock} $setup_report -> verb count]} {
  fail endpoints "$count register clock pins without a clock"
}
# Spare flops have their clock pin tied low and are counted apart
if {[regexp {Warning: There (?:is|are) \d+ unclocked register/latch pins?\.\n((?:  \S+\n?)+)} $setup_report -> names]} {
  set unclocked 0
  set spares    0
  foreach line [split $names "\n"] {
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    if {[regexp {^spare_[0-9]+_[^/]+/CLK$} $name]} {
      incr spares
    } else {
      incr unclocked
    }
  }
  puts "INFO clocks: $spares spare flop clock pins tied low"
  if {$unclocked > 0} {
    fail clocks "$unclocked register clock pins without a clock"
  }
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER FIXED}} {
    fail macros "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail macros "$name leaves the core"
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
    fail macros "$name is off the manufacturing grid"
  }
  foreach other [$block getInsts] {
    if {$other ne $inst && [[$other getMaster] getType] eq "BLOCK" &&
        [string compare $name [$other getName]] < 0} {
      set o [$other getBBox]
      if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
        fail macros "$name overlaps [$other getName]"
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------------------
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
if {$open_pins > 0} {
  fail supply "$open_pins supply pins are unconnected"
}

puts "setup check: $failures failed"
if {$failures > 0} {
  exit 1
}
