# Abstract and timing view of a placed block, one corner a session

source [file join [file dirname [info script]] load.tcl]
load_design $::env(STAGE_INPUT)
set views $::env(VIEWS_DIR)
file mkdir $views

# write_timing_model counts the clock port's driving cell into every arc, so the
# constraints leave that driver out while timing_model is set.
set ::timing_model 1
load_constraints $::env(SDC_FILE)

set_wire_parasitics
estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
