# Scan chains stitched again by clock leaf once the tree is built
# A link between two clock leaves needed hold buffers far more often than one inside a leaf
# (9,234 of 11,203 against 25 of 8,796, run route-5), so most links here stay inside a leaf.

source [file join [file dirname [info script]] scan_common.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 16
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend scan_flops $inst
  }
}

# Leaves by domain
array set domain_leaves {}
array set leaf_flops {}
foreach inst $scan_flops {
  set leaf [pin_net $inst CLK]
  set domain [clock_domain $leaf]
  if {$domain ni {clk clk_lite}} {
    error "scan flops clocked from $domain"
  }
  set key [$leaf getName]
  if {![info exists leaf_flops($key)]} {
    lappend domain_leaves($domain) $key
  }
  lappend leaf_flops($key) $inst
}
set domain_sizes {}
foreach domain {clk clk_lite} {
  set size 0
  foreach leaf $domain_leaves($domain) {
    incr size [llength $leaf_flops($leaf)]
  }
  dict set domain_sizes $domain $size
  puts "domain $domain: $size flops on [llength $domain_leaves($domain)] leaves"
}
array set domain_chains [domain_chain_counts [dict get $domain_sizes clk] [dict get $domain_sizes clk_lite] $chain_count]

proc leaf_centre {leaf} {
  global leaf_flops
  set x 0
  set y 0
  foreach inst $leaf_flops($leaf) {
    lassign [inst_centre $inst] fx fy
    set x [expr {$x + $fx}]
    set y [expr {$y + $fy}]
  }
  set count [llength $leaf_flops($leaf)]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Flops of a run of leaf pieces in y order, rising or falling
# A piece is a leaf with the flops of it that fall to one chain. Inside a piece each next
# flop is the nearest one left, from where the chain stands.
proc piece_centre {flops} {
  set x 0
  set y 0
  foreach inst $flops {
    lassign [inst_centre $inst] fx fy
    set x [expr {$x + $fx}]
    set y [expr {$y + $fy}]
  }
  return [list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]
}

proc piece_run {pieces rising here} {
  set direction [expr {$rising ? "-increasing" : "-decreasing"}]
  set keyed {}
  foreach flops $pieces {
    lappend keyed [list [lindex [piece_centre $flops] 1] $flops]
  }
  set order {}
  foreach item [lsort -integer $direction -index 0 $keyed] {
    set left [lmap inst [lindex $item 1] {list $inst {*}[inst_centre $inst]}]
    while {[llength $left]} {
      set best 0
      set best_distance -1
      for {set i 0} {$i < [llength $left]} {incr i} {
        set flop [lindex $left $i]
        set distance [expr {abs([lindex $flop 1] - [lindex $here 0]) + abs([lindex $flop 2] - [lindex $here 1])}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $i
          set best_distance $distance
        }
      }
      set flop [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend order [lindex $flop 0]
      set here [lrange $flop 1 2]
    }
  }
  return $order
}

# Pieces of a run of flops that lie leaf by leaf
proc pieces_of {flops} {
  set pieces {}
  set piece {}
  set leaf ""
  foreach inst $flops {
    set this [[pin_net $inst CLK] getName]
    if {$this ne $leaf && [llength $piece]} {
      lappend pieces $piece
      set piece {}
    }
    lappend piece $inst
    set leaf $this
  }
  if {[llength $piece]} {
    lappend pieces $piece
  }
  return $pieces
}

# Columns
# A domain's leaves are sorted by their centre's x, their flops laid out leaf by leaf, and the
# run cut into one column of exact length for each chain. A chain then runs up the left half
# of its column's pieces and down the right half, so both its ends lie at the south edge with
# the scan ports.
set chains {}
set chain_domains {}
foreach domain {clk clk_lite} {
  set count $domain_chains($domain)
  set keyed {}
  foreach leaf $domain_leaves($domain) {
    lappend keyed [list [lindex [leaf_centre $leaf] 0] $leaf]
  }
  set run {}
  foreach item [lsort -integer -index 0 $keyed] {
    set keyed_flops [lmap inst $leaf_flops([lindex $item 1]) {list [lindex [inst_centre $inst] 0] $inst}]
    lappend run {*}[lmap item [lsort -integer -index 0 $keyed_flops] {lindex $item 1}]
  }
  set total [llength $run]
  for {set k 0} {$k < $count} {incr k} {
    set column [lrange $run [expr {$total * $k / $count}] [expr {$total * ($k + 1) / $count - 1}]]
    set middle [expr {[llength $column] / 2}]
    set left [pieces_of [lrange $column 0 [expr {$middle - 1}]]]
    set right [pieces_of [lrange $column $middle end]]
    set rising [piece_run $left 1 [inst_centre [lindex $column 0]]]
    set falling [piece_run $right 0 [inst_centre [lindex $rising end]]]
    lappend chains [concat $rising $falling]
    lappend chain_domains $domain
  }
}

# Chain ends
set chains [lmap chain $chains k [lsearch -all $chains *] {orient_chain $chain $k}]

# Chain starts and ends of the placed block
# Each chain starts at its scan_in port's net, or at the port buffer's output where the port
# has one, and ends at the port buffer of scan_out. What stood between them and the old chain
# ends goes with the old links, since repair had mixed inverting cells into those paths.
proc chain_start_net {k} {
  global block
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [pin_net $inst Y]
    }
  }
  return $net
}

proc chain_end_pin {k} {
  global block
  set net [[$block findBTerm "scan_out\[$k\]"] getNet]
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] || [llength [$net getITerms]] != 1} {
    error "scan_out\[$k\] has no port buffer of its own"
  }
  return [[$driver getInst] findITerm A]
}

set start_nets {}
set end_pins {}
for {set k 0} {$k < $chain_count} {incr k} {
  lappend start_nets [chain_start_net $k]
  lappend end_pins [chain_end_pin $k]
}

# Old links
# Every scan input is taken off its net, and the buffers that only served the old links go.
set old_nets {}
foreach inst $scan_flops {
  set iterm [$inst findITerm SI]
  if {[$iterm getNet] ne "NULL"} {
    lappend old_nets [$iterm getNet]
    $iterm disconnect
  }
}
foreach iterm $end_pins {
  lappend old_nets [$iterm getNet]
  $iterm disconnect
}
set kept_nets [lmap net $start_nets {$net getName}]
set removed 0
while {[llength $old_nets]} {
  set net [lindex $old_nets 0]
  set old_nets [lrange $old_nets 1 end]
  if {[$net getName] in $kept_nets || [llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
    continue
  }
  set input [pin_net $inst A]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
  if {$input ne "NULL"} {
    lappend old_nets $input
  }
}
puts "buffers of the old links removed: $removed"

# New links
for {set k 0} {$k < $chain_count} {incr k} {
  set previous_net [lindex $start_nets $k]
  foreach inst [lindex $chains $k] {
    [$inst findITerm SI] connect $previous_net
    set previous_net [pin_net $inst QN]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "scan_order_link_[$inst getId]"]
      [$inst findITerm QN] connect $previous_net
    }
  }
  [lindex $end_pins $k] connect $previous_net
}

# Chain list
write_chain_list $results_dir/scan_chains.txt $chains $chain_domains

# Report
set report [open $results_dir/8_scan.rpt w]
set dbu [$block getDbUnitsPerMicron]
puts $report "scan_flops [llength $scan_flops]"
puts $report "old_link_buffers_removed $removed"
set all_cross 0
for {set k 0} {$k < $chain_count} {incr k} {
  set chain [lindex $chains $k]
  set wire 0
  set longest_link 0
  set cross 0
  for {set i 1} {$i < [llength $chain]} {incr i} {
    set from [lindex $chain [expr {$i - 1}]]
    set to [lindex $chain $i]
    set link [distance [inst_centre $from] [inst_centre $to]]
    incr wire $link
    set longest_link [expr {max($longest_link, $link)}]
    if {[pin_net $from CLK] ne [pin_net $to CLK]} {
      incr cross
    }
  }
  incr all_cross $cross
  puts $report [format "chain_%d %s flops %d links_um %.0f longest_link_um %.1f links_between_leaves %d" $k \
    [lindex $chain_domains $k] [llength $chain] [expr {double($wire) / $dbu}] [expr {double($longest_link) / $dbu}] $cross]
}
puts $report "links_between_leaves $all_cross"
close $report
