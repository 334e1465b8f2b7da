# ==============================================================================
# path_classes.tcl
# Path classes of the flat design by start and end
# ==============================================================================

# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------
# The first pattern pair that matches the path's start and end names the
# class, so ports and synchronizers are taken before the SRAM reads and
# the blocks they reach
set classes {
  {ports          "ports"                                  PORT          *                      }
  {ports          "ports"                                  *             PORT                   }
  {synchronizers  "synchronizers"                          *             *_sync.stage*          }
  {provisioning   "provisioning SRAM reads"                u_prov_bank*  *                      }
  {pair_state     "pair-state SRAM reads"                  u_state_bank* *                      }
  {status_sram    "status SRAM reads"                      u_line*/u_status_ram* u_line*/*      }
  {status_cross   "status reads across the partition edge" u_line*/*     u_status_capture*      }
  {status_cross   "status reads across the partition edge" u_sweep*      u_line*/u_status_port* }
  {pcfg           "partition configuration writes"         *             u_line*/u_config_shadow* }
  {pcfg           "partition configuration writes"         u_line*/*     u_pair_banks*          }
  {event_log      "event log"                              *             u_event_log*           }
  {config         "configuration block"                    *             u_config*              }
  {partition      "other partition paths"                  u_line*/*     u_line*/*              }
  {top            "other top paths"                        *             *                      }
}

# PORT matches a port only, any other pattern the pin's name
proc end_matches {pattern name is_port} {
  if {$pattern eq "PORT"} {
    return $is_port
  }
  return [string match $pattern $name]
}

proc path_class {start end start_is_port end_is_port} {
  foreach entry $::classes {
    lassign $entry key title start_pattern end_pattern
    if {[end_matches $start_pattern $start $start_is_port] && [end_matches $end_pattern $end $end_is_port]} {
      return $key
    }
  }
  return ""
}
