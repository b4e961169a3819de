# Scan helpers shared by the swap, the first stitch after placement and the order after the tree

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock domains
# Each flop's clock is traced back through clock gates and buffers to the clk port or to
# the register clock's select cell.
array set net_domain {}
proc clock_domain {net} {
  global net_domain
  set key [$net getId]
  if {[info exists net_domain($key)]} {
    return $net_domain($key)
  }
  if {[llength [$net getBTerms]] > 0} {
    set domain [[lindex [$net getBTerms] 0] getName]
  } else {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      set domain "undriven:[$net getName]"
    } else {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match {u_clk_div*u_clk_select} [$inst getName]]} {
        set domain clk_lite
      } elseif {[string match ICG* $master]} {
        set domain [clock_domain [pin_net $inst CLK]]
      } else {
        set inputs {}
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
          }
        }
        if {[llength $inputs] == 1} {
          set domain [clock_domain [lindex $inputs 0]]
        } else {
          set domain "unknown:[$inst getName]"
        }
      }
    }
  }
  set net_domain($key) $domain
  return $domain
}

proc is_first_retime_stage {inst} {
  return [string match {u_*reset*sync/retime_stage1*} [string map {\\ {}} [$inst getName]]]
}

proc port_centre {name} {
  global block
  set box [[$block findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Chains per domain
# The register domain gets the number of chains that gives the shortest longest chain.
proc domain_chain_counts {core_count lite_count chain_count} {
  set best_longest 0
  for {set lite_chains 1} {$lite_chains < $chain_count} {incr lite_chains} {
    set longest [expr {max(($core_count + $chain_count - $lite_chains - 1) / ($chain_count - $lite_chains),
                           ($lite_count + $lite_chains - 1) / $lite_chains)}]
    if {$best_longest == 0 || $longest < $best_longest} {
      set best_longest $longest
      set lite_best $lite_chains
    }
  }
  return [list clk [expr {$chain_count - $lite_best}] clk_lite $lite_best]
}

# Chain ends
# A chain runs in the direction that puts its ends nearer its scan ports, and never ends on a
# synchronizer's first retime stage, since the crossing check would then find that stage
# driving a port. The last flop that is no such stage moves to the end.
proc orient_chain {chain k} {
  set in_port [port_centre "scan_in\[$k\]"]
  set out_port [port_centre "scan_out\[$k\]"]
  set first [inst_centre [lindex $chain 0]]
  set last [inst_centre [lindex $chain end]]
  if {[distance $in_port $last] + [distance $out_port $first] < [distance $in_port $first] + [distance $out_port $last]} {
    set chain [lreverse $chain]
  }
  for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
    if {![is_first_retime_stage [lindex $chain $i]]} {
      return [concat [lreplace $chain $i $i] [list [lindex $chain $i]]]
    }
  }
  error "chain $k holds only first retime stages"
}

# Chain list, one flop a line in shift order under each chain's header
proc write_chain_list {path chains domains} {
  set channel [open $path w]
  foreach chain $chains domain $domains k [lsearch -all $chains *] {
    puts $channel "chain $k $domain [llength $chain]"
    foreach inst $chain {
      puts $channel "  [string map {\\ {}} [$inst getName]]"
    }
  }
  close $channel
}
