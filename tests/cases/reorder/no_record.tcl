# expect: FLW-0985
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REORDER_ODB)
read_sdc $::env(REORDER_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# chain 5 without the length and parity record of the stitching
odb::dbProperty_destroy [odb::dbStringProperty_find [ord::get_db_block] scan_chain_5]
source [file dirname [info script]]/../../../flow/reorder.tcl
