# expect: LEF pins against the database
# expect: LEF pins on edges
# view: rhm_engine.lef
# checks: lef
/^  PIN act0_valid$/,/^  END act0_valid$/s/^\( *RECT\) .*;$/\1 50.0 50.0 50.24 50.024 ;/
