# ==============================================================================
# vtsel_top.capture.sdc
# Top level constraints, scan capture mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Capture holds scan_mode at 1. Every clock mux then passes scan_clk, rst_n
# drives every reset pin of both levels directly, as an input on scan_clk
# whose recovery and removal are timed at each reset pin, and the SRAM
# enables are off. scan_en is left free: it is an input on scan_clk, low for
# the capture pulse and high around it.
set_case_analysis 1 [get_ports scan_mode]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# scan_clk
create_clock -name scan_clk -period 20.000 [get_ports scan_clk]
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

# The tester holds the data inputs and rst_n through the capture pulse, and
# scan_en changes at least half a period away from it. The functional clock
# ports are left unconstrained: the muxes deselect them.
set capture_inputs  [get_ports {scan_in[*] scan_en rst_n line*_data[*] line*_frame line*_spe line*_v1
                                cfg_in_data[*] cfg_in_valid cfg_out_ready xc_frame}]
set capture_outputs [get_ports {scan_out[*] cfg_in_ready cfg_out_data[*] cfg_out_valid
                                xc_pair[*] xc_select xc_valid}]
set scan_outside    [at_mean_arrival scan_clk]
set_input_delay  {*}$scan_outside -max 10.000 $capture_inputs
set_input_delay  {*}$scan_outside -min  0.000 $capture_inputs
set_output_delay {*}$scan_outside -max 10.000 $capture_outputs
set_output_delay {*}$scan_outside -min  0.000 $capture_outputs

# The partitions' view keeps scan_mode free, so it holds rst_n's recovery to
# the falling-edge synchronizer stages of the activity toggle. Their wrapper
# clears them while scan_mode is 1, so no capture releases them, and no other
# sink of rst_n takes the falling edge of scan_clk.
set_false_path -from [get_ports rst_n] -fall_to [get_clocks scan_clk]
