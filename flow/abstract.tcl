source $::env(SCRIPTS_DIR)/load.tcl
source [file dirname [info script]]/setup.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The stock abstract covers each used layer over the whole bounding box. Its
# pins are kept, and its obstructions are drawn again over the L alone.
set stock $::env(OBJECTS_DIR)/abstract_stock.lef
write_abstract_lef -bloat_occupied_layers $stock
set file [open $stock]
set text [read $file]
close $file
set obs [string first "\n  OBS\n" $text]
if {$obs < 0} {
  utl::error FLW 993 "The stock abstract has no obstructions."
}
set layers {}
foreach {line layer} [regexp -all -inline -line {^\s*LAYER (\S+) ;} [string range $text $obs end]] {
  if {[[[ord::get_db_tech] findLayer $layer] getType] eq "ROUTING"} { lappend layers $layer }
}

# outline
set die [$block getDieArea]
lassign [notch_corner [$block getDieAreaPolygon]] notch_x notch_y
set outline [list \
  [list [$die xMin] [$die yMin] [$die xMax] $notch_y] \
  [list [$die xMin] $notch_y $notch_x [$die yMax]]]

# reserved M7 tracks
# Each reserved track's obstruction is left open, widened by the M7 spacing on
# both sides, so that a wire of the processor's fits on the track. The M7
# obstructions are given the width of a single wire for their spacing rules.
set m7 [[ord::get_db_tech] findLayer M7]
set spacing [$m7 getSpacing]
set openings {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7 || [$box getDX] != [$m7 getWidth]} continue
  lappend openings [list [expr {[$box xMin] - $spacing}] [$box yMin] [expr {[$box xMax] + $spacing}] [$box yMax]]
}
set openings [lsort -integer -index 0 $openings]
if {[llength $openings] == 0} {
  utl::error FLW 994 "The database has no reserved M7 tracks."
}
dict set cuts M7 $openings

# supply pins
# The M9 straps are the supply pins, and the processor's straps land on them,
# so the M9 obstruction leaves each strap's column open. The block has no
# other M9 shape.
set m9 [[ord::get_db_tech] findLayer M9]
set straps {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne $m9} continue
      lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
if {[llength $straps] == 0} {
  utl::error FLW 996 "The database has no M9 supply pins."
}
dict set cuts M9 [lsort -integer -index 0 $straps]

proc microns {value} {
  return [format %.4f [expr {$value / double($::dbu)}]]
}

set lef [open $::env(VIEWS_DIR)/rhm_engine.lef w]
puts -nonewline $lef [string range $text 0 $obs]
puts $lef "  OBS"
foreach layer $layers {
  if {$layer eq "M7"} {
    puts $lef "    LAYER M7 DESIGNRULEWIDTH [microns [$m7 getWidth]] ;"
  } else {
    puts $lef "    LAYER $layer ;"
  }
  foreach rect $outline {
    lassign $rect x0 y0 x1 y1
    set left $x0
    if {[dict exists $cuts $layer]} {
      foreach opening [dict get $cuts $layer] {
        lassign $opening open_left open_bottom open_right open_top
        if {$open_bottom >= $y1 || $open_top <= $y0 || $open_right <= $x0 || $open_left >= $x1} continue
        if {$open_left > $left} {
          puts $lef "     RECT [microns $left] [microns $y0] [microns $open_left] [microns $y1] ;"
        }
        set left [expr {max($left, $open_right)}]
      }
    }
    if {$left < $x1} {
      puts $lef "     RECT [microns $left] [microns $y0] [microns $x1] [microns $y1] ;"
    }
  }
}
puts $lef "  END"
puts $lef "END rhm_engine"
puts $lef ""
puts $lef "END LIBRARY"
close $lef
utl::info FLW 995 "Abstract written with [llength $openings] reserved M7 tracks open."
puts "abstract written"
