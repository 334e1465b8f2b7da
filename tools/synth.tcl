# ==============================================================================
# synth.tcl
# Synthesis of one level for the router
# ==============================================================================

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
set top         $::env(SYNTH_TOP)
set out_dir     $::env(SYNTH_OUT_DIR)
set sdc_file    $::env(SYNTH_SDC)
set source_list $::env(SYNTH_SOURCES)
set threads     $::env(SYNTH_THREADS)

set_thread_count $threads

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# Cells first, since the first library sets the time unit
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# Plain flops with Q only, so the scan swap has an exact twin for each
set_dont_use {
  sg13g2_dfrbp_1
  sg13g2_dfrbp_2
  sg13g2_sdf*
  sg13g2_dlh*
  sg13g2_dll*
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_sighold
}

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# ------------------------------------------------------------------------------
# Design rules
# ------------------------------------------------------------------------------
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ------------------------------------------------------------------------------
# Sources and constraints
# ------------------------------------------------------------------------------
set sources {}
set handle [open $source_list r]
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend sources $line
  }
}
close $handle

# Hardened blocks stay instances, timed by their own views
set box_options {}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend box_options -blackbox $box
}

read_rtl -top $top {*}$box_options {*}$sources
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $sdc_file

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------
synthesize -stages $out_dir/synth_stages

report_results         > $out_dir/synth_results.txt
report_cell_usage      > $out_dir/synth_stat.txt
report_estimate        > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_netlist $out_dir/synth.v
