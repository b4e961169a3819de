# Setup, hold, slew and load of a routed database before and after a list of its buffers is
# taken out
source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count [expr {[info exists ::env(LAYOUT_THREADS)] ? $::env(LAYOUT_THREADS) : $threads}]

set database $::env(REMOVAL_DB)
set list_file $::env(REMOVAL_LIST)
set report_file $::env(REMOVAL_REPORT)
file delete -force $report_file

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_slow_libraries
read_db $database
set ::clock_tree_built 1
read_timing_modes {slow fast}
set_wire_estimates

# Buffers to take out
# The removal command takes every buffer of the block when it is given none, so the list must
# name buffers of this database and nothing else.
set handle [open $list_file]
set names [split [string trim [read $handle]] "\n"]
close $handle
if {[llength $names] == 0 || [lindex $names 0] eq ""} {
  error "$list_file names no buffer"
}
set slack_only [expr {[info exists ::env(REMOVAL_SLACK_ONLY)] && $::env(REMOVAL_SLACK_ONLY) ne ""}]
set block [ord::get_db_block]
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "$name of $list_file is not in $database"
  }
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master] && !($slack_only && [regexp {^(CK)?INV} $master])} {
    error "$name of $list_file is a $master, not a buffer"
  }
}
set buffers [get_cells $names]
if {[llength $buffers] != [llength $names]} {
  error "the timer finds [llength $buffers] of the [llength $names] cells of $list_file"
}

# Figures
# Wires are estimated from the placement before and after, since the joined nets have no route.
proc figures {channel prefix} {
  estimate_parasitics -placement
  report_mode_slack $channel $prefix
  puts $channel "${prefix}max_slew_violations [sta::max_slew_violation_count]"
  puts $channel [format "%smax_slew_slack_ps %.1f" $prefix [sta::max_slew_check_slack]]
  puts $channel "${prefix}max_capacitance_violations [sta::max_capacitance_violation_count]"
  puts $channel "${prefix}instances [llength [[ord::get_db_block] getInsts]]"
}

set report [open $report_file w]
puts $report "listed_cells [llength $names]"
figures $report "before_"

# Setup slack through the listed cells
set slacks {}
foreach name $names {
  set value [get_property [get_pins $name/Y] slack_max]
  if {$value ne "" && $value ne "INF" && abs($value) < 1e6} {
    lappend slacks $value
  }
}
set slacks [lsort -real $slacks]
set timed [llength $slacks]
puts $report "timed_cells $timed"
if {$timed > 0} {
  puts $report [format "cell_worst_setup_slack_ps %.1f" [lindex $slacks 0]]
  puts $report [format "cell_median_setup_slack_ps %.1f" [lindex $slacks [expr {$timed / 2}]]]
  foreach bound {0 25 50 100} {
    set under 0
    foreach value $slacks {
      if {$value < $bound} {
        incr under
      }
    }
    puts $report "cells_under_${bound}_ps $under"
  }
}
flush $report

# Removal
if {!$slack_only} {
  remove_buffers $buffers
  set left 0
  foreach name $names {
    if {[$block findInst $name] ne "NULL"} {
      incr left
    }
  }
  puts $report "removed_buffers [expr {[llength $names] - $left}]"
  puts $report "kept_buffers $left"
  figures $report "after_"
  report_check_types -max_slew -max_capacitance -violators > [file rootname $report_file]_limits.rpt
}
close $report
