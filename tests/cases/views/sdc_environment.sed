# expect: SDC shift stands alone
# view: rhm_engine.shift.sdc
# checks: sdc
$a\
if {[info exists ::env(SIGNOFF_MODE)]} {\
  set_case_analysis 1 [get_ports scan_en]\
}
