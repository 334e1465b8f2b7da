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

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# A driver without parasitics fails the check, unless its net has no load
proc check_parasitics {level} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    check_fail "parasitics $level: the annotation report was not read"
  }
  if {$partial > 0} {
    check_fail "parasitics $level: $partial drivers are annotated only in part"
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
      check_fail "parasitics $level: unannotated driver $name is not a pin"
    }
    set loads 0
    foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
      if {[get_property $other direction] eq "input"} {
        incr loads
      }
    }
    if {$loads > 0} {
      puts "FAIL parasitics $level: $name drives $loads loads without parasitics"
      incr loaded
    } else {
      incr unloaded
    }
  }
  if {$loaded > 0} {
    check_fail "parasitics $level: $loaded loaded drivers have none"
  }
  puts "INFO parasitics $level: every loaded driver annotated, $unloaded drivers without load left out"
}

# A mode without its constraint file at either level fails before any read
foreach name {CHECK_SDC CHECK_BLOCK_SDC} {
  if {[info exists ::env($name)] && $::env($name) ne "" && ![file isfile $::env($name)]} {
    check_fail "$::env(CHECK_MODE): no constraint file $::env($name)"
  }
}

foreach lib [concat $::env(CHECK_LIBS) $::env(CHECK_VIEW_LIBS)] {
  read_liberty $lib
}

# ------------------------------------------------------------------------------
# Constraints as read at the top
# ------------------------------------------------------------------------------
# The port budgets count from the register nearest the mean clock arrival
# over the registers that the constraints find. On the flat netlist the
# partitions' registers and SRAMs count too, and the reference lands inside
# a partition. The constraints are therefore read on the top's layout with
# the partitions as their timing views, where sign-off reads them, and the
# flat design reads them as written from there.
read_db $::env(CHECK_TOP_DB)
read_spef $::env(CHECK_TOP_SPEF)
check_parasitics top

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

set top_sdc [file join $::env(CHECK_OUT) constraints_$::env(CHECK_MODE)_$::env(CHECK_CORNER).sdc]
write_sdc -no_timestamp -digits 6 $top_sdc.[pid]
file rename -force $top_sdc.[pid] $top_sdc

# ------------------------------------------------------------------------------
# Flat netlist
# ------------------------------------------------------------------------------
# The top's database holds its own SRAMs only, so the partition's SRAM
# abstracts are added for the link. The link keeps the hierarchy, because the
# partition exceptions name the copies' pins.
foreach lef $::env(CHECK_BLOCK_LEFS) {
  read_lef $lef
}
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
link_design -hier $::env(CHECK_TOP)
read_spef $::env(CHECK_SPEF)
check_parasitics flat

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
read_sdc $top_sdc

# Port budget references, by clock. A reference that the flat netlist lacks
# fails the check, since the top's database and netlist would then come from
# different layouts.
set handle [open $top_sdc r]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle
set references [dict create]
foreach line [split $text "\n"] {
  if {![regexp {^set_(input|output)_delay } $line]} {
    continue
  }
  if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock]} {
    check_fail "constraints: no clock in '$line'"
  }
  set reference ""
  if {[string first "-reference_pin" $line] >= 0} {
    if {![regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> reference]} {
      check_fail "constraints: reference pin not read in '$line'"
    }
  }
  dict incr references [list $clock $reference]
}
dict for {key count} $references {
  lassign $key clock reference
  if {$reference eq ""} {
    puts "INFO constraints: $count port delays of $clock count from the clock at its source"
    continue
  }
  if {[get_pins -quiet $reference] eq ""} {
    check_fail "constraints: reference pin $reference of $clock is not in the flat netlist"
  }
  puts "INFO constraints: $count port delays of $clock count from $reference"
}

if {[info exists ::env(CHECK_BLOCK_SDC)] && $::env(CHECK_BLOCK_SDC) ne ""} {
  set applied [partition_exceptions $::env(CHECK_BLOCK_SDC) $::env(CHECK_INSTANCES)]
  puts "INFO constraints: $applied partition exceptions applied over [llength $::env(CHECK_INSTANCES)] copies"
}
