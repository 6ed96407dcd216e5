# Fill, final database, netlist and extracted parasitics

source [file join [file dirname [info script]] load.tcl]
load_design $::env(STAGE_INPUT)
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# fill
# The placer wants fillers of each threshold voltage that sits in a row, so every filler in the
# settings is taken in all three (ASAP7's L, R and SL libraries).
set fillers {}
foreach cell $filler_cells {
  foreach vt {L R SL} {
    lappend fillers [regsub {_ASAP7_75t_(L|R|SL)$} $cell _ASAP7_75t_$vt]
  }
}
set fillers [lsort -unique $fillers]
filler_placement $fillers
check_placement -verbose
global_connect
source $scripts/check_supply.tcl

# Extraction drops the router's patches, so the database and the DEF are written first.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells $fillers $build/6_final.v

# parasitics
# The platform's rules hold one process corner, so one SPEF serves every timing corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef

# timing on the extracted parasitics
set ::clock_tree_built 1
load_constraints $::env(SDC_FILE)
foreach name $corners {
  read_spef -corner $name $build/6_final.spef
}
set stage_name 6_final
source $scripts/clock_report.tcl
source $scripts/timing_report.tcl
