# ==============================================================================
# floorplan_check.tcl
# Holds a placed level to its floorplan and scan targets
# ==============================================================================

set layout $::env(CHECK_LAYOUT)
set level  $::env(CHECK_LEVEL)

if {![file exists $layout]} {
  puts "FAIL input: $layout is missing"
  exit 1
}
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $layout
}

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set failures 0
set passes   0

proc fail {item text} {
  incr ::failures
  puts "FAIL $item: $text"
}
proc pass {item text} {
  incr ::passes
  puts "PASS $item: $text"
}
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# ------------------------------------------------------------------------------
# Settings of the level
# ------------------------------------------------------------------------------
# The shared file comes first, so the level's own value wins
set settings [dict create]
foreach config $::env(CHECK_CONFIG) {
  set handle [open $config r]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $handle
}

proc setting {name} {
  if {![dict exists $::settings $name]} {
    fail settings "$name is not set in $::env(CHECK_CONFIG)"
    return ""
  }
  return [dict get $::settings $name]
}

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
# Layer limits, utilization and pin sides from the floorplan document
if {$level eq "vtsel_line"} {
  set signal_top  Metal5
  set supply_top  TopMetal1
  set utilization {49.0 55.0}
  set pin_sides {
    {line_data* west} {line_frame west} {line_spe west} {line_v1 west} {rx_clk west}
    {status_* east} {port_* east} {pcfg_* east} {sys_clk east} {rst_n east}
    {scan_* east}
  }
} else {
  set signal_top  TopMetal2
  set supply_top  TopMetal2
  set utilization {}
  set pin_sides {
    {line0_* west} {line1_* west} {line2_* west} {line3_* west} {rx_clk* west}
    {cfg_* north} {xc_* east} {sys_clk east} {rst_n east} {scan_* south}
  }
}

proc layer_level {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL"} {
    fail layers "no layer $name"
    return 0
  }
  return [$layer getRoutingLevel]
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------
set max_signal [setting MAX_ROUTING_LAYER]
set max_supply [setting SUPPLY_TOP_LAYER]
if {$max_signal ne "" && [layer_level $max_signal] > [layer_level $signal_top]} {
  fail layers "signals may use $max_signal, above $signal_top"
} else {
  pass layers "signals up to $max_signal"
}
if {$max_supply ne "" && [layer_level $max_supply] > [layer_level $supply_top]} {
  fail layers "supply may use $max_supply, above $supply_top"
}

set highest_supply 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $highest_supply} {
        set highest_supply [$layer getRoutingLevel]
      }
    }
  }
}
if {$highest_supply == 0} {
  fail grid "no supply wires"
} elseif {$highest_supply > [layer_level $supply_top]} {
  fail grid "supply wires above $supply_top"
} else {
  pass grid "supply wires up to routing level $highest_supply"
}

# ------------------------------------------------------------------------------
# Macros: placement, orientation, keep-outs
# ------------------------------------------------------------------------------
set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
  }
}

proc find_macro {pattern} {
  foreach inst $::macros {
    if {[string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  fail macros "no macro matches $pattern"
  return ""
}

proc expect_macro {pattern orient edge} {
  set inst [find_macro $pattern]
  if {$inst eq ""} {
    return
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER FIXED}} {
    fail macros "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ne $orient} {
    fail macros "$name is [$inst getOrient], expected $orient"
  } else {
    pass macros "$name is $orient"
  }
  set near [expr {round(3.78 * $::dbu)}]
  switch $edge {
    north { set gap [expr {[$::core yMax] - [$box yMax]}] }
    south { set gap [expr {[$box yMin] - [$::core yMin]}] }
    east  { set gap [expr {[$::core xMax] - [$box xMax]}] }
    west  { set gap [expr {[$box xMin] - [$::core xMin]}] }
  }
  if {$gap > $near || $gap < 0} {
    fail macros "$name is [format %.2f [um $gap]] um from the $edge edge of the core"
  }
  return $inst
}

# Keep-outs: a blockage covers each macro with its halo, clipped to the core
proc expect_keepout {inst pin_side} {
  set name [$inst getName]
  set box  [$inst getBBox]
  set halo      [expr {round([setting MACRO_HALO] * $::dbu)}]
  set halo_pins [expr {round([setting MACRO_HALO_PINS] * $::dbu)}]
  set need_x0 [expr {max([$box xMin] - $halo, [$::core xMin])}]
  set need_x1 [expr {min([$box xMax] + $halo, [$::core xMax])}]
  set need_y0 [expr {max([$box yMin] - ($pin_side eq "south" ? $halo_pins : $halo), [$::core yMin])}]
  set need_y1 [expr {min([$box yMax] + ($pin_side eq "north" ? $halo_pins : $halo), [$::core yMax])}]
  foreach blockage [$::block getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && [$area xMin] <= $need_x0 && [$area xMax] >= $need_x1 &&
        [$area yMin] <= $need_y0 && [$area yMax] >= $need_y1} {
      pass keepouts "$name has its keep-out"
      return
    }
  }
  fail keepouts "$name has no keep-out of its halo"
}

proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail macros "[$inst getName] leaves the core"
  }
  foreach other $macros {
    if {$other ne $inst && [string compare [$inst getName] [$other getName]] < 0 &&
        [overlaps $box [$other getBBox]]} {
      fail macros "[$inst getName] overlaps [$other getName]"
    }
  }
}

if {$level eq "vtsel_line"} {
  set pointer  [expect_macro "*u_pointer_ram*"  R0 north]
  set status   [expect_macro "*u_status_ram*"   R0 north]
  set overhead [expect_macro "*u_overhead_ram*" MX south]
  if {$status ne "" && $pointer ne ""} {
    if {[[$status getBBox] xMin] <= [[$pointer getBBox] xMin]} {
      fail macros "the status SRAM is not east of the pointer-context SRAM"
    }
    expect_macro "*u_status_ram*" R0 east
  }
  foreach {inst side} [list $pointer south $status south $overhead north] {
    if {$inst ne ""} {
      expect_keepout $inst $side
    }
  }
} else {
  set previous ""
  for {set index 0} {$index < 4} {incr index} {
    set line [find_macro "u_line$index"]
    if {$line eq ""} {
      continue
    }
    if {[$line getOrient] ne "R0"} {
      fail macros "u_line$index is [$line getOrient], expected R0"
    }
    set west [um [expr {[[$line getBBox] xMin] - [$die xMin]}]]
    if {abs($west - 20.0) > 1.0} {
      fail macros "u_line$index is [format %.2f $west] um from the west edge, expected 20"
    }
    if {$previous ne ""} {
      set channel [um [expr {[[$line getBBox] yMin] - [[$previous getBBox] yMax]}]]
      if {abs($channel - 25.0) > 1.0} {
        fail macros "channel below u_line$index is [format %.2f $channel] um, expected 25"
      }
    }
    set previous $line
  }
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "vtsel_line"} {
      continue
    }
    set box [$inst getBBox]
    set orient [expr {[$box yMin] > $middle ? "R0" : "MX"}]
    set pin_side [expr {$orient eq "R0" ? "south" : "north"}]
    expect_macro [$inst getName] $orient east
    expect_keepout $inst $pin_side
  }
}

# ------------------------------------------------------------------------------
# Cells: keep-outs clear, utilization
# ------------------------------------------------------------------------------
set cell_area 0.0
set in_keepout 0
set hard_blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend hard_blockages [$blockage getBBox]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || [$master isFiller]} {
    continue
  }
  set box [$inst getBBox]
  set cell_area [expr {$cell_area + [um [$box getDX]] * [um [$box getDY]]}]
  foreach area $hard_blockages {
    if {[overlaps $box $area]} {
      incr in_keepout
      break
    }
  }
}
if {$in_keepout > 0} {
  fail keepouts "$in_keepout cells stand in keep-outs"
} else {
  pass keepouts "no cell in a keep-out"
}

set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {[llength $utilization] == 2} {
  lassign $utilization low high
  if {$used < $low || $used > $high} {
    fail utilization [format "%.1f%%, expected %.0f to %.0f%%" $used $low $high]
  } else {
    pass utilization [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
      $used $cell_area $macro_area $core_area]
  }
} else {
  puts [format "INFO utilization: %.1f%%" $used]
}

# ------------------------------------------------------------------------------
# Pin sides
# ------------------------------------------------------------------------------
proc pin_edge {bterm} {
  set best ""
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distances [dict create \
        west  [expr {$x - [$::die xMin]}] east  [expr {[$::die xMax] - $x}] \
        south [expr {$y - [$::die yMin]}] north [expr {[$::die yMax] - $y}]]
      set best [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    }
  }
  return $best
}

set wrong_side 0
set unplaced   0
set checked    0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  foreach rule $pin_sides {
    if {[string match [lindex $rule 0] $name]} {
      set expected [lindex $rule 1]
      break
    }
  }
  if {$expected eq ""} {
    fail pins "$name has no side in the floorplan"
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [llength [$bterm getBPins]] == 0} {
    incr unplaced
    continue
  }
  incr checked
  set edge [pin_edge $bterm]
  if {$edge ne $expected} {
    incr wrong_side
    fail pins "$name is on the $edge edge, expected $expected"
  }
}
if {$unplaced > 0} {
  fail pins "$unplaced ports are not placed"
}
if {$wrong_side == 0 && $unplaced == 0} {
  pass pins "$checked ports on their sides"
}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
# Spare flops stay out of the chains, with their inputs tied, and so do
# flops on the falling clock edge, which their wrapper holds cleared in scan
# mode (an inverter drives their clock pin)
proc clocked_by_inverter {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [regexp {^sg13g2_(inv|clkinv)_} [[[$iterm getInst] getMaster] getName]]
    }
  }
  return 0
}

set plain 0
set falling 0
set scan_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^sg13g2_sdf} $master_name] && [string match "spare_*" [$inst getName]]} {
    incr spare_flops
  } elseif {[regexp {^sg13g2_sdf} $master_name]} {
    lappend scan_flops $inst
  } elseif {[regexp {^sg13g2_dfrbpq} $master_name] && [clocked_by_inverter $inst]} {
    incr falling
  } elseif {[regexp {^sg13g2_(df|dlh|dll)} $master_name]} {
    incr plain
  }
}
if {$spare_flops > 0} {
  puts "INFO scan: $spare_flops spare flops left out of the chains"
}
if {$falling > 0} {
  puts "INFO scan: $falling falling-edge flops left out of the chains"
}
if {$plain > 0} {
  fail scan "$plain flip-flops are not scan flops"
} elseif {[llength $scan_flops] == 0} {
  fail scan "no scan flops"
} else {
  pass scan "[llength $scan_flops] scan flops, none plain"
}

# Scan enable reaches every flop, through buffers at most. Hold repair may
# put a delay cell at the root, which counts as a buffer.
proc traced_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set enable_faults 0
set sources [dict create]
foreach inst $scan_flops {
  set sce [$inst findITerm SCE]
  set net [$sce getNet]
  set source ""
  if {$net ne "NULL"} {
    set key [$net getName]
    if {![dict exists $sources $key]} {
      dict set sources $key [traced_source $net]
    }
    set source [dict get $sources $key]
  }
  if {$source ne "scan_en"} {
    incr enable_faults
  }
}
if {$enable_faults > 0} {
  fail scan "$enable_faults scan flops without scan_en on SCE"
} else {
  pass scan "scan_en reaches every SCE"
}

# Chains: walked from each of the level's scan inputs along the scan data
# pins, through buffers and delay cells, to the scan output of the same index
proc repeater_output {inst} {
  set pin [$inst findITerm X]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm Y]
  }
  return $pin
}

proc next_in_chain {net {depth 0}} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return [list flop [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
      return [list port $bterm]
    }
  }
  if {$depth > 16} {
    return {}
  }
  # A repeater on the path is taken only where it leads on to the chain
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
      set out [[repeater_output $inst] getNet]
      if {$out ne "NULL" && [llength [next_in_chain $out [expr {$depth + 1}]]] > 0} {
        return [list repeater $inst]
      }
    }
  }
  return {}
}

proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    # scan_en opens every clock gate, so a gated flop shifts on the gate's clock
    if {[regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    if {![regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set first_port [expr {$level eq "vtsel_line" ? 0 : 32}]
set chains  0
set longest 0
set chain_faults 0
set in_chains 0
for {set port $first_port} {$port < $first_port + 8} {incr port} {
  set bterm [$block findBTerm "scan_in\[$port\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail chains "no scan_in\[$port\]"
    continue
  }
  set net    [$bterm getNet]
  set length 0
  set roots  {}
  set last   ""
  set parity 0
  while {$length <= 2000} {
    set step [next_in_chain $net]
    if {[llength $step] == 0} {
      break
    }
    lassign $step kind inst
    if {$kind eq "port"} {
      break
    }
    if {$kind eq "flop"} {
      if {$parity} {
        incr chain_faults
        fail chains "[$inst getName] takes its scan data inverted"
      }
      incr length
      set last $inst
      set root [clock_root [[$inst findITerm CLK] getNet]]
      if {$root ni $roots} {
        lappend roots $root
      }
      set net [[$inst findITerm Q] getNet]
    } else {
      if {[regexp {^sg13g2_inv} [[$inst getMaster] getName]]} {
        set parity [expr {!$parity}]
      }
      set net [[repeater_output $inst] getNet]
    }
    if {$net eq "NULL"} {
      break
    }
  }
  if {$length == 0} {
    continue
  }
  incr chains
  incr in_chains $length
  set longest [expr {max($longest, $length)}]
  set out_names {}
  foreach out [$net getBTerms] {
    lappend out_names [$out getName]
  }
  if {"scan_out\[$port\]" ni $out_names} {
    incr chain_faults
    fail chains "chain of scan_in\[$port\] ends at [join $out_names], not scan_out\[$port\]"
  }
  if {[llength $roots] != 1} {
    incr chain_faults
    fail chains "chain of scan_in\[$port\] crosses clock trees: [join $roots]"
  }
  if {[string match "*sync.stage1*" [$last getName]]} {
    incr chain_faults
    fail chains "chain of scan_in\[$port\] ends on [$last getName]"
  }
}
if {$chains == 0} {
  puts "INFO chains: not stitched yet, no scan input reaches a scan data pin"
} else {
  if {$longest > 400} {
    incr chain_faults
    fail chains "a chain holds $longest flops, over 400"
  }
  if {$chains != 8} {
    incr chain_faults
    fail chains "$chains chains, expected 8"
  }
  if {$in_chains != [llength $scan_flops]} {
    incr chain_faults
    fail chains "$in_chains of [llength $scan_flops] scan flops are in chains"
  }
  if {$chain_faults == 0} {
    pass chains "$chains chains of $in_chains flops, the longest $longest, each on one clock tree"
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
puts "floorplan check: $passes passed, $failures failed"
if {$failures > 0} {
  exit 1
}
