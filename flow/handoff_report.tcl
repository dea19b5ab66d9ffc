source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set mode $::env(HANDOFF_MODE)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final_$corner.spef
}
read_sdc $::env(VIEWS_DIR)/rhm_engine.$mode.sdc

set folder $::env(VIEWS_DIR)/reports
set summary [open $folder/$mode.summary.new w]
puts $summary "mode check corner group worst_slack_ps endpoint"

# port groups
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set groups {
  scheduler {act* drfm*}
  reset {core_rst_n reg_rst_n}
  data_path {fill_* wb_*}
  register {reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*}
  scan {scan_*}
}

proc worst {paths} {
  set slack ""
  set endpoint ""
  foreach path $paths {
    set value [get_property $path slack]
    if {$value eq "" || $value eq "INF"} continue
    if {$slack eq "" || $value < $slack} {
      set slack $value
      set endpoint [get_full_name [get_property $path endpoint]]
    }
  }
  if {$slack eq ""} { return [list - -] }
  return [list [format %.1f $slack] $endpoint]
}

foreach {check side corner} {setup max slow hold min fast} {
  set report $folder/${mode}_${check}_$corner.rpt
  file delete $report

  # worst paths of each clock
  report_checks -path_delay $side -scenes $corner -group_path_count 10 -endpoint_path_count 1 \
    -format end >> $report
  report_checks -path_delay $side -scenes $corner -fields {slew capacitance fanout} >> $report
  foreach clock {core_clk reg_clk} {
    lassign [worst [find_timing_paths -path_delay $side -scenes $corner -to [get_clocks $clock]]] slack endpoint
    puts $summary "$mode $check $corner clock:$clock $slack $endpoint"
  }

  # worst paths of each port group
  foreach {group patterns} $groups {
    set ports [get_ports $patterns]
    foreach {direction set option} [list in $inputs -from out $outputs -to] {
      set members {}
      foreach port $ports {
        if {$port in $set} { lappend members $port }
      }
      if {![llength $members]} continue
      set file [open $report a]
      puts $file "\n$group $direction"
      close $file
      report_checks -path_delay $side -scenes $corner $option $members -fields {slew capacitance fanout} >> $report
      lassign [worst [find_timing_paths -path_delay $side -scenes $corner $option $members]] slack endpoint
      puts $summary "$mode $check $corner ${group}_$direction $slack $endpoint"
    }
  }
}

# slew, capacitance and fanout
set report $folder/${mode}_limits.rpt
file delete $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts $summary "$mode slew all violators [sta::max_slew_violation_count] -"
puts $summary "$mode capacitance all violators [sta::max_capacitance_violation_count] -"
puts $summary "$mode fanout all violators [sta::max_fanout_violation_count] -"
check_setup -verbose > $folder/${mode}_check_setup.rpt
close $summary
file rename -force $folder/$mode.summary.new $folder/$mode.summary
puts "timing reported for $mode"
