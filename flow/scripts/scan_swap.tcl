# ==============================================================================
# scan_swap.tcl
# Replaces every flip-flop by its scan twin
# ==============================================================================

# Each scan input loops back from its own Q until the chains are stitched, so
# the loads on Q and on the scan enable are already those of the stitched
# design. The flop keeps its name, which the constraints and checks rely on.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_twin [dict create \
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2]

set enable_bterm [$block findBTerm scan_en]
if {$enable_bterm eq "NULL"} {
  utl::error FLW 921 "scan swap: no port scan_en"
}
set enable_net [$enable_bterm getNet]

# The observation registers were held only through the dead-logic pass; the
# swap replaces them, and their looped scan input then reads them
unset_dont_touch [get_cells -hierarchical *enable_observe.observed*]

# A flop clocked through an inverter samples on the falling edge. Its
# wrapper holds it cleared in scan mode, so it stays out of the chains.
proc falling_edge {inst} {
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    return 0
  }
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [regexp {^sg13g2_(inv|clkinv)_} [[[$iterm getInst] getMaster] getName]]
    }
  }
  return 0
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------
set swapped 0
set refused 0
set kept    0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[dict exists $scan_twin $master_name] && [falling_edge $inst]} {
    incr kept
    continue
  }
  if {![dict exists $scan_twin $master_name]} {
    if {[regexp {^sg13g2_(df|dlh|dll)} $master_name]} {
      incr refused
      utl::warn FLW 922 "scan swap: [$inst getName] is $master_name, which has no scan twin"
    }
    continue
  }

  set name       [$inst getName]
  set new_master [$db findMaster [dict get $scan_twin $master_name]]
  set nets       [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }

  $inst rename "${name}__unscanned"
  set scan_inst [odb::dbInst_create $block $new_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $enable_net
  if {[dict exists $nets Q]} {
    [$scan_inst findITerm SCD] connect [dict get $nets Q]
  }
  odb::dbInst_destroy $inst
  incr swapped
}

utl::info FLW 923 "scan swap: $swapped flip-flops swapped, $kept on the falling edge kept, $refused without a twin"
if {$refused > 0} {
  utl::error FLW 924 "scan swap: $refused flip-flops have no scan twin"
}

# Exceptions that named the replaced flops went with them, so the
# constraints are read again onto the new instances
read_sdc $::env(SCAN_SWAP_SDC)
