# ==============================================================================
# vtsel_line.views.sdc
# Line partition constraints for its timing views, every mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# No case analysis on scan_mode or scan_en. The top holds both in each of its
# modes, so a view written with either held would lose the arcs of the other
# mode.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# sys_clk at the faster grade (136.08 MHz). The period and the uncertainty
# reach only the minimum_period of the sys_clk pin, never an arc.
create_clock -name sys_clk -period 7.349 [get_ports sys_clk]
set_clock_uncertainty -setup 0.221 [get_clocks sys_clk]
set_clock_uncertainty -hold  0.050 [get_clocks sys_clk]

# rx_clk
create_clock -name rx_clk -period 12.859 [get_ports rx_clk]
set_clock_uncertainty -setup 0.386 [get_clocks rx_clk]
set_clock_uncertainty -hold  0.050 [get_clocks rx_clk]

# scan_clk reaches both clock pins through the top's scan muxes. It is
# created once a pin, because the view ties each arc of a clock to the first
# pin that the clock is defined on, and one clock on both pins gave the sys_clk
# ports arcs from rx_clk.
create_clock -name scan_clk    -period 20.000 -add [get_ports sys_clk]
create_clock -name scan_clk_rx -period 20.000 -add [get_ports rx_clk]
set_clock_uncertainty -hold  0.050 [get_clocks {scan_clk scan_clk_rx}]

# A clock pin of the view holds one minimum_period, the largest of the clocks
# created on it, and the top compares it with every clock it runs there. The
# scan clocks therefore take the setup uncertainty of the functional clock on
# their pin. With their own 0.600 ns the sys_clk pin read 7.487 ns at the
# slow corner, which failed the top at 7.349 ns. Their paths at 0.600 ns are
# signed off inside the partition in shift and capture.
set_clock_uncertainty -setup 0.221 [get_clocks scan_clk]
set_clock_uncertainty -setup 0.386 [get_clocks scan_clk_rx]

# The top's scan muxes pass either the functional clocks or scan_clk, never
# both, so no path runs between the two groups
set_clock_groups -physically_exclusive -group {sys_clk rx_clk} -group {scan_clk scan_clk_rx}

# Propagation once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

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
# rx_clk and sys_clk interfaces, func budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set line_inputs [get_ports {line_data[*] line_frame line_spe line_v1}]
set rx_outside  [at_mean_arrival rx_clk]
set_input_delay {*}$rx_outside -max 6.430 $line_inputs
set_input_delay {*}$rx_outside -min 0.000 $line_inputs

set east_inputs  [get_ports {status_addr[*] status_rd pcfg_write pcfg_data[*]}]
set east_outputs [get_ports {status_data[*] port_override port_lost pcfg_busy}]
set sys_outside  [at_mean_arrival sys_clk]
set_input_delay  {*}$sys_outside -max 5.144 $east_inputs
set_input_delay  {*}$sys_outside -min 0.000 $east_inputs
set_output_delay {*}$sys_outside -max 5.144 $east_outputs
set_output_delay {*}$sys_outside -min 0.000 $east_outputs

# ------------------------------------------------------------------------------
# scan_clk interfaces, shift budgets
# ------------------------------------------------------------------------------

set shift_inputs  [get_ports {scan_in[*] scan_en line_data[*] line_frame line_spe line_v1
                              status_addr[*] status_rd pcfg_write pcfg_data[*]}]
set shift_outputs [get_ports {scan_out[*] status_data[*] port_override port_lost pcfg_busy}]
set scan_outside  [at_mean_arrival scan_clk]
set_input_delay  {*}$scan_outside -max 10.000 -add_delay $shift_inputs
set_input_delay  {*}$scan_outside -min  0.000 -add_delay $shift_inputs
set_output_delay {*}$scan_outside -max 10.000 -add_delay $shift_outputs
set_output_delay {*}$scan_outside -min  0.000 -add_delay $shift_outputs

# ------------------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------------------

# rst_n keeps its recovery and removal arcs to both clock pins. In capture
# it drives every reset pin and the top times it on scan_clk. In the
# functional modes the top's own bound and removal exception on its rst_n
# port cover the route to the reset synchronizers.

# ------------------------------------------------------------------------------
# Crossings between rx_clk and sys_clk
# ------------------------------------------------------------------------------

# The functional clocks are unrelated. Each crossing gets a length bound of
# one sys_clk period of the faster grade (7.349 ns) from the source clock
# pin, and its hold check is dropped. The func136 constraints bound the
# activity toggle tighter, at 4.000 ns, and the partition's sign-off judges
# that bound. In shift these paths belong to scan_clk and keep their checks.

set rx_to_sys {u_toggle_sync.stage1* u_toggle_fall_sync.stage1* u_init_done_sync.stage1* u_ack_sync.stage1*}
set sys_to_rx {u_load_sync.stage1* u_config_shadow.port_config* u_rx_reset_sync.stage*}

set_max_delay 7.349 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_cells $rx_to_sys]
set_false_path -hold -from [get_clocks rx_clk] -to [get_cells $rx_to_sys]
set_max_delay 7.349 -ignore_clock_latency -from [get_clocks sys_clk] -to [get_cells $sys_to_rx]
set_false_path -hold -from [get_clocks sys_clk] -to [get_cells $sys_to_rx]
