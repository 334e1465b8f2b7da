# ==============================================================================
# flat_design.tcl
# Both levels' final netlists linked flat, with parasitics
# ==============================================================================

# Shared by the flat timing, clock tree and clock slew checks. Each session
# loads one corner, so no view mixes the clock arrivals of two corners.

source [file join [file dirname [info script]] partition_exceptions.tcl]

proc check_fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(CHECK_TOP)
read_spef $::env(CHECK_SPEF)

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# A driver without parasitics fails the check, unless its net has no load
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  check_fail "parasitics: the annotation report was not read"
}
if {$partial > 0} {
  check_fail "parasitics: $partial drivers are annotated only in part"
}
set loaded 0
set unloaded 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    check_fail "parasitics: unannotated driver $name is not a pin"
  }
  set loads 0
  foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
    if {[get_property $other direction] eq "input"} {
      incr loads
    }
  }
  if {$loads > 0} {
    puts "FAIL parasitics: $name drives $loads loads without parasitics"
    incr loaded
  } else {
    incr unloaded
  }
}
if {$loaded > 0} {
  check_fail "parasitics: $loaded loaded drivers have none"
}
puts "INFO parasitics: every loaded driver annotated, $unloaded drivers without load left out"

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
if {[info exists ::env(CHECK_BLOCK_SDC)] && $::env(CHECK_BLOCK_SDC) ne ""} {
  set applied [partition_exceptions $::env(CHECK_BLOCK_SDC) $::env(CHECK_INSTANCES)]
  puts "INFO constraints: $applied partition exceptions applied over [llength $::env(CHECK_INSTANCES)] copies"
}
