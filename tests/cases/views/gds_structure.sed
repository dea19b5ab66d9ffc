# expect: GDS with the kit's cells merged
# view: rhm_engine.gds
# checks: gds
s/INVx1_ASAP7_75t_R/INVx1_ASAP7_75t_Q/g
