# ==============================================================================
# floorplan.tcl
# Macro placement and keep-outs of both levels
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# Hooks run inside a procedure, so the shared values live in the global scope

set ::core_x0 [expr {double([$core xMin]) / $dbu}]
set ::core_y0 [expr {double([$core yMin]) / $dbu}]
set ::core_x1 [expr {double([$core xMax]) / $dbu}]
set ::core_y1 [expr {double([$core yMax]) / $dbu}]
set ::die_x1  [expr {double([$die xMax]) / $dbu}]
set ::die_y1  [expr {double([$die yMax]) / $dbu}]

set ::halo      $::env(MACRO_HALO)
set ::halo_pins $::env(MACRO_HALO_PINS)

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------
# Origins on the site grid in x; macros stay flush with the core edge in y
proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "floorplan: $pattern matches [llength $found] macros"
  }
  return [lindex $found 0]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Places the lower-left corner of the outline and puts a keep-out blockage
# round it, with the smaller halo on the pin side
proc place_at {inst x y orient pin_side {halo ""}} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  lassign [macro_size $inst] width height
  $inst setOrient $orient
  set grid  [[[ord::get_db] getTech] getManufacturingGrid]
  $inst setLocation [expr {round($x * $dbu / $grid) * $grid}] [expr {round($y * $dbu / $grid) * $grid}]
  $inst setPlacementStatus FIRM

  if {$halo eq ""} {
    set halo $::halo
  }
  set left   $halo
  set right  $halo
  set bottom $halo
  set top    $halo
  switch $pin_side {
    south { set bottom $::halo_pins }
    north { set top    $::halo_pins }
    none  {}
  }
  set x0 [expr {max($x - $left, $::core_x0)}]
  set y0 [expr {max($y - $bottom, $::core_y0)}]
  set x1 [expr {min($x + $width + $right, $::core_x1)}]
  set y1 [expr {min($y + $height + $top, $::core_y1)}]
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  utl::info FLW 902 [format "floorplan: %s %s at (%.2f, %.2f), keep-out (%.2f %.2f %.2f %.2f)" \
    [$inst getName] $orient $x $y $x0 $y0 $x1 $y1]
  return $blockage
}

set ::step_x 0.48

# ------------------------------------------------------------------------------
# Partition
# ------------------------------------------------------------------------------
# The pointer and overhead contexts are read for the same VT one cycle apart,
# so they share the west column and the interpreter and V5 monitor sit
# between their pins. The status SRAM takes the integrator's writes and the
# sys reads, so it sits at the east end beside the sys pins.
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  return [[$iterm getNet] getName]
}

# D input net of the register that drives a net, or nothing
proc register_input {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_s?dfrbpq_} [[$inst getMaster] getName]]} {
        return ""
      }
      return [pin_net $inst D]
    }
  }
  return ""
}

proc place_partition {} {
  set pointer  [find_macro "*u_pointer_ram*"]
  set overhead [find_macro "*u_overhead_ram*"]
  set status   [find_macro "*u_status_ram*"]

  # The netlist must show the flow that the placement assumes
  if {[pin_net $status B_CLK] ne "sys_clk"} {
    utl::error FLW 905 "floorplan: the status SRAM is not read on sys_clk"
  }
  if {[register_input [pin_net $overhead B_ADDR\[0\]]] ne [pin_net $pointer B_ADDR\[0\]]} {
    utl::error FLW 906 "floorplan: the overhead context is not read at the pointer context's address a cycle later"
  }

  lassign [macro_size $pointer] pointer_w pointer_h
  lassign [macro_size $status]  status_w  status_h

  place_at $pointer  $::core_x0 [expr {$::core_y1 - $pointer_h}] R0 south
  place_at $status   [snap_down [expr {$::core_x1 - $status_w}] $::step_x] \
    [expr {$::core_y1 - $status_h}] R0 south
  place_at $overhead $::core_x0 $::core_y0 MX north

  # The keep-outs of the two north SRAMs leave a strip narrower than a site
  # pair between them, where a lone fill cell breaks the implant area rule.
  # One keep-out covers the whole gap, rows are cut back by the halo, and
  # pieces under 5 um go.
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set gap_x0 [expr {[[$pointer getBBox] xMax]}]
  set gap_x1 [expr {[[$status getBBox] xMin]}]
  set gap_y0 [expr {min([[$pointer getBBox] yMin], [[$status getBBox] yMin]) - round($::halo_pins * $dbu)}]
  set gap_y1 [expr {round($::core_y1 * $dbu)}]
  odb::dbBlockage_create $block $gap_x0 $gap_y0 $gap_x1 $gap_y1
  cut_rows -halo_width_x $::halo -row_min_width 5.0
}

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------
set ::channel_west  20.0
set ::channel_inner 25.0
set ::selector_gap  450.0
set ::sram_gap      60.0

proc place_top {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  # Partitions stacked on the west edge, partition 0 to the south
  set line_w 0
  set line_h 0
  set line_y {}
  for {set index 0} {$index < 4} {incr index} {
    set line [find_macro "u_line$index"]
    lassign [macro_size $line] line_w line_h
    set y [expr {$::channel_inner + $index * ($line_h + $::channel_inner)}]
    lappend line_y $y
    place_at $line $::channel_west $y R0 none 0
  }
  set stack_x1 [expr {$::channel_west + $line_w}]
  set strip_x0 [expr {$stack_x1 + $::channel_inner}]

  # Channels south, between and north of the partitions, and the one east of
  # the stack, hold buffers only
  set channels [list [list $::channel_west $::core_y0 $strip_x0 $::channel_inner]]
  foreach y $line_y {
    set top [expr {$y + $line_h}]
    lappend channels [list $::channel_west $top $strip_x0 [expr {min($top + $::channel_inner, $::core_y1)}]]
  }
  lappend channels [list $stack_x1 $::core_y0 $strip_x0 $::core_y1]
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    set soft [odb::dbBlockage_create $block \
      [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $soft setSoft
  }

  # SRAMs against the east side, pins facing the selector at mid-height. The
  # narrow provisioning banks sit next to the selector, so the wires to the
  # outer state banks pass beside them rather than over them.
  set middle [expr {$::die_y1 / 2.0}]
  set above [list u_prov_bank0 u_state_bank0 u_state_bank1]
  set below [list u_prov_bank1 u_state_bank2 u_state_bank3]

  set y [expr {$middle + $::selector_gap}]
  foreach name $above {
    set sram [find_macro "$name.*"]
    lassign [macro_size $sram] width height
    set x [snap_down [expr {$::core_x1 - $width}] $::step_x]
    place_at $sram $x $y R0 south
    set y [expr {$y + $height + $::sram_gap}]
  }

  set y [expr {$middle - $::selector_gap}]
  foreach name $below {
    set sram [find_macro "$name.*"]
    lassign [macro_size $sram] width height
    set x [snap_down [expr {$::core_x1 - $width}] $::step_x]
    set y [expr {$y - $height}]
    place_at $sram $x $y MX north
    set y [expr {$y - $::sram_gap}]
  }

  # Line clock muxes in the west channel, level with their partition's rx_clk.
  # The rows are cut round the macros first: a row that holds a fixed cell
  # is left whole by the later cut and would run its rails across a partition.
  cut_rows
  set row_h 3.78
  foreach y $line_y index {0 1 2 3} {
    set mux [$block findInst "u_rx_clock_mux$index.u_mux"]
    if {$mux eq "NULL"} {
      utl::error FLW 904 "floorplan: no u_rx_clock_mux$index.u_mux"
    }
    set row [expr {floor(($y + $line_h / 2.0 - $::core_y0) / $row_h)}]
    set mux_y [expr {$::core_y0 + $row * $row_h}]
    $mux setOrient [expr {int($row) % 2 ? "MX" : "R0"}]
    $mux setLocation [expr {round(($::core_x0 + 2 * $::step_x) * $dbu)}] [expr {round($mux_y * $dbu)}]
    $mux setPlacementStatus FIRM
  }
}

switch $::env(FLOORPLAN_LEVEL) {
  partition { place_partition }
  top       { place_top }
  default   { utl::error FLW 903 "floorplan: unknown level $::env(FLOORPLAN_LEVEL)" }
}

# ------------------------------------------------------------------------------
# Tie cells
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] tie_share.tcl]
