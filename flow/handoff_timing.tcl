# Procedures shared by the timing sessions of the hand-off

# Kit libraries of one corner
# The fast list names the SRAMs' typical views without reading them, so a fast session reads
# them here.
proc read_corner_libraries {corner} {
  global platform macro_masters
  switch $corner {
    slow {
      read_slow_libraries
    }
    fast {
      read_fast_libraries
      foreach macro $macro_masters {
        read_liberty $platform/lib/NLDM/$macro.lib
      }
    }
    default {
      error "corner $corner is neither slow nor fast"
    }
  }
}

# Ports that start or end timed paths
# Clock sources, ports held constant and inputs that reach no cell are left out, since the slack
# that the timer gives their pins means nothing.
proc timed_ports {} {
  set ports {}
  foreach port [get_ports *] {
    set pin [sta::get_port_pin $port]
    if {[sta::is_clock_src $pin] || [sta::pin_sim_logic_value $pin] in {0 1}} {
      continue
    }
    set net [get_nets -quiet [get_full_name $port]]
    if {[llength $net] == 1 && [llength [get_pins -quiet -of_objects $net]] == 0} {
      continue
    }
    lappend ports $port
  }
  return $ports
}

proc finite {value} {
  return [expr {[string is double -strict $value] && ![string match -nocase *inf* $value]}]
}

# Worst setup and hold slack of the mode, then each port's worst slack through it, in ps
proc slack_figures {} {
  set figures [dict create]
  dict set figures worst_setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  dict set figures worst_hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  foreach port [timed_ports] {
    set name [get_full_name $port]
    foreach {side property} {setup slack_max hold slack_min} {
      set value [get_property $port $property]
      if {[finite $value]} {
        set value [format %.3f $value]
      }
      dict set figures [list $side $name] $value
    }
  }
  return $figures
}

proc write_figures {file figures} {
  set channel [open $file w]
  dict for {key value} $figures {
    puts $channel "$key $value"
  }
  close $channel
}

proc read_figures {file} {
  set figures [dict create]
  set channel [open $file r]
  while {[gets $channel line] >= 0} {
    dict set figures [lrange $line 0 end-1] [lindex $line end]
  }
  close $channel
  return $figures
}
