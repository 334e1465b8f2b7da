# ==============================================================================
# clock_gates.tcl
# Clock gates moved beside the banks they clock
# ==============================================================================

# Placement pulls a gate towards its enable logic, up to 280 um from the
# registers it clocks. Each gate goes to the centre of its registers, so that
# its own subtree is short, and the enable net takes the length instead. The
# caller legalizes.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set moved 0
set worst 0.0

foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 971 "clock gates: [$inst getName] drives nothing"
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 972 "clock gates: [$inst getName] clocks no register"
  }
  set box [$inst getBBox]
  set x [expr {$sum_x / $count - [$box getDX] / 2.0}]
  set y [expr {$sum_y / $count - [$box getDY] / 2.0}]
  set distance [expr {hypot($x - [$box xMin], $y - [$box yMin]) / $dbu}]
  set worst [expr {max($worst, $distance)}]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  incr moved
}
utl::info FLW 973 [format "clock gates: %d moved to the centre of their registers, the farthest by %.1f um" $moved $worst]
