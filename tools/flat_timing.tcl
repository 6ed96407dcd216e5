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
# Each file is read once, the top's first. OpenSTA joins a tile's networks to the
# top's at the tile pins as the tile is read, and a later read of the top's file replaces the
# joined networks, so every net across a tile edge would keep only the top's half.
set spef_messages {}
proc read_parasitics {args} {
  global mode corner
  set status [with_output_to_variable messages [list read_spef {*}$args]]
  if {$status ne "1"} {
    fail "$mode $corner: read_spef $args: $status"
  }
  foreach line [split $messages "\n"] {
    if {$line ne ""} {
      lappend ::spef_messages $line
    }
  }
}
read_parasitics $top_spef
foreach tile $tiles {
  read_parasitics -path $tile $tile_spef
}

# A SPEF name that the netlists do not hold leaves its net short of parasitics.
set failures {}
set listing [file rootname $result_path]_unannotated.txt
set messages_path [file rootname $result_path]_spef_messages.txt
file delete -force $listing $messages_path
if {[llength $spef_messages] > 0} {
  set messages_file [open $messages_path w]
  puts $messages_file [join $spef_messages "\n"]
  close $messages_file
  lappend failures "[llength $spef_messages] SPEF lines whose names are not in the netlists\
    (first: [lindex $spef_messages 0]; all in $messages_path)"
}

# annotation report
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set section ""
set expected {}
set unannotated {}
set partial {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section unannotated
    dict set expected unannotated $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
    dict set expected partial $count
  } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
    lappend unannotated $name
  } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
    set driver $name
    dict set partial $driver {}
  } elseif {$section eq "partial" && [info exists driver] && [regexp {^  (\S+)$} $line -> name]} {
    dict lappend partial $driver $name
  } elseif {$line ne ""} {
    fail "$mode $corner: unparsed line in report_parasitic_annotation: $line"
  }
}
if {![dict exists $expected unannotated] || ![dict exists $expected partial]} {
  fail "$mode $corner: report_parasitic_annotation gave no counts:\n$annotation"
}
if {[llength $unannotated] != [dict get $expected unannotated]
    || [dict size $partial] != [dict get $expected partial]} {
  fail "$mode $corner: report_parasitic_annotation lists [llength $unannotated] and\
    [dict size $partial] drivers against its counts of [dict get $expected unannotated] and\
    [dict get $expected partial]"
}

# A driver whose net reaches no load pin anywhere in the hierarchy (an unused input port, or
# an open output such as a dummy clock load's) has no wire to extract and starts no timed path,
# so it is not counted. Every other driver without parasitics is.
proc load_count {pin} {
  set loads 0
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    if {[[$iterator next] is_load]} {
      incr loads
    }
  }
  $iterator finish
  return $loads
}
set loaded {}
set open {}
foreach name $unannotated {
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    fail "$mode $corner: report_parasitic_annotation names $name, which is not in the netlists"
  }
  if {[load_count $pin] > 0} {
    lappend loaded $name
  } else {
    lappend open $name
  }
}

set listing_file [open $listing w]
puts $listing_file "[llength $loaded] drivers with loads and no parasitics"
foreach name $loaded {
  puts $listing_file " $name"
}
puts $listing_file "[dict size $partial] drivers whose parasitics miss some of their loads"
dict for {name loads} $partial {
  puts $listing_file " $name"
  foreach load $loads {
    puts $listing_file "  $load"
  }
}
puts $listing_file "[llength $open] drivers without parasitics and without a load, not counted"
foreach name $open {
  puts $listing_file " $name"
}
close $listing_file
puts "parasitics $mode $corner: [llength $loaded] drivers with loads and none,\
  [dict size $partial] that miss loads, [llength $open] drivers of no load not counted"

if {[llength $loaded] > 0} {
  lappend failures "[llength $loaded] drivers with loads and no parasitics (first: [lindex $loaded 0])"
}
if {[dict size $partial] > 0} {
  lappend failures "[dict size $partial] drivers whose parasitics miss some of their loads\
    (first: [lindex [dict keys $partial] 0])"
}
if {[llength $failures] > 0} {
  fail "$mode $corner: [join $failures {; }] (listed in $listing)"
}

# The constraints measure the mean clock arrival for the port budgets, so they are read on
# the extracted layout. Their port loads come before that first timing query, so the SPEF
# need not be read again for them.
set ::clock_tree_built 1
read_sdc $sdc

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
