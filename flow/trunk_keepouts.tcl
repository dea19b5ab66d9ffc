# trunk keep-outs
# Along the M6 and M7 guides of the trunk nets, M4 and M5 are closed to signal
# routing, except within the pin-stub allowance of the trunk's own pins. The
# supply stacks under the M9 straps put an M6 pad on every rail, and a trunk
# track within 0.072 um of one cannot pass the strap's column. Given M5, the
# router stepped under each such pad or jogged to the next track on M5 (6.98 um
# of trunk wire on M4 and M5 in run release_rebuild). Without M4 and M5 it takes
# a clean track or jogs on M7. The keep-outs ignore supply nets and are removed
# again before the final database is written (flow/final.tcl).
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(0.5 * $dbu)}]
set margin [expr {round(0.1 * $dbu)}]

set trunk_nets {}
foreach net [$block getNets] {
  if {[regexp {^core_clk(_root|_trunk_[0-9]+)?$} [$net getName]]} {
    lappend trunk_nets $net
  }
}
if {[llength $trunk_nets] < 3} {
  utl::error FLW 1011 "Found [llength $trunk_nets] trunk nets, expected the port net, the root and the trunks."
}

proc pin_boxes {net} {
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

# The guide's span along its run, less the stretches within reach of a pin.
proc open_spans {low high cuts} {
  set spans {}
  set from $low
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut cut_low cut_high
    if {$cut_high <= $from} continue
    if {$cut_low >= $high} break
    if {$cut_low > $from} {
      lappend spans [list $from $cut_low]
    }
    set from $cut_high
  }
  if {$from < $high} {
    lappend spans [list $from $high]
  }
  return $spans
}

# The SRAM pins are on M4 at the macros' edges, and a keep-out over them
# leaves the router no access (15 shorts with keep-outs beside bank 1's tag
# macro and bank 3's data macro in run trunk_keepouts). Each macro pin keeps
# 1 um of M4 beyond its ends and 0.2 um beside it. M5 stays closed there:
# with it open, core_clk_trunk_3 jogged on M5 beside bank 1's tag pins.
set macro_pins {}
set pin_clearance [expr {round(1.0 * $dbu)}]
set pin_side [expr {round(0.2 * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    lappend macro_pins [list [expr {[$box xMin] - $pin_clearance}] [expr {[$box yMin] - $pin_side}] \
      [expr {[$box xMax] + $pin_clearance}] [expr {[$box yMax] + $pin_side}]]
  }
}

# A rectangle less the holes that overlap it, as up to four pieces a hole.
proc subtract_holes {rect holes} {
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
      if {$hole_x0 > $x0} {
        lappend remaining [list $x0 $y0 $hole_x0 $y1]
      }
      if {$hole_x1 < $x1} {
        lappend remaining [list $hole_x1 $y0 $x1 $y1]
      }
      set middle_x0 [expr {max($x0, $hole_x0)}]
      set middle_x1 [expr {min($x1, $hole_x1)}]
      if {$hole_y0 > $y0} {
        lappend remaining [list $middle_x0 $y0 $middle_x1 $hole_y0]
      }
      if {$hole_y1 < $y1} {
        lappend remaining [list $middle_x0 $hole_y1 $middle_x1 $y1]
      }
    }
    set pieces $remaining
  }
  return $pieces
}

set keepouts 0
set area 0.0
foreach net $trunk_nets {
  set pins [pin_boxes $net]
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {$layer ni {M6 M7}} continue
    set box [$guide getBox]
    set horizontal [expr {$layer eq "M6"}]
    if {$horizontal} {
      set across_low [expr {[$box yMin] - $margin}]
      set across_high [expr {[$box yMax] + $margin}]
      set low [$box xMin]
      set high [$box xMax]
    } else {
      set across_low [expr {[$box xMin] - $margin}]
      set across_high [expr {[$box xMax] + $margin}]
      set low [$box yMin]
      set high [$box yMax]
    }
    set cuts {}
    foreach pin $pins {
      lassign $pin x_min y_min x_max y_max
      if {$horizontal} {
        if {$y_max + $reach >= $across_low && $y_min - $reach <= $across_high} {
          lappend cuts [list [expr {$x_min - $reach}] [expr {$x_max + $reach}]]
        }
      } elseif {$x_max + $reach >= $across_low && $x_min - $reach <= $across_high} {
        lappend cuts [list [expr {$y_min - $reach}] [expr {$y_max + $reach}]]
      }
    }
    foreach span [open_spans $low $high $cuts] {
      lassign $span from to
      if {$to - $from < $margin} continue
      if {$horizontal} {
        set rect [list $from $across_low $to $across_high]
      } else {
        set rect [list $across_low $from $across_high $to]
      }
      set obstruction [odb::dbObstruction_create $block [$tech findLayer M5] {*}$rect]
      $obstruction setExceptPGNetsObstruction
      incr keepouts
      foreach piece [subtract_holes $rect $macro_pins] {
        lassign $piece x0 y0 x1 y1
        if {$x1 - $x0 < $margin || $y1 - $y0 < $margin} continue
        set obstruction [odb::dbObstruction_create $block [$tech findLayer M4] {*}$piece]
        $obstruction setExceptPGNetsObstruction
        incr keepouts
        set area [expr {$area + double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
      }
    }
  }
}
utl::info FLW 1012 [format "Closed M4 and M5 along the guides of %d trunk nets: %d keep-outs, %.1f um2 on M4." \
  [llength $trunk_nets] $keepouts $area]
