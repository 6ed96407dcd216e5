# Detailed route on the global route's guides

source [file join [file dirname [info script]] load.tcl]
load_design $::env(STAGE_INPUT)
set reports $build/reports
file mkdir $reports
if {![grt::have_routes]} {
  error "detailed route: the database holds no global route"
}

set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
detailed_route -output_drc $reports/6_route_drc.rpt -drc_report_iter_step 5 -verbose 1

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
