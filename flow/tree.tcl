source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/rules.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock wire estimate
# The platform estimates clock wires at 51 ohm/um, nearly three times M5's
# value and four times that of M6 and M7, where the clock nets are routed.
set_wire_rc -clock -layer M5

# core_clk trunk
# The trunk is built here and the tree builder works only below its taps. The
# root sits at the notch's inner corner beside the core_clk pin. Its sinks
# (register and clock-gate clock pins) are halved twice at the median of the
# longer side of their spread, for the four trunk drivers. In each quarter the
# registers are halved twice more, for four register taps of about equal size,
# and the clock gates share one gate tap. Every driver is placed at the centre
# of its sinks.
set root_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set sram_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set clock_port_net [$block findNet core_clk]
lassign [notch_corner [$block getCoreAreaPolygon]] notch_x notch_y

# SRAM clock pins
# The tree builder would give the macros a tree of their own, balanced apart
# from the registers. Each SRAM clock pin gets a buffer beside it on the trunk
# driver of its quarter instead, one level above the taps, so that the macro is
# clocked about two buffer levels ahead of its registers and meets its 50 ps of
# hold with few hold buffers.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] ne $clock_port_net} continue
  lappend sram_pins $iterm
  $iterm disconnect
}

set sinks {}
foreach iterm [$clock_port_net getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [[$iterm getInst] getLocation] x y
  lappend sinks [list $x $y $iterm]
}

proc split_group {group} {
  set xs [lmap sink $group {lindex $sink 0}]
  set ys [lmap sink $group {lindex $sink 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $group]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

proc centre {group} {
  set x 0.0
  set y 0.0
  foreach sink $group {
    set x [expr {$x + [lindex $sink 0]}]
    set y [expr {$y + [lindex $sink 1]}]
  }
  return [list [expr {round($x / [llength $group])}] [expr {round($y / [llength $group])}]]
}

# Each driver goes to the legal site nearest its group's centre, in the row's
# orientation, and is held there (FIRM), so that legalization moves the
# registers around it rather than the driver. A driver left movable was pushed
# up to 87 um from its place by the crowded corner of the L.
proc place_driver {inst location} {
  set block [ord::get_db_block]
  lassign $location x y
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set left [$box xMin]
    set right [expr {[$box xMax] - $width}]
    if {$right < $left} continue
    set column [expr {min(max($x, $left), $right)}]
    set column [expr {$left + (($column - $left) / $site) * $site}]

    # step right past fixed cells (taps) and drivers placed before
    set blocked [concat [dict get $::fixed_boxes [$box yMin]] $::driver_boxes]
    set moved 1
    while {$moved && $column <= $right} {
      set moved 0
      foreach other $blocked {
        lassign $other other_x other_y other_width
        if {$other_y == [$box yMin] && $column < $other_x + $other_width && $other_x < $column + $width} {
          set column [expr {$left + (($other_x + $other_width - $left + $site - 1) / $site) * $site}]
          set moved 1
        }
      }
    }
    if {$column > $right} continue
    set distance [expr {abs($column - $x) + abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set place [list $column [$box yMin] [$row getOrient]]
    }
  }
  lassign $place x y orient
  lappend ::driver_boxes [list $x $y $width]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

set ::driver_boxes {}
set ::fixed_boxes {}
foreach row [$block getRows] {
  dict set ::fixed_boxes [[$row getBBox] yMin] {}
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED} || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[dict exists $::fixed_boxes [$box yMin]]} {
    dict lappend ::fixed_boxes [$box yMin] [list [$box xMin] [$box yMin] [$box getDX]]
  }
}
set root [odb::dbInst_create $block $root_master clock_root]
[$root findITerm A] connect $clock_port_net
set root_net [clock_net core_clk_root]
[$root findITerm Y] connect $root_net
place_driver $root [list [expr {$notch_x - 4 * $dbu}] [expr {$notch_y - 4 * $dbu}]]

set quarters {}
foreach half [split_group $sinks] {
  lappend quarters {*}[split_group $half]
}

# taps
# Each quarter's clock gates hang on a gate tap of their own, and its registers
# on four register taps. flow/clock.tcl later delays the register taps and the
# SRAM clock buffers to the arrival of the gated registers, which are most of
# the registers and come one clock gate and one subtree later.
set ::register_taps {}
set tap_nets {}
set trunk_drivers {}
proc tap {name feed group} {
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] $name]
  [$buffer findITerm A] connect $feed
  set net [clock_net core_clk_[string range $name 6 end]]
  [$buffer findITerm Y] connect $net
  place_driver $buffer [centre $group]
  foreach sink $group {
    set iterm [lindex $sink 2]
    $iterm disconnect
    $iterm connect $net
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  utl::info FLW 952 "Tap $name drives [llength $group] sinks from\
    ([expr {[lindex [centre $group] 0] / double($dbu)}], [expr {[lindex [centre $group] 1] / double($dbu)}])."
  return [$net getName]
}

foreach quarter $quarters trunk [list 0 1 2 3] {
  set driver [odb::dbInst_create $block $trunk_master clock_trunk_$trunk]
  [$driver findITerm A] connect $root_net
  set trunk_net [clock_net core_clk_trunk_$trunk]
  [$driver findITerm Y] connect $trunk_net
  place_driver $driver [centre $quarter]
  lappend trunk_drivers $driver

  set gates {}
  set registers {}
  foreach sink $quarter {
    if {[string match ICG* [[[[lindex $sink 2] getInst] getMaster] getName]]} {
      lappend gates $sink
    } else {
      lappend registers $sink
    }
  }
  if {[llength $gates] > 0} {
    lappend tap_nets [tap clock_gate_tap_$trunk $trunk_net $gates]
  }
  set groups {}
  foreach half [split_group $registers] {
    lappend groups {*}[split_group $half]
  }
  foreach group $groups index [list 0 1 2 3] {
    lappend tap_nets [tap clock_tap_${trunk}_$index $trunk_net $group]
    lappend ::register_taps clock_tap_${trunk}_$index
  }
}

set ::sram_buffers {}
foreach iterm $sram_pins {
  set inst [$iterm getInst]
  set pin [$iterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set nearest ""
  foreach driver $trunk_drivers {
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $driver
      set nearest_distance $distance
    }
  }
  set name [string map {\\ {} [ {} ] {} . _} [$inst getName]]
  set buffer [odb::dbInst_create $block $sram_master clock_sram_$name]
  lappend ::sram_buffers clock_sram_$name
  [$buffer findITerm A] connect [[$nearest findITerm Y] getNet]
  set net [clock_net ${name}_clock]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set box [$inst getBBox]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - 2 * $dbu - [$sram_master getWidth]}]
  } else {
    set x [expr {[$box xMax] + 2 * $dbu}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 951 "[$inst getName] clocked from [$nearest getName]."
}

# clock gates
# A net behind a clock gate gets a tree only when it is named to the tree
# builder, so each gated net is given a plain name and listed with the taps.
set gate_count 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  $net rename core_clk_gate_$gate_count
  lappend tap_nets core_clk_gate_$gate_count
  incr gate_count
}

# The register clock keeps a small tree of the tree builder's own in the left strip.
lappend tap_nets reg_clk

set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -balance_levels \
  -buf_list $::env(CTS_BUF_LIST) -sink_clustering_size 16 -sink_clustering_max_diameter 30 \
  -clk_nets [join $tap_nets " "]]
utl::info FLW 950 "Trunk of [llength $trunk_drivers] drivers and [llength $::register_taps] register taps, [llength $sram_pins] SRAM clock\
  buffers, [llength $sinks] sinks, $gate_count gated nets."
