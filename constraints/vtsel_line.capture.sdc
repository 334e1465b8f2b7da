# ==============================================================================
# vtsel_line.capture.sdc
# Line partition constraints, scan capture mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Capture holds scan_mode at 1. rst_n then drives every reset pin directly,
# as an input on scan_clk whose recovery and removal are timed at each reset
# pin, and the SRAM enables are off. scan_en is left free: it is an input on
# scan_clk, low for the capture pulse and high around it.
set_case_analysis 1 [get_ports scan_mode]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# scan_clk reaches both clock pins through the top's scan muxes. At rx_clk
# it is named scan_clk_rx, with the same edges, because sign-off reads a
# source latency only on a clock of its own. The two are timed together with
# no exception, so every path between the functional domains is a path of
# scan_clk, checked for setup and hold.
create_clock -name scan_clk    -period 20.000 [get_ports sys_clk]
create_clock -name scan_clk_rx -period 20.000 [get_ports rx_clk]
set_clock_uncertainty -setup 0.600 [get_clocks {scan_clk scan_clk_rx}]
set_clock_uncertainty -hold  0.050 [get_clocks {scan_clk scan_clk_rx}]

# Window of the top's delivery: scan_clk reaches rx_clk between 0.600 ns
# before and 0.100 ns after it reaches sys_clk, at the slow and fast
# corners, with the derates. The top's rx_clk scan legs lead by part of the difference between
# the partition's two trees, so the sinks of both trees lie close together.
set_clock_latency -source -early -0.600 [get_clocks scan_clk_rx]
set_clock_latency -source -late   0.100 [get_clocks scan_clk_rx]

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

# The tester holds the data inputs through the capture pulse, and scan_en
# changes at least half a period away from it
set capture_inputs  [get_ports {scan_in[*] scan_en rst_n line_data[*] line_frame line_spe line_v1
                                status_addr[*] status_rd pcfg_write pcfg_data[*]}]
set capture_outputs [get_ports {scan_out[*] status_data[*] port_override port_lost pcfg_busy}]
set scan_outside    [at_mean_arrival scan_clk]
set_input_delay  {*}$scan_outside -max 10.000 $capture_inputs
set_input_delay  {*}$scan_outside -min  0.000 $capture_inputs
set_output_delay {*}$scan_outside -max 10.000 $capture_outputs
set_output_delay {*}$scan_outside -min  0.000 $capture_outputs
