# ==============================================================================
# scan_stitch.tcl
# Scan chains by location and the scan enable tree
# ==============================================================================

# Runs after global placement, when every flop has a place. Each clock tree
# gets its share of the level's chains, and a chain runs through its flops in
# a serpentine over the tree's region.

set block [ord::get_db_block]
set db    [ord::get_db]
set ::dbu [$block getDbUnitsPerMicron]

set ::stitch_first_port $::env(SCAN_FIRST_PORT)
set ::stitch_chains     $::env(SCAN_CHAINS)
set ::stitch_max_length 400
set ::stitch_band       30.0
set ::stitch_fanout     8

# The scan_en tree's leaves drive up to eight scan enables within a few tens
# of microns and are sg13g2_buf_2, since scan_en is timed only in capture, at
# a scan_clk period of 20 ns or more. The upper levels, whose nets span the
# die, and leaves that reach a partition pin keep sg13g2_buf_4.
set ::stitch_leaf_buffer [$db findMaster sg13g2_buf_2]
set ::stitch_buffer     [$db findMaster sg13g2_buf_4]
set ::stitch_port_cell  [$db findMaster sg13g2_buf_2]

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------
proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
  return [regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^sg13g2_(inv|clkinv)_} [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Source of a clock pin: the port, or the first cell that is neither a
# repeater nor a clock gate. A gate's flops shift on its source's clock, since
# scan_en opens every gate.
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return "undriven [$net getName]"
    }
    set inst [$driver getInst]
    if {[is_clock_gate $inst]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    if {![is_repeater $inst]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "deep [$net getName]"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc iterm_center {iterm} {
  return [center [$iterm getInst]]
}

proc bterm_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_cell {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

proc new_net {name} {
  set block [ord::get_db_block]
  set base $name
  set index 0
  while {[$block findNet $name] ne "NULL"} {
    incr index
    set name "${base}_$index"
  }
  return [odb::dbNet_create $block $name]
}

proc new_inst {master name} {
  set block [ord::get_db_block]
  set base $name
  set index 0
  while {[$block findInst $name] ne "NULL"} {
    incr index
    set name "${base}_$index"
  }
  return [odb::dbInst_create $block $master $name]
}

# A first synchronizer stage may sit anywhere in a chain but at its end,
# where its metastable value would reach the scan output
proc is_first_stage {inst} {
  return [string match "*sync.stage1*" [$inst getName]]
}

# ------------------------------------------------------------------------------
# Flops by clock tree
# ------------------------------------------------------------------------------
set trees [dict create]
foreach inst [$block getInsts] {
  if {![string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    utl::error FLW 931 "scan stitch: [$inst getName] has no clock"
  }
  dict lappend trees [clock_source $clock_net] $inst
}

set total 0
dict for {tree flops} $trees {
  incr total [llength $flops]
  utl::info FLW 932 "scan stitch: tree $tree, [llength $flops] flops"
}
if {[dict size $trees] > $::stitch_chains} {
  utl::error FLW 933 "scan stitch: [dict size $trees] clock trees for $::stitch_chains chains"
}

# Chains in proportion to the flops, at least one a tree (largest remainder)
set shares [dict create]
set given 0
set remainders {}
dict for {tree flops} $trees {
  set exact [expr {double($::stitch_chains) * [llength $flops] / $total}]
  set count [expr {max(1, int(floor($exact)))}]
  dict set shares $tree $count
  incr given $count
  lappend remainders [list $tree [expr {$exact - floor($exact)}]]
}
foreach item [lsort -real -decreasing -index 1 $remainders] {
  if {$given >= $::stitch_chains} {
    break
  }
  dict incr shares [lindex $item 0]
  incr given
}
while {$given > $::stitch_chains} {
  set largest ""
  dict for {tree count} $shares {
    if {$count > 1 && ($largest eq "" || $count > [dict get $shares $largest])} {
      set largest $tree
    }
  }
  dict incr shares $largest -1
  incr given -1
}

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------
# A tree's flops are cut into vertical strips of equal count, one a chain,
# and each strip is walked in bands of rows, alternating direction
proc serpentine {flops} {
  set keyed {}
  foreach inst $flops {
    lassign [center $inst] x y
    set band [expr {int(floor($y / ($::stitch_band * $::dbu)))}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $inst $band $key]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
    lappend ordered [lindex $item 0]
  }
  return $ordered
}

set chains {}
dict for {tree flops} $trees {
  set count [dict get $shares $tree]
  set by_x {}
  foreach inst $flops {
    lappend by_x [list $inst [lindex [center $inst] 0]]
  }
  set by_x [lsort -integer -index 1 $by_x]
  set size [llength $by_x]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $size / $count}]
    set last  [expr {($part + 1) * $size / $count - 1}]
    set strip {}
    foreach item [lrange $by_x $first $last] {
      lappend strip [lindex $item 0]
    }
    set ordered [serpentine $strip]
    if {[llength $ordered] > $::stitch_max_length} {
      utl::error FLW 934 "scan stitch: a chain of $tree holds [llength $ordered] flops"
    }

    # Move a first stage off the end
    set end [expr {[llength $ordered] - 1}]
    for {set index $end} {$index >= 0 && [is_first_stage [lindex $ordered $index]]} {incr index -1} {}
    if {$index < 0} {
      utl::error FLW 935 "scan stitch: a chain of $tree holds only first synchronizer stages"
    }
    if {$index != $end} {
      set keeper [lindex $ordered $index]
      set ordered [lreplace $ordered $index $index]
      lappend ordered $keeper
    }
    lappend chains [list $tree $ordered]
  }
}

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 936 "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [new_net $name]
    $bterm connect $net
  }
  return [list $bterm $net]
}

# The RTL ties each scan output low; the tie cell goes
proc free_output {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match "sg13g2_tie*" [[$inst getMaster] getName]]} {
      $iterm disconnect
      set used 0
      foreach other [$inst getITerms] {
        if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] ni {POWER GROUND}} {
          incr used
        }
      }
      if {$used == 0} {
        odb::dbInst_destroy $inst
      }
    } else {
      utl::error FLW 937 "scan stitch: [$net getName] is driven by [$inst getName]"
    }
  }
}

proc q_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [new_net "[$inst getName]_q"]
    $q connect $net
  }
  return $net
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------
set report {}
set chain_index 0
foreach chain $chains {
  lassign $chain tree flops
  set port [expr {$::stitch_first_port + $chain_index}]
  set in_name  "scan_in\[$port\]"
  set out_name "scan_out\[$port\]"

  # Input buffer beside the pin
  lassign [port_net $in_name] in_bterm in_net
  set in_buffer [new_inst $::stitch_port_cell "scan_input_buffer_$port"]
  [$in_buffer findITerm A] connect $in_net
  set previous [new_net "scan_input_$port"]
  [$in_buffer findITerm X] connect $previous
  place_cell $in_buffer {*}[bterm_center $in_bterm]
  $in_buffer setDoNotTouch 1

  foreach inst $flops {
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $previous
    set previous [q_net $inst]
  }

  # Output buffer beside the pin
  lassign [port_net $out_name] out_bterm out_net
  free_output $out_net
  set out_buffer [new_inst $::stitch_port_cell "scan_output_buffer_$port"]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm X] connect $out_net
  place_cell $out_buffer {*}[bterm_center $out_bterm]
  $out_buffer setDoNotTouch 1

  lappend report [list $port $tree $flops]
  incr chain_index
}

# ------------------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------------------
# Repeaters that placement put on scan_en go, and a tree of at most eight
# loads a buffer is built by location over every load
lassign [port_net scan_en] enable_bterm enable_net
set sinks {}
set old_cells {}
set pending [list [list $enable_net 0]]
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] net parity
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst] && ![$inst isDoNotTouch]} {
      set out_net [[$inst findITerm [expr {[is_inverter $inst] ? "Y" : "X"}]] getNet]
      lappend old_cells $inst
      if {$out_net ne "NULL"} {
        lappend pending [list $out_net [expr {$parity ^ [is_inverter $inst]}]]
      }
    } else {
      if {$parity} {
        utl::error FLW 938 "scan stitch: [$inst getName] takes scan_en inverted"
      }
      lappend sinks $iterm
    }
  }
}
foreach inst $old_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      $iterm disconnect
      if {$net ne $enable_net && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  odb::dbInst_destroy $inst
}
foreach iterm $sinks {
  $iterm disconnect
}

# Recursive halving by location into groups of at most eight loads. A
# partition pin counts twice, since the antenna step puts a diode beside it.
# Each cut splits the weight in proportion to the groups on either side, so
# a level takes about the fewest buffers and no group is left with one load.
proc group_weight {items} {
  set weight 0
  foreach item $items {
    incr weight [lindex $item 3]
  }
  return $weight
}

proc split_groups {items} {
  set weight [group_weight $items]
  if {$weight <= $::stitch_fanout || [llength $items] == 1} {
    return [list $items]
  }
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $items]
  set groups [expr {($weight + $::stitch_fanout - 1) / $::stitch_fanout}]
  set target [expr {$weight * ($groups / 2) / $groups}]
  set cut 0
  set sum 0
  foreach item $sorted {
    if {$cut > 0 && $sum + [lindex $item 3] > $target} {
      break
    }
    incr sum [lindex $item 3]
    incr cut
  }
  return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]]] \
                 [split_groups [lrange $sorted $cut end]]]
}

set level_items {}
foreach iterm $sinks {
  lassign [iterm_center $iterm] x y
  set weight [expr {[[[$iterm getInst] getMaster] getType] eq "BLOCK" ? 2 : 1}]
  lappend level_items [list $iterm $x $y $weight]
}
set level 0
set tree_cells 0
set tree_objects {}
while {1} {
  set groups [split_groups $level_items]
  set next_items {}
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach item $group {
      set sum_x [expr {$sum_x + [lindex $item 1]}]
      set sum_y [expr {$sum_y + [lindex $item 2]}]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set cell $::stitch_buffer
    if {$level == 0 && [group_weight $group] == [llength $group]} {
      set cell $::stitch_leaf_buffer
    }
    set buffer [new_inst $cell "scan_enable_buffer_${level}_$tree_cells"]
    set net [new_net "scan_enable_${level}_$tree_cells"]
    [$buffer findITerm X] connect $net
    foreach item $group {
      [lindex $item 0] connect $net
    }
    place_cell $buffer $x $y
    lappend tree_objects $buffer $net
    incr tree_cells
    lappend next_items [list [$buffer findITerm A] $x $y 1]
  }
  set level_items $next_items
  incr level
  if {[llength $level_items] == 1} {
    break
  }
}
[lindex $level_items 0 0] connect $enable_net

# Later repairs keep the tree as built
foreach object $tree_objects {
  $object setDoNotTouch 1
}
global_connect

utl::info FLW 939 "scan stitch: [llength $chains] chains, scan_en reaches [llength $sinks] loads through $tree_cells buffers in $level levels"

# ------------------------------------------------------------------------------
# Chain list
# ------------------------------------------------------------------------------
# One line a chain, then its flops from scan input to scan output
file mkdir [file dirname $::env(SCAN_CHAIN_FILE)]
set handle [open $::env(SCAN_CHAIN_FILE) w]
puts $handle "# chain scan_in scan_out clock flops, then the flops from input to output"
foreach item $report {
  lassign $item port tree flops
  puts $handle "chain $port scan_in\[$port\] scan_out\[$port\] $tree [llength $flops]"
  foreach inst $flops {
    puts $handle "  [string map {\\ {}} [$inst getName]]"
  }
}
close $handle
