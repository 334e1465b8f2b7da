# ==============================================================================
# vtsel_line.func.sdc
# Line partition constraints, functional mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode holds the scan controls at 0, so the clock and reset
# bypasses and the scan enables are fixed
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# sys_clk
create_clock -name sys_clk -period 8.573 [get_ports sys_clk]
set_clock_uncertainty -setup 0.258 [get_clocks sys_clk]
set_clock_uncertainty -hold  0.050 [get_clocks sys_clk]

# rx_clk
create_clock -name rx_clk -period 12.859 [get_ports rx_clk]
set_clock_uncertainty -setup 0.386 [get_clocks rx_clk]
set_clock_uncertainty -hold  0.050 [get_clocks rx_clk]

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

# Timing views are written with ::skip_port_drivers set, because a driving
# cell on the clock pins would be counted into every arc of the view
if {![info exists ::skip_port_drivers] || !$::skip_port_drivers} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# ------------------------------------------------------------------------------
# rx_clk interface: line input
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set line_inputs [get_ports {line_data[*] line_frame line_spe line_v1}]
set rx_outside  [at_mean_arrival rx_clk]
set_input_delay {*}$rx_outside -max 6.430 $line_inputs
set_input_delay {*}$rx_outside -min 0.000 $line_inputs

# ------------------------------------------------------------------------------
# sys_clk interface: status read, port state and configuration
# ------------------------------------------------------------------------------

set east_inputs  [get_ports {status_addr[*] status_rd pcfg_write pcfg_data[*]}]
set east_outputs [get_ports {status_data[*] port_override port_lost pcfg_busy}]
set sys_outside  [at_mean_arrival sys_clk]
set_input_delay  {*}$sys_outside -max 5.144 $east_inputs
set_input_delay  {*}$sys_outside -min 0.000 $east_inputs
set_output_delay {*}$sys_outside -max 5.144 $east_outputs
set_output_delay {*}$sys_outside -min 0.000 $east_outputs

# ------------------------------------------------------------------------------
# Scan interface
# ------------------------------------------------------------------------------

set chain_heads [get_pins -quiet -of_objects [get_nets -quiet {scan_in[*]}] -filter "direction == input"]
if {[llength $chain_heads]} {
  # The ports reach the chains only once they are stitched in layout. No
  # clock times them outside shift, so the pin paths get a length bound.
  set_max_delay 10.000 -from [get_ports {scan_in[*]}]
  set_max_delay 10.000 -to   [get_ports {scan_out[*]}]
}

# ------------------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------------------

# rst_n is asynchronous and reaches only the reset synchronizers, which
# release on their own clocks. Bound its route and drop the removal check.
set_max_delay 8.573 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ------------------------------------------------------------------------------
# Crossings between rx_clk and sys_clk
# ------------------------------------------------------------------------------

# The clocks are unrelated, so a setup check between them is meaningless.
# Each crossing below gets a length bound of one sys_clk period from the
# source clock pin, and its hold check is dropped.

# Activity toggle into its two sys synchronizers. The loss monitor orders
# their samples by the edge that took them, so both first stages stay close
# to the toggle, and make grade-report checks that the falling-edge sample
# lies within 1.8 ns of half a period after the rising-edge one
# (specification, section 5.5). Hold repair in the scan modes delays this
# path, so the bound is not tighter.
set_max_delay 4.000 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_cells {u_toggle_sync.stage1* u_toggle_fall_sync.stage1*}]
set_false_path -hold -from [get_clocks rx_clk] -to [get_cells {u_toggle_sync.stage1* u_toggle_fall_sync.stage1*}]

# Init done level into its sys synchronizer
set_max_delay 8.573 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_cells u_init_done_sync.stage1*]
set_false_path -hold -from [get_clocks rx_clk] -to [get_cells u_init_done_sync.stage1*]

# Acknowledge toggle into its sys synchronizer
set_max_delay 8.573 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_cells u_ack_sync.stage1*]
set_false_path -hold -from [get_clocks rx_clk] -to [get_cells u_ack_sync.stage1*]

# Load toggle into its rx synchronizer
set_max_delay 8.573 -ignore_clock_latency -from [get_clocks sys_clk] -to [get_cells u_load_sync.stage1*]
set_false_path -hold -from [get_clocks sys_clk] -to [get_cells u_load_sync.stage1*]

# Configuration shadow into the rx copy. The copy samples the shadow at
# least two rx_clk periods after the shadow and the load toggle change
# together, and the shadow holds until the acknowledge returns.
set_max_delay 8.573 -ignore_clock_latency -from [get_clocks sys_clk] -to [get_cells u_config_shadow.port_config*]
set_false_path -hold -from [get_clocks sys_clk] -to [get_cells u_config_shadow.port_config*]

# Line loss into the clear of the rx reset synchronizer, which asserts at
# once and releases on rx_clk
set_max_delay 8.573 -ignore_clock_latency -from [get_clocks sys_clk] -to [get_cells u_rx_reset_sync.stage*]
set_false_path -hold -from [get_clocks sys_clk] -to [get_cells u_rx_reset_sync.stage*]
