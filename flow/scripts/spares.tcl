# ==============================================================================
# spares.tcl
# Spare-cell groups for later metal-only changes
# ==============================================================================

# Runs after global placement and the scan stitch, so no spare flop joins a
# chain. Each group goes to the least crowded pair of rows near a point of a
# regular lattice over the free rows, and detailed placement legalizes it.

set block [ord::get_db_block]
set db    [ord::get_db]
set ::dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Group
# ------------------------------------------------------------------------------
# Two rows a group, label and cell, the flop row first. Inputs are taken by
# the tie cells in this order, eight a tie cell, the kit's fanout limit.
set ::spare_rows {
  {sdfrbpq sg13g2_sdfrbpq_1 mux2 sg13g2_mux2_1 tielo0 sg13g2_tielo}
  {nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 and2 sg13g2_and2_1 or2 sg13g2_or2_1
   xor2 sg13g2_xor2_1 a21oi sg13g2_a21oi_1 inv sg13g2_inv_2 buf sg13g2_buf_2
   tielo1 sg13g2_tielo tielo2 sg13g2_tielo}
}
set ::spare_fanout 8

proc is_tie {master_name} {
  return [string match "sg13g2_tie*" $master_name]
}

set gates_per_group 0
set ::group_width   0
foreach row $::spare_rows {
  set width 0
  foreach {label cell} $row {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      utl::error FLW 981 "spares: no cell $cell"
    }
    set width [expr {$width + [$master getWidth]}]
    if {![is_tie $cell]} {
      incr gates_per_group
    }
  }
  set ::group_width [expr {max($::group_width, $width)}]
}

# ------------------------------------------------------------------------------
# Count
# ------------------------------------------------------------------------------
# The share is taken of the cells placed so far, rounded up to whole groups
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK" && ![$master isFiller]} {
    incr cells
  }
}
set groups [expr {int(ceil($cells * $::env(SPARE_SHARE) / 100.0 / $gates_per_group))}]

# The share once counted a tie cell for every tied SRAM pin. Since these
# share their tie cells, the share gives fewer groups, so the groups of the
# metal-only plan stay as a floor.
set share_groups $groups
if {[info exists ::env(SPARE_GROUPS_MIN)] && $groups < $::env(SPARE_GROUPS_MIN)} {
  set groups $::env(SPARE_GROUPS_MIN)
}

# ------------------------------------------------------------------------------
# Rows and obstacles
# ------------------------------------------------------------------------------
# Row pieces by row index; macros, keep-outs and the soft channel blockages
# are all obstacles, so no spare stands in a channel or beside an SRAM pin
set first_row  [lindex [$block getRows] 0]
set ::site_w   [[$first_row getSite] getWidth]
set ::row_h    [[$first_row getSite] getHeight]
set ::row_y0   [[$block getCoreArea] yMin]
set ::row_pieces [dict create]
foreach row [$block getRows] {
  set box   [$row getBBox]
  set index [expr {([$box yMin] - $::row_y0) / $::row_h}]
  dict lappend ::row_pieces $index [list [$box xMin] [$box xMax] [$box yMin] [$row getOrient]]
}

set ::obstacles {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend ::obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}

# The row piece of row index that holds x0 to x1 whole
proc row_piece {index x0 x1} {
  if {![dict exists $::row_pieces $index]} {
    return ""
  }
  foreach piece [dict get $::row_pieces $index] {
    if {[lindex $piece 0] <= $x0 && $x1 <= [lindex $piece 1]} {
      return $piece
    }
  }
  return ""
}

# The footprint of a group whose lower-left corner is at x on row index, if
# both rows hold it whole and it is clear of every obstacle
proc footprint {row x} {
  set lower [row_piece $row $x [expr {$x + $::group_width}]]
  set upper [row_piece [expr {$row + 1}] $x [expr {$x + $::group_width}]]
  if {$lower eq "" || $upper eq ""} {
    return ""
  }
  set y [lindex $lower 2]
  set box [list $x $y [expr {$x + $::group_width}] [expr {$y + 2 * $::row_h}]]
  foreach obstacle $::obstacles {
    if {[overlaps $box $obstacle]} {
      return ""
    }
  }
  return $box
}

proc row_of {y} {
  return [expr {int(floor(double($y - $::row_y0) / $::row_h))}]
}

proc site_of {x} {
  return [expr {$x - $x % $::site_w}]
}

proc usable {x y} {
  return [expr {[footprint [row_of $y] [site_of $x]] ne ""}]
}

# ------------------------------------------------------------------------------
# Crowding
# ------------------------------------------------------------------------------
# Cell area that global placement left in each bin of one row by 20 sites
set ::bin_w [expr {20 * $::site_w}]
set ::crowding [dict create]

proc add_area {x0 y0 x1 y1} {
  for {set row [expr {int(floor(double($y0 - $::row_y0) / $::row_h))}]} \
      {$::row_y0 + $row * $::row_h < $y1} {incr row} {
    set row_bottom [expr {$::row_y0 + $row * $::row_h}]
    set dy [expr {min($y1, $row_bottom + $::row_h) - max($y0, $row_bottom)}]
    for {set bin [expr {int(floor(double($x0) / $::bin_w))}]} {$bin * $::bin_w < $x1} {incr bin} {
      set dx [expr {min($x1, ($bin + 1) * $::bin_w) - max($x0, $bin * $::bin_w)}]
      if {$dx > 0 && $dy > 0} {
        dict set ::crowding $row,$bin [expr {[crowding $row $bin] + double($dx) * $dy}]
      }
    }
  }
}

proc crowding {row bin} {
  if {[dict exists $::crowding $row,$bin]} {
    return [dict get $::crowding $row,$bin]
  }
  return 0.0
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  add_area [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Share of the footprint already taken, over both rows
proc footprint_crowding {row x width} {
  set used 0.0
  for {set bin [expr {$x / $::bin_w}]} {$bin * $::bin_w < $x + $width} {incr bin} {
    set used [expr {$used + [crowding $row $bin] + [crowding [expr {$row + 1}] $bin]}]
  }
  return [expr {$used / (2.0 * $width * $::row_h)}]
}

# ------------------------------------------------------------------------------
# Lattice
# ------------------------------------------------------------------------------
# Samples every 20 um of a region, less any box that is left out, where a
# group fits. They give the usable area and the box that the lattice spans.
proc samples {region skip} {
  set step [expr {20 * $::dbu}]
  lassign $region x0 y0 x1 y1
  set found {}
  for {set y [expr {$y0 + $step / 2}]} {$y < $y1} {incr y $step} {
    for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {incr x $step} {
      if {($skip eq "" || ![inside $x $y $skip]) && [usable $x $y]} {
        lappend found [list $x $y]
      }
    }
  }
  return $found
}

# A lattice of equal cells over the usable box, each point at a cell's
# centre. The pitch starts from the usable area a group and shrinks until
# enough points are usable; the points are then taken evenly from the list.
proc lattice {region skip count} {
  set found [samples $region $skip]
  if {[llength $found] == 0} {
    utl::error FLW 982 "spares: no usable site in the region"
  }
  set xs [lsort -integer [lmap point $found {lindex $point 0}]]
  set ys [lsort -integer [lmap point $found {lindex $point 1}]]
  set step [expr {20 * $::dbu}]
  set x0 [expr {[lindex $xs 0] - $step / 2}]
  set x1 [expr {[lindex $xs end] + $step / 2}]
  set y0 [expr {[lindex $ys 0] - $step / 2}]
  set y1 [expr {[lindex $ys end] + $step / 2}]
  set pitch [expr {$step * sqrt(double([llength $found]) / $count)}]
  while {$pitch > $step} {
    set columns [expr {max(1, round(($x1 - $x0) / $pitch))}]
    set rows    [expr {max(1, round(($y1 - $y0) / $pitch))}]
    set dx [expr {double($x1 - $x0) / $columns}]
    set dy [expr {double($y1 - $y0) / $rows}]
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        set x [expr {round($x0 + ($column + 0.5) * $dx)}]
        set y [expr {round($y0 + ($row + 0.5) * $dy)}]
        if {($skip eq "" || ![inside $x $y $skip]) && [usable $x $y]} {
          lappend points [list $x $y]
        }
      }
    }
    if {[llength $points] >= $count} {
      set taken {}
      for {set index 0} {$index < $count} {incr index} {
        lappend taken [lindex $points [expr {int(($index + 0.5) * [llength $points] / $count)}]]
      }
      return [list [expr {max($dx, $dy)}] $taken]
    }
    set pitch [expr {$pitch * 0.9}]
  }
  utl::error FLW 983 "spares: the region holds no lattice for $count groups"
}

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------
# At the top, a share of the groups goes to the box that holds the central
# 80% of the named modules' registers, and the rest to the core round it
proc focus_box {prefixes} {
  set xs {}
  set ys {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach prefix $prefixes {
      if {[string match "$prefix.*" $name]} {
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        break
      }
    }
  }
  if {[llength $xs] < 10} {
    utl::error FLW 980 "spares: [llength $xs] cells of $prefixes"
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set low  [expr {[llength $xs] / 10}]
  set high [expr {[llength $xs] - 1 - $low}]
  return [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
}

set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

set regions {}
if {[info exists ::env(SPARE_FOCUS)] && $::env(SPARE_FOCUS) ne ""} {
  set focus [focus_box $::env(SPARE_FOCUS)]
  set focus_groups [expr {int(round($groups * $::env(SPARE_FOCUS_SHARE) / 100.0))}]
  lappend regions [list focus $focus "" $focus_groups]
  lappend regions [list core $core_box $focus [expr {$groups - $focus_groups}]]
} else {
  lappend regions [list core $core_box "" $groups]
}

# ------------------------------------------------------------------------------
# Sites
# ------------------------------------------------------------------------------
# Around each point, every start on the bin grid within half a pitch where
# the group fits; the least crowded wins, with distance as a small penalty
proc best_site {point pitch} {
  lassign $point px py
  set reach [expr {$pitch / 2}]
  set best ""
  for {set row [row_of [expr {$py - $reach}]]} {$row <= [row_of [expr {$py + $reach}]]} {incr row} {
    for {set bin [expr {int(floor(double($px - $reach) / $::bin_w))}]} \
        {$bin * $::bin_w <= $px + $reach} {incr bin} {
      set x [expr {$bin * $::bin_w}]
      set box [footprint $row $x]
      if {$box eq ""} {
        continue
      }
      set distance [expr {hypot($x + $::group_width / 2 - $px, [lindex $box 1] + $::row_h - $py) / $pitch}]
      set cost [expr {[footprint_crowding $row $x $::group_width] + 0.25 * $distance}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $row $x]
      }
    }
  }
  return $best
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------
proc spare_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    utl::error FLW 984 "spares: net $name exists"
  }
  return [odb::dbNet_create $block $name]
}

proc build_group {group row x} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set made  {}
  set gates {}
  set ties  {}
  set inputs {}
  foreach cells $::spare_rows offset {0 1} {
    set piece [row_piece [expr {$row + $offset}] $x $x]
    lassign $piece piece_x0 piece_x1 y orient
    set cursor $x
    foreach {label cell} $cells {
      set name [format "spare_%02d_%s" $group $label]
      if {[$block findInst $name] ne "NULL"} {
        utl::error FLW 985 "spares: instance $name exists"
      }
      set master [$db findMaster $cell]
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $cursor $y
      $inst setPlacementStatus PLACED
      set cursor [expr {$cursor + [$master getWidth]}]
      lappend made [list $name $cell]
      if {[is_tie $cell]} {
        lappend ties $inst
        continue
      }
      lappend gates $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
    }
  }

  if {[llength $inputs] > $::spare_fanout * [llength $ties]} {
    utl::error FLW 986 "spares: [llength $inputs] inputs for [llength $ties] tie cells"
  }
  set index 0
  foreach tie $ties {
    set net [spare_net "[$tie getName]_net"]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs $index [expr {$index + $::spare_fanout - 1}]] {
      $iterm connect $net
    }
    incr index $::spare_fanout
  }

  # Repairs and the tree leave the gates alone. A flop that is dont_touch
  # stops the tree builder, so the flop stays free and its clock pin tied.
  foreach inst [concat $gates $ties] {
    if {![string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  return $made
}

set list_lines {}
set group 0
foreach region $regions {
  lassign $region region_name box skip count
  if {$count == 0} {
    continue
  }
  lassign [lattice $box $skip $count] pitch points
  utl::info FLW 987 [format "spares: %d groups in the %s region (%.1f %.1f %.1f %.1f), pitch %.1f um" \
    $count $region_name {*}[lmap value $box {expr {double($value) / $::dbu}}] [expr {$pitch / $::dbu}]]
  foreach point $points {
    set site [best_site $point $pitch]
    if {$site eq ""} {
      utl::error FLW 988 "spares: no free pair of rows near [lmap value $point {expr {double($value) / $::dbu}}]"
    }
    lassign $site cost row x
    incr group
    foreach item [build_group $group $row $x] {
      lappend list_lines [concat $item $region_name]
    }
    # The group's footprint is an obstacle to the groups after it
    set y [expr {$::row_y0 + $row * $::row_h}]
    lappend ::obstacles [list $x $y [expr {$x + $::group_width}] [expr {$y + 2 * $::row_h}]]
  }
}
global_connect

utl::info FLW 989 "spares: $group groups, $gates_per_group gates each, for $cells cells at $::env(SPARE_SHARE)% ($share_groups by the share)"

# ------------------------------------------------------------------------------
# Spare list
# ------------------------------------------------------------------------------
# One line a cell, which the check at the end of the flow reads back
file mkdir [file dirname $::env(SPARE_LIST_FILE)]
set handle [open $::env(SPARE_LIST_FILE) w]
puts $handle "# instance cell region"
foreach line $list_lines {
  puts $handle [join $line " "]
}
close $handle
