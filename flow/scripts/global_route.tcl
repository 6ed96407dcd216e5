# Global route, timing repair on its parasitics, antennas

source [file join [file dirname [info script]] load.tcl]
load_design $::env(STAGE_INPUT)
set block [ord::get_db_block]
set ::clock_tree_built 1
load_constraints $::env(SDC_FILE)
set_wire_parasitics
set reports $build/reports
file mkdir $reports

set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
source $::env(LEVEL_DIR)/routing.tcl
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Routing stops with an error if any overflow is left after its congestion iterations. The
# router prints no overflow until they end, so it writes its congestion report every fifth one.
pin_access
set route_log [captured {global_route -verbose -congestion_report_file $reports/6_global_route_congestion.rpt \
  -congestion_report_iter_step 5}]

# The overflow, read from the router's own table
proc total_overflow {text} {
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $text -> worst_horizontal worst_vertical total]} {
    error "global route: no total overflow in the router's report"
  }
  return $total
}
set overflow [total_overflow $route_log]
puts "global route overflow: $overflow"
if {$overflow > 0} {
  error "global route: overflow $overflow"
}

# timing repair on the global route, in as many rounds as the level's routing.tcl sets
# Legalizing the new cells and rerouting their nets took setup from 0 to -11.5 ps and hold from
# +8 to -7.3 ps in a first run of the tile, so the tile repairs twice.
source $scripts/repair_hold.tcl
proc repair_round {round} {
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $::setup_margin -repair_tns 100 {*}$::setup_repair_options
  repair_hold
  global_route -start_incremental
  detailed_placement {*}$::legalize_options
  set text [captured [list global_route -end_incremental -verbose \
    -congestion_report_file $::reports/6_global_route_repair_$round.rpt]]
  set overflow [total_overflow $text]
  puts "global route overflow after repair round $round: $overflow"
  if {$overflow > 0} {
    error "global route: overflow $overflow after repair round $round"
  }
  return $overflow
}
if {![info exists repair_rounds] || ![string is integer -strict $repair_rounds] || $repair_rounds < 0} {
  error "global route: the level's routing.tcl sets no repair_rounds"
}
set repair_overflow $overflow
if {$repair_rounds > 0} {
  estimate_parasitics -global_routing
  repair_design {*}$repair_design_options
  for {set round 1} {$round <= $repair_rounds} {incr round} {
    set repair_overflow [repair_round $round]
  }
} else {
  puts "global route: no timing repair at this level (repair_rounds 0)"
}
check_placement -verbose
global_connect
source $scripts/check_supply.tcl

# The ASAP7 technology LEF has no antenna rules and the library no diode, so both find nothing here.
repair_antennas
check_antennas -report_file $reports/6_global_route_antennas.txt

# reports
estimate_parasitics -global_routing
set stage_name 6_global_route
source $scripts/clock_report.tcl
source $scripts/timing_report.tcl
set summary [open $reports/${stage_name}_summary.txt a]
puts $summary "overflow $overflow"
puts $summary "overflow_after_repair $repair_overflow"
close $summary

write_db $build/6_global_route.odb
