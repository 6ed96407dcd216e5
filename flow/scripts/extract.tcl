# Parasitics of a routed database, in a session of its own

source [file join [file dirname [info script]] load.tcl]
load_design $::env(STAGE_INPUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
