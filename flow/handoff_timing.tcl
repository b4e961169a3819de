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

# Hand-off constraints without the ports' budgets, drivers and loads
# The commands are run one by one, so that those can be left out.
proc read_sdc_without_ports {file} {
  set channel [open $file r]
  set command ""
  while {[gets $channel line] >= 0} {
    if {$command eq "" && [regexp {^\s*(#|$)} $line]} {
      continue
    }
    append command $line
    if {[string index $command end] eq "\\"} {
      set command [string range $command 0 end-1]
      continue
    }
    if {[lindex [split [string trim $command]] 0] ni {set_input_delay set_output_delay set_driving_cell set_load}} {
      uplevel #0 $command
    }
    set command ""
  }
  close $channel
}

# Every data port at the edge of a clock
# Inputs arrive and outputs are required at the edge with no slew and no uncertainty, as the
# model writer times them, and outputs drive the given load.
proc set_port_references {clock load} {
  set data_inputs {}
  foreach port [all_inputs] {
    if {![sta::is_clock_src [sta::get_port_pin $port]]} {
      lappend data_inputs $port
    }
  }
  set_input_delay 0 -clock $clock $data_inputs
  set_output_delay 0 -clock $clock [all_outputs]
  set_load $load [all_outputs]
  set_clock_uncertainty 0 [all_clocks]
}

# Each port's figures at the edge of clk, in ps
# For an input, the time before the edge by which it must arrive (setup) and after which it must
# hold (hold); for an output, its latest and earliest arrival.
proc port_figures {period} {
  set figures [dict create]
  foreach port [timed_ports] {
    set name [get_full_name $port]
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]
    if {[get_property $port direction] eq "input"} {
      dict set figures [list $name setup] [expr {[finite $setup] ? $period - $setup : "none"}]
      dict set figures [list $name hold] [expr {[finite $hold] ? -$hold : "none"}]
    } else {
      dict set figures [list $name late] [expr {[finite $setup] ? $period - $setup : "none"}]
      dict set figures [list $name early] [expr {[finite $hold] ? $hold : "none"}]
    }
  }
  return $figures
}

# Clock latency at the registers that take a rising edge, in ps
# The latest and earliest over those registers, of a rising and of a falling clock, as the model
# writer gives the clock tree. Each register counts from its own clock's edge.
proc clock_latency_extremes {} {
  set latest_rise ""
  set latest_fall ""
  set earliest_rise ""
  set earliest_fall ""
  foreach clock [all_clocks] {
    set rise_edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set fall_edge [sta::time_sta_ui [lindex [$clock waveform] 1]]
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
      set max_rise [expr {[get_property $pin arrival_max_rise] - $rise_edge}]
      set max_fall [expr {[get_property $pin arrival_max_fall] - $fall_edge}]
      set min_rise [expr {[get_property $pin arrival_min_rise] - $rise_edge}]
      set min_fall [expr {[get_property $pin arrival_min_fall] - $fall_edge}]
      set latest_rise [expr {$latest_rise eq "" ? $max_rise : max($latest_rise, $max_rise)}]
      set latest_fall [expr {$latest_fall eq "" ? $max_fall : max($latest_fall, $max_fall)}]
      set earliest_rise [expr {$earliest_rise eq "" ? $min_rise : min($earliest_rise, $min_rise)}]
      set earliest_fall [expr {$earliest_fall eq "" ? $min_fall : min($earliest_fall, $min_fall)}]
    }
  }
  if {$latest_rise eq ""} {
    error "no register takes a rising clock edge"
  }
  return [list $latest_rise $latest_fall $earliest_rise $earliest_fall]
}
