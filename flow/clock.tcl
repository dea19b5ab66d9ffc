set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# register tree below the root
# Buffers are followed from the root net down, and clock gates end the walk, so
# every leaf found here is on the ungated tree.
set leaves {}
set nets [list [$block findNet core_clk]]
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      set registers 0
      foreach load [$output getITerms] {
        if {[$load isInputSignal] && ![string match BUF* [[[$load getInst] getMaster] getName]]} { incr registers }
      }
      if {$registers > 0} { lappend leaves $inst }
      lappend next $output
    }
  }
  set nets $next
}

# SRAM clock pins
# Each SRAM clock pin gets a BUFx12 of its own, fed from the tree two buffers
# above the leaf buffer nearest to it. The macro is then clocked ahead of the
# registers beside it, which leaves fewer hold buffers for its 50 ps of hold.
set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach iterm $::sram_clock_pins {
  set inst [$iterm getInst]
  set pin [$iterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set nearest ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set feed [[$nearest findITerm A] getNet]
  for {set level 0} {$level < 2} {incr level} {
    set driver [$feed getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set feed [[[$driver getInst] findITerm A] getNet]
  }

  set name [string map {\\ {} [ {} ] {} . _} [$inst getName]]
  set buffer [odb::dbInst_create $block $master ${name}_clock_buffer]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net

  set box [$inst getBBox]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - 2 * $dbu - [$master getWidth]}]
  } else {
    set x [expr {[$box xMax] + 2 * $dbu}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 951 "[$inst getName] clocked from [$feed getName], beside [$nearest getName]."
}
detailed_placement

# Port budgets follow the built tree, so the constraints are read again now.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
estimate_parasitics -placement

# scan chains by clock leaf, ahead of hold repair
source [file dirname [info script]]/reorder.tcl
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
source [file dirname [info script]]/timing.tcl
