# expect: SDC func port delays as numbers
# view: rhm_engine.func.sdc
# checks: sdc
0,/^set_input_delay -clock core_clk -max [0-9.]* /s//set_input_delay -clock core_clk -reference_pin [get_pins {u_register_file\/ack_q_reg\/CLK}] -max 440 /
