# Worst paths and the stage's figures at each corner

report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins fanout} \
  -format full_clock_expanded -digits 1 > $reports/${stage_name}_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap input_pins fanout} \
  -format full_clock_expanded -digits 1 > $reports/${stage_name}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/${stage_name}_electrical.txt

set summary [open $reports/${stage_name}_summary.txt w]
foreach scene [sta::scenes] {
  puts $summary [format "%s_setup_wns_ps %.1f" $scene [sta::worst_slack -max -scene $scene]]
  puts $summary [format "%s_setup_tns_ps %.1f" $scene [sta::total_negative_slack -max -scene $scene]]
  puts $summary [format "%s_hold_wns_ps %.1f" $scene [sta::worst_slack -min -scene $scene]]
  puts $summary [format "%s_hold_tns_ps %.1f" $scene [sta::total_negative_slack -min -scene $scene]]
}

# Cell area leaves out taps and fill. Hold buffers are the resizer's, named hold*.
set cell_area 0.0
set cells 0
set hold_area 0.0
set hold_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  if {[string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} continue
  set area [expr {[$master getWidth] * [$master getHeight] * 1e-6}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
    set hold_area [expr {$hold_area + $area}]
  }
}
puts $summary "cells $cells"
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary "hold_buffers $hold_buffers"
puts $summary [format "hold_buffer_area_um2 %.1f" $hold_area]
puts $summary [format "hold_buffer_share_pct %.2f" [expr {100.0 * $hold_area / $cell_area}]]
close $summary
report_design_area
puts [exec cat $reports/${stage_name}_summary.txt]
