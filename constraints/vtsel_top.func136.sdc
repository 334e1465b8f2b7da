# ==============================================================================
# vtsel_top.func136.sdc
# Top level constraints, functional mode at 136.08 MHz
# ==============================================================================

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode holds the scan controls at 0, so every clock mux passes
# its functional clock and the reset bypasses and scan enables are fixed
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# sys_clk
create_clock -name sys_clk -period 7.349 [get_ports sys_clk]
set_clock_uncertainty -setup 0.221 [get_clocks sys_clk]
set_clock_uncertainty -hold  0.050 [get_clocks sys_clk]

# rx_clk0 to rx_clk3
foreach line {0 1 2 3} {
  create_clock -name rx_clk$line -period 12.859 [get_ports rx_clk$line]
  set_clock_uncertainty -setup 0.386 [get_clocks rx_clk$line]
  set_clock_uncertainty -hold  0.050 [get_clocks rx_clk$line]
}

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
# rx_clkN interfaces: line inputs
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

foreach line {0 1 2 3} {
  set line_inputs [get_ports "line${line}_data[*] line${line}_frame line${line}_spe line${line}_v1"]
  set rx_outside  [at_mean_arrival rx_clk$line]
  set_input_delay {*}$rx_outside -max 5.787 $line_inputs
  set_input_delay {*}$rx_outside -min 0.000 $line_inputs
}

# ------------------------------------------------------------------------------
# sys_clk interfaces: configuration and cross-connect
# ------------------------------------------------------------------------------

set sys_outside [at_mean_arrival sys_clk]

# Configuration
set cfg_inputs  [get_ports {cfg_in_data[*] cfg_in_valid cfg_out_ready}]
set cfg_outputs [get_ports {cfg_in_ready cfg_out_data[*] cfg_out_valid}]
set_input_delay  {*}$sys_outside -max 4.287 $cfg_inputs
set_input_delay  {*}$sys_outside -min 0.000 $cfg_inputs
set_output_delay {*}$sys_outside -max 4.287 $cfg_outputs
set_output_delay {*}$sys_outside -min 0.000 $cfg_outputs

# Cross-connect
set xc_inputs  [get_ports xc_frame]
set xc_outputs [get_ports {xc_pair[*] xc_select xc_valid}]
set_input_delay  {*}$sys_outside -max 5.573 $xc_inputs
set_input_delay  {*}$sys_outside -min 0.000 $xc_inputs
set_output_delay {*}$sys_outside -max 5.573 $xc_outputs
set_output_delay {*}$sys_outside -min 0.000 $xc_outputs

# ------------------------------------------------------------------------------
# Scan interface
# ------------------------------------------------------------------------------

set chain_heads [get_pins -quiet -of_objects [get_nets -quiet {scan_in[*]}] -filter "direction == input"]
if {[llength $chain_heads]} {
  # The ports reach the partition pins, and the top's chains once they are
  # stitched in layout. No clock times them outside shift, so the pin paths
  # get a length bound.
  set_max_delay 10.000 -from [get_ports {scan_in[*]}]
  set_max_delay 10.000 -to   [get_ports {scan_out[*]}]
}

# ------------------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------------------

# rst_n is asynchronous and reaches only reset synchronizers, the top's and
# those inside each partition, which release on their own clocks. Bound its
# route and drop the removal check.
set_max_delay 7.349 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
