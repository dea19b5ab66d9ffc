# expect: SDC func reads in sta
# view: rhm_engine.func.sdc
# checks: sdc
$a\
set_input_delay -clock core_clk -max 10 [get_ports {no_such_port}]
