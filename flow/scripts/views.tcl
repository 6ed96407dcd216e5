# Abstract and timing view of a placed or routed block, one corner a session

source [file join [file dirname [info script]] load.tcl]
load_design $::env(STAGE_INPUT)
set views $::env(VIEWS_DIR)
file mkdir $views

# write_timing_model counts the clock port's driving cell into every arc, so the
# constraints leave that driver out while timing_model is set.
set ::timing_model 1

# A routed block is timed through its clock tree on extracted parasitics, a placed one on estimates.
if {[info exists ::env(SPEF_FILE)]} {
  set ::clock_tree_built 1
  load_constraints $::env(SDC_FILE)
  read_spef $::env(SPEF_FILE)
} else {
  load_constraints $::env(SDC_FILE)
  set_wire_parasitics
  estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
