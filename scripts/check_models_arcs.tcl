# PORTS
# Taken from the final netlist's header, so that a port without any arc in the model still counts.
proc netlist_ports {netlist} {
  set ports {}
  set stream [open $netlist]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction msb lsb name]} {
      lappend ports [list $direction $name $msb $lsb]
    } elseif {[regexp {^\s*(wire|endmodule)} $line]} {
      break
    }
  }
  close $stream
  if {![llength $ports]} {
    error "check_models: no ports in $netlist"
  }
  return $ports
}

proc port_bits {ports direction} {
  set bits {}
  foreach port $ports {
    lassign $port port_direction name msb lsb
    if {$port_direction ne $direction} continue
    if {$msb eq ""} {
      lappend bits $name
    } else {
      for {set bit $lsb} {$bit <= $msb} {incr bit} {
        lappend bits "$name\[$bit\]"
      }
    }
  }
  return $bits
}

# ARCS
# Each arc is the worst path between the port and the registers of one clock, with the port delay at 0 against
# that clock, no uncertainty, ideal drive and one output load on both sides. Setup is the period less the slack,
# hold the negative slack, and clock to output the period less the setup slack (max) or the hold slack (min).
proc path_slack {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

proc measure_arcs {inputs outputs clocks load} {
  set_drive 0 [all_inputs]
  set_load $load [get_ports $outputs]
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]
  set input_ports [get_ports $inputs]
  set output_ports [get_ports $outputs]
  set arcs {}
  foreach clock $clocks {
    set period [get_property [get_clocks $clock] period]
    foreach other $clocks {
      unset_input_delay -clock $other $input_ports
      unset_output_delay -clock $other $output_ports
    }
    set_input_delay 0 -clock $clock $input_ports
    foreach port $inputs {
      foreach rf {rise fall} {
        set slack [path_slack -${rf}_from [get_ports $port] -to [get_clocks $clock] -path_delay max]
        if {$slack ne ""} {
          lappend arcs [list $port $clock setup $rf [expr {$period - $slack}]]
        }
        set slack [path_slack -${rf}_from [get_ports $port] -to [get_clocks $clock] -path_delay min]
        if {$slack ne ""} {
          lappend arcs [list $port $clock hold $rf [expr {-$slack}]]
        }
      }
    }

    unset_input_delay -clock $clock $input_ports
    set_output_delay 0 -clock $clock $output_ports
    foreach port $outputs {
      foreach rf {rise fall} {
        set slack [path_slack -from [get_clocks $clock] -${rf}_to [get_ports $port] -path_delay max]
        if {$slack ne ""} {
          lappend arcs [list $port $clock output_max $rf [expr {$period - $slack}]]
        }
        set slack [path_slack -from [get_clocks $clock] -${rf}_to [get_ports $port] -path_delay min]
        if {$slack ne ""} {
          lappend arcs [list $port $clock output_min $rf $slack]
        }
      }
    }
    unset_output_delay -clock $clock $output_ports
  }
  return $arcs
}
