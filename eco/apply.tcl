# Patch connections on the base layout's spare cells
source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count [expr {[info exists ::env(LAYOUT_THREADS)] ? $::env(LAYOUT_THREADS) : $threads}]

set eco_dir $::env(ECO_DIR)
read_db $::env(ECO_BASE)
set block [ord::get_db_block]

# Edits
# Net names are kept without the escapes that the database gives '/' and brackets.
# Spare cells and their tie nets are dont_touch, which also bars new connections, so each one
# that an edit meets is freed for the edit and marked again after it.
set touched_nets [dict create]
set freed {}
proc free_object {object} {
  global freed
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend freed $object
  }
}
proc find_pin {instance_name pin_name} {
  global block
  set instance [$block findInst $instance_name]
  if {$instance eq "NULL"} {
    error "no instance $instance_name"
  }
  free_object $instance
  set pin [$instance findITerm $pin_name]
  if {$pin eq "NULL"} {
    error "no pin $pin_name on $instance_name"
  }
  return $pin
}

set created 0
set edits 0
set handle [open $::env(ECO_EDITS)]
while {[gets $handle line] >= 0} {
  lassign $line action first second third
  switch -- $action {
    create {
      if {[$block findNet $first] ne "NULL"} {
        error "net $first is already in the layout"
      }
      odb::dbNet_create $block $first
      dict set touched_nets $first 1
      incr created
    }
    disconnect {
      set pin [find_pin $first $second]
      set net [$pin getNet]
      if {$net ne "NULL"} {
        free_object $net
        dict set touched_nets [string map {\\ {}} [$net getName]] 1
      }
      $pin disconnect
      incr edits
    }
    connect {
      set pin [find_pin $first $second]
      if {[$pin getNet] ne "NULL"} {
        error "$first/$second is still on [[$pin getNet] getName]"
      }
      set net [$block findNet $third]
      if {$net eq "NULL"} {
        error "no net $third"
      }
      free_object $net
      $pin connect $net
      dict set touched_nets $third 1
      incr edits
    }
    default {
      error "unknown edit: $line"
    }
  }
}
close $handle
foreach object $freed {
  $object setDoNotTouch 1
}

# Wires of the changed nets
# Every net that gained or lost a pin is routed again, so its old wire goes.
set changed [lsort [dict keys $touched_nets]]
set removed 0
foreach name $changed {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
set out [open $eco_dir/changed_nets.txt w]
puts $out [join $changed "\n"]
close $out
puts "eco edits: $edits pin edits, $created new nets, [llength $changed] changed nets, $removed wires removed"

write_db $eco_dir/patched.odb
write_def $eco_dir/patched.def
