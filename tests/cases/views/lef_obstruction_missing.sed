# expect: LEF obstructions by layer
# view: rhm_engine.lef
# checks: lef
/^    LAYER M3 ;$/{n;n;d}
