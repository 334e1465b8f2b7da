# ==============================================================================
# tie_probe.tcl
# The layout tool's own tie sharing on release 1.6's partition
# ==============================================================================

# Reads release 1.6's routed partition, whose SRAM pins hold a tie cell each,
# and runs share_tie_cells with the settings that the flow tried. Four probe
# ties on four NAND2 inputs 3 um apart then show that the same call merges
# ties of standard cells in the same database.

foreach lef $::env(PROBE_LEFS) {
  read_lef $lef
}
foreach lib $::env(PROBE_LIBS) {
  read_liberty $lib
}
read_def $::env(PROBE_DEF)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set tie_port [get_lib_pins */sg13g2_tielo/L_LO]

proc sram_ties {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "sg13g2_tie*" [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [[[$inst findITerm [expr {[[$inst getMaster] getName] eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
        incr count
        break
      }
    }
  }
  return $count
}

puts "probe: [sram_ties] tie cells at SRAM pins before"
foreach options {
  {-max_fanout 8}
  {-max_fanout 8 -max_wire_length 1000 -max_wire_share 1.0}
  {-max_fanout 8 -max_wire_length 1000 -max_wire_share 1.0 -dont_touch_loads}
  {-max_fanout 8 -max_wire_length 1000 -max_wire_share 1.0 -separation 2}
} {
  share_tie_cells $tie_port {*}$options
  puts "probe: share_tie_cells $options: [sram_ties] tie cells at SRAM pins"
}

foreach inst [$block getInsts] {
  if {[string match "RM_IHPSG13_*" [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
  }
}
share_tie_cells $tie_port -max_fanout 8 -max_wire_length 1000 -max_wire_share 1.0
puts "probe: with the SRAMs PLACED: [sram_ties] tie cells at SRAM pins"

# Probe ties on standard cells
set nand [[ord::get_db] findMaster sg13g2_nand2_1]
set tielo [[ord::get_db] findMaster sg13g2_tielo]
for {set index 0} {$index < 4} {incr index} {
  set gate [odb::dbInst_create $block $nand probe_gate$index]
  $gate setLocation [expr {400000 + $index * 3000}] 400680
  $gate setPlacementStatus PLACED
  set tie [odb::dbInst_create $block $tielo probe_tie$index]
  $tie setLocation [expr {400000 + $index * 3000}] 404460
  $tie setPlacementStatus PLACED
  set net [odb::dbNet_create $block probe_net$index]
  [$tie findITerm L_LO] connect $net
  [$gate findITerm A] connect $net
}
share_tie_cells $tie_port -max_fanout 8 -max_wire_length 1000 -max_wire_share 1.0
set left 0
for {set index 0} {$index < 4} {incr index} {
  if {[$block findInst probe_tie$index] ne "NULL"} {
    incr left
  }
}
puts "probe: $left of 4 probe ties on NAND2 inputs left after share_tie_cells"
