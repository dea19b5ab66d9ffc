# expect: reserved M7 tracks open
# view: rhm_engine.lef
# checks: lef
/^    LAYER M7 DESIGNRULEWIDTH/a\
     RECT 0.0000 0.0000 2.0000 10.0000 ;
