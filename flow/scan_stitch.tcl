# Scan chains stitched by location after global placement

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 16
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}

array set domain_flops {}
foreach inst $scan_flops {
  lappend domain_flops([clock_domain [pin_net $inst CLK]]) $inst
}
foreach domain [array names domain_flops] {
  puts "domain $domain: [llength $domain_flops($domain)] flops"
  if {$domain ni {clk clk_lite}} {
    error "scan flops clocked from $domain"
  }
}

# Chains per domain
array set domain_chains [domain_chain_counts [llength $domain_flops(clk)] [llength $domain_flops(clk_lite)] $chain_count]

# Snake order
# A domain's flops are cut into columns of equal count, one for each chain. A chain runs up
# the left half of its column and down the right half, so both its ends lie at the south
# edge with the scan ports. Each half is taken in horizontal bands as high as the flops' mean
# spacing, left to right and right to left in turn. Against one snake over the whole width,
# which crosses the macro rows, this cuts the longest link from 240 to about 70 um.
proc mean_spacing {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [inst_centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set area [expr {double([lindex $xs end] - [lindex $xs 0] + 1) * ([lindex $ys end] - [lindex $ys 0] + 1)}]
  return [expr {max(1, int(sqrt($area / [llength $insts])))}]
}

proc snake {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [inst_centre $inst] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

set chains {}
set chain_domains {}
foreach domain {clk clk_lite} {
  set band [mean_spacing $domain_flops($domain)]
  set keyed {}
  foreach inst $domain_flops($domain) {
    lappend keyed [list [lindex [inst_centre $inst] 0] $inst]
  }
  set by_x {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend by_x [lindex $item 1]
  }
  set count $domain_chains($domain)
  set total [llength $by_x]
  set start 0
  for {set k 0} {$k < $count} {incr k} {
    set end [expr {($total * ($k + 1)) / $count}]
    set middle [expr {($start + $end) / 2}]
    set rising [snake [lrange $by_x $start [expr {$middle - 1}]] $band]
    set falling [lreverse [snake [lrange $by_x $middle [expr {$end - 1}]] $band]]
    lappend chains [concat $rising $falling]
    lappend chain_domains $domain
    set start $end
  }
}

# Chain ends
set chains [lmap chain $chains k [lsearch -all $chains *] {orient_chain $chain $k}]

# Stitching
# Each scan input takes the previous flop's QN, so the data inverts at every stage.
set link_count 0
for {set k 0} {$k < $chain_count} {incr k} {
  set previous_net [[$block findBTerm "scan_in\[$k\]"] getNet]
  foreach inst [lindex $chains $k] {
    [$inst findITerm SI] connect $previous_net
    set previous_net [pin_net $inst QN]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "scan_link_${k}_$link_count"]
      [$inst findITerm QN] connect $previous_net
    }
    incr link_count
  }

  # Scan output
  # The RTL drives scan_out low through a buffer from a tie cell. The buffer now takes the
  # chain's last flop, and the tie cell goes once nothing else uses it.
  set out_net [[$block findBTerm "scan_out\[$k\]"] getNet]
  set driver [net_driver $out_net]
  set driver_inst [$driver getInst]
  set driver_master [[$driver_inst getMaster] getName]
  if {[string match TIE* $driver_master]} {
    $driver disconnect
    if {[llength [[$driver getNet] getITerms]] == 0} {
      odb::dbInst_destroy $driver_inst
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$k"]
    $buffer setLocation {*}[inst_centre [lindex $chains $k end]]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm Y] connect $out_net
  } elseif {[string match BUF* $driver_master]} {
    set input [$driver_inst findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $previous_net
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
      }
    }
  } else {
    error "scan_out\[$k\] is driven by $driver_master"
  }
}

# Scan enable
# The functional constraints time scan_en against the core clock, so it gets a tree of
# its own. The flops are split at the median of the longer side, twice at each
# level, and every part gets a buffer at its centre, down to leaves of at most 24 flops.
proc split_by_location {points} {
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $index $points]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

proc enable_node {points input_net} {
  global block enable_buffer_master enable_leaf_size enable_buffer_count
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 1]
    incr y [lindex $point 2]
  }
  set buffer [odb::dbInst_create $block $enable_buffer_master "scan_enable_buffer_$enable_buffer_count"]
  set net [odb::dbNet_create $block "scan_enable_$enable_buffer_count"]
  incr enable_buffer_count
  $buffer setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  if {[llength $points] <= $enable_leaf_size} {
    foreach point $points {
      [[lindex $point 0] findITerm SE] connect $net
    }
    return
  }
  set parts [list $points]
  for {set cut 0} {$cut < 2} {incr cut} {
    set next {}
    foreach part $parts {
      if {[llength $part] > $enable_leaf_size} {
        lappend next {*}[split_by_location $part]
      } else {
        lappend next $part
      }
    }
    set parts $next
  }
  foreach part $parts {
    enable_node $part $net
  }
}

set enable_net [[$block findBTerm scan_en] getNet]
set enable_loads [$enable_net getITerms]
if {[llength $enable_loads] == 1} {
  set port_buffer [[lindex $enable_loads 0] getInst]
  if {[string match BUF* [[$port_buffer getMaster] getName]]} {
    set enable_net [pin_net $port_buffer Y]
  }
}
set enable_buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set enable_leaf_size 24
set enable_buffer_count 0
set enable_points {}
foreach inst $scan_flops {
  lappend enable_points [list $inst {*}[inst_centre $inst]]
}
enable_node $enable_points $enable_net
global_connect
puts "scan enable buffers: $enable_buffer_count"

# Chain list
write_chain_list $results_dir/scan_chains_placed.txt $chains $chain_domains

# Report
set report [open $results_dir/6_scan.rpt w]
set dbu [$block getDbUnitsPerMicron]
puts $report "scan_flops [llength $scan_flops]"
puts $report "scan_enable_buffers $enable_buffer_count"
for {set k 0} {$k < $chain_count} {incr k} {
  set chain [lindex $chains $k]
  set wire 0
  set longest_link 0
  for {set i 1} {$i < [llength $chain]} {incr i} {
    set link [distance [inst_centre [lindex $chain [expr {$i - 1}]]] [inst_centre [lindex $chain $i]]]
    incr wire $link
    set longest_link [expr {max($longest_link, $link)}]
  }
  puts $report [format "chain_%d %s flops %d links_um %.0f longest_link_um %.1f" $k [lindex $chain_domains $k] \
    [llength $chain] [expr {double($wire) / $dbu}] [expr {double($longest_link) / $dbu}]]
}
close $report
