# supply straps
# M8 and M9 get the extraction rules' resistance, since the platform gives them none.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# obstructions
# The final report deletes every obstruction before it writes the DEF, and
# stops at those that the router reserved for itself (ODB-1111), so those are
# passed over.
rename odb::dbObstruction_destroy odb::dbObstruction_destroy_any
proc odb::dbObstruction_destroy {obstruction} {
  if {[$obstruction isSystemReserved]} {
    return
  }
  odb::dbObstruction_destroy_any $obstruction
}
