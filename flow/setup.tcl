# The notch corner of an L outline is its vertex off the bounding box. The
# core outline comes back as a staircase with a vertex on every row along the
# notch's vertical edge, all off the box, so the lowest of them is taken.
proc notch_corner {polygon} {
  set points [$polygon getPoints]
  set xs {}
  set ys {}
  for {set index 0} {$index < [$points size]} {incr index} {
    lappend xs [[$points get $index] x]
    lappend ys [[$points get $index] y]
  }
  set x_range [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
  set y_range [list [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
  set corner {}
  foreach x $xs y $ys {
    if {$x ni $x_range && $y ni $y_range && ($corner eq "" || $y < [lindex $corner 1])} {
      set corner [list $x $y]
    }
  }
  if {$corner eq ""} {
    utl::error FLW 900 "The outline has no notch."
  }
  return $corner
}
