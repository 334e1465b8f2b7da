# ==============================================================================
# view_timers.tcl
# Top slack of every endpoint with one partition view
# ==============================================================================

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design vtsel_top
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

# The port budgets ask for arrivals before the last load is set, so the
# parasitics are read again
read_spef $::env(CHECK_SPEF)

# Worst path of each endpoint
set handle [open $::env(CHECK_OUT) w]
foreach side {max min} {
  set ends [sta::find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
  if {![llength $ends]} {
    error "view timers: no $side path"
  }
  foreach end $ends {
    puts $handle [format "%s\t%.5f\t%s" $side [sta::time_sta_ui [$end slack]] [get_full_name [$end pin]]]
  }
}
close $handle
puts [format "RESULT setup %.4f hold %.4f" [sta::worst_slack -max] [sta::worst_slack -min]]
