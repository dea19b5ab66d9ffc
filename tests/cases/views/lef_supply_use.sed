# expect: LEF pins against the database
# view: rhm_engine.lef
# checks: lef
/^  PIN VSS$/,/^  END VSS$/s/USE GROUND/USE SIGNAL/
