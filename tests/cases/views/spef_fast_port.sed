# expect: SPEF fast against the database
# view: rhm_engine_fast.spef
# checks: spef
/^\*PORTS/,/^\*/{/^act0_valid I/d}
