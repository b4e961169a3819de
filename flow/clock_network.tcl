# Clock network walks, for the tree stage and the clock reports

# Clock network
# Walks the nets from a clock net through buffers, inverters, clock gates and the clock
# select, and gives each net with its kind: leaf where it reaches a register or macro clock
# pin, trunk where it feeds buffers of the tree, gate where it feeds only clock gates or the
# select. With gated 0 the walk stops at clock gates and the select.
proc is_clock_sink {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [string match {DFF*} [$master getName]] || [string match {SDF*} [$master getName]]}
}
proc is_repeater {inst} {
  set name [[$inst getMaster] getName]
  expr {[string match BUF* $name] || [string match INV* $name] || [string match CKINV* $name]}
}
proc clock_network {root_net {gated 1}} {
  set found {}
  set queue [list $root_net]
  set seen [dict create [$root_net getName] 1]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set kind gate
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_clock_sink $inst]} {
        set kind leaf
        continue
      }
      if {$kind eq "gate" && [is_repeater $inst]} {
        set kind trunk
      }
      if {!$gated && ![is_repeater $inst]} {
        continue
      }
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend queue $next
        }
      }
    }
    lappend found [list $net $kind]
  }
  return $found
}
