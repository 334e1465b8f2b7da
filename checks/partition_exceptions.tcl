# ==============================================================================
# partition_exceptions.tcl
# Partition timing exceptions applied to each placed copy
# ==============================================================================

# The top's constraints lack the partition's crossing exceptions, so the
# partition's file is run with SDC commands that only record, and each
# exception is applied again to every copy. Clocks, port delays, drives and
# derates stay the top's own.

# ------------------------------------------------------------------------------
# Recording interpreter
# ------------------------------------------------------------------------------
proc partition_record {sdc} {
  set child [interp create]
  $child eval {
    set ::recorded {}
    set ::clock_ports [dict create]
    proc object {kind args} {
      set names {}
      foreach arg $args {
        if {[string index $arg 0] eq "-"} {
          error "option $arg of get_$kind is not understood"
        }
        lappend names {*}$arg
      }
      return [list [list $kind $names]]
    }
    foreach kind {ports cells pins nets clocks} {
      proc get_$kind {args} "return \[object $kind {*}\$args\]"
    }
    proc get_pins {args} {
      if {[lindex $args 0] eq "-quiet"} {
        set args [lrange $args 1 end]
      }
      if {[lindex $args 0] eq "-of_objects"} {
        return [list [list pins_of [lindex $args 1]]]
      }
      return [object pins {*}$args]
    }
    proc get_nets {args} {
      if {[lindex $args 0] eq "-quiet"} {
        set args [lrange $args 1 end]
      }
      return [object nets {*}$args]
    }
    proc all_inputs {args} { return [list [list ports *inputs]] }
    proc all_outputs {args} { return [list [list ports *outputs]] }
    proc all_clocks {args} { return [list [list clocks *]] }
    proc at_mean_arrival {clock} { return [list -clock $clock] }
    proc create_clock {args} {
      set name ""
      set sources {}
      for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        switch -- $word {
          -name   { set name [lindex $args [incr index]] }
          -period { incr index }
          default { set sources $word }
        }
      }
      set ports {}
      foreach source $sources {
        lassign $source kind names
        if {$kind ne "ports"} {
          error "clock $name is not created on a port"
        }
        lappend ports {*}$names
      }
      dict set ::clock_ports $name $ports
    }
    # Settings that the top makes for itself
    foreach command {set_clock_uncertainty set_propagated_clock set_timing_derate
                     set_driving_cell set_load set_input_delay set_output_delay
                     set_input_transition set_case_analysis set_max_fanout
                     set_max_capacitance set_max_transition set_clock_latency} {
      proc $command {args} {}
    }
    # Exceptions, kept for each copy
    foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path
                     set_disable_timing} {
      proc $command {args} "lappend ::recorded \[list $command \$args\]"
    }
    # The sign-off tool's sdc.tcl only defines at_mean_arrival, given above
    proc source {file} {
      if {[file tail $file] ne "sdc.tcl"} {
        error "source of $file is not understood"
      }
    }
  }
  set handle [open $sdc r]
  set text [read $handle]
  close $handle
  if {[catch {$child eval $text} message]} {
    interp delete $child
    error "partition constraints $sdc: $message"
  }
  set result [list [$child eval {set ::recorded}] [$child eval {set ::clock_ports}]]
  interp delete $child
  return $result
}

# ------------------------------------------------------------------------------
# Objects of one copy
# ------------------------------------------------------------------------------
# A top clock that reaches a partition pin, found at the leaf pins of its net
proc partition_pin_clocks {instance port} {
  set net [get_nets -quiet $instance/$port]
  if {$net eq ""} {
    error "no net at $instance/$port"
  }
  set clocks {}
  foreach pin [get_pins -quiet -of_objects $net] {
    foreach clock [get_property $pin clocks] {
      lappend clocks [get_name $clock]
    }
  }
  return [lsort -unique $clocks]
}

proc partition_objects {instance object clock_ports} {
  lassign $object kind names
  set result {}
  switch -- $kind {
    cells {
      foreach name $names {
        set found [get_cells -quiet $instance/$name]
        if {$found eq ""} {
          error "cells $instance/$name match nothing"
        }
        lappend result {*}$found
      }
      return [list from $result]
    }
    pins {
      foreach name $names {
        set found [get_pins -quiet $instance/$name]
        if {$found eq ""} {
          error "pins $instance/$name match nothing"
        }
        lappend result {*}$found
      }
      return [list from $result]
    }
    ports {
      foreach name $names {
        set found [get_pins -quiet $instance/$name]
        if {$found eq ""} {
          error "partition port $name has no pin $instance/$name"
        }
        lappend result {*}$found
      }
      return [list through $result]
    }
    clocks {
      foreach name $names {
        if {![dict exists $clock_ports $name]} {
          error "partition clock $name is not created in its constraints"
        }
        set clocks {}
        foreach port [dict get $clock_ports $name] {
          lappend clocks {*}[partition_pin_clocks $instance $port]
        }
        if {$clocks eq ""} {
          error "no top clock reaches the pins of partition clock $name in $instance"
        }
        lappend result {*}[get_clocks [lsort -unique $clocks]]
      }
      return [list from $result]
    }
    default {
      error "objects of kind $kind are not understood"
    }
  }
}

# ------------------------------------------------------------------------------
# Apply
# ------------------------------------------------------------------------------
proc partition_exceptions {sdc instances} {
  lassign [partition_record $sdc] recorded clock_ports
  set count 0
  foreach instance $instances {
    foreach item $recorded {
      lassign $item command arguments
      set words {}
      set through {}
      for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        if {$word in {-from -to -through}} {
          set objects {}
          set as_through 0
          foreach object [lindex $arguments [incr index]] {
            lassign [partition_objects $instance $object $clock_ports] role found
            lappend objects {*}$found
            if {$role eq "through"} {
              set as_through 1
            }
          }
          # A port of the partition is a pin inside the top's paths
          if {$as_through} {
            lappend through -through $objects
          } else {
            lappend words $word $objects
          }
        } elseif {$command eq "set_disable_timing" && [string index $word 0] ne "-"} {
          set objects {}
          foreach object $word {
            lappend objects {*}[lindex [partition_objects $instance $object $clock_ports] 1]
          }
          lappend words $objects
        } else {
          lappend words $word
        }
      }
      $command {*}$words {*}$through
      incr count
    }
  }
  return $count
}
