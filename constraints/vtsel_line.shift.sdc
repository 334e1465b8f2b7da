# ==============================================================================
# vtsel_line.shift.sdc
# Line partition constraints, scan shift mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift mode holds scan_mode and scan_en at 1, and the tester holds rst_n
# high. In scan mode every reset follows rst_n, so the resets are then
# inactive, the SRAM enables are off and every flop loads its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports rst_n]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# scan_clk reaches both clock pins through the top's scan muxes
create_clock -name scan_clk -period 20.000 [get_ports {rx_clk sys_clk}]
set_clock_uncertainty -setup 0.600 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.050 [get_clocks scan_clk]

# Propagation once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Clock path slew, every clock of the mode
set_max_transition 0.500 -clock_path [all_clocks]

# ------------------------------------------------------------------------------
# Variation
# ------------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ------------------------------------------------------------------------------
# Port drive and load
# ------------------------------------------------------------------------------

if {![info exists ::skip_port_drivers] || !$::skip_port_drivers} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# ------------------------------------------------------------------------------
# scan_clk interfaces
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Every data port follows scan_clk in shift, the functional ones too,
# because the top's registers and the line pins are scan-clocked there.
set shift_inputs  [get_ports {scan_in[*] scan_en line_data[*] line_frame line_spe line_v1
                              status_addr[*] status_rd pcfg_write pcfg_data[*]}]
set shift_outputs [get_ports {scan_out[*] status_data[*] port_override port_lost pcfg_busy}]
set scan_outside  [at_mean_arrival scan_clk]
set_input_delay  {*}$scan_outside -max 10.000 $shift_inputs
set_input_delay  {*}$scan_outside -min  0.000 $shift_inputs
set_output_delay {*}$scan_outside -max 10.000 $shift_outputs
set_output_delay {*}$scan_outside -min  0.000 $shift_outputs
