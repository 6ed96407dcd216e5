# Placement at the slow corner: global, repair, detailed

source [file join [file dirname [info script]] load.tcl]
load_design $::env(STAGE_INPUT)
set block [ord::get_db_block]
load_constraints $::env(SDC_FILE)
set_wire_parasitics

# OCV, in case the constraints leave it out
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

source $scripts/check_timing_setup.tcl

# static test nets, buffered with the scan chains
# Their pins leave the nets during placement and repair, and are put back before detailed
# placement. With set_dont_touch alone, the parasitics of the 11,000-pin scan_en net were
# estimated again after each change nearby, which stalled repair_design at the top.
# Pins are kept by name, because resizing replaces an instance's pin objects.
set held_pins {}
foreach name $static_nets {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    lappend held_pins [[$iterm getInst] getName] [[$iterm getMTerm] getName] $name
    $iterm disconnect
  }
}
# The pins keep their ports' case analysis, or the timing-driven passes chase paths through
# the reset synchronizers' test bypass.
foreach {inst pin net} $held_pins {
  set_case_analysis 0 [get_pins $inst/$pin]
}

# regions or other placement set-up of the level's own
if {[info exists place_setup_script]} {
  source $::env(LEVEL_DIR)/$place_setup_script
}

set placement_options [list -density $place_density -overflow $placement_overflow]
if {$timing_driven} {
  lappend placement_options -timing_driven
}
global_placement {*}$placement_options -pad_left 1 -pad_right 1

# Partial blockages only steer global placement. The legalizer takes every blockage as hard, so
# they are removed here.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

source $scripts/scan_chains.tcl

estimate_parasitics -placement
if {$max_wire_length > 0} {
  repair_design -max_wire_length $max_wire_length
} else {
  repair_design
}

foreach {inst pin net} $held_pins {
  [[$block findInst $inst] findITerm $pin] connect [$block findNet $net]
}
source $scripts/check_timing_setup.tcl

detailed_placement -max_displacement $detail_displacement

# Setup repair on the legal placement, for a level that asks for it, and legalization again
# At the top the paths left after the RTL changes of runs 43 to 47 were weak drivers on long nets,
# which repair_design leaves alone (-131 ps in run 47: an INVx1 with ten loads and a BUFx2 with 25
# on the slot table's write enables). A repair before legalization, while the static pins were
# held, left that path as it was (run 48).
if {[info exists place_repair_setup] && $place_repair_setup} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0 -repair_tns 100
  detailed_placement -max_displacement $detail_displacement
}
optimize_mirroring
check_placement -verbose
global_connect
source $scripts/check_supply.tcl
if {[llength $hard_blocks] > 0} {
  source $::env(LEVEL_DIR)/check_blocks.tcl
}

# reports
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins fanout} \
  -format full_clock_expanded -digits 1 > $reports/4_place_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap input_pins fanout} \
  -digits 1 > $reports/4_place_hold.txt
set summary [open $reports/4_place_summary.txt w]
puts $summary [format "wns_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "tns_ps %.1f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] * 1e-6}]
}
puts $summary "cells $cells"
puts $summary [format "cell_area_um2 %.1f" $cell_area]
close $summary
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
puts [exec cat $reports/4_place_summary.txt]

write_db $build/4_place.odb
write_def $build/4_place.def
