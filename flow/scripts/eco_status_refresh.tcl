# ==============================================================================
# eco_status_refresh.tcl
# Metal-only status refresh patch on spare gates
# ==============================================================================

# The status write request of release 1.2 also loads at the V2 byte of a
# valid read, so its D input becomes D | (valid_capture & v2_capture). An
# AND2 and an OR2 of the spare group nearest the request register take the
# new term. Only pins are reconnected and only the touched nets are routed
# again; the script stops if any cell was added, removed, moved or resized.

read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Cells as they stand
# ------------------------------------------------------------------------------
proc cell_table {block} {
  set table {}
  foreach inst [$block getInsts] {
    lappend table [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort -index 0 $table]
}

set cells_before [cell_table $block]

# ------------------------------------------------------------------------------
# Registers of the changed cone
# ------------------------------------------------------------------------------
proc register {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 990 "eco: [llength $found] registers match $pattern"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 991 "eco: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

set request [register $block {u_rx_pipeline.status_write_request*}]
set valid   [register $block {u_rx_pipeline.valid_capture*}]
set v2      [register $block {u_rx_pipeline.v2_capture*}]

set request_d_net [pin_net $request D]
set valid_net     [pin_net $valid Q]
set v2_net        [pin_net $v2 Q]

# ------------------------------------------------------------------------------
# Spare group
# ------------------------------------------------------------------------------
# A spare is free while every input sits on a tie cell's net and its output
# drives nothing
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
        return 0
      }
    } elseif {$net eq "NULL"} {
      return 0
    } else {
      set tied 0
      foreach driver [$net getITerms] {
        if {[string match "sg13g2_tie*" [[[$driver getInst] getMaster] getName]]} {
          set tied 1
        }
      }
      if {!$tied} {
        return 0
      }
    }
  }
  return 1
}

proc distance {inst_a inst_b} {
  lassign [$inst_a getLocation] xa ya
  lassign [$inst_b getLocation] xb yb
  return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}

set best {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_[0-9]+)_and2$} [$inst getName] -> group]} {
    continue
  }
  set gate_or [$block findInst ${group}_or2]
  if {$gate_or eq "NULL" || ![spare_free $inst] || ![spare_free $gate_or]} {
    continue
  }
  set reach [expr {[distance $inst $request] + [distance $inst $valid] + [distance $inst $v2]}]
  puts [format "eco: %s free, %.1f um of pin-to-pin distance" $group [expr {double($reach) / $dbu}]]
  if {$best eq "" || $reach < [lindex $best 1]} {
    set best [list $group $reach $inst $gate_or]
  }
}
if {$best eq ""} {
  utl::error FLW 992 "eco: no spare group has a free AND2 and OR2"
}
lassign $best group reach gate_and gate_or
puts "eco: spare group $group taken ([$gate_and getName], [$gate_or getName])"

# ------------------------------------------------------------------------------
# Reconnection
# ------------------------------------------------------------------------------
source $::env(FASTROUTE_SCRIPT)
global_route -start_incremental

# Spares are placed dont_touch, which bars their pins from being rewired,
# and get it back once the patch is routed
set touched [list $request_d_net $valid_net $v2_net]
foreach gate [list $gate_and $gate_or] {
  $gate setDoNotTouch 0
  foreach pin {A B} {
    set iterm [$gate findITerm $pin]
    set net   [$iterm getNet]
    if {[lsearch -exact $touched $net] < 0} {
      lappend touched $net
    }
    $iterm disconnect
  }
}

set term_net    [odb::dbNet_create $block eco_status_refresh_term]
set request_net [odb::dbNet_create $block eco_status_refresh_request]

[$gate_and findITerm A] connect $valid_net
[$gate_and findITerm B] connect $v2_net
[$gate_and findITerm X] connect $term_net
[$gate_or findITerm A] connect $request_d_net
[$gate_or findITerm B] connect $term_net
[$gate_or findITerm X] connect $request_net
[$request findITerm D] disconnect
[$request findITerm D] connect $request_net

set rerouted {}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted [$net getName]
}
lappend rerouted [$term_net getName] [$request_net getName]

global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC_REPORT) {*}$::env(ECO_ROUTE_ARGS)

$gate_and setDoNotTouch 1
$gate_or setDoNotTouch 1

# ------------------------------------------------------------------------------
# Metal only
# ------------------------------------------------------------------------------
# ECO_FAULT names a script that plants a cell change here, so that the check
# below can be seen to fail
if {[info exists ::env(ECO_FAULT)] && $::env(ECO_FAULT) ne ""} {
  source $::env(ECO_FAULT)
}

set cells_after [cell_table $block]
if {$cells_after ne $cells_before} {
  set changed 0
  foreach line [concat $cells_before $cells_after] {
    if {[lsearch -exact $cells_before $line] < 0 || [lsearch -exact $cells_after $line] < 0} {
      puts "eco: cell changed: $line"
      incr changed
    }
  }
  utl::error FLW 993 "eco: $changed cells were added, removed, moved or resized"
}
puts "eco: [llength $cells_after] cells, none added, removed, moved or resized"

set handle [open $::env(ECO_RECORD) w]
puts $handle "group $group"
puts $handle "cells [$gate_and getName] [$gate_or getName]"
foreach net $rerouted {
  puts $handle "net $net"
}
close $handle

write_db $::env(ECO_OUT_DB)
