# ==============================================================================
# eco_paths.tcl
# Slack at the registers of the patched cone
# ==============================================================================

foreach lib $::env(LAYOUT_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# The request register's D input and the nets that the patch rerouted
set request [get_cells -filter "is_sequential" u_rx_pipeline.status_write_request*]
if {[llength $request] != 1} {
  puts "FAIL eco paths: no single request register"
  exit 1
}
set endpoint [get_pins -of_objects $request -filter "direction == input && name == D"]

foreach delay {max min} {
  set path [find_timing_paths -to $endpoint -path_delay $delay]
  if {[llength $path] == 0} {
    puts "FAIL eco paths: no $delay path to [get_full_name $endpoint]"
    exit 1
  }
  puts [format "eco paths %s %s %s: slack %.3f ns" $::env(LAYOUT_NAME) $::env(LAYOUT_CORNER) \
    [expr {$delay eq "max" ? "setup" : "hold"}] [get_property [lindex $path 0] slack]]
}
report_checks -to $endpoint -path_delay max -fields {slew cap} -digits 3
report_checks -to $endpoint -path_delay min -digits 3
report_checks -through [get_nets {u_rx_pipeline.valid_capture u_rx_pipeline.v2_capture}] -path_delay max -digits 3
