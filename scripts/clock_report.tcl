# Clock insertion delay and skew at the register clock pins of a database with its trees built,
# at one corner a session, held against the specification's clock tree targets
source [file join [file dirname [info script]] .. flow settings.tcl]

set database $::env(CLOCK_DB)
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set report_file [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : "[file rootname $database]_clocks_$corner.rpt"}]

# Targets
# Skew is the spread of late arrivals over a clock's register clock pins, and insertion delay
# the latest of them, both with the grade's derates. The environment may set other limits.
set skew_limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT_PS)] ? $::env(CLOCK_SKEW_LIMIT_PS) : 60}]
set insertion_limits [expr {[info exists ::env(CLOCK_INSERTION_LIMITS_PS)] ? $::env(CLOCK_INSERTION_LIMITS_PS) : {clk 380 clk_lite 450}}]

# Libraries at the fast corner
# The same Vt groups as at the slow corner. The SRAMs have one view, read at both corners.
proc read_fast_libraries {} {
  global platform macro_masters fast_libraries
  set fast_libraries {}
  foreach vt {LVT SLVT} {
    lappend fast_libraries [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_FF_nldm_*.lib]
    foreach group {INVBUF SIMPLE AO OA} {
      lappend fast_libraries [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib.gz]
    }
  }
  foreach macro $macro_masters {
    lappend fast_libraries $platform/lib/NLDM/$macro.lib
  }
  foreach library $fast_libraries {
    read_liberty $library
  }
}

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
switch $corner {
  slow {
    read_slow_libraries
    set libraries $slow_libraries
  }
  fast {
    read_fast_libraries
    set libraries $fast_libraries
    # The grade adds its early derate on clock cells at the fast corner.
    set ::SIGNOFF_CORNER FF
  }
  default {
    puts "FAIL corner $corner is neither slow nor fast"
    exit 1
  }
}
read_db $database

# Functional mode on the built tree
set ::clock_tree_built 1
read_sdc -mode func $func_sdc
define_scene func_$corner -mode func -liberty $libraries
set_mode func
set_propagated_clock [all_clocks]

# Parasitics
source $platform/setRC.tcl
set_wire_rc -signal -layers {M3 M4}
set_wire_rc -clock -layers $clock_layers
if {$parasitics eq "extracted"} {
  extract_for_timing -ext_model_file $platform/rcx_patterns.rules
} elseif {$parasitics eq "global_routing"} {
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  global_route
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Clock pins by kind
# Registers are the tree's sinks. Macros, clock gates and the divider, whose outputs feed a
# clock, are reported apart.
set divider_cells {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $clock is_generated]} {
      foreach cell [get_fanin -to $source -flat -only_cells] {
        lappend divider_cells [get_full_name $cell]
      }
    }
  }
}

proc clock_pins {clock} {
  global macro_masters divider_cells
  set pins [dict create register {} macro {} gate {}]
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    set cell [$pin instance]
    set master [get_property $cell ref_name]
    if {$master in $macro_masters} {
      dict lappend pins macro $pin
    } elseif {[string match ICG* $master] || [get_full_name $cell] in $divider_cells} {
      dict lappend pins gate $pin
    } else {
      dict lappend pins register $pin
    }
  }
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == CLK"] {
    if {[get_name $clock] in [lmap other [get_property $pin clocks] {get_name $other}]} {
      dict lappend pins gate $pin
    }
  }
  return $pins
}

proc arrival_figures {pins} {
  set late {}
  set early {}
  foreach pin $pins {
    set max [get_property $pin arrival_max_rise]
    set min [get_property $pin arrival_min_rise]
    if {$max eq "" || $min eq ""} {
      continue
    }
    lappend late $max
    lappend early $min
  }
  if {![llength $late]} {
    return {}
  }
  set count [llength $late]
  set mean [expr {([tcl::mathop::+ {*}$late] + [tcl::mathop::+ {*}$early]) / (2.0 * $count)}]
  list $count $mean [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]
}

proc report_clocks {channel label} {
  puts $channel "$label"
  puts $channel [format "%-9s %-9s %6s %9s %9s %9s %9s" clock pins count mean_ps late_min late_max spread_ps]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    dict for {kind pins} [clock_pins $clock] {
      set figures [arrival_figures $pins]
      if {![llength $figures]} {
        continue
      }
      lassign $figures count mean late_min late_max early_min early_max
      puts $channel [format "%-9s %-9s %6d %9.1f %9.1f %9.1f %9.1f" $name $kind $count $mean $late_min $late_max \
        [expr {$late_max - $late_min}]]
    }
  }
  puts $channel ""
}

# Verdicts
set verdicts {}
set failed 0
proc judge {name value limit} {
  global verdicts failed
  if {$value ne "" && $value <= $limit} {
    set verdict PASS
  } else {
    set verdict FAIL
    incr failed
  }
  set shown [expr {$value eq "" ? "no figure" : [format "%.1f ps" $value]}]
  lappend verdicts [format "%s %-30s %12s  limit %s ps" $verdict $name $shown $limit]
}
dict for {name limit} $insertion_limits {
  set clock [get_clocks -quiet $name]
  set figures {}
  if {[llength $clock]} {
    set figures [arrival_figures [dict get [clock_pins $clock] register]]
  }
  if {[llength $figures]} {
    lassign $figures count mean late_min late_max
    judge "$corner $name insertion" $late_max $limit
    judge "$corner $name skew" [expr {$late_max - $late_min}] $skew_limit
  } else {
    judge "$corner $name insertion" "" $limit
    judge "$corner $name skew" "" $skew_limit
  }
}

set channel [open $report_file w]
puts $channel "database [file tail $database], parasitics $parasitics, $corner corner"
puts $channel "mean is midway between early and late arrival, spread is the range of late arrivals"
puts $channel ""
puts $channel [join $verdicts \n]
puts $channel ""
report_clocks $channel "With the grade's derates"
puts $channel "Earliest and latest register clock pins, late arrival with the grade's derates"
foreach clock [all_clocks] {
  set arrivals {}
  foreach pin [dict get [clock_pins $clock] register] {
    set max [get_property $pin arrival_max_rise]
    if {$max ne ""} {
      lappend arrivals [list $max [get_full_name $pin]]
    }
  }
  set arrivals [lsort -real -index 0 $arrivals]
  foreach entry [concat [lrange $arrivals 0 2] [lrange $arrivals end-2 end]] {
    puts $channel [format "%-9s %9.1f  %s" [get_name $clock] {*}$entry]
  }
}
puts $channel ""
puts $channel "Timer skew between connected registers, derates, uncertainty and CRPR included"
puts $channel [with_output_to_variable skew {report_clock_skew -setup}]
puts $channel $skew

# Without derates
# The tree's own balance, as the builder sees it, shows once the grade's derates are taken off.
unset_timing_derate
report_clocks $channel "Without derates"
close $channel

set channel [open $report_file r]
puts [read $channel]
close $channel
exit [expr {$failed > 0}]
