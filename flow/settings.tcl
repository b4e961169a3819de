# Layout settings shared by the stage scripts and the floorplan check

set design buxton_iqe
set platform $::env(FLOW_HOME)/platforms/asap7
set threads 8

# Inputs and outputs
set repo [file normalize [file join [file dirname [info script]] ..]]
set results_dir [expr {[info exists ::env(PD_DIR)] ? $::env(PD_DIR) : "$repo/build/pd"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$repo/build/synth/buxton_iqe.v"}]
set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "$repo/constraints/func.sdc"}]
set shift_sdc "$repo/constraints/shift.sdc"
file mkdir $results_dir

# Steps that only the layout tool's own commands do
source $repo/tools/layout_hooks.tcl

# Kit
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_masters {fakeram_256x128 fakeram7_256x34 fakeram_256x64 fakeram7_128x64 fakeram7_64x256}
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_master TAPCELL_ASAP7_75t_R

# Outline
# The outline was sized at 62% starting utilization and frozen with the RTL at 597 rows
# (331.02 x 165.51 um). A later netlist keeps it and has its own starting utilization.
set target_utilization 0.62
set core_rows 597
# The core keeps 8 rows to the die on north and south and twice that distance on east and west,
# so that die and core are both 2:1. 2.16 um is also a multiple of the M4 pitch, which puts the
# macros' M4 pins on tracks when a macro sits on a row.
set core_margin_y 2.16
set core_margin_x 4.32

# Routing layers
set signal_layers {M2 M7}
set clock_layers {M6 M7}

# M7 reservation for the top level's mesh
# In every 48 tracks from the die's M7 track origin, the first 32 are the block's and the last
# 16 are reserved.
set m7_offset 0.016
set m7_pitch 0.064
set m7_period_tracks 48
set m7_reserved_tracks 16

# M5 straps
# A strap stands in the middle of each free M7 span, so that the grid's M7 via landings stay
# out of the reserved stripes. VDD and VSS alternate, one stripe period apart.
set m7_period [expr {$m7_period_tracks * $m7_pitch}]
set m5_strap_width 0.12
set m5_strap_pitch [expr {2 * $m7_period}]
set m5_strap_centre [expr {$m7_offset + ($m7_period_tracks - $m7_reserved_tracks - 1) * $m7_pitch / 2.0}]

# Macro channels and halos
set pin_channel 8.0
set channel_density 33
set macro_halo_x 1.0
set macro_halo_y 0.54
set min_row_piece 14.0

# Libraries at the slow corner, and the cells that synthesis also leaves out
proc read_slow_libraries {} {
  global platform macro_masters slow_libraries
  set slow_libraries {}
  foreach vt {LVT SLVT} {
    lappend slow_libraries [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
    foreach group {INVBUF SIMPLE AO OA} {
      lappend slow_libraries [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
  }
  foreach macro $macro_masters {
    lappend slow_libraries $platform/lib/NLDM/$macro.lib
  }
  foreach library $slow_libraries {
    read_liberty $library
  }
}
# Libraries at the fast corner, for hold
# The macros have only their typical view, which both corners read.
proc read_fast_libraries {} {
  global platform macro_masters fast_libraries
  if {[info exists fast_libraries]} {
    return
  }
  set fast_libraries {}
  foreach vt {LVT SLVT} {
    lappend fast_libraries [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_FF_nldm_*.lib]
    foreach group {INVBUF SIMPLE AO OA} {
      lappend fast_libraries [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib.gz]
    }
  }
  foreach library $fast_libraries {
    read_liberty $library
  }
  foreach macro $macro_masters {
    lappend fast_libraries $platform/lib/NLDM/$macro.lib
  }
}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFL* DHL* DLL* FAx1* HAxp5*}

# Hold cells
# The kit's HB delay cells give more hold delay for their area than strings of BUFx2, so hold
# repair at the tree and the global route may use them. Any other cell that a repair gave one
# of them gets its own cell back (a new one a BUFx2), since other repairs put them on 487
# rebuffer, port and slew cells in the hold-cell trial. The repair on the routed block keeps
# to buffers, since a cell changed there would need routing again.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
proc with_hold_cells {args} {
  global hold_cells
  set block [ord::get_db_block]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  unset_dont_use $hold_cells
  set result [uplevel 1 $args]
  set_dont_use $hold_cells
  set restored 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] ni $hold_cells || [regexp {^hold[0-9]+$} $name] || [$inst isDoNotTouch]} {
      continue
    }
    set master BUFx2_ASAP7_75t_L
    if {[dict exists $masters $name] && [dict get $masters $name] ni $hold_cells} {
      set master [dict get $masters $name]
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
    incr restored
  }
  puts "hold cells put back outside hold buffers: $restored"
  return $result
}

# Hold margins
# Each repair keeps in hand what its own estimate is optimistic by against the sign-off
# extraction, measured by make hold-correlation on release 1.0's final netlist (run route-9)
# over the ends within 40 ps of a hold miss. The tree stage repairs the slow corner, where the
# placement estimate is optimistic by 3.7 ps at 99 ends in 100. The global route's estimate at
# the fast corner is optimistic by 6.0 ps at 99 in 100, and the routed repair mends the 336 ends
# of 33,673 that 6 ps would leave. The routed repair's rounds price the nets that can decide
# timing exactly and the rest roughly, which is optimistic by 8.6 ps at most, so 10 ps leaves
# no end missing.
set tree_hold_margin 4
set global_route_hold_margin 6
set routed_hold_margin 10

# Timing modes
# Functional and shift mode at the slow corner, so that repair after the clock tree also mends
# hold on the scan paths. With fast given, both modes are also timed at the fast corner, for the
# hold misses that the sign-off command finds there, mostly at the SRAM inputs, whose typical
# view holds at every corner. The fast corner reads each mode's constraints again as the fast
# role, so that its scenes carry the grade's extra ageing derate on early clock cells. The tree
# stage leaves the fast corner out: with it, hold repair took 13,000 buffers and setup fell to
# -200 ps. Both modes are read on a built tree, and commands then apply to functional mode.
proc read_timing_modes {{corners slow}} {
  global func_sdc shift_sdc slow_libraries fast_libraries timing_corners
  set timing_corners $corners
  if {"fast" in $corners} {
    read_fast_libraries
  }
  set modes {}
  foreach mode {func shift} {
    read_sdc -mode $mode [set ${mode}_sdc]
    lappend modes $mode
    if {"slow" in $corners} {
      define_scene ${mode}_slow -mode $mode -liberty $slow_libraries
    }
    if {"fast" in $corners} {
      set ::SIGNOFF_ROLE fast
      read_sdc -mode ${mode}_fast [set ${mode}_sdc]
      unset ::SIGNOFF_ROLE
      define_scene ${mode}_fast -mode ${mode}_fast -liberty $fast_libraries
      lappend modes ${mode}_fast
    }
  }
  foreach mode [lreverse $modes] {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
}

# Slack by mode
# Setup at the slow corner and hold at each corner read, in ps
proc report_mode_slack {channel prefix} {
  global timing_corners
  foreach mode {func shift} {
    set slow [get_scenes ${mode}_slow]
    puts $channel [format "%s%s_worst_slack_ps %.1f" $prefix $mode [expr {1e12 * [sta::worst_slack_scene $slow max]}]]
    puts $channel [format "%s%s_total_negative_slack_ps %.1f" $prefix $mode \
      [expr {1e12 * [sta::total_negative_slack_scene $slow max]}]]
    puts $channel [format "%s%s_worst_hold_slack_ps %.1f" $prefix $mode [expr {1e12 * [sta::worst_slack_scene $slow min]}]]
    puts $channel [format "%s%s_total_negative_hold_slack_ps %.1f" $prefix $mode \
      [expr {1e12 * [sta::total_negative_slack_scene $slow min]}]]
    if {"fast" in $timing_corners} {
      set fast [get_scenes ${mode}_fast]
      puts $channel [format "%s%s_fast_worst_hold_slack_ps %.1f" $prefix $mode \
        [expr {1e12 * [sta::worst_slack_scene $fast min]}]]
      puts $channel [format "%s%s_fast_total_negative_hold_slack_ps %.1f" $prefix $mode \
        [expr {1e12 * [sta::total_negative_slack_scene $fast min]}]]
    }
  }
}

# Wire estimates
# Signal wires take the mean of M3 and M4 and clock wires above the leaves M6 and M7; with the
# kit's extraction rules loaded, estimates on placement and global routes foretell extraction.
# Without them the placement figures were 110 ps better than the global route's.
proc set_wire_estimates {} {
  global platform clock_layers
  source $platform/setRC.tcl
  set_wire_rc -signal -layers {M3 M4}
  set_wire_rc -clock -layers $clock_layers
  use_extraction_rules $platform/rcx_patterns.rules
}
