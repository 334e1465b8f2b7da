# ==============================================================================
# scan_chains.tcl
# Scan chains traced through the routed database
# ==============================================================================

read_db $::env(HANDOFF_DB)

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------
proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate\w+|dlyb\w+)_[0-9]+$} [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
  return [regexp {^sg13g2_s?lgcp_[0-9]+$} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^sg13g2_(inv|clkinv)_} [[$inst getMaster] getName]]
}

# Spare flops are left out of the chains
proc is_scan_flop {inst} {
  return [expr {[string match "sg13g2_sdf*" [[$inst getMaster] getName]] &&
                ![string match "spare_*" [$inst getName]]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# Source of a clock net: a port or the first pin that is neither a repeater's
# nor a clock gate's. scan_en opens every gate, so a gated flop shifts on the
# clock of the gate's own tree.
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return "unconnected"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [plain [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return "undriven"
    }
    set inst [$driver getInst]
    if {[is_clock_gate $inst]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    if {![is_repeater $inst]} {
      return "[plain [$inst getName]]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "deep"
}

# Scan loads of a net, through repeaters: {kind object inverted}, where kind
# is flop (an SCD pin), block (a partition's scan input) or port
proc scan_loads {net inverted} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
      lappend found [list port $bterm $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    if {[is_repeater $inst]} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend found {*}[scan_loads $next [expr {$inverted ^ [is_inverter $inst]}]]
      }
    } elseif {[is_scan_flop $inst] && $pin eq "SCD"} {
      lappend found [list flop $inst $inverted]
    } elseif {[[$inst getMaster] isBlock] && [string match "scan_in*" $pin]} {
      lappend found [list block $iterm $inverted]
    }
  }
  return $found
}

# ------------------------------------------------------------------------------
# Partition chains
# ------------------------------------------------------------------------------
# A chain that enters a partition is taken through it by the partition's own
# description, kept by master and input pin as {output clock flops}
array set partition_chains {}
foreach file $::env(HANDOFF_BLOCK_CHAINS) {
  set handle [open $file]
  set master ""
  set key    ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^# scan chains of (\S+)$} $line -> name]} {
      set master $name
    } elseif {[regexp {^chain \d+ (\S+) (\S+) (\S+) \d+$} $line -> head tail clock]} {
      set key "$master,$head"
      set partition_chains($key) [list $tail $clock {}]
    } elseif {[regexp {^  (\S+)( inverted)?$} $line -> flop flag] && $key ne ""} {
      lset partition_chains($key) 2 end+1 [list $flop [expr {$flag ne ""}]]
    } elseif {![string match "#*" $line]} {
      error "scan chains: unread line in $file: $line"
    }
  }
  close $handle
  if {$master eq ""} {
    error "scan chains: $file names no partition"
  }
}

# ------------------------------------------------------------------------------
# Trace
# ------------------------------------------------------------------------------
set heads {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> port]} {
    lappend heads [list $port $bterm]
  }
}
if {![llength $heads]} {
  error "scan chains: the design has no scan_in port"
}

set chains {}
set seen [dict create]
foreach head [lsort -integer -index 0 $heads] {
  lassign $head port bterm
  set net      [$bterm getNet]
  set inverted 0
  set flops    {}
  set clocks   {}
  set tail     ""
  while {$tail eq ""} {
    if {$net eq "NULL"} {
      error "scan chains: scan_in\[$port\] ends in an unconnected pin after [llength $flops] flops"
    }
    set loads [scan_loads $net $inverted]
    if {[llength $loads] != 1} {
      error "scan chains: scan_in\[$port\] reaches [llength $loads] scan loads on net [plain [$net getName]] after [llength $flops] flops"
    }
    lassign [lindex $loads 0] kind object inverted
    switch $kind {
      port {
        set tail [plain [$object getName]]
      }
      flop {
        set name [plain [$object getName]]
        if {[dict exists $seen $name]} {
          error "scan chains: $name is reached twice"
        }
        dict set seen $name 1
        lappend flops [list $name $inverted]
        dict set clocks [clock_source [[$object findITerm CLK] getNet]] 1
        set net [[$object findITerm Q] getNet]
      }
      block {
        set inst   [$object getInst]
        set master [[$inst getMaster] getName]
        set input  [[$object getMTerm] getName]
        if {![info exists "partition_chains($master,$input)"]} {
          error "scan chains: no chain of $master starts at $input"
        }
        lassign $partition_chains($master,$input) output clock inner
        foreach item $inner {
          lassign $item flop flag
          lappend flops [list "[plain [$inst getName]]/$flop" [expr {$inverted ^ $flag}]]
        }
        dict set clocks [clock_source [[$inst findITerm $clock] getNet]] 1
        set exit [$inst findITerm $output]
        if {$exit eq "NULL"} {
          error "scan chains: $master has no pin $output"
        }
        set net [$exit getNet]
      }
    }
  }
  if {$inverted} {
    error "scan chains: $tail shows scan_in\[$port\] inverted"
  }
  if {[dict size $clocks] != 1} {
    error "scan chains: scan_in\[$port\] runs through flops of [dict size $clocks] clocks: [dict keys $clocks]"
  }
  lappend chains [list $port "scan_in\[$port\]" $tail [lindex [dict keys $clocks] 0] $flops]
}

# ------------------------------------------------------------------------------
# Description
# ------------------------------------------------------------------------------
# One line a chain, then its flops from scan input to scan output. A flop
# that takes its scan data inverted is marked so.
set handle [open $::env(HANDOFF_CHAINS) w]
puts $handle "# scan chains of [$block getName]"
puts $handle "# $::env(HANDOFF_STAMP)"
puts $handle "# traced from scan_in to scan_out through the routed database"
puts $handle "# chain PORT HEAD TAIL CLOCK LENGTH"
set total 0
foreach chain $chains {
  lassign $chain port head tail clock flops
  puts $handle "chain $port $head $tail $clock [llength $flops]"
  foreach item $flops {
    lassign $item name flag
    puts $handle "  $name[expr {$flag ? { inverted} : {}}]"
  }
  incr total [llength $flops]
}
close $handle

set flops_in_design 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr flops_in_design
  }
}
puts "scan chains: [llength $chains] chains, $total flops, [dict size $seen] of the $flops_in_design scan flops of this level"
if {[dict size $seen] != $flops_in_design} {
  error "scan chains: [expr {$flops_in_design - [dict size $seen]}] scan flops of this level are on no chain"
}
