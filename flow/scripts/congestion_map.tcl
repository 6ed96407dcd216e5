# Global route for the congestion map of a level after its clock tree: congestion allowed, a few
# iterations, nothing written back

source [file join [file dirname [info script]] load.tcl]
load_design $::env(STAGE_INPUT)
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
source $::env(LEVEL_DIR)/routing.tcl
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_iterations $::env(CONGESTION_ITERATIONS) -verbose \
  -congestion_report_file $reports/congestion_map.rpt

# block outlines for the picture, in dbu
set outlines [open $reports/congestion_blocks.txt w]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $outlines "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $outlines
set die [$block getDieArea]
set size [open $reports/congestion_die.txt w]
puts $size [format "%.3f %.3f" [expr {[$die dx] / double([$block getDbUnitsPerMicron])}] \
  [expr {[$die dy] / double([$block getDbUnitsPerMicron])}]]
close $size
