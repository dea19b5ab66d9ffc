# expect: SDC func exceptions with reasons
# view: rhm_engine.func.sdc
# checks: sdc
$a\
\
set_false_path -from [get_ports wb_ready]
