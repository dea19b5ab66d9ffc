# expect: LEF notch
# view: rhm_engine.lef
# checks: lef
/^    LAYER M2 ;$/a\
     RECT 180.0000 200.0000 181.0000 201.0000 ;
