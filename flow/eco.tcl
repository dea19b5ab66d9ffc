source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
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

# Each held net is special while the router runs, with a copy of its wiring as
# special wires, so that the router sees it as fixed metal and skips every tile
# without a changed net. The wire itself is detached meanwhile and attached
# again afterwards, bit for bit. The path iterator leaves out the patch
# rectangles, so they are read from the wire's own codes (14 starts a patch, 0
# a path on a layer, 4 and 5 give the point the patch hangs off).
proc copy_box {swire layer x1 y1 x2 y2} {
  set dx [expr {$x2 - $x1}]
  set dy [expr {$y2 - $y1}]
  if {$dx % 2 == 1 && $dy % 2 == 1} {
    # the router needs one even side, so an odd square is split in two
    odb::dbSBox_create $swire $layer $x1 $y1 [expr {$x2 - 1}] $y2 COREWIRE $::odb::dbSBox_VERTICAL
    odb::dbSBox_create $swire $layer [expr {$x1 + 1}] $y1 $x2 $y2 COREWIRE $::odb::dbSBox_VERTICAL
  } elseif {$dy % 2 == 0 && ($dx >= $dy || $dx % 2 == 1)} {
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 COREWIRE $::odb::dbSBox_HORIZONTAL
  } else {
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 COREWIRE $::odb::dbSBox_VERTICAL
  }
}

proc hold_net {net paths path shape} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [odb::dbWirePathShape_shape_get $shape]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getVia]
        }
        odb::dbSBox_create $swire $via {*}[$box getViaXY] COREWIRE
      } else {
        copy_box $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  set tech [ord::get_db_tech]
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    switch [expr {[$wire getOpcode $index] & 31}] {
      0 { set layer [odb::dbTechLayer_getTechLayer $tech [$wire getData $index]] }
      4 { set x [$wire getData $index] }
      5 { set y [$wire getData $index] }
      14 {
        set offsets [list [$wire getData $index]]
        for {set operand 0} {$operand < 3} {incr operand} {
          lappend offsets [$wire getData [incr index]]
        }
        lassign $offsets left bottom right top
        copy_box $swire $layer [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]
      }
    }
  }
  $wire detach
  $net clearGuides
  $net setSpecial
  return [list $net $wire $swire]
}

# The clock trunk as flow/tree.tcl builds it and the rule targets judge it:
# each clock port's net and the nets below it through the trunk's repeaters,
# down to the inputs of the taps, the clock-gate taps and the SRAM clock
# buffers.
proc trunk_nets {block} {
  set trunk {}
  set queue {}
  foreach port {core_clk reg_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      utl::error FLW 1017 "No clock port $port."
    }
    lappend queue [$bterm getNet]
  }
  while {[llength $queue] > 0} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $trunk [$net getName]]} continue
    dict set trunk [$net getName] $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![repeater [$inst getMaster]]} continue
      if {[regexp {^(clock_tap_|clock_gate_tap_|clock_sram_|clkbuf|clkload)} [$inst getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [dict keys $trunk]
}

proc repeater {master} {
  if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    switch [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc reset_pin_access {block} {
  set masters {}
  set slots 0
  foreach inst [$block getInsts] {
    set slots [expr {max($slots, [$inst getPinAccessIdx] + 1)}]
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
  }
  foreach inst [$block getInsts] {
    $inst setPinAccessIdx -1
  }
  set pins 0
  dict for {name master} $masters {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        for {set slot 0} {$slot < $slots} {incr slot} {
          $mpin clearPinAccess $slot
        }
        incr pins
      }
    }
  }
  # clearing the masters' pins frees their access points, so the block's list
  # is read again afterwards and holds the port access points only
  set ports 0
  foreach access [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $access
    incr ports
  }
  utl::info FLW 1014 "Cleared the pin access of [dict size $masters] masters ($pins pins, $slots slots) and $ports port access points."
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
  # The router rejects route guides of special nets, so held nets lose theirs.
  # With ECO_HOLD=0 the clock trunk is held, if its pins are unchanged, and
  # every other net is routed again from its guides. In run spill_release
  # the ECO routed the trunk again with the rest: its M6 track ran beside a
  # supply stack's M6 pad, the clean track that the detailed route stage had
  # jogged to on M7 was taken by a signal net, and the router passed under
  # the pad on M2 to M5 (2.85 um of trunk wire below M6, against 0.00 um on
  # the routed database it started from). Held, the trunk keeps the wiring
  # that the rule check passed. With ECO_HOLD=1 every unchanged net is held
  # and the router works only where the changed nets run: on the spill RTL
  # that round took 18 minutes and left two M2 shorts between a new cell's
  # net and a held net, which the router cannot move, and a second round
  # with those held nets freed stopped on their guides (DRT-0218).
  set hold_names [expr {$::env(ECO_HOLD) ? {} : [trunk_nets $block]}]
  set held {}
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set shape [odb::new_dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    if {$::env(ECO_HOLD) || [$net getName] in $hold_names} {
      lappend held [hold_net $net $paths $path $shape]
    }
  }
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

  foreach entry $held {
    lassign $entry net wire swire
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
  }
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
