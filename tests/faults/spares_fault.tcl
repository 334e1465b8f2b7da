# ==============================================================================
# spares_fault.tcl
# Deliberate test bug: spares removed, loaded and clocked
# ==============================================================================

# The first group of the list loses its inverter, its nand2 drives the buffer
# of the second group, and the second group's flop is clocked by sys_clk and
# made dont_touch

read_db $::env(FAULT_DB)
set block [ord::get_db_block]

proc free {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "spares fault: no $name"
  }
  $inst setDoNotTouch 0
  return $inst
}

odb::dbInst_destroy [free spare_01_inv]

set load [[free spare_02_buf] findITerm A]
$load disconnect
[[free spare_01_nand2] findITerm Y] connect [odb::dbNet_create $block spare_fault_net]
$load connect [$block findNet spare_fault_net]

set clock [[free spare_02_sdfrbpq] findITerm CLK]
$clock disconnect
$clock connect [$block findNet sys_clk]
[$block findInst spare_02_sdfrbpq] setDoNotTouch 1

write_db $::env(FAULT_OUT)
