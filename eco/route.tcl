# Routing of the changed nets, with every other wire held
# The router rips up and moves wires of nets that it was not asked to route, whatever their
# wire type or dont_touch, so this session makes every other net special with its wires as
# special shapes, which the router keeps as obstructions. Only the changed nets' wiring leaves
# this session. It reads the DEF, since the session crashed on the database.
source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count [expr {[info exists ::env(LAYOUT_THREADS)] ? $::env(LAYOUT_THREADS) : $threads}]

set eco_dir $::env(ECO_DIR)
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_def $eco_dir/patched.def
set block [ord::get_db_block]

# Names read from a DEF keep the escapes of '/' and brackets, so they are compared without them.
set changed [dict create]
set handle [open $eco_dir/changed_nets.txt]
foreach name [split [string trim [read $handle]] "\n"] {
  dict set changed [string map {\\ {}} $name] 1
}
close $handle

# Held nets
# A special net loses its non-default rule, so the clock trunks' double spacing on M6 and M7
# would no longer keep new wires away (40 places in the first trial). Here each wire of a held
# net with such a rule stands wider by the rule's extra spacing on every side; the trunks keep
# twice the spacing from their neighbours, so the wider shapes still clear them.
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set held 0
set boxes 0
set kept_apart 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [string map {\\ {}} [$net getName]]]} {
    continue
  }
  set rule [$net getNonDefaultRule]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        set layer [$shape getTechLayer]
        set extra 0
        if {$rule ne "NULL"} {
          set layer_rule [$rule getLayerRule $layer]
          if {$layer_rule ne "NULL" && [$layer_rule getSpacing] > [$layer getSpacing]} {
            set extra [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
            incr kept_apart
          }
        }
        odb::dbSBox_create $special $layer [expr {[$shape xMin] - $extra}] [expr {[$shape yMin] - $extra}] \
          [expr {[$shape xMax] + $extra}] [expr {[$shape yMax] + $extra}] NONE
      }
      incr boxes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco route: $held nets held with $boxes shapes, $kept_apart kept apart by their rule's spacing,\
  [dict size $changed] nets to route"

# Route
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_route -guide_file $eco_dir/route.guide -verbose
detailed_route -output_drc $eco_dir/route_drc.rpt -verbose 1

set unrouted {}
dict for {name -} $changed {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted] > 0} {
  error "[llength $unrouted] changed nets have no wire, first [lrange $unrouted 0 9]"
}
write_def $eco_dir/routed_nets.def
