# Check of a Liberty view of the final block against the timing inside it, at one corner
# A top that holds only the block's cell reads the view with no derate of its own, puts every
# data port at the edge of clk as the inside timing did, and must find each port's figures and
# the clock tree's within the tolerance of those inside.
source [file join [file dirname [info script]] handoff_timing.tcl]

set design buxton_iqe
set corner $::env(HANDOFF_CORNER)
set liberty $::env(HANDOFF_LIBERTY)
set report_file $::env(HANDOFF_REPORT)

# Tolerance
# The view may be up to 1.5 ps optimistic, which covers the table interpolation and the two
# timers, and up to 8 ps pessimistic, since the model writer's setup and hold checks stand up
# to 7 ps above the timing inside on a few inputs (route-5).
set optimistic_ps 1.5
set pessimistic_ps 8.0

# Ports left out
# rst_n and lite_rst_n are bounded inside by a maximum delay that ignores the clock tree. The
# view gives them a setup check against clk, which counts the tree, and can't hold that bound.
set unmodelled {rst_n lite_rst_n}

set inside [read_figures $::env(HANDOFF_FIGURES)]
set period [dict get $inside period]
set load [dict get $inside load]
dict unset inside period
dict unset inside load

# Top of the block's cell
# Its ports are the block's, as the hand-off netlist declares them.
set wrapper [file rootname $report_file].v
set netlist [open $::env(HANDOFF_NETLIST) r]
set declarations {}
set names {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(\[[^\]]*\]\s*)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
    lappend declarations "  $direction $range$name;"
    lappend names $name
  } elseif {[llength $names] > 0 && ![regexp {^\s*$} $line]} {
    break
  }
}
close $netlist
if {[llength $names] == 0} {
  error "no port declaration in $::env(HANDOFF_NETLIST)"
}
set channel [open $wrapper w]
puts $channel "module ${design}_top ([join $names {, }]);"
puts $channel [join $declarations "\n"]
puts $channel "  $design u_block ([join [lmap name $names {string cat ".$name" "($name)"}] {, }]);"
puts $channel "endmodule"
close $channel

read_liberty $liberty
read_verilog $wrapper
link_design ${design}_top
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [all_clocks]
set_port_references clk $load
set view [port_figures $period]

# Clock tree path tables of the view at a clock slew of 0
set channel [open $liberty r]
set text [read $channel]
close $channel
foreach type {min_clock_tree_path max_clock_tree_path} {
  set group_pattern "timing_type\\s*:\\s*$type\\s*;"
  if {![regexp -indices $group_pattern $text found]} {
    error "$liberty has no $type group"
  }
  set group [string range $text [lindex $found 1] [expr {[lindex $found 1] + 2000}]]
  foreach edge {rise fall} {
    set table_pattern [string map [list EDGE $edge] {cell_EDGE\([^)]*\)\s*\{\s*values\("([-0-9.eE+]+)}]
    if {![regexp $table_pattern $group -> value]} {
      error "$liberty has no cell_$edge table in its $type group"
    }
    dict set view [list clk $type $edge] $value
  }
}

# Comparison
# A positive difference is pessimistic for a setup time, a hold time, a late arrival and the
# latest clock, and a negative one for an early arrival and the earliest clock.
set compared 0
set faults {}
set left_out 0
set worst_optimism 0.0
set worst_pessimism 0.0
set report [open $report_file w]
puts $report "# port figure, inside the block (ps), view (ps), view less inside (ps)"
dict for {key value} $inside {
  if {[lindex $key 0] in $unmodelled} {
    incr left_out
    puts $report "$key $value [expr {[dict exists $view $key] ? [dict get $view $key] : "none"}] left out"
    continue
  }
  set seen [expr {[dict exists $view $key] ? [dict get $view $key] : "none"}]
  if {$value eq "none" || $seen eq "none"} {
    puts $report "$key $value $seen -"
    if {$value ne $seen} {
      lappend faults "$key: $seen in the view, $value inside"
    }
    continue
  }
  incr compared
  set difference [expr {$seen - $value}]
  set sense [expr {[lindex $key 1] in {early min_clock_tree_path} ? -1 : 1}]
  set pessimism [expr {$sense * $difference}]
  puts $report [format "%s %.2f %.2f %.2f" $key $value $seen $difference]
  set worst_optimism [expr {min($worst_optimism, $pessimism)}]
  set worst_pessimism [expr {max($worst_pessimism, $pessimism)}]
  if {$pessimism < -$optimistic_ps || $pessimism > $pessimistic_ps} {
    lappend faults [format "%s: %.2f ps in the view, %.2f ps inside" $key $seen $value]
  }
}
close $report
if {$compared == 0} {
  lappend faults "no figure compared"
}

puts [format "handoff_liberty_check: %s, %d figures compared, %d left out; at worst %.2f ps optimistic and %.2f ps pessimistic; %d outside %.1f and %.1f ps" \
  $corner $compared $left_out [expr {-$worst_optimism}] $worst_pessimism [llength $faults] $optimistic_ps $pessimistic_ps]
if {[llength $faults] > 0} {
  error "[file tail $liberty] differs from the timing inside the block: [join [lrange $faults 0 9] {; }]"
}
