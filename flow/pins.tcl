source [file dirname [info script]]/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
lassign [notch_corner [$block getDieAreaPolygon]] notch_x notch_y
set notch_x [expr {$notch_x / double($dbu)}]
set notch_y [expr {$notch_y / double($dbu)}]

# The top-left arm's bank column (tag over data, 1 um apart) hangs from the top
# edge, and the left-edge pins stay below it.
set tag_height [expr {[[[ord::get_db] findMaster fakeram7_128x64] getHeight] / double($dbu)}]
set data_height [expr {[[[ord::get_db] findMaster fakeram_256x128] getHeight] / double($dbu)}]
set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]
set column_bottom [expr {$core_top - $tag_height - 1.0 - $data_height}]

# Pins are 0.24 um deep, on M4 tracks along vertical edges and M5 tracks along
# horizontal ones, spread evenly over their span.
set depth 0.24
proc place_group {names edge fixed first last depth} {
  set count [llength $names]
  set pitch [expr {($last - $first) / $count}]
  set position [expr {$first + $pitch / 2.0}]
  foreach name $names {
    if {$edge eq "vertical"} {
      set y [expr {round(($position - 0.012) / 0.048) * 0.048 + 0.012}]
      place_pin -pin_name $name -layer M4 -location [list $fixed $y] -pin_size [list $depth 0.024]
    } else {
      set x [expr {round(($position - 0.012) / 0.048) * 0.048 + 0.012}]
      place_pin -pin_name $name -layer M5 -location [list $x $fixed] -pin_size [list 0.024 $depth]
    }
    set position [expr {$position + $pitch}]
  }
}

# Names are sorted, not the port handles, whose text follows their memory
# address, so that bus bits keep their index order from one build to the next.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
  }
  return $names
}

# scheduler, subchannel 0 on the notch's vertical inner edge
set subchannel0 [port_names {act0_valid act0_addr[*] act0_hold drfm0_valid drfm0_ready drfm0_req[*]}]
place_group $subchannel0 vertical [expr {$notch_x - $depth / 2}] [expr {$notch_y + 3.0}] [expr {$height - 2.0}] $depth

# scheduler, subchannel 1 on the notch's horizontal inner edge
set subchannel1 [port_names {act1_valid act1_addr[*] act1_hold drfm1_valid drfm1_ready drfm1_req[*]}]
place_group $subchannel1 horizontal [expr {$notch_y - $depth / 2}] [expr {$notch_x + 3.0}] [expr {$width - 2.0}] $depth

# core clock and reset at the notch's inner corner
place_group {core_clk} vertical [expr {$notch_x - $depth / 2}] [expr {$notch_y + 0.5}] [expr {$notch_y + 1.5}] $depth
place_group {core_rst_n} horizontal [expr {$notch_y - $depth / 2}] [expr {$notch_x + 0.5}] [expr {$notch_x + 1.5}] $depth

# fill and writeback on the bottom edge, left of the bottom-right arm
set data_path [port_names {fill_req_valid fill_req_ready fill_req_addr[*] fill_rsp_valid fill_rsp_ready fill_rsp_addr[*] fill_rsp_data[*] wb_valid wb_ready wb_addr[*] wb_data[*]}]
place_group $data_path horizontal [expr {$depth / 2}] 2.0 [expr {$notch_x - 2.0}] $depth

# register port and scan on the left edge, below the top-left arm's banks
set register [port_names {reg_clk reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*]}]
set scan [port_names {scan_en scan_in[*] scan_out[*]}]
set split [expr {2.0 + ($column_bottom - 4.0) * [llength $scan] / ([llength $scan] + [llength $register])}]
place_group $scan vertical [expr {$depth / 2}] 2.0 $split $depth
place_group $register vertical [expr {$depth / 2}] $split [expr {$column_bottom - 2.0}] $depth

# every signal port placed, then held
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 901 "Port [$bterm getName] has no place on the outline."
  }
  foreach pin [$bterm getBPins] { $pin setPlacementStatus FIRM }
}
