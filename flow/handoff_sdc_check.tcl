# Stand-alone check of the hand-off constraints of one mode at one corner
# A fresh session reads the kit's libraries of the corner and the hand-off netlist, SPEF and
# constraints, and nothing of the project. Its slack must equal the block's under the project's
# own constraints: the worst setup and hold slack of the mode and every port's own.
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] handoff_timing.tcl]

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set handoff_sdc $::env(HANDOFF_SDC)
set block_figures [read_figures $::env(HANDOFF_SLACK)]
set report_file $::env(HANDOFF_REPORT)

# Both sessions read the same netlist and parasitics with the same timer, so the figures should
# agree to the rounding of the written numbers.
set tolerance_ps 0.5

read_corner_libraries $corner
read_verilog $::env(HANDOFF_NETLIST)
link_design $design
read_spef $::env(HANDOFF_SPEF)
read_sdc $handoff_sdc

set own_figures [slack_figures]

# Comparison
set compared 0
set faults {}
set largest 0.0
set report [open $report_file w]
puts $report "# figure, block under the project's constraints (ps), stand-alone (ps), difference (ps)"
dict for {key block} $block_figures {
  if {![dict exists $own_figures $key]} {
    lappend faults "$key: missing in the stand-alone session"
    continue
  }
  set own [dict get $own_figures $key]
  incr compared
  if {$own eq $block} {
    puts $report "$key $block $own 0.000"
  } elseif {[string is double -strict $block] && [string is double -strict $own]
            && ![string match -nocase *inf* "$block $own"]} {
    set difference [expr {$own - $block}]
    set largest [expr {max($largest, abs($difference))}]
    puts $report [format "%s %s %s %.3f" $key $block $own $difference]
    if {abs($difference) > $tolerance_ps} {
      lappend faults [format "%s: %s ps against %s ps" $key $own $block]
    }
  } else {
    puts $report "$key $block $own -"
    lappend faults "$key: $own against $block"
  }
}
dict for {key own} $own_figures {
  if {![dict exists $block_figures $key]} {
    lappend faults "$key: not in the block's figures"
  }
}
close $report
if {$compared == 0} {
  lappend faults "no figure compared"
}

puts [format "handoff_sdc_check: %s %s worst setup slack %s ps (block %s), worst hold slack %s ps (block %s)" $mode $corner \
  [dict get $own_figures worst_setup] [dict get $block_figures worst_setup] \
  [dict get $own_figures worst_hold] [dict get $block_figures worst_hold]]
puts [format "handoff_sdc_check: %s %s %d figures compared, largest difference %.3f ps, %d over %.1f ps" $mode $corner \
  $compared $largest [llength $faults] $tolerance_ps]
if {[llength $faults] > 0} {
  error "[file tail $handoff_sdc] does not time as the block's own constraints: [join [lrange $faults 0 9] {; }]"
}
