# The flow builds one database for both modes from the functional constraints.
# The scan enable is left free here, so that hold repair also covers the shift
# paths (QN to SI), and it is not timed for setup at the functional period; the
# shift mode times it at the tester's period. The flow copies this file into
# its results, so the functional file is found through the flow's setting.
source $::env(FUNC_SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
