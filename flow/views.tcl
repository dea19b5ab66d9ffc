source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  utl::error FLW 990 "Views are written with one corner loaded, not $corner."
}
set spef $::env(RESULTS_DIR)/6_final_$corner.spef

# constraints without port drivers
# write_timing_model counts an input's driving cell into every arc from that
# input, and the top level adds its own driver, so the drivers are left out of
# the hand-off functional constraints.
set constraints [open $::env(VIEWS_DIR)/rhm_engine.func.sdc]
set lines [split [read $constraints] "\n"]
close $constraints
set sdc $::env(OBJECTS_DIR)/views_$corner.sdc
set constraints [open $sdc w]
puts $constraints [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
close $constraints

# A load set after the parasitics is timed wrongly until they are read again.
read_spef -corner $corner $spef
read_sdc $sdc
read_spef -corner $corner $spef

set model $::env(OBJECTS_DIR)/views_$corner.lib
write_timing_model -scene $corner -library_name rhm_engine_$corner -cell_name rhm_engine $model

# supply pins
# The model lists VDD and VSS as signal inputs, so they become pg_pin groups
# at the library's nominal voltage.
set file [open $model]
set text [read $file]
close $file
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage]} {
  utl::error FLW 991 "The timing model has no nominal voltage."
}
foreach {supply type level} [list VDD primary_power $voltage VSS primary_ground 0] {
  set pin "    pin(\"$supply\") \{\n      direction : input;\n      capacitance : 0.0000;\n    \}\n"
  set group "    pg_pin(\"$supply\") \{\n      pg_type : $type;\n      voltage_name : $supply;\n    \}\n"
  if {[string first $pin $text] < 0} {
    utl::error FLW 992 "The timing model has no plain $supply pin."
  }
  set text [string map [list $pin $group] $text]
  regsub {\n  nom_voltage[^\n]*\n} $text "&  voltage_map($supply, $level);\n" text
}
set file [open $::env(VIEWS_DIR)/rhm_engine_$corner.lib w]
puts -nonewline $file $text
close $file
puts "view written for $corner"
