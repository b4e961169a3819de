# Hold slack of one routed netlist by each stage's parasitics against the sign-off extraction
source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count [expr {[info exists ::env(LAYOUT_THREADS)] ? $::env(LAYOUT_THREADS) : $threads}]

set database $::env(CORRELATION_DB)
set spef_files [dict create slow $::env(SIGNOFF_SPEF_SLOW) fast $::env(SIGNOFF_SPEF_FAST)]
set table_file $::env(CORRELATION_TABLE)
set report_file $::env(CORRELATION_REPORT)
set window_low 0.0
set window_high [expr {[info exists ::env(CORRELATION_WINDOW_PS)] ? $::env(CORRELATION_WINDOW_PS) : 40.0}]
set margins {0 2 4 6 8 10 12}
file delete -force $table_file $report_file
foreach file [list $database {*}[dict values $spef_files]] {
  if {![file exists $file]} {
    error "$file does not exist"
  }
}
set start [clock milliseconds]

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
set extraction [list -ext_model_file $platform/rcx_patterns.rules]

# Endpoint slacks
# Each endpoint keeps its worst hold slack over both modes at a corner, in ps.
set scenes [dict create slow {func_slow shift_slow} fast {func_fast shift_fast}]
set slack [dict create]
set worst [dict create]
proc record_slacks {kind} {
  global scenes slack worst
  dict for {corner names} $scenes {
    set ends [dict create]
    foreach name $names {
      dict set worst $kind $name [expr {1e12 * [sta::worst_slack_scene [get_scenes $name] min]}]
      foreach end [sta::find_timing_paths -path_delay min -scenes [get_scenes $name] \
        -group_path_count 100000000 -endpoint_path_count 1] {
        set pin [get_full_name [$end pin]]
        set value [expr {1e12 * [$end slack]}]
        if {![dict exists $ends $pin] || $value < [dict get $ends $pin]} {
          dict set ends $pin $value
        }
      }
    }
    dict set slack $kind $corner $ends
  }
}

# Sign-off extraction
# It is read while no net has other parasitics, so that a net that the files lack stays bare.
set block [ord::get_db_block]
foreach {corner names} $scenes {
  foreach name $names {
    read_spef -corner $name [dict get $spef_files $corner]
  }
}
tee -quiet -variable annotation [list report_parasitic_annotation -report_unannotated]
set bare {}
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set term NULL
  if {[regexp {^(.*[^\\])/([^/]+)$} $name -> inst_name pin_name]} {
    set inst [$block findInst [regsub -all {\\(.)} $inst_name {\1}]]
    if {$inst ne "NULL"} {
      set term [$inst findITerm $pin_name]
    }
  } else {
    set term [$block findBTerm [regsub -all {\\(.)} $name {\1}]]
  }
  if {$term eq "NULL"} {
    error "the annotation report names $name, which the database does not hold"
  }
  set net [$term getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend bare $name
  }
}
if {[llength $bare]} {
  error "the sign-off parasitics leave [llength $bare] driven nets bare, first [lindex $bare 0]"
}
record_slacks signoff

# Tree stage
estimate_parasitics -placement
record_slacks placement

# Routed repair
# Its reports extract every net exactly, and its rounds only the nets that can decide timing,
# so both forms are measured.
extract_for_timing {*}$extraction
record_slacks extracted
extract_as_repair {*}$extraction
record_slacks selective

# Global route of the same netlist
# The router keeps nets that already have wires, so the detailed routes and guides are taken
# off first. The layer rules of the long and clock nets are kept in the database.
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $net clearGuides
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_route
estimate_parasitics -global_routing
record_slacks global_route

# Same endpoints
set kinds {placement global_route extracted selective}
foreach kind $kinds {
  foreach corner {slow fast} {
    set count [dict size [dict get $slack $kind $corner]]
    set reference [dict size [dict get $slack signoff $corner]]
    if {$count != $reference} {
      error "$kind times $count hold endpoints at the $corner corner and the sign-off parasitics $reference"
    }
  }
}

# Table
set table [open $table_file w]
puts $table "corner endpoint signoff_ps placement_ps global_route_ps extracted_ps selective_ps"
foreach corner {slow fast} {
  dict for {pin reference} [dict get $slack signoff $corner] {
    set row [list $corner $pin [format %.2f $reference]]
    foreach kind $kinds {
      lappend row [format %.2f [dict get $slack $kind $corner $pin]]
    }
    puts $table [join $row " "]
  }
}
close $table

# Optimism
# Optimism is the estimate's slack less the sign-off's, over the endpoints whose sign-off slack
# lies in the window. A repair that leaves an endpoint at the margin by its estimate leaves it
# failing at sign-off wherever the optimism exceeds the margin.
proc rank {sorted share} {
  set index [expr {int(ceil($share * [llength $sorted])) - 1}]
  lindex $sorted [expr {max(0, $index)}]
}
set report [open $report_file w]
puts $report [format "database %s" $database]
puts $report [format "window_ps %.1f %.1f" $window_low $window_high]
foreach kind [list {*}$kinds signoff] {
  foreach name {func_slow shift_slow func_fast shift_fast} {
    puts $report [format "%s_%s_worst_hold_ps %.2f" $kind $name [dict get $worst $kind $name]]
  }
}
puts $report ""
puts $report [format "%-12s %-6s %7s %7s %7s %7s %7s %7s %7s %7s %s" estimate corner ends \
  mean_ps sigma_ps p50_ps p99_ps p99.9_ps max_ps min_ps "fails at margin [join $margins /] ps"]
foreach kind $kinds {
  foreach corner {slow fast} {
    set errors {}
    dict for {pin reference} [dict get $slack signoff $corner] {
      if {$reference >= $window_low && $reference <= $window_high} {
        lappend errors [expr {[dict get $slack $kind $corner $pin] - $reference}]
      }
    }
    set count [llength $errors]
    if {$count == 0} {
      error "no endpoint at the $corner corner has a sign-off hold slack from $window_low to $window_high ps"
    }
    set mean [expr {[tcl::mathop::+ {*}$errors] / $count}]
    set squares 0.0
    foreach value $errors {
      set squares [expr {$squares + ($value - $mean) ** 2}]
    }
    set sigma [expr {sqrt($squares / $count)}]
    set sorted [lsort -real $errors]
    set fails {}
    foreach margin $margins {
      set failing 0
      foreach value $errors {
        if {$value > $margin} {
          incr failing
        }
      }
      lappend fails $failing
    }
    puts $report [format "%-12s %-6s %7d %7.2f %7.2f %7.2f %7.2f %7.2f %7.2f %7.2f %s" $kind $corner $count \
      $mean $sigma [rank $sorted 0.5] [rank $sorted 0.99] [rank $sorted 0.999] [lindex $sorted end] \
      [lindex $sorted 0] [join $fails /]]
  }
}
puts $report ""
puts $report [format "run_s %.1f" [expr {([clock milliseconds] - $start) / 1000.0}]]
close $report
