# expect: Liberty slow pins against the netlist
# view: rhm_engine_slow.lib
# checks: liberty
s/pin("act0_valid")/pin("act0_valve")/
