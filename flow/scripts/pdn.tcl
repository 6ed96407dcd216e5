# Power grid

source [file join [file dirname [info script]] load.tcl]
load_design $::env(STAGE_INPUT)
set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source $::env(LEVEL_DIR)/pdn.tcl
pdngen

source $scripts/check_supply.tcl
write_db $build/3_pdn.odb
