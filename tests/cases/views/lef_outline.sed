# expect: LEF outline
# view: rhm_engine.lef
# checks: lef
s/^\(  SIZE [0-9.]*\) BY [0-9.]* ;/\1 BY 300 ;/
