# expect: netlist against the database
# view: rhm_engine.v
# checks: netlist
0,/^ INVx1_ASAP7_75t_R /s// INVx2_ASAP7_75t_R /
