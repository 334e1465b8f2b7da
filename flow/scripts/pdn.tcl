# ==============================================================================
# pdn.tcl
# Power grid of both levels
# ==============================================================================

# ------------------------------------------------------------------------------
# Global connections
# ------------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set level $::env(FLOORPLAN_LEVEL)

# ------------------------------------------------------------------------------
# Cell grid
# ------------------------------------------------------------------------------
if {$level eq "partition"} {
  define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
} else {
  define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal2
}

add_pdn_stripe -grid core_grid -layer Metal1    -width 0.44 -pitch 7.56  -offset 0 -followpins
# At the top the first strap pair stands inside the west channel, whose
# rails the partitions cut off from every other strap
if {$level eq "partition"} {
  set strap_offset 15.12
} else {
  set strap_offset 2.00
}
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 3.20 -pitch 60.48 -offset $strap_offset -spacing 4.0
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# Straps over 5 um wide keep 5 um apart wherever they run side by side
if {$level eq "top"} {
  # Partition edges
  set block       [ord::get_db_block]
  set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]
  set partitions  {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "vtsel_line"} {
      set box [$inst getBBox]
      lappend partitions [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  set partitions [lsort -real -index 0 $partitions]

  # Every channel gets a pair of its own. Without one the grid builder
  # mends the channel with straps 2 to 3 um wide that it spaces by the
  # LEF's 2 um, within 5 um of the straps beside them.
  # Offsets place strap centres. Every via in a channel stays 3 um or
  # more from a partition edge, clear of the TopMetal1 spacing.
  foreach edges $partitions {
    set bottom [lindex $edges 0]
    add_pdn_stripe -grid core_grid -layer TopMetal2 -width 6.0 -spacing 5.0 -pitch 57.0 \
      -offset [expr {$bottom - 18.0 - $core_bottom}] -number_of_straps 1
    add_pdn_stripe -grid core_grid -layer TopMetal2 -width 6.0 -spacing 5.0 -pitch 57.0 \
      -offset [expr {$bottom + 24.83 - $core_bottom}] -number_of_straps 13
  }

  # The last pair ends 1 um short of the core's top edge, which the
  # builder's own fit test refuses without -allow_out_of_core
  set top_edge [lindex $partitions end 1]
  add_pdn_stripe -grid core_grid -layer TopMetal2 -width 6.0 -spacing 5.0 -pitch 57.0 \
    -offset [expr {$top_edge + 6.0 - $core_bottom}] -number_of_straps 1 -allow_out_of_core
  add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}
}

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------
# The SRAM supply pins run upright on Metal4; Metal5 stripes cross them and
# rise to the TopMetal1 straps
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram_grid -layer Metal5 -width 3.0 -pitch 20.0 -offset 6.0 -spacing 4.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

# ------------------------------------------------------------------------------
# Partition grid at the top
# ------------------------------------------------------------------------------
if {$level eq "top"} {
  # The partition's abstract covers it with TopMetal1, so the top's straps
  # end short of its north and south edges by more than the spacing
  define_pdn_grid -name partition_grid -macro -cells {vtsel_line} -voltage_domains CORE \
    -halo {0.0 2.0 0.0 2.0}
  add_pdn_connect -grid partition_grid -layers {TopMetal1 TopMetal2}
}
