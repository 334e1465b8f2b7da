# ==============================================================================
# pins.tcl
# Pin sides of both levels
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set ::die_w [expr {double([$die xMax]) / $dbu}]
set ::die_h [expr {double([$die yMax]) / $dbu}]

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

proc pin_side {side from to patterns} {
  set names [ports_matching $patterns]
  if {[llength $names] == 0} {
    utl::error FLW 911 "pins: nothing matches $patterns"
  }
  set edge [dict get {west left east right north top south bottom} $side]
  set_io_pin_constraint -group -order -pin_names $names \
    -region [format "%s:%.2f-%.2f" $edge $from $to]
}

# ------------------------------------------------------------------------------
# Partition
# ------------------------------------------------------------------------------
# Line port at the west centre, sys ports on the east edge below the status
# SRAM, where its read registers sit
proc partition_pins {} {
  set middle [expr {$::die_h / 2.0}]
  pin_side west [expr {$middle - 30.0}] [expr {$middle + 30.0}] \
    {line_data* line_frame line_spe line_v1 rx_clk}

  set status_bottom [expr {$::die_h - 230.0}]
  pin_side east [expr {$status_bottom - 90.0}] [expr {$status_bottom - 5.0}] \
    {status_addr* status_rd status_data* port_override port_lost pcfg_* sys_clk rst_n}
  pin_side east [expr {$status_bottom - 160.0}] [expr {$status_bottom - 110.0}] \
    {scan_mode scan_en scan_in* scan_out*}
}

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------
proc top_pins {} {
  set line_h [expr {($::die_h - 25.0 * 5) / 4.0}]
  for {set index 0} {$index < 4} {incr index} {
    set middle [expr {25.0 + $index * ($line_h + 25.0) + $line_h / 2.0}]
    pin_side west [expr {$middle - 30.0}] [expr {$middle + 30.0}] \
      [list "line${index}_*" "rx_clk$index"]
  }

  set strip_x0 [expr {$::die_w - 480.0}]
  pin_side north [expr {$strip_x0 + 20.0}] [expr {$::die_w - 20.0}] {cfg_*}

  set middle [expr {$::die_h / 2.0}]
  pin_side east [expr {$middle - 60.0}] [expr {$middle - 5.0}] {xc_*}
  pin_side east [expr {$middle + 5.0}] [expr {$middle + 20.0}] {sys_clk rst_n}

  pin_side south [expr {$strip_x0 + 20.0}] [expr {$::die_w - 20.0}] {scan_*}
}

switch $::env(FLOORPLAN_LEVEL) {
  partition { partition_pins }
  top       { top_pins }
}

# ------------------------------------------------------------------------------
# Pins kept from an earlier release
# ------------------------------------------------------------------------------
# The chip's floorplan holds the pins where an earlier release put them, so
# each listed pin is fixed at its place before the pin placer runs
if {[info exists ::env(PIN_LIST_FILE)] && $::env(PIN_LIST_FILE) ne ""} {
  set handle [open $::env(PIN_LIST_FILE) r]
  set placed 0
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {[llength $line] != 6} {
      utl::error FLW 912 "pins: line not read in $::env(PIN_LIST_FILE): $line"
    }
    lassign $line name layer x y width height
    if {[$block findBTerm $name] eq "NULL"} {
      utl::error FLW 913 "pins: no port $name"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    incr placed
  }
  close $handle
  utl::info FLW 914 "pins: $placed pins fixed from $::env(PIN_LIST_FILE)"
}
