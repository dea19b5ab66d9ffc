source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
source [file dirname [info script]]/clock_nets.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# extracted parasitics
# flow/extract.tcl extracts the routed database in a session of its own. The kit
# has one rule set, which each corner reads.
proc read_parasitics {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_3_fillcell.spef
  }
}
read_parasitics

# violations left by routing
set log [open $::env(LOG_DIR)/5_2_route.log]
set markers [regexp -all -inline {Number of violations = (\d+)} [read $log]]
close $log
if {[llength $markers] == 0} {
  utl::error FLW 946 "The detailed route log gives no violation count."
}
set markers [lindex $markers end]

proc worst {side} {
  set slack 1e30
  foreach corner $::env(CORNERS) {
    set slack [expr {min($slack, [sta::worst_slack_scene $corner $side])}]
  }
  return $slack
}

proc report_violations {when} {
  foreach corner $::env(CORNERS) {
    foreach side {max min} {
      puts "$when $corner $side worst slack [sta::format_time [sta::worst_slack_scene $corner $side] 1]"
    }
  }
  puts "$when slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]"
}
report_violations routed
puts "routed router markers $markers"
set changed 0

# Each signal net's pins with their cells' masters and places. A net whose list
# differs after an edit loses its wiring and is routed again.
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

# clock slew
# The kit limits the slew at register clock pins to 60 ps at TT, a corner
# that the flow does not load. The leaf nets below the clock gates are
# wire-bound: in run clean_signoff twelve registers of one gate spread over
# 26 x 19 um took 83 um of wire and 70.4 ps at TT (73.6 ps at SS), and larger
# drivers took that only to 67 ps. A leaf driver whose registers exceed
# ECO_CLOCK_SLEW ps at SS is therefore split in two. A copy of it, on the
# same input, takes the registers beyond the median of their longer spread
# and stands at their centre. Clock-gate inputs are not register clock pins
# and are left out.
proc slow_leaf_drivers {limit} {
  set drivers {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $limit} continue
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      set name [get_full_name [get_cells -of_objects $driver]]
      if {$name ni $drivers} { lappend drivers $name }
    }
  }
  return $drivers
}

proc worst_register_clock_slew {} {
  set worst 0
  foreach pin [all_registers -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc split_leaf {block name} {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]]} {
    utl::warn FLW 1008 "Clock leaf driver $name is a [$master getName], not a buffer, and is left as it is."
    return 0
  }
  set net [[$inst findITerm Y] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  if {[llength $sinks] < 2} { return 0 }
  set xs {}
  set ys {}
  foreach iterm $sinks {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set order [lsort -integer -index $axis [lmap iterm $sinks x $xs y $ys { list $iterm $x $y }]]
  set half [lrange $order [expr {[llength $order] / 2}] end]

  set copy [odb::dbInst_create $block $master ${name}_split]
  [$copy findITerm A] connect [[$inst findITerm A] getNet]
  set copy_net [odb::dbNet_create $block [$net getName]_split]
  $copy_net setSigType CLOCK
  [$copy findITerm Y] connect $copy_net
  set sum_x 0
  set sum_y 0
  foreach entry $half {
    lassign $entry iterm x y
    $iterm disconnect
    $iterm connect $copy_net
    incr sum_x $x
    incr sum_y $y
  }
  $copy setOrient R0
  $copy setLocation [expr {$sum_x / [llength $half]}] [expr {$sum_y / [llength $half]}]
  $copy setPlacementStatus PLACED
  return 1
}

set clock_slew_limit $::env(ECO_CLOCK_SLEW)
set slow_leaves [slow_leaf_drivers $clock_slew_limit]
puts [format "routed register clock slew %.1f ps, %d leaf drivers over %s ps" \
  [worst_register_clock_slew] [llength $slow_leaves] $clock_slew_limit]

# setup, hold, electrical limits and router markers
# Every edit is made inside an incremental global route. A Vt swap made
# outside one crashed the session in the router's callback (signal 11 in
# GlobalRouter::addDirtyNet on the routed database).
if {[worst max] < $::env(ECO_SETUP_MARGIN) || [worst min] < 0 || [sta::max_slew_violation_count] > 0
    || [sta::max_capacitance_violation_count] > 0 || $markers > 0 || [llength $slow_leaves] > 0} {
  remove_fillers
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set before [net_pins $block]

  global_route -start_incremental
  set split 0
  foreach name $slow_leaves {
    incr split [split_leaf $block $name]
  }
  utl::info FLW 1009 "Split $split clock leaf drivers whose registers were over $clock_slew_limit ps."
  repair_design
  # Setup is repaired to a margin that covers the new wiring. With every net
  # routed again, run release_rebuild went from +10.7 ps after repair to
  # -14.1 ps after routing, so the margin is 30 ps.
  # Rebuffering and cloning build trees from the global routes, and in run
  # spill_release both stopped the round on one net whose route reached 1 of
  # its 10 pins (RSZ-0074). The repair is then made again by sizing, Vt and
  # pin swaps only, and what it has repaired is kept if that stops too.
  if {[worst max] < $::env(ECO_SETUP_MARGIN)} {
    if {[catch {repair_timing -setup -skip_last_gasp -repair_tns 100 -setup_margin $::env(ECO_SETUP_MARGIN)} message]} {
      utl::warn FLW 1011 "Setup repair stopped ($message), repaired again without buffering or cloning."
      if {[catch {repair_timing -setup -skip_last_gasp -skip_buffering -skip_gate_cloning -repair_tns 100 \
            -setup_margin $::env(ECO_SETUP_MARGIN)} message]} {
        utl::warn FLW 1012 "Setup repair stopped again ($message) at [format %.1f [worst max]] ps."
      }
    }
  }
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  report_violations repaired

  # Unchanged cells are locked, so that only new and resized cells move. The
  # rule file sets the padding, which lives in this session only.
  source [file dirname [info script]]/rules.tcl
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  set after [net_pins $block]
  set rerouted 0
  dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  utl::info FLW 947 "Routing $rerouted changed nets again."
  global_route -end_incremental

  # held wiring
  # With ECO_HOLD=0 the clock nets above the leaf buffers keep the wiring of
  # the clock round where their pins are unchanged, as fixed metal, and every
  # other net is routed again from its guides. Routed again with the rest, a
  # clock net can pass under a supply stack's M6 pad on M2 to M5 where its
  # clean track is taken by a signal net. With ECO_HOLD=1 every unchanged net
  # is held and the router works only where the changed nets run; that can
  # leave shorts between a new cell's net and a held net, which the router
  # cannot move (runs/eco_hold.rst), so it is not the default.
  set clock_nets [clock_nets_above_leaves $block]
  set changed_clock {}
  foreach net $clock_nets {
    if {[$net getWire] eq "NULL"} { lappend changed_clock $net }
  }
  if {$::env(ECO_HOLD)} {
    set hold {}
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} { lappend hold $net }
    }
  } else {
    set hold $clock_nets
  }
  set held [hold_nets $hold]
  utl::info FLW 949 "Holding the wiring of [llength $held] unchanged nets."

  # free wiring
  # Starting from the routed wiring, the router's first repair pass stopped
  # in run release_rebuild on a pin of a net that the round had not touched
  # (DRT-1231, no access point), in a session of its own too. Every net that
  # is not held is therefore routed again from its guides, as in the detailed
  # route stage.
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  utl::info FLW 1010 "Cleared the wiring of $cleared further nets, to be routed from their guides."

  # A clock net above the leaf buffers whose pins changed, such as the input
  # of a split leaf driver, is routed in a clock round of its own and then
  # held with the others.
  if {[llength $changed_clock] > 0} {
    set failure [route_clock_nets $block $changed_clock $::env(REPORTS_DIR)/5_4_eco_clock_drc.rpt]
    if {$failure ne ""} {
      utl::error FLW 1041 $failure
    }
    lappend held {*}[hold_nets $changed_clock]
  }

  # pin access
  # The held round of the second build routed clean and then stopped on signal
  # 11 in dbITerm::setAccessPoint while the router wrote its access points
  # back. The database holds the detailed route stage's access points for
  # most cells next to new and resized cells that have none, a mixed
  # catalogue that is a known cause of that stop. Every cell's pin access is
  # therefore cleared, and the router computes it again for all of them, as
  # in the detailed route stage. So cleared, the held round of the spill RTL
  # (80,714 held nets) wrote its access points back without a stop.
  reset_pin_access $block

  set report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
  detailed_route -output_drc $report -verbose 1 -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  set file [open $report]
  set eco_markers [regexp -all -line {^violation type:} [read $file]]
  close $file
  puts "eco router markers $eco_markers"

  release_nets $held
  if {$eco_markers > 0} {
    utl::warn FLW 1016 "The ECO's routing left $eco_markers markers."
  }
  if {![design_is_routed]} {
    utl::error FLW 948 "The ECO left nets unrouted."
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  set changed 1
}

if {$changed} {
  write_db $::env(RESULTS_DIR)/5_route.odb
} else {
  file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_route.odb
  puts "nothing to repair"
}
puts "eco done"
