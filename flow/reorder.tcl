set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Chains were stitched by location before the tree existed, so most links join
# flops on different leaves and hold repair pays for the skew between them.
# The core flops are dealt out again here, whole leaves at a time, into chains
# of equal length, and each chain is ordered by the net on each flop's clock pin.

proc buffer_cell {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan inputs and the scan-out tap below a net, through buffers, each with the
# net it sits on.
proc link_sinks {net tap} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[pin_name $iterm] eq $tap} {
        lappend sinks [list $iterm $net]
      } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
        if {[[$iterm getMTerm] getName] eq "SI"} { lappend sinks [list $iterm $net] }
      } elseif {[buffer_cell $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend nets $output }
      }
    }
  }
  return $sinks
}

# chains as stitched
# The tap is the input of the buffers that serve scan_out alone. Every flop's
# link net is the net in its QN cone that holds the next scan input (or the
# tap), so buffering that repair put on the links stays where it is.
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} { incr chain_count }
set register_chain [expr {$chain_count - 1}]
set chains {}
set chain_of {}
set records {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set record [odb::dbStringProperty_find $block "scan_chain_$chain"]
  if {$record eq "NULL"} {
    utl::error FLW 985 "Chain $chain has no scan_chain_$chain record."
  }
  dict set records $chain $record
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set driver [[$scan_out getNet] getFirstOutput]
  if {$driver eq "NULL" || ![buffer_cell [$driver getInst]]} {
    utl::error FLW 975 "scan_out\[$chain\] has no port buffer."
  }
  while 1 {
    set tap [[$driver getInst] findITerm A]
    set feed [$tap getNet]
    set loads [llength [lsearch -all [lmap iterm [$feed getITerms] { $iterm isInputSignal }] 1]]
    set upstream [$feed getFirstOutput]
    if {$loads != 1 || [llength [$feed getBTerms]] > 0 || $upstream eq "NULL" || ![buffer_cell [$upstream getInst]]} break
    set driver $upstream
  }
  set tap_name [pin_name $tap]

  set flops {}
  set links {}
  set net [$scan_in getNet]
  set start ""
  while 1 {
    set sinks [link_sinks $net $tap_name]
    set place [expr {[llength $flops] ? "after [[lindex $flops end] getName]" : "at scan_in\[$chain\]"}]
    if {[llength $sinks] != 1} {
      utl::error FLW 976 "Chain $chain has [llength $sinks] scan inputs $place."
    }
    lassign [lindex $sinks 0] iterm link
    if {$start eq ""} {
      set start $link
    } else {
      lappend links $link
    }
    if {[pin_name $iterm] eq $tap_name} break
    set inst [$iterm getInst]
    lappend flops $inst
    dict set chain_of [$inst getName] $chain
    set net [[$inst findITerm QN] getNet]
  }
  dict set chains $chain [list $flops $start $links $tap]
}

# synchronizer first stages
# As at stitching: a flop whose D is fed, through buffers and inverters, by a
# flop of the other domain. The register chain is the reg_clk domain.
proc cone_driver {net} {
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set cell [$driver getInst]
    if {![regexp {^(BUF|HB|INV)} [[$cell getMaster] getName]]} { return $cell }
    set net [[$cell findITerm A] getNet]
  }
  return ""
}

set first_stages {}
dict for {name chain} $chain_of {
  set inst [$block findInst $name]
  set source [cone_driver [[$inst findITerm D] getNet]]
  if {$source eq "" || ![dict exists $chain_of [$source getName]]} continue
  set source_chain [dict get $chain_of [$source getName]]
  if {($source_chain == $register_chain) != ($chain == $register_chain)} {
    dict set first_stages $name 1
  }
}

# second stage of each first stage
proc second_stage {inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set cell [$iterm getInst]
      set master [[$cell getMaster] getName]
      if {[regexp {^(BUF|HB|INV)} $master]} {
        lappend nets [[$cell findITerm Y] getNet]
      } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
        return [$cell getName]
      }
    }
  }
  return ""
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc chain_wire {points} {
  set total 0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set total [expr {$total + [manhattan $a $b]}]
  }
  return $total
}

proc leaf_changes {flops} {
  set changes 0
  set previous ""
  foreach inst $flops {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$previous ne "" && $leaf ne $previous} { incr changes }
    set previous $leaf
  }
  return $changes
}

proc net_point {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} { return [inst_centre [$driver getInst]] }
  set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clock arrival of each leaf
set arrival {}
foreach pin [get_pins */CLK] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || ![string match SDFH* [[[$iterm getInst] getMaster] getName]]} continue
  dict set arrival [[$iterm getNet] getName] [get_property $pin arrival_min_rise]
}

# chains by port height
proc port_height {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}
set heights {}
for {set chain 0} {$chain < $register_chain} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  lappend heights [list [expr {[port_height $scan_in] + [port_height $scan_out]}] $chain]
}
set core_chains [lmap pair [lsort -integer -index 0 $heights] { lindex $pair 1 }]

# core flops by leaf
# Leaves are taken from the bottom up by the centre of their flops, and each
# leaf's flops from the bottom up, so that the chains follow the bands of the
# stitching. The sequence is cut into equal lengths in the order of the port
# heights, and only the leaf at a cut is shared by two chains.
set leaves {}
foreach chain $core_chains {
  foreach inst [lindex [dict get $chains $chain] 0] {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list {*}[inst_centre $inst] $inst]
  }
}
set centres {}
dict for {leaf points} $leaves {
  set count [llength $points]
  set x [expr {[::tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / $count}]
  set y [expr {[::tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / $count}]
  lappend centres [list $y $x $leaf]
}
set sequence {}
foreach centre [lsort -integer -index 0 [lsort -integer -index 1 $centres]] {
  lappend sequence {*}[lmap point [lsort -integer -index 1 [dict get $leaves [lindex $centre 2]]] { lindex $point 2 }]
}

set members {}
set core_count [llength $sequence]
set band_count [llength $core_chains]
set first 0
for {set band 0} {$band < $band_count} {incr band} {
  set size [expr {$core_count / $band_count + ($band < $core_count % $band_count)}]
  dict set members [lindex $core_chains $band] [lrange $sequence $first [expr {$first + $size - 1}]]
  incr first $size
}
dict set members $register_chain [lindex [dict get $chains $register_chain] 0]

# order by leaf
# Groups are visited nearest first from the scan-in end. The group nearest the
# tap is kept for last so that the chain comes back to its scan_out buffer.
# Within a group each next flop is the nearest one left.
# A step to a leaf clocked later than the current one also costs 6 um for each
# ps of the difference, about the wire of the hold buffers it would need, so
# the chain runs from late leaves to early ones where it can.
set late_cost [expr {6 * $dbu}]
set orders {}
dict for {chain record} $chains {
  lassign $record flops start links tap
  set here [net_point $start]
  set end [inst_centre [$tap getInst]]

  set groups {}
  foreach inst [dict get $members $chain] {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list {*}[inst_centre $inst] $inst]
  }
  set last ""
  if {[dict size $groups] > 1} {
    set nearest ""
    dict for {leaf points} $groups {
      foreach point $points {
        set gap [manhattan $point $end]
        if {$nearest eq "" || $gap < $nearest} {
          set nearest $gap
          set last $leaf
        }
      }
    }
  }

  set order {}
  set current ""
  while {[dict size $groups] > 0} {
    set next ""
    dict for {leaf points} $groups {
      if {$leaf eq $last && [dict size $groups] > 1} continue
      set penalty 0
      if {$current ne ""} {
        set late [expr {[dict get $arrival $leaf] - [dict get $arrival $current]}]
        if {$late > 0} { set penalty [expr {int($late * $late_cost)}] }
      }
      foreach point $points {
        set gap [expr {[manhattan $point $here] + $penalty}]
        if {$next eq "" || $gap < $nearest} {
          set nearest $gap
          set next $leaf
        }
      }
    }
    set points [dict get $groups $next]
    dict unset groups $next
    set current $next
    while {[llength $points] > 0} {
      set best 0
      set nearest [manhattan [lindex $points 0] $here]
      for {set index 1} {$index < [llength $points]} {incr index} {
        set gap [manhattan [lindex $points $index] $here]
        if {$gap < $nearest} {
          set nearest $gap
          set best $index
        }
      }
      set here [lindex $points $best]
      lappend order [lindex $here 2]
      set points [lreplace $points $best $best]
    }
  }

  # A synchronizer's first stage goes directly ahead of its second stage when
  # both are in the chain, so that it drives that flop alone in every mode.
  foreach inst $order {
    if {![dict exists $first_stages [$inst getName]]} continue
    set second [second_stage $inst]
    set names [lmap cell $order { $cell getName }]
    if {$second eq "" || [lsearch -exact $names $second] < 0} continue
    set order [lreplace $order [lsearch -exact $names [$inst getName]] [lsearch -exact $names [$inst getName]]]
    set names [lmap cell $order { $cell getName }]
    set order [linsert $order [lsearch -exact $names $second] $inst]
  }

  # A first stage at the end would drive scan_out in functional mode, so the
  # nearest flop before it that is no first stage is moved to the end.
  set index [expr {[llength $order] - 1}]
  while {$index >= 0 && [dict exists $first_stages [[lindex $order $index] getName]]} { incr index -1 }
  if {$index < 0} {
    utl::error FLW 977 "Chain $chain holds only synchronizer first stages."
  }
  if {$index != [llength $order] - 1} {
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
  }

  dict set orders $chain $order
}

set old_names [lsort [concat {*}[lmap {chain record} $chains { lmap inst [lindex $record 0] { $inst getName } }]]]
set new_names [lsort [concat {*}[lmap {chain order} $orders { lmap inst $order { $inst getName } }]]]
if {$new_names ne $old_names} {
  utl::error FLW 978 "The chains lost or gained flops in the new order."
}

# relink
# Each flop keeps its own link net, which moves with it to the flop now behind
# it, in whichever chain. Every scan input and tap is cut loose first, since a
# link net can pass from one chain to another.
set link_of {}
dict for {chain record} $chains {
  lassign $record flops start links tap
  foreach inst $flops link $links {
    dict set link_of [$inst getName] $link
    [$inst findITerm SI] disconnect
  }
  $tap disconnect
}
dict for {chain record} $chains {
  lassign $record flops start links tap
  set net $start
  foreach inst [dict get $orders $chain] {
    [$inst findITerm SI] connect $net
    set net [dict get $link_of [$inst getName]]
  }
  $tap connect $net
}

# Lengths and parities follow the new membership.
set total_before 0
set total_after 0
set changes_before 0
set changes_after 0
dict for {chain record} $chains {
  lassign $record flops start links tap
  set order [dict get $orders $chain]
  set length [llength $order]
  [dict get $records $chain] setValue "$length [expr {$length % 2}]"

  set end [inst_centre [$tap getInst]]
  set old_wire [chain_wire [concat [list [net_point $start]] [lmap inst $flops { inst_centre $inst }] [list $end]]]
  set new_wire [chain_wire [concat [list [net_point $start]] [lmap inst $order { inst_centre $inst }] [list $end]]]
  set old_changes [leaf_changes $flops]
  set new_changes [leaf_changes $order]
  incr total_before $old_wire
  incr total_after $new_wire
  incr changes_before $old_changes
  incr changes_after $new_changes
  utl::info FLW 979 [format "Chain %d: %d to %d flops, leaf changes %d to %d, chain wire %.0f to %.0f um." \
    $chain [llength $flops] $length $old_changes $new_changes [expr {double($old_wire) / $dbu}] [expr {double($new_wire) / $dbu}]]
}
utl::info FLW 980 [format "Chains dealt out by clock leaf: leaf changes %d to %d, chain wire %.0f to %.0f um." \
  $changes_before $changes_after [expr {double($total_before) / $dbu}] [expr {double($total_after) / $dbu}]]
