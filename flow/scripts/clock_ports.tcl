# ==============================================================================
# clock_ports.tcl
# Buffers between the clock pins and their muxes
# ==============================================================================

# The port buffering of placement passes the clock ports by, so a clock pin
# that meets its scan mux directly gets a buffer beside the pin
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

foreach name $::env(CLOCK_PORTS) {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 961 "clock ports: no port $name"
  }
  set net   [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [regexp {^sg13g2_buf_} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  insert_buffer -net $name -buffer_cell sg13g2_buf_8 -location [list $x $y] \
    -buffer_name "${name}_port_buffer" -net_name "${name}_port"
  utl::info FLW 962 "clock ports: buffer on $name"
}
