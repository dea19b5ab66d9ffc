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

# net names
# The delay stages of the clock taps and their nets share names. The
# parasitics file then names an internal node of such a net as if it were a
# pin of the instance, and the reader drops it (STA-1652), so each such net
# is renamed before extraction.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
utl::info FLW 944 "Renamed $renamed nets that shared an instance's name."
