# clock route guides
# The global router gives clock nets above the leaf buffers the layer range M6
# to M7, yet on the second build it left 514 um of their guides on M4 and M5
# in 26 of those nets (95 um on one trunk net), with M7 only 8% used, and it
# gives the nets into clock gates the signal range. Each guide of a clock net
# above the leaf buffers (flow/clock_nets.tcl) that runs on M2 to M5 is moved
# to the layer of its direction inside the range, and its two end gcells get
# the layers between, so that the guides stay connected. Pin gcells keep
# their stacks.
source [file dirname [info script]]/clock_nets.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set tile [[lindex [$block getGCellGrid] 0] getGridX]
set tile [expr {[lindex $tile 1] - [lindex $tile 0]}]
set lowest [[$tech findLayer $::env(MIN_CLK_ROUTING_LAYER)] getRoutingLevel]
set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]

proc range_layer {tech lowest highest direction} {
  for {set level $lowest} {$level <= $highest} {incr level} {
    set layer [$tech findRoutingLayer $level]
    if {[$layer getDirection] eq $direction} {
      return $layer
    }
  }
  utl::error FLW 942 "No $direction layer in the clock layer range."
}

proc end_tiles {box tile vertical} {
  if {$vertical} {
    return [list \
      [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMin] + $tile}]] \
      [odb::new_Rect [$box xMin] [expr {[$box yMax] - $tile}] [$box xMax] [$box yMax]]]
  }
  return [list \
    [odb::new_Rect [$box xMin] [$box yMin] [expr {[$box xMin] + $tile}] [$box yMax]] \
    [odb::new_Rect [expr {[$box xMax] - $tile}] [$box yMin] [$box xMax] [$box yMax]]]
}

set moved_nets 0
set moved_length 0
foreach net [clock_nets_above_leaves $block] {
  set moved 0
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    set level [$layer getRoutingLevel]
    if {$level >= $lowest} continue
    set box [$guide getBox]
    if {[$box dx] <= $tile && [$box dy] <= $tile} continue
    set vertical [expr {[$box dy] > [$box dx]}]
    set target [range_layer $tech $lowest $highest [expr {$vertical ? "VERTICAL" : "HORIZONTAL"}]]
    set target_level [$target getRoutingLevel]

    odb::dbGuide_create $net $target $target $box 0
    foreach end [end_tiles $box $tile $vertical] {
      for {set step $level} {$step < $target_level} {incr step} {
        set from [$tech findRoutingLayer $step]
        set to [$tech findRoutingLayer [expr {$step + 1}]]
        odb::dbGuide_create $net $from $to $end 0
      }
    }
    incr moved_length [expr {max([$box dx], [$box dy])}]
    odb::dbGuide_destroy $guide
    set moved 1
  }
  incr moved_nets $moved
}
utl::info FLW 943 [format "Moved %.1f um of clock guides in %d nets into the clock layers." \
  [expr {double($moved_length) / [$block getDbUnitsPerMicron]}] $moved_nets]

source [file dirname [info script]]/timing.tcl
