# Detailed route on the global route's guides

source [file join [file dirname [info script]] load.tcl]
load_design $::env(STAGE_INPUT)
set reports $build/reports
file mkdir $reports
if {![grt::have_routes]} {
  error "detailed route: the database holds no global route"
}

set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# V1 keep-outs beside the supply via stacks, for the detailed route only
# pdngen ends each M1-to-M5 stack's V1 array with 2 nm of M2 beyond its outer cuts, so the deck
# counts those cuts as without an M2 end-cap, and V1.S.3 asks 30 nm corner to corner from them.
# The technology LEF gives the router only the 18 nm V1 spacing. In the tile's first routed run
# (run 32), 50 signal V1 cuts on the M2 track beside a rail stood 27 nm from such a cut. Each supply
# V1 array gets a V1 blockage 30 nm wider on every side while the router runs; the blockages are
# removed before the database is written, so they reach neither the GDS nor the views.
source $scripts/supply_vias.tcl
proc supply_v1_keepouts {block grow} {
  set g [expr {round($grow * [$block getDbUnitsPerMicron])}]
  set v1 [[[$block getDb] getTech] findLayer V1]
  set made {}
  foreach array [supply_v1_arrays $block] {
    lassign $array sbox x0 y0 x1 y1
    lappend made [odb::dbObstruction_create $block $v1 [expr {$x0 - $g}] [expr {$y0 - $g}] \
      [expr {$x1 + $g}] [expr {$y1 + $g}]]
  }
  return $made
}

set block [ord::get_db_block]
set keepouts [supply_v1_keepouts $block 0.030]
if {[llength $keepouts] == 0} {
  error "detailed route: no supply V1 cut found for the keep-outs"
}
puts "detailed route: [llength $keepouts] V1 keep-outs beside the supply via stacks"

# ROUTE_END_ITERATION, when given, ends the router after that optimization iteration, so that a
# route that would outlast its stage ends with its markers reported. Left empty, the router runs
# to its own end.
set route_options {}
if {[info exists ::env(ROUTE_END_ITERATION)] && $::env(ROUTE_END_ITERATION) ne ""} {
  lappend route_options -droute_end_iter $::env(ROUTE_END_ITERATION)
}
detailed_route -output_drc $reports/6_route_drc.rpt -drc_report_iter_step 5 -verbose 1 {*}$route_options

foreach obstruction $keepouts {
  odb::dbObstruction_destroy $obstruction
}

# Each marker in the router's report starts with a line naming its rule.
set drc_report $reports/6_route_drc.rpt
if {![file exists $drc_report]} {
  error "detailed route: no DRC report $drc_report"
}
set markers [regexp -all -line {^\s*violation type:} [exec cat $drc_report]]

set antenna_log [captured {check_antennas -report_file $reports/6_route_antennas.txt}]
if {![regexp {Found (\d+) net violations} $antenna_log -> antenna_nets]} {
  error "detailed route: no count in the antenna check"
}

set summary [open $reports/6_route_summary.txt w]
puts $summary "drc_markers $markers"
puts $summary "antenna_nets $antenna_nets"
close $summary
puts [exec cat $reports/6_route_summary.txt]

write_db $build/6_route.odb
