# Flat timing of rtu_top with its sixteen tiles, one mode and one corner a session.
# Run from the repository root: sta -threads 2 -exit tools/flat_timing.tcl
# with FLAT_MODE (func or shift), FLAT_CORNER (SS for setup, FF for hold) and FLAT_RESULT
# (the file that gets the figures). The netlists and SPEF are the levels' final ones unless
# TOP_NETLIST, TILE_NETLIST, TOP_SPEF or TILE_SPEF name others.

proc input_path {variable default} {
  if {[info exists ::env($variable)]} {
    return $::env($variable)
  }
  return $default
}

proc fail {text} {
  puts "FLAT TIMING FAIL: $text"
  exit 1
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set result_path $::env(FLAT_RESULT)
file delete -force $result_path
set top_netlist [input_path TOP_NETLIST build/rtu_top/6_final.v]
set tile_netlist [input_path TILE_NETLIST build/rtu_tile/6_final.v]
set top_spef [input_path TOP_SPEF build/rtu_top/6_final.spef]
set tile_spef [input_path TILE_SPEF build/rtu_tile/6_final.spef]
set sdc constraints/rtu_top/$mode.sdc

source flow/scripts/platform.tcl
set libs [corner_libs build/rtu_top/lib $corner]
foreach path [list $top_netlist $tile_netlist $top_spef $tile_spef $sdc {*}$libs] {
  if {![file readable $path] || [file size $path] == 0} {
    fail "$mode $corner: missing $path"
  }
}

# libraries and both netlists; the tiles become hierarchical instances
foreach lib $libs {
  read_liberty $lib
}
read_verilog $tile_netlist
read_verilog $top_netlist
link_design rtu_top

set tiles {}
foreach inst [get_cells u_tile_*] {
  if {[get_property $inst ref_name] eq "rtu_tile"} {
    lappend tiles [get_name $inst]
  }
}
if {[llength $tiles] != 16} {
  fail "$mode $corner: [llength $tiles] rtu_tile instances in $top_netlist, not 16"
}

# parasitics: the top's nets, then each tile's own under its instance
read_spef $top_spef
foreach tile $tiles {
  read_spef -path $tile $tile_spef
}

# The constraints measure the mean clock arrival for the port budgets, so they are read on
# the extracted layout. A port load set after the SPEF is timed wrongly until the SPEF is
# read again, and only the top's nets reach ports.
set ::clock_tree_built 1
read_sdc $sdc
read_spef $top_spef

# every driven net must carry parasitics
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "$mode $corner: report_parasitic_annotation gave no count:\n$annotation"
}
if {$unannotated > 0} {
  set listing [file rootname $result_path]_unannotated.txt
  report_parasitic_annotation -report_unannotated > $listing
  fail "$mode $corner: $unannotated drivers without parasitics (listed in $listing)"
}

# setup at the slow corner, hold at the fast one
set check [expr {$corner eq "FF" ? "hold" : "setup"}]
set side [expr {$check eq "hold" ? "min" : "max"}]
set endpoints [sta::endpoint_count]
if {$endpoints == 0} {
  fail "$mode $corner: no timing endpoint"
}
set worst [sta::worst_slack -$side]
set total [sta::total_negative_slack -$side]
if {![string is double -strict $worst] || abs($worst) > 1e6} {
  fail "$mode $corner: no constrained path ($check slack $worst)"
}

set report [file rootname $result_path]_paths.txt
report_checks -path_delay $side -group_path_count 5 -fields {slew cap input_pins fanout} \
  -format full_clock_expanded -digits 1 > $report
if {[file size $report] == 0} {
  fail "$mode $corner: empty path report $report"
}

set result [open $result_path w]
puts $result [format "%s %s %s wns_ps %.1f tns_ps %.1f endpoints %d" $mode $corner $check $worst $total $endpoints]
close $result
puts [format "flat %s %s %s: WNS %.1f ps, TNS %.1f ps over %d endpoints" $mode $corner $check $worst $total $endpoints]
if {$worst < 0} {
  fail "$mode $corner: negative $check slack (paths in $report)"
}
