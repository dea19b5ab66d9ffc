# clock round
# After global routing, the clock nets above the leaf buffers are routed in a
# round of their own, on M6 and M7 between their pins' via stacks
# (flow/clock_nets.tcl). The detailed route stage then holds their wiring as
# fixed metal while it routes every other net (flow/clock_hold.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source [file dirname [info script]]/clock_nets.tcl

set block [ord::get_db_block]
set nets [clock_nets_above_leaves $block]
if {[llength $nets] < 3} {
  utl::error FLW 1036 "Found [llength $nets] clock nets above the leaf buffers."
}
set failure [route_clock_nets $block $nets $::env(REPORTS_DIR)/5_1_clock_drc.rpt]
if {$failure ne ""} {
  write_db $::env(RESULTS_DIR)/5_1_clock_failed.odb
  utl::error FLW 1035 "$failure The database is written as 5_1_clock_failed.odb."
}
write_db $::env(RESULTS_DIR)/5_1_grt_clock.odb
puts "clock round done"
