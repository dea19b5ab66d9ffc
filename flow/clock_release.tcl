# held clock wiring given back (flow/clock_hold.tcl)
release_nets $::clock_held
utl::info FLW 1039 "Gave back the wiring of [llength $::clock_held] held clock nets."
