# ==============================================================================
# partition_antennas.tcl
# Antenna diodes at the partitions' pins
# ==============================================================================

# The partition's abstract carries no antenna areas, so the antenna check
# cannot see a long top wire that ends on a partition input, nor a top gate
# that a partition output drives through a long wire. A diode goes beside
# each partition input pin and beside each top gate input that a partition
# drives, before global routing.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set ::diode [[ord::get_db] findMaster sg13g2_antennanp]
set offset [expr {round(3.0 * $dbu)}]
set ::count 0

proc add_diode {net x y} {
  set block [ord::get_db_block]
  set name "partition_diode_$::count"
  set inst [odb::dbInst_create $block $::diode $name]
  # The scan enable tree is held against repairs, not against a diode
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm A] connect $net
  $net setDoNotTouch $held
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  incr ::count
}

foreach part [$block getInsts] {
  if {[[$part getMaster] getName] ne "vtsel_line"} {
    continue
  }
  set box [$part getBBox]
  foreach iterm [$part getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      # Beside the pin, just outside the partition's edge
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set x [$box xMin]
        set y [$box yMin]
      }
      if {$x <= [$box xMin] + $offset} {
        set x [expr {[$box xMin] - $offset}]
      } else {
        set x [expr {[$box xMax] + $offset}]
      }
      add_diode $net $x $y
    } else {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {$inst eq $part || ![$load isInputSignal] || [[$inst getMaster] getType] eq "BLOCK"} {
          continue
        }
        set cell_box [$inst getBBox]
        add_diode $net [$cell_box xMax] [$cell_box yMin]
      }
    }
  }
}

utl::info FLW 951 "partition antennas: $::count diodes"
detailed_placement
global_connect
check_placement
