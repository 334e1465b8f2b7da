# ==============================================================================
# scan_legs.tcl
# scan_clk legs of the clock muxes, buffered and balanced
# ==============================================================================

# Runs on the database after the clock trees are built. The functional legs
# of the muxes and their trees are not touched. Every scan leg is rebuilt
# from the scan_clk port buffer: a trunk of buffers beside the partitions, a
# buffer at the head of each leg, and delay cells beside the mux until
# scan_clk reaches each partition's rx_clk pin a set lead before its sys_clk
# pin, at the slow corner.

foreach lib $::env(LAYOUT_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set lead  $::env(SCAN_LEGS_LEAD)
set tolerance  0.040
set halo       $::env(MACRO_HALO)
set trunk_cell sg13g2_buf_16
set leg_cell   sg13g2_buf_8
set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set report [open $::env(LAYOUT_REPORT) w]

proc note {text} {
  puts "scan legs: $text"
  puts $::report $text
}

proc output_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  utl::error FLW 981 "scan legs: [$inst getName] has no output"
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc arrival {name} {
  set value [get_property [get_pins $name] arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    utl::error FLW 982 "scan legs: no scan_clk arrival at $name"
  }
  return $value
}

proc slew {name} {
  return [get_property [get_pins $name] slew_max]
}

# ------------------------------------------------------------------------------
# Port buffer, present buffers and muxes
# ------------------------------------------------------------------------------
set port [$block findBTerm scan_clk]
if {$port eq "NULL"} {
  utl::error FLW 983 "scan legs: no scan_clk port"
}
set port_loads [[$port getNet] getITerms]
if {[llength $port_loads] != 1 || ![regexp {^sg13g2_buf_} [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
  utl::error FLW 984 "scan legs: scan_clk does not meet a single port buffer"
}
set port_buffer [[lindex $port_loads 0] getInst]

# Every cell between the port buffer and the muxes' scan inputs is a buffer
# or inverter of the placement's repair. The muxes are joined to the port
# buffer again and those cells are taken out.
set old_cells {}
set muxes {}
set pending [list [[output_term $port_buffer] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst   [$term getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      lappend old_cells $inst
      lappend pending [[output_term $inst] getNet]
    } elseif {[regexp {^sg13g2_mux2} $master] && [[$term getMTerm] getName] eq "A1"} {
      lappend muxes $inst
    } elseif {[regexp {^sg13g2_antennanp} $master]} {
      lappend old_cells $inst
    } else {
      utl::error FLW 985 "scan legs: scan_clk reaches [$inst getName] ($master) outside a mux"
    }
  }
}
if {[llength $muxes] != 5} {
  utl::error FLW 986 "scan legs: [llength $muxes] clock muxes found on scan_clk, 5 expected"
}
set root_net [[output_term $port_buffer] getNet]
foreach mux $muxes {
  set term [$mux findITerm A1]
  $term disconnect
  $term connect $root_net
}
set old_nets {}
foreach inst $old_cells {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && $net ne $root_net && [$net getSigType] eq "SIGNAL" && $net ni $old_nets} {
      lappend old_nets $net
    }
  }
  odb::dbInst_destroy $inst
}
foreach net $old_nets {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
note "port buffer [$port_buffer getName], [llength $old_cells] cells of the placement removed"
replace_cell [$port_buffer getName] $trunk_cell

# ------------------------------------------------------------------------------
# Partitions, channels and the trunk
# ------------------------------------------------------------------------------
# The partitions are the blocks with both clock pins
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master findMTerm rx_clk] ne "NULL" && [$master findMTerm sys_clk] ne "NULL"} {
    lappend partitions $inst
  }
}
set core [$block getCoreArea]
set west_edge  [um [$core xMax]]
set east_edge  0
set bands {}
set last [um [$core yMin]]
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $partitions] {
  set box [$inst getBBox]
  lappend bands [expr {($last + [um [$box yMin]]) / 2.0}]
  set last [um [$box yMax]]
  set west_edge [expr {min($west_edge, [um [$box xMin]])}]
  set east_edge [expr {max($east_edge, [um [$box xMax]])}]
}
lappend bands [expr {($last + [um [$core yMax]]) / 2.0}]
set trunk_x [expr {$east_edge + $halo + 4.0}]

# The leg of each mux starts on the trunk at the channel nearest the mux
proc nearest_band {y} {
  set best [lindex $::bands 0]
  foreach band $::bands {
    if {abs($band - $y) < abs($best - $y)} {
      set best $band
    }
  }
  return $best
}

# The partition pin that each mux drives, through buffers and diodes
proc mux_sink {mux} {
  set pending [list [[output_term $mux] getNet]]
  set sinks {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {[[$inst getMaster] isBlock] && [[$inst getMaster] findMTerm rx_clk] ne "NULL"} {
        lappend sinks "[$inst getName]/[[$term getMTerm] getName]"
      } elseif {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        lappend pending [[output_term $inst] getNet]
      }
    }
  }
  return $sinks
}

# ------------------------------------------------------------------------------
# Legs
# ------------------------------------------------------------------------------
# A mux west of the partitions drives an rx_clk pin; the one east of them
# drives the sys_clk tree
set legs {}
foreach mux $muxes {
  set name [$mux getName]
  lassign [$mux getLocation] x y
  set x [um $x]
  set y [um $y]
  set band [nearest_band $y]
  set a1 "$name/A1"
  if {$x < $west_edge} {
    set sinks [mux_sink $mux]
    if {[llength $sinks] != 1 || ![string match */rx_clk $sinks]} {
      utl::error FLW 987 "scan legs: $name drives $sinks, one rx_clk pin expected"
    }
    set tag "rx[regsub -all {[^0-9]} [lindex [split [lindex $sinks 0] /] 0] {}]"
    set head [insert_buffer -buffer_cell $leg_cell -load_pins [get_pins $a1] \
      -location [list [expr {$x + 2.0}] $band] -buffer_name scan_leg_${tag}_west -net_name scan_leg_${tag}_west]
    set head [insert_buffer -buffer_cell $leg_cell -load_pins [get_pins "[$head getName]/A"] \
      -location [list $trunk_x $band] -buffer_name scan_leg_${tag}_head -net_name scan_leg_${tag}_head]
    set kind rx
  } else {
    set tag sys
    set sinks {}
    set head [insert_buffer -buffer_cell $leg_cell -load_pins [get_pins $a1] \
      -location [list $trunk_x $band] -buffer_name scan_leg_sys_head -net_name scan_leg_sys_head]
    set kind sys
  }
  lappend legs [dict create mux $mux name $name kind $kind tag $tag band $band head $head sinks $sinks \
    x $x y $y delays {}]
}

# Trunk nodes, the northernmost first, each driving its channel's heads and
# the node beyond it
set used {}
foreach leg $legs {
  if {[dict get $leg band] ni $used} {
    lappend used [dict get $leg band]
  }
}
set next ""
set trunk {}
foreach band [lsort -real -decreasing $used] {
  set loads {}
  foreach leg $legs {
    if {[dict get $leg band] == $band} {
      lappend loads [get_pins "[[dict get $leg head] getName]/A"]
    }
  }
  if {$next ne ""} {
    lappend loads [get_pins "[$next getName]/A"]
  }
  set next [insert_buffer -buffer_cell $trunk_cell -load_pins $loads -location [list $trunk_x $band] \
    -buffer_name scan_trunk -net_name scan_trunk]
  lappend trunk [$next getName]
}
note "trunk at x [format %.1f $trunk_x] um: [llength $trunk] buffers on [llength $used] channels"

# The long legs run on the upper layers, whose resistance is a small part of
# the estimate from placement, so the legs are timed on a global route
source $::env(FASTROUTE_SCRIPT)
global_route
proc estimate {} {
  estimate_parasitics -global_routing
}
estimate

# ------------------------------------------------------------------------------
# Balance
# ------------------------------------------------------------------------------
set sys_pins {}
foreach inst $partitions {
  lappend sys_pins "[$inst getName]/sys_clk"
}

proc sys_arrival {} {
  set total 0.0
  foreach pin $::sys_pins {
    set total [expr {$total + [arrival $pin]}]
  }
  return [expr {$total / [llength $::sys_pins]}]
}

proc rx_need {leg} {
  return [expr {[sys_arrival] - $::lead - [arrival [lindex [dict get $leg sinks] 0]]}]
}

foreach leg $legs {
  if {[dict get $leg kind] eq "rx"} {
    note [format "%-5s before: rx_clk pin %.3f ns, sys_clk pins %.3f ns, short by %.3f ns" \
      [dict get $leg tag] [arrival [lindex [dict get $leg sinks] 0]] [sys_arrival] [rx_need $leg]]
  }
}

# An rx leg that comes too late already is met by delay on the sys_clk leg
set sys_need 0.0
foreach leg $legs {
  if {[dict get $leg kind] eq "rx"} {
    set sys_need [expr {max($sys_need, -[rx_need $leg])}]
  }
}

# Delay cells go in one at a time beside the mux, the longest first, and
# one that overshoots is made smaller
proc add_delay {leg_name mux_name x y need_proc} {
  set cells {}
  set count 0
  while {[set need [$need_proc]] > $::tolerance && $count < 12} {
    set cell [insert_buffer -buffer_cell [lindex $::delay_cells 0] -load_pins [get_pins "$mux_name/A1"] \
      -location [list [expr {$x + 2.0}] $y] -buffer_name scan_leg_${leg_name}_delay \
      -net_name scan_leg_${leg_name}_delay]
    estimate
    foreach smaller [lrange $::delay_cells 1 end] {
      if {[$need_proc] > -$::tolerance} {
        break
      }
      replace_cell [$cell getName] $smaller
      estimate
    }
    lappend cells "[$cell getName] [[$cell getMaster] getName]"
    incr count
  }
  return $cells
}

set placed {}
foreach leg $legs {
  if {[dict get $leg kind] eq "sys" && $sys_need > $::tolerance} {
    set ::sys_target [expr {[sys_arrival] + $sys_need}]
    proc need_sys {} {
      return [expr {$::sys_target - [sys_arrival]}]
    }
    set cells [add_delay sys [dict get $leg name] [dict get $leg x] [dict get $leg y] need_sys]
    note "sys   leg: [llength $cells] delay cells for $sys_need ns: $cells"
    lappend placed {*}[lmap cell $cells {lindex $cell 0}]
  }
}
foreach leg $legs {
  if {[dict get $leg kind] ne "rx"} {
    continue
  }
  set ::current_leg $leg
  proc need_rx {} {
    return [rx_need $::current_leg]
  }
  set cells [add_delay [dict get $leg tag] [dict get $leg name] [dict get $leg x] [dict get $leg y] need_rx]
  note "[format %-5s [dict get $leg tag]] leg: [llength $cells] delay cells: $cells"
  lappend placed {*}[lmap cell $cells {lindex $cell 0}]
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------
set leg_cells [concat [list [$port_buffer getName]] $trunk $placed]
foreach leg $legs {
  lappend leg_cells [[dict get $leg head] getName]
}
foreach inst [$block getInsts] {
  if {[string match scan_leg_*_west* [$inst getName]]} {
    lappend leg_cells [$inst getName]
  }
}
# Only the new cells are legalized. The rest are locked meanwhile, so that
# no logic is pushed into the channels, which hold repeaters only.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $leg_cells} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_route -start_incremental
global_route -end_incremental
estimate

set worst_slew 0.0
foreach name [lsort -unique $leg_cells] {
  set inst [$block findInst $name]
  set out  [output_term $inst]
  foreach term [[$out getNet] getITerms] {
    set pin "[[$term getInst] getName]/[[$term getMTerm] getName]"
    if {[$term isInputSignal]} {
      set worst_slew [expr {max($worst_slew, [slew $pin])}]
    }
  }
  set_dont_touch [get_cells $name]
  set_dont_touch [get_nets [[$out getNet] getName]]
}
foreach leg $legs {
  set mux [dict get $leg name]
  if {[dict get $leg kind] eq "rx"} {
    note [format "%-5s after:  mux A1 %.3f ns, rx_clk pin %.3f ns, lead on sys_clk pins %.3f ns" \
      [dict get $leg tag] [arrival $mux/A1] [arrival [lindex [dict get $leg sinks] 0]] \
      [expr {[sys_arrival] - [arrival [lindex [dict get $leg sinks] 0]]}]]
  } else {
    note [format "sys   after:  mux A1 %.3f ns, sys_clk pins %.3f ns" [arrival $mux/A1] [sys_arrival]]
  }
}
note [format "cells on the scan legs %d, worst slew at their loads %.3f ns" [llength [lsort -unique $leg_cells]] $worst_slew]
close $report

# Nets and cells of the legs, for the layout picture
set marks [open $::env(LAYOUT_MARKS) w]
puts $marks "# scan_clk legs: nets and cells"
foreach name [lsort -unique $leg_cells] {
  puts $marks "net [[[output_term [$block findInst $name]] getNet] getName]"
}
puts $marks "cells [lsort -unique $leg_cells]"
close $marks

write_db $::env(LAYOUT_DB_OUT)
