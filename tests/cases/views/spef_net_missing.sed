# expect: SPEF slow against the database
# view: rhm_engine_slow.spef
# checks: spef
/^\*D_NET \*1 /,/^\*END/d
