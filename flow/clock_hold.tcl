# held clock wiring
# The clock nets above the leaf buffers come routed from the clock round
# (flow/clock_round.tcl). The detailed router holds their wiring as fixed
# metal and routes every other net; flow/clock_release.tcl gives the wiring
# back. Pin access is computed afresh for every cell.
source [file dirname [info script]]/clock_nets.tcl
set block [ord::get_db_block]
set nets [clock_nets_above_leaves $block]
set ::clock_held [hold_nets $nets]
if {[llength $::clock_held] != [llength $nets]} {
  utl::error FLW 1037 "Only [llength $::clock_held] of [llength $nets] clock nets above the leaf buffers are routed."
}
utl::info FLW 1038 "Holding the wiring of [llength $::clock_held] clock nets above the leaf buffers."
reset_pin_access $block
