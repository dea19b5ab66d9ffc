# clock nets above the leaf buffers
# The statement of work's clock-layer rule: clock nets above the leaf buffers
# run only on M6 and M7. Those are the nets of the core_clk and reg_clk
# networks, traced from the ports through repeaters and clock-gate clock
# pins, that drive anything but register and SRAM clock pins: the port nets,
# the trunk, the taps and their delay stages, the tree builder's levels above
# its leaf buffers, the SRAM clock buffers' delay stages and every net into a
# clock gate. A net that drives only register and SRAM clock pins is a leaf
# net. A dummy load that the tree builder hangs on a leaf net (a repeater
# whose output drives nothing) does not make it a net above the leaves.
# scripts/rule_targets.py classes the nets in the same way.

proc clock_repeater {master} {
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

proc clock_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc clock_net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  return $loads
}

# Nets of the clock networks above the leaf buffers, as a list of dbNet.
proc clock_nets_above_leaves {block} {
  set queue {}
  foreach port {core_clk reg_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      utl::error FLW 1030 "No clock port $port."
    }
    lappend queue [$bterm getNet]
  }
  set seen {}
  set above {}
  while {[llength $queue] > 0} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set judged 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[clock_repeater $master]} {
        set following [clock_output_net $inst]
        if {$following eq "NULL" || [clock_net_loads $following] == 0} continue
        lappend queue $following
        set judged 1
      } elseif {[string match ICG* [$master getName]]} {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
          set following [clock_output_net $inst]
          if {$following ne "NULL"} { lappend queue $following }
        }
        set judged 1
      } elseif {[$master isBlock] || ([$master isSequential] && [[$iterm getMTerm] getSigType] eq "CLOCK")} {
        continue
      } else {
        set judged 1
      }
    }
    if {$judged} {
      lappend above $net
    }
  }
  return $above
}

# route guides
# The router rejects route guides of special nets, so a net set aside loses
# them meanwhile and gets them back as they were.
proc stash_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  return $guides
}

proc restore_guides {net guides} {
  foreach guide $guides {
    lassign $guide layer via_layer x0 y0 x1 y1 congested jumper term
    set created [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $created setIsJumper $jumper
    $created setIsConnectedToTerm $term
  }
  return [llength $guides]
}

# held wiring
# A held net is special while the router runs, with a copy of its wiring as
# special wires, so that the router sees it as fixed metal. The wire itself is
# detached meanwhile and attached again afterwards, bit for bit. The path
# iterator leaves out the patch rectangles, so they are read from the wire's
# own codes (14 starts a patch, 0 a path on a layer, 4 and 5 give the point
# the patch hangs off).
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
  set guides [stash_guides $net]
  $wire detach
  $net clearGuides
  $net setSpecial
  return [list $net $wire $swire $guides]
}

# Holds each routed net of the list and returns the entries for release_nets.
proc hold_nets {nets} {
  set held {}
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set shape [odb::new_dbWirePathShape]
  foreach net $nets {
    if {[$net getWire] eq "NULL"} continue
    lappend held [hold_net $net $paths $path $shape]
  }
  return $held
}

proc release_nets {held} {
  foreach entry $held {
    lassign $entry net wire swire guides
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
    restore_guides $net $guides
  }
}

# pin access
# Every cell's pin access is cleared, and the router computes it again for
# all of them. A database that holds one round's access points for most cells
# and none for new ones is a known cause of a stop in dbITerm::setAccessPoint.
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

# clock round
# The detailed router treats route guides as a preference: where a low layer
# is cheaper it leaves them, and near pins it ran clock nets above the leaf
# buffers on M2 to M5 beyond their via stacks (654.7 um in 539 of 924 such
# nets in run clock_guides). These nets are therefore routed first, in a round
# of their own. Every other signal net is special meanwhile and keeps its
# guides aside, and M2 to M5 are closed over the whole die except in a window
# of 0.4 um around each pin of the nets routed, so that each pin's
# via stack rises inside the pin-stub allowance (0.5 um) and every run
# between pins lies on M6 and M7. The keep-outs leave supply nets free and are
# removed after the round, and the other nets get their guides back.
set ::clock_window_um 0.4
set ::clock_gap_um 0.02
set ::clock_margin_um 0.1
set ::clock_band_um 2.0
set ::clock_reach_um 0.5
set ::clock_rounds 4

proc clock_subtract {rect holes} {
  set pieces [list $rect]
  foreach hole $holes {
    lassign $hole hole_x0 hole_y0 hole_x1 hole_y1
    set remaining {}
    foreach piece $pieces {
      lassign $piece x0 y0 x1 y1
      if {$hole_x1 <= $x0 || $hole_x0 >= $x1 || $hole_y1 <= $y0 || $hole_y0 >= $y1} {
        lappend remaining $piece
        continue
      }
      if {$hole_x0 > $x0} { lappend remaining [list $x0 $y0 $hole_x0 $y1] }
      if {$hole_x1 < $x1} { lappend remaining [list $hole_x1 $y0 $x1 $y1] }
      set middle_x0 [expr {max($x0, $hole_x0)}]
      set middle_x1 [expr {min($x1, $hole_x1)}]
      if {$hole_y0 > $y0} { lappend remaining [list $middle_x0 $y0 $middle_x1 $hole_y0] }
      if {$hole_y1 < $y1} { lappend remaining [list $middle_x0 $hole_y1 $middle_x1 $y1] }
    }
    set pieces $remaining
  }
  return $pieces
}

proc clock_pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# A window of reach around each pin of the nets. Windows that would meet are
# cut apart midway between their pins, with a strip of keep-out between them,
# so that a wire cannot pass from one pin's window into the next on M2 to M5
# and each via stack stays within the allowance of its own pin. A cut window
# keeps at least 0.1 um around its pin, room for the pin's access via: cut to
# the pin's edge, the router left 1,783 markers against the keep-outs. Pins
# closer than that keep windows that meet.
proc clock_pin_windows {nets reach gap margin} {
  set pins {}
  foreach net $nets {
    lappend pins {*}[clock_pin_boxes $net]
  }
  set windows {}
  foreach pin $pins {
    lassign $pin x0 y0 x1 y1
    lappend windows [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
  }
  set cell [expr {4 * $reach}]
  set buckets {}
  set index 0
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    for {set bx [expr {$x0 / $cell}]} {$bx <= $x1 / $cell} {incr bx} {
      for {set by [expr {$y0 / $cell}]} {$by <= $y1 / $cell} {incr by} {
        dict lappend buckets "$bx,$by" $index
      }
    }
    incr index
  }
  set pairs {}
  dict for {key members} $buckets {
    foreach i $members {
      foreach j $members {
        if {$i < $j} { dict set pairs "$i,$j" 1 }
      }
    }
  }
  set cuts 0
  foreach pair [dict keys $pairs] {
    lassign [split $pair ,] i j
    lassign [lindex $windows $i] ax0 ay0 ax1 ay1
    lassign [lindex $windows $j] bx0 by0 bx1 by1
    if {$ax1 + $gap <= $bx0 || $bx1 + $gap <= $ax0 || $ay1 + $gap <= $by0 || $by1 + $gap <= $ay0} continue
    lassign [lindex $pins $i] px0 py0 px1 py1
    lassign [lindex $pins $j] qx0 qy0 qx1 qy1
    set gap_x [expr {max($qx0 - $px1, $px0 - $qx1)}]
    set gap_y [expr {max($qy0 - $py1, $py0 - $qy1)}]
    if {$gap_x <= 0 && $gap_y <= 0} continue
    if {$gap_x >= $gap_y} {
      if {$px1 <= $qx0} {
        set middle [expr {($px1 + $qx0) / 2}]
        set ax1 [expr {max($px1 + $margin, min($ax1, $middle - $gap))}]
        set bx0 [expr {min($qx0 - $margin, max($bx0, $middle + $gap))}]
      } else {
        set middle [expr {($qx1 + $px0) / 2}]
        set bx1 [expr {max($qx1 + $margin, min($bx1, $middle - $gap))}]
        set ax0 [expr {min($px0 - $margin, max($ax0, $middle + $gap))}]
      }
    } else {
      if {$py1 <= $qy0} {
        set middle [expr {($py1 + $qy0) / 2}]
        set ay1 [expr {max($py1 + $margin, min($ay1, $middle - $gap))}]
        set by0 [expr {min($qy0 - $margin, max($by0, $middle + $gap))}]
      } else {
        set middle [expr {($qy1 + $py0) / 2}]
        set by1 [expr {max($qy1 + $margin, min($by1, $middle - $gap))}]
        set ay0 [expr {min($py0 - $margin, max($ay0, $middle + $gap))}]
      }
    }
    lset windows $i [list $ax0 $ay0 $ax1 $ay1]
    lset windows $j [list $bx0 $by0 $bx1 $by1]
    incr cuts
  }
  return [list $windows $cuts]
}

# Length of the net's wire on M1 to M5 that does not lie wholly within reach
# of one of its own pins, as scripts/rule_targets.py measures it.
proc clock_low_length {net reach paths path shape} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  set pins [clock_pin_boxes $net]
  set length 0
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [odb::dbWirePathShape_shape_get $shape]
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getName] ni {M1 M2 M3 M4 M5}} continue
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      set near 0
      foreach pin $pins {
        lassign $pin px0 py0 px1 py1
        if {$x0 >= $px0 - $reach && $y0 >= $py0 - $reach && $x1 <= $px1 + $reach && $y1 <= $py1 + $reach} {
          set near 1
          break
        }
      }
      if {!$near} {
        set dx [expr {$x1 - $x0}]
        set dy [expr {$y1 - $y0}]
        incr length [expr {max($dx, $dy) - min($dx, $dy)}]
      }
    }
  }
  return $length
}

# Keep-outs on M2 to M5 over the die, in bands, less the pin windows.
proc clock_keepouts {block nets} {
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($::clock_window_um * $dbu)}]
  set band [expr {round($::clock_band_um * $dbu)}]
  lassign [clock_pin_windows $nets $reach [expr {round($::clock_gap_um * $dbu)}] \
    [expr {round($::clock_margin_um * $dbu)}]] windows cuts
  set die [$block getDieArea]
  set buckets {}
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    for {set index [expr {($y0 - [$die yMin]) / $band}]} {$index <= ($y1 - [$die yMin]) / $band} {incr index} {
      dict lappend buckets $index $window
    }
  }
  set pieces {}
  set index 0
  for {set y [$die yMin]} {$y < [$die yMax]} {incr y $band} {
    set top [expr {min($y + $band, [$die yMax])}]
    set holes [expr {[dict exists $buckets $index] ? [dict get $buckets $index] : {}}]
    lappend pieces {*}[clock_subtract [list [$die xMin] $y [$die xMax] $top] $holes]
    incr index
  }
  set obstructions {}
  foreach name {M2 M3 M4 M5} {
    set layer [$tech findLayer $name]
    foreach piece $pieces {
      lassign $piece x0 y0 x1 y1
      if {$x1 <= $x0 || $y1 <= $y0} continue
      set obstruction [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
      $obstruction setExceptPGNetsObstruction
      # spaced as a wire of the layer's width, not as a wide shape
      $obstruction setEffectiveWidth [$layer getWidth]
      lappend obstructions $obstruction
    }
  }
  utl::info FLW 1031 [format "Closed M2 to M5 for the clock round: %d keep-outs, %d pin windows of %.2f um, %d pairs of windows cut apart." \
    [llength $obstructions] [llength $windows] $::clock_window_um $cuts]
  return $obstructions
}

proc clock_route_args {report} {
  set arguments [list -output_drc $report -verbose 1 -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
  if {[info exists ::env(OR_SEED)] && $::env(OR_SEED) ne ""} {
    lappend arguments -or_seed $::env(OR_SEED)
  }
  return $arguments
}

# Routes the listed nets alone, with the other nets set aside. Returns an
# empty string if they come out routed without a marker, else the fault. A net that still has wire on
# M1 to M5 beyond the pin-stub allowance (it ran through another net's pin
# window) loses its wiring and is routed again in a further round, with the
# clean nets held as fixed metal and only the rerouted nets' windows open.
proc route_clock_nets {block nets report} {
  set names {}
  foreach net $nets {
    dict set names [$net getName] 1
  }
  set aside {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [dict exists $names [$net getName]]} continue
    if {[$net getWire] ne "NULL"} {
      utl::error FLW 1032 "Net [$net getName] is routed; the clock round expects the other nets unrouted."
    }
    lappend aside [list $net [stash_guides $net]]
    $net clearGuides
    $net setSpecial
  }
  utl::info FLW 1033 "Clock round: routing [llength $nets] clock nets, [llength $aside] other nets set aside."
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($::clock_reach_um * $dbu)}]
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set shape [odb::new_dbWirePathShape]
  set todo $nets
  set held {}
  set failure ""
  for {set round 1} {$round <= $::clock_rounds} {incr round} {
    set obstructions [clock_keepouts $block $todo]
    # The global router's pin access is in the database. Written back over
    # it, the round's own access points stopped the session in
    # dbITerm::setAccessPoint (signal 11), so each round computes them afresh.
    reset_pin_access $block
    set round_report [file rootname $report]_$round.rpt
    detailed_route {*}[clock_route_args $round_report]
    set file [open $round_report]
    set markers [regexp -all -line {^violation type:} [read $file]]
    close $file
    foreach obstruction $obstructions {
      odb::dbObstruction_destroy $obstruction
    }
    set unrouted 0
    set off {}
    set clean {}
    set length 0
    foreach net $todo {
      if {[$net getWire] eq "NULL"} {
        incr unrouted
        continue
      }
      set low [clock_low_length $net $reach $paths $path $shape]
      if {$low > 0} {
        lappend off $net
        incr length $low
      } else {
        lappend clean $net
      }
    }
    utl::info FLW 1034 [format "Clock round %d: %d nets, %d markers, %d unrouted, %.2f um on M1 to M5 beyond the pin stubs in %d nets." \
      $round [llength $todo] $markers $unrouted [expr {double($length) / $dbu}] [llength $off]]
    if {$markers > 0 || $unrouted > 0} {
      set failure "Clock round $round left $markers markers and $unrouted unrouted nets."
      break
    }
    if {[llength $off] == 0 || $round == $::clock_rounds} break
    lappend held {*}[hold_nets $clean]
    foreach net $off {
      odb::dbWire_destroy [$net getWire]
    }
    set todo $off
  }
  release_nets $held
  set restored 0
  foreach entry $aside {
    lassign $entry net guides
    $net clearSpecial
    incr restored [restore_guides $net $guides]
  }
  utl::info FLW 1040 "Clock round: gave $restored guides back to [llength $aside] nets."
  return $failure
}
