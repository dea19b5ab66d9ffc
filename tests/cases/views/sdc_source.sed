# expect: SDC func stands alone
# view: rhm_engine.func.sdc
# checks: sdc
1a\
source /opt/signoff/sdc.tcl
