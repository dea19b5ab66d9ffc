# expect: netlist with supply pins against the database
# view: rhm_engine_supply.v
# checks: netlist
0,/\.VDD(VDD)/s//.VDD(VSS)/
