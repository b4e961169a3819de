# Limits on the sign-off's extraction
# This session's extraction reads about 1.5% less resistance and capacitance on long nets than
# OpenROAD's extractor, which the sign-off reads, so a net that the repair rounds had brought
# just under the slew limit came out over it at sign-off (80.7 ps against 77.8 ps at a register's
# D pin behind 67 um of wire, trial r18). The block is extracted that way, and the driver of each
# net over a limit there takes the next larger size of its kind and threshold. No buffer is
# added on a data net: buffers that a repair added on those parasitics got no wire estimate
# and were placed where their own nets went over the limit (131 ps in trial r19).

proc sign_off_extraction {spef} {
  global results_dir
  write_def $results_dir/10_eco_rcx.def
  exec env RCX_DEF=$results_dir/10_eco_rcx.def RCX_SPEF=$spef PD_DIR=$results_dir \
    $::env(OPENROAD) -no_init -exit [file join $::repo flow rcx.tcl] >> $results_dir/10_eco_rcx.log 2>@1
  read_spef $spef
}

# Pins over a limit, from the timer's report of each kind
proc limit_violators {} {
  global results_dir
  set pins {}
  foreach kind {max_slew max_capacitance} {
    report_check_types -$kind -violators > $results_dir/10_eco_rcx_$kind.rpt
    set handle [open $results_dir/10_eco_rcx_$kind.rpt]
    while {[gets $handle line] >= 0} {
      if {[string match *VIOLATED* $line]} {
        lappend pins [lindex $line 0]
      }
    }
    close $handle
  }
  lsort -unique $pins
}

# Next larger cell of the same kind and threshold, or nothing at the largest
proc larger_master {master} {
  if {![regexp {^([A-Z]+[0-9]*)x[0-9a-z]+_(ASAP7_75t_[A-Z]+)$} $master -> kind flavour]} {
    return ""
  }
  set cell [lindex [get_lib_cells */$master] 0]
  set area [get_property $cell area]
  set best ""
  set best_area 0.0
  foreach other [sta::find_equiv_cells $cell] {
    set name [get_name $other]
    if {![regexp "^${kind}x\[0-9a-z\]+_${flavour}\$" $name] || [string match *xp* $name]} {
      continue
    }
    set other_area [get_property $other area]
    if {$other_area > $area && ($best eq "" || $other_area < $best_area)} {
      set best $name
      set best_area $other_area
    }
  }
  return $best
}

# Clock nets whose driver has no larger size
# The tree buffer shares its loads with a copy of itself beside it, cut along x or y where the
# two groups spread least, and both nets keep the original's layers and rule. Its reach, which
# the tree stage bounds, can stay short while loads on both sides give the net twice that wire:
# 75 and 67 um either way from a BUFx24 gave 59.6 ps at the far load (run route-14).
proc split_clock_net {inst} {
  global clock_layers
  set block [ord::get_db_block]
  set net [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[$net getSigType] ne "CLOCK" || [llength $loads] < 2} {
    return 0
  }
  set best ""
  foreach axis {1 2} {
    set keyed [lmap iterm $loads {list [lindex [$iterm getAvgXY] $axis] $iterm}]
    set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
    for {set cut 1} {$cut < [llength $sorted]} {incr cut} {
      set groups [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]]
      set cost 0
      foreach group $groups {
        set xs [lmap iterm $group {lindex [$iterm getAvgXY] 1}]
        set ys [lmap iterm $group {lindex [$iterm getAvgXY] 2}]
        set cost [expr {max($cost, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
          + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
      }
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost [lindex $groups 1]]
      }
    }
  }
  set input_net [[$inst findITerm A] getNet]
  set count 0
  while {[$block findInst "[$inst getName]_split$count"] ne "NULL"} {
    incr count
  }
  set name [$inst getName]_split$count
  set copy [odb::dbInst_create $block [$inst getMaster] $name]
  set copy_net [odb::dbNet_create $block ${name}_net]
  $copy_net setSigType CLOCK
  if {[$net getNonDefaultRule] ne "NULL"} {
    $copy_net setNonDefaultRule [$net getNonDefaultRule]
  }
  $copy setLocation {*}[$inst getLocation]
  $copy setPlacementStatus PLACED
  [$copy findITerm A] connect $input_net
  [$copy findITerm Y] connect $copy_net
  foreach iterm [lindex $best 1] {
    $iterm disconnect
    $iterm connect $copy_net
  }
  foreach changed [list $net $input_net] {
    if {[$changed getWire] ne "NULL"} {
      odb::dbWire_destroy [$changed getWire]
    }
  }
  keep_net_layers [join $clock_layers -] [get_nets [list [$net getName] [$copy_net getName]]]
  puts "rcx: $name takes [llength [lindex $best 1]] of the [llength $loads] loads of [$net getName]"
  return 1
}

proc resize_over_limits {report rounds {prefix rcx_}} {
  global results_dir clock_nets_split
  sta::make_equiv_cells [get_libs *]
  set resized 0
  set split 0
  for {set round 1} {$round <= $rounds} {incr round} {
    sign_off_extraction $results_dir/10_eco_rcx.spef
    set pins [limit_violators]
    puts $report "${prefix}round_${round}_pins_over_limits [llength $pins]"
    if {$round == 1} {
      report_mode_slack $report $prefix
    }
    flush $report
    if {[llength $pins] == 0 || $round == $rounds} {
      break
    }
    set drivers [dict create]
    foreach name $pins {
      set pin [get_pins $name]
      if {[get_property $pin direction] eq "output"} {
        set driver $pin
      } else {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      }
      if {[llength $driver] != 1} {
        puts "rcx: no single cell drives $name"
        continue
      }
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
    set changes 0
    global_route -start_incremental
    foreach name [dict keys $drivers] {
      set inst [[ord::get_db_block] findInst $name]
      set larger [larger_master [[$inst getMaster] getName]]
      if {$larger eq "" && ![$inst isDoNotTouch] && [split_clock_net $inst]} {
        incr split
        incr changes
        continue
      }
      if {$larger eq "" || [$inst isDoNotTouch]} {
        puts "rcx: $name ([[$inst getMaster] getName]) has no larger size to take"
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster $larger]
      incr resized
      incr changes
    }
    detailed_placement
    global_route -end_incremental
    detailed_route
    if {$changes == 0} {
      break
    }
  }
  puts $report "${prefix}clock_nets_split $split"
  set clock_nets_split $split
  return $resized
}
