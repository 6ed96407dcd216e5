# rtu_top: core clock trunk along the spine, then the tree builder below its taps

set dbu [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm [get_full_name [lindex [get_property [get_clocks core_clk] sources] 0]]]
set clock_net [$clock_port getNet]
set fabric_port [$block findBTerm [get_full_name [lindex [get_property [get_clocks fabric_clk] sources] 0]]]
set fabric_net [[$fabric_port getNet] getName]

# tile clock latency
# The tiles' flops are clocked the tile's own insertion after its clock pin, as its Liberty view gives
# it (midpoint of the min and max clock tree path). The top's flops are balanced to that point.
proc block_clock_latency {lib_file pin} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "clock trunk: no pin $pin in $lib_file"
  }
  set text [string range $text $start [expr {$start + 2000}]]
  set latency {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list TYPE $type] {timing_type\s*:\s*TYPE;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)}]
    if {![regexp -- $pattern $text -> value]} {
      error "clock trunk: no $type on pin $pin in $lib_file"
    }
    lappend latency $value
  }
  return [expr {([lindex $latency 0] + [lindex $latency 1]) / 2.0}]
}

# sinks
set tile_pins {}
set gate_pins {}
set flop_pins {}
foreach pin [get_pins -of_objects [get_nets [$clock_net getName]] -filter "direction == input"] {
  set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
  if {[$master isBlock]} {
    lappend tile_pins $pin
  } elseif {[string match ICG* [$master getName]]} {
    lappend gate_pins $pin
  } else {
    lappend flop_pins $pin
  }
}
set tile_clock_pin [[[sta::sta_to_db_pin [lindex $tile_pins 0]] getMTerm] getName]
set tile_master [[[sta::sta_to_db_pin [lindex $tile_pins 0]] getInst] getMaster]
foreach corner_name $corners {
  set tile_latency($corner_name) [block_clock_latency \
    $::env(BLOCK_VIEWS)/[$tile_master getName]_$corner_name.lib $tile_clock_pin]
}
puts [format "clock trunk: %d tile pins, %d clock gates, %d flops; tile latency %s" \
  [llength $tile_pins] [llength $gate_pins] [llength $flop_pins] [array get tile_latency]]

# spine strips and columns
set die [$block getDieArea]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set lower_top [$die yMin]
set upper_bottom [$die yMax]
set tile_left [$die xMax]
set tile_right [$die xMin]
foreach pin $tile_pins {
  set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
  if {[$box yMax] < $middle_y} {
    set lower_top [expr {max($lower_top, [$box yMax])}]
  } else {
    set upper_bottom [expr {min($upper_bottom, [$box yMin])}]
  }
  set tile_left [expr {min($tile_left, [$box xMin])}]
  set tile_right [expr {max($tile_right, [$box xMax])}]
}
set lower_rows {}
set upper_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $lower_top && [$box yMax] <= $middle_y} {
    lappend lower_rows [$box yMin]
  } elseif {[$box yMin] >= $middle_y && [$box yMax] <= $upper_bottom} {
    lappend upper_rows [$box yMin]
  }
}
set lower_rows [lsort -integer -unique $lower_rows]
set upper_rows [lsort -integer -unique $upper_rows]
set lower_strip_y [lindex $lower_rows [expr {[llength $lower_rows] / 2}]]
set upper_strip_y [lindex $upper_rows [expr {[llength $upper_rows] / 2}]]
set west_x [expr {([$die xMin] + $tile_left) / 2}]
set east_x [expr {($tile_right + [$die xMax]) / 2}]
puts [format "clock trunk: strips at y %.2f and %.2f um, columns at x %.2f and %.2f um" \
  [expr {$lower_strip_y / double($dbu)}] [expr {$upper_strip_y / double($dbu)}] \
  [expr {$west_x / double($dbu)}] [expr {$east_x / double($dbu)}]]

# Nearest point on a cell row, in dbu
proc row_point {x y} {
  set best {}
  set best_distance inf
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set row_x [expr {min(max($x, [$box xMin]), [$box xMax] - 1000)}]
    set distance [expr {abs($row_x - $x) + abs([$box yMin] - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $row_x [$box yMin]]
    }
  }
  return $best
}

# tap sites: one for each tile on its strip, and two in each end column
set site_names {}
foreach pin $tile_pins {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
  set strip_y [expr {[[$inst getBBox] yMax] < $middle_y ? $lower_strip_y : $upper_strip_y}]
  set name [$inst getName]
  lappend site_names $name
  set tap_site($name) [row_point $pin_x $strip_y]
  set site_tile($name) $pin
}
foreach {name x y} [list west_lower $west_x [expr {[$die yMax] / 4}] west_upper $west_x [expr {3 * [$die yMax] / 4}] \
    east_lower $east_x [expr {[$die yMax] / 4}] east_upper $east_x [expr {3 * [$die yMax] / 4}]] {
  lappend site_names $name
  set tap_site($name) [row_point $x $y]
}

# Each clock gate and flop goes to the nearest site.
foreach name $site_names {
  set site_gates($name) {}
  set site_flops($name) {}
}
proc nearest_site {pin} {
  lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
  set best {}
  set best_distance inf
  foreach name $::site_names {
    lassign $::tap_site($name) site_x site_y
    set distance [expr {abs($site_x - $x) + abs($site_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $name
    }
  }
  return $best
}

# Clock gates move to the middle of their flops, so that each gated tree starts next to its
# flops. In the placed top 47 of the 419 gates sat more than 60 um away from them.
foreach pin $gate_pins {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set x 0
  set y 0
  set count 0
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$load getInst] eq $inst} continue
    lassign [[$load getInst] getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
    incr count
  }
  if {$count > 0} {
    $inst setLocation {*}[row_point [expr {$x / $count}] [expr {$y / $count}]]
  }
  lappend site_gates([nearest_site $pin]) $pin
}
foreach pin $flop_pins {
  lappend site_flops([nearest_site $pin]) $pin
}
# Gates whose flops lie beyond a column's rows were moved to the rows' end, several onto one
# point, and the tree builder then left seven of them without a clock (run 52). They are
# legalized before the trunk is built.
detailed_placement {*}$legalize_options

# The scan_en tree and the enables were buffered before the gates moved, so they are
# repaired again, with the case analysis lifted as in the stage's own port repair.
foreach name $static_nets {
  unset_case_analysis [get_ports $name]
}
estimate_parasitics -placement
repair_design
load_constraints $::env(SDC_FILE)

# trunk geometry
# Tiles form four groups of two columns. The trunk runs from the port along the lower strip
# to the middle of the groups, then splits twice to reach each group at the same distance.
set columns {}
foreach pin $tile_pins {
  lappend columns [lindex $tap_site([[[sta::sta_to_db_pin $pin] getInst] getName]) 0]
}
set columns [lsort -integer -unique $columns]
set groups {}
for {set group 0} {$group < [llength $columns] / 2} {incr group} {
  lappend groups [expr {([lindex $columns [expr {2 * $group}]] + [lindex $columns [expr {2 * $group + 1}]]) / 2}]
}
set group_count [llength $groups]
set center_x [expr {([lindex $groups 0] + [lindex $groups end]) / 2}]
set halves [list [expr {([lindex $groups 0] + [lindex $groups 1]) / 2}] \
  [expr {([lindex $groups end-1] + [lindex $groups end]) / 2}]]

# sink pins by branch
proc site_pins {names} {
  set pins {}
  foreach name $names {
    if {[info exists ::site_tile($name)]} {
      lappend pins $::site_tile($name)
    }
    lappend pins {*}$::site_gates($name) {*}$::site_flops($name)
  }
  return $pins
}
proc group_sites {group} {
  set names {}
  set low [lindex $::columns [expr {2 * $group}]]
  set high [lindex $::columns [expr {2 * $group + 1}]]
  foreach name $::site_names {
    if {[info exists ::site_tile($name)] && [lindex $::tap_site($name) 0] in [list $low $high]} {
      lappend names $name
    }
  }
  if {$group == 0} {
    lappend names west_lower west_upper
  }
  if {$group == $::group_count - 1} {
    lappend names east_lower east_upper
  }
  return $names
}

# buffers
set buffer_index 0
# Put a buffer on net at point (dbu), driving the given sinks; returns its output net.
# Nets and buffers take different prefixes, because the names share one counter and a net may not
# share its name with an instance in the Verilog netlist (449 did in run 105).
proc drive {net pins point cell} {
  lassign $point x y
  set net_option [expr {[llength $pins] > 1 ? [list -net [get_full_name $net]] : {}}]
  set buffer [insert_buffer -buffer_cell $cell {*}$net_option -load_pins $pins \
    -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
    -buffer_name clock_trunk_ -net_name clock_trunk_net_]
  incr ::buffer_index
  set output [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
  [sta::sta_to_db_net $output] setSigType CLOCK
  [sta::sta_to_db_inst $buffer] setPlacementStatus PLACED
  set ::last_input [get_pins -of_objects $buffer -filter "direction == input"]
  return $output
}

# A leg from one point to another along a strip, with a repeater at least every
# clock_trunk_spacing um; the last buffer sits at the end point.
proc leg {net pins from to} {
  lassign $from from_x from_y
  lassign $to to_x to_y
  set length [expr {double(abs($to_x - $from_x) + abs($to_y - $from_y))}]
  set steps [expr {max(1, int(ceil($length / ($::clock_trunk_spacing * $::dbu))))}]
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$from_x + ($to_x - $from_x) * $step / $steps}]
    set y [expr {$from_y + ($to_y - $from_y) * $step / $steps}]
    set net [drive $net $pins [row_point $x $y] $::clock_trunk_buffer]
  }
  return $net
}

# root and trunk to the middle
set root_net [get_nets [$clock_net getName]]
set all_pins [concat $tile_pins $gate_pins $flop_pins]
set port_box [$clock_port getBBox]
set root_point [row_point [$port_box xMax] [$port_box yMin]]
set net [drive $root_net $all_pins $root_point $clock_trunk_buffer]
set center_net [leg $net $all_pins $root_point [row_point $center_x $lower_strip_y]]
set center_point [row_point $center_x $lower_strip_y]

# halves, groups, strips, and one node at each site
set site_nodes {}
for {set half 0} {$half < 2} {incr half} {
  set half_groups [expr {$half == 0 ? [list 0 1] : [list [expr {$group_count - 2}] [expr {$group_count - 1}]]}]
  set half_sites {}
  foreach group $half_groups {
    lappend half_sites {*}[group_sites $group]
  }
  set half_point [row_point [lindex $halves $half] $lower_strip_y]
  set half_net [leg $center_net [site_pins $half_sites] $center_point $half_point]
  foreach group $half_groups {
    set group_point [row_point [lindex $groups $group] $lower_strip_y]
    set names [group_sites $group]
    set group_net [leg $half_net [site_pins $names] $half_point $group_point]
    foreach strip {lower upper} {
      set strip_sites {}
      foreach name $names {
        if {([lindex $tap_site($name) 1] < $middle_y) == ($strip eq "lower")} {
          lappend strip_sites $name
        }
      }
      set strip_point [row_point [lindex $groups $group] [expr {$strip eq "lower" ? $lower_strip_y : $upper_strip_y}]]
      set strip_net [drive $group_net [site_pins $strip_sites] $strip_point $clock_trunk_buffer]
      foreach name $strip_sites {
        set site_net($name) [leg $strip_net [site_pins $name] $strip_point $tap_site($name)]
        lappend site_nodes $name
      }
    }
  }
}

# taps
# Clock gates and flops of a site get a tap each, so that the gated branches can be
# delayed apart from the others. The tree builder then builds below every tap and
# below every clock gate. It skips a net whose driver is one of its own buffers
# (CTS-0105), so the taps are trunk buffers.
# A gate with more than large_gate_flops flops has a tap of its own. The tree builder puts one or
# two more levels below such a gate than below the small ones, so behind the shared tap's tree it
# arrived 40 to 70 ps after the target (run 98), and balancing can only add delay.
set large_gate_flops 100
set clock_buffer [lindex $clock_buffers 0]
set leaf_nets {}
set elements {}
set gate_sinks [dict create]
foreach name $site_nodes {
  if {[info exists site_tile($name)]} {
    lappend elements [list $name tile $site_tile($name) $site_tile($name)]
  }
  set small_gates {}
  set gated {}
  foreach pin $site_gates($name) {
    set output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
    set sinks [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    dict set gate_sinks $pin $sinks
    if {[llength $sinks] > $large_gate_flops} {
      drive $site_net($name) [list $pin] $tap_site($name) $clock_trunk_buffer
      lappend elements [list $name gate $last_input $sinks]
    } else {
      lappend small_gates $pin
      lappend gated {*}$sinks
    }
  }
  if {[llength $small_gates] > 0} {
    lappend leaf_nets [[sta::sta_to_db_net [drive $site_net($name) $small_gates $tap_site($name) $clock_trunk_buffer]] getName]
    lappend elements [list $name gates $last_input $gated]
  }
  if {[llength $site_flops($name)] > 0} {
    lappend leaf_nets [[sta::sta_to_db_net [drive $site_net($name) $site_flops($name) $tap_site($name) $clock_trunk_buffer]] getName]
    lappend elements [list $name flops $last_input $site_flops($name)]
  }
}
set trunk_buffers $buffer_index

# gates across the band
# Some gates have flops in both strips, and the tree builder mixed the two strips in its leaf
# clusters, which left flops on wires across the band with up to 226 ps of slew (run 98). Such a
# gate drives one buffer in each strip, and the tree builder builds below those. The gate reaches
# them through a buffer beside it, since driving the band itself took the gate 126 ps.
set gated_nets {}
foreach pin $gate_pins {
  set output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
  set net [get_nets -of_objects $output]
  set halves [dict create lower {} upper {}]
  set in_spine 1
  foreach sink [get_pins -of_objects $net -filter "direction == input"] {
    lassign [[[sta::sta_to_db_pin $sink] getInst] getLocation] x y
    if {$x < $tile_left || $x > $tile_right} {
      set in_spine 0
    }
    dict lappend halves [expr {$y < $middle_y ? "lower" : "upper"}] $sink
  }
  if {!$in_spine || [llength [dict get $halves lower]] == 0 || [llength [dict get $halves upper]] == 0} {
    lappend gated_nets [[sta::sta_to_db_net $net] getName]
    continue
  }
  dict for {half sinks} $halves {
    set x 0
    set y 0
    foreach sink $sinks {
      lassign [[[sta::sta_to_db_pin $sink] getInst] getLocation] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    set point [row_point [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
    lappend gated_nets [[sta::sta_to_db_net [drive $net $sinks $point $clock_trunk_buffer]] getName]
  }
  set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
  drive $net [get_pins -of_objects $net -filter "direction == input"] $location $clock_trunk_buffer
}

# leaves
# The leaves get no non-default rule. With the rule on every tree net, the global router spent
# two hours taking it off one net at a time in its overflow loop.
clock_tree_synthesis -clk_nets [join [concat $leaf_nets $gated_nets $fabric_net]] \
  -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable -repair_clock_nets -apply_ndr none

# Every sink is still on a clock net after the tree builder.
set lost {}
foreach pin [concat $tile_pins $gate_pins $flop_pins] {
  if {[[sta::sta_to_db_pin $pin] getNet] eq "NULL"} {
    lappend lost [get_full_name $pin]
  }
}
if {[llength $lost] > 0} {
  error "clock trunk: [llength $lost] sinks lost their clock net in the tree builder: [lrange $lost 0 9]"
}

# The tree is legalized before it is balanced, because the tree builder moves each gate that it
# builds below to the middle of its flops, off the rows. In run 98 the gates that it had put in
# the routing band went back to a strip only in the stage's legalization, and their branches then
# arrived 48 to 86 ps earlier than balanced.
detailed_placement {*}$legalize_options

# balance
# Every element is brought to the latest tile flops (tile pin plus the tile's latency) or
# ungated tap by buffers ahead of its tap or tile pin. Gated elements that are later still
# stay as they are and show in the report.
set_propagated_clock [all_clocks]
# A sink without an arrival (no clock edge reaches it) is left out of the mean and listed once.
set ::unclocked_sinks {}
proc mean_arrival {pins property} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || [string match -nocase *inf* $value] || [string match -nocase *nan* $value] || abs($value) > 1e6} {
      set name [get_full_name $pin]
      if {$name ni $::unclocked_sinks} {
        lappend ::unclocked_sinks $name
      }
      continue
    }
    set sum [expr {$sum + $value}]
    incr count
  }
  if {$count == 0} {
    error "clock trunk: no clock arrival at any of [llength $pins] sinks, such as [get_full_name [lindex $pins 0]]"
  }
  return [expr {$sum / $count}]
}
proc element_arrival {element property corner_name} {
  lassign $element name kind load pins
  set arrival [mean_arrival $pins $property]
  if {$kind eq "tile"} {
    set arrival [expr {$arrival + $::tile_latency($corner_name)}]
  }
  return $arrival
}
set slow_corner [lindex $corners 0]
set fast_corner [lindex $corners end]

# Mean arrival of each element at both corners, and their spread
proc element_table {} {
  set lines [list [format "%-14s %-6s %8s %8s %8s" site kind sinks slow_ps fast_ps]]
  foreach corner_name [list $::slow_corner $::fast_corner] {
    set low($corner_name) inf
    set high($corner_name) -inf
  }
  foreach element $::elements {
    lassign $element name kind load pins
    set slow [element_arrival $element arrival_max_rise $::slow_corner]
    set fast [element_arrival $element arrival_min_rise $::fast_corner]
    lappend lines [format "%-14s %-6s %8d %8.1f %8.1f" $name $kind [llength $pins] $slow $fast]
    foreach corner_name [list $::slow_corner $::fast_corner] value [list $slow $fast] {
      set low($corner_name) [expr {min($low($corner_name), $value)}]
      set high($corner_name) [expr {max($high($corner_name), $value)}]
    }
  }
  foreach corner_name [list $::slow_corner $::fast_corner] {
    lappend lines [format "spread of the element means at %s: %.1f ps" $corner_name \
      [expr {$high($corner_name) - $low($corner_name)}]]
  }
  return [join $lines \n]
}
estimate_parasitics -placement
puts "clock trunk: before balancing\n[element_table]"
if {[llength $::unclocked_sinks] > 0} {
  puts "clock trunk: [llength $::unclocked_sinks] sinks without a clock arrival, such as [lrange $::unclocked_sinks 0 9]"
}
set pad_delay 25.0
set padding_buffers 0
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set target 0.0
  foreach element $elements {
    if {[lindex $element 1] ni {gates gate}} {
      set target [expr {max($target, [element_arrival $element arrival_max_rise $slow_corner])}]
    }
  }
  set added 0
  set deficit_sum 0.0
  foreach element $elements {
    set deficit [expr {$target - [element_arrival $element arrival_max_rise $slow_corner]}]
    set count [expr {max(0, int(round($deficit / $pad_delay)))}]
    lassign $element name kind load pins
    for {set index 0} {$index < $count} {incr index} {
      drive [get_nets -of_objects $load] [list $load] $tap_site($name) $clock_buffer
    }
    incr added $count
    set deficit_sum [expr {$deficit_sum + $deficit}]
  }
  incr padding_buffers $added
  puts [format "clock trunk: balance round %d, target %.1f ps, %d buffers for %.1f ps" $round $target $added $deficit_sum]
  if {$added == 0} break
  set before $deficit_sum
  estimate_parasitics -placement
  set after 0.0
  foreach element $elements {
    set after [expr {$after + $target - [element_arrival $element arrival_max_rise $slow_corner]}]
  }
  set pad_delay [expr {max(10.0, ($before - $after) / $added)}]
}

# single gates
# A gated element's mean hides its gates: in run 59 the gates' own means lay 797 to 969 ps apart
# at SS, the small ones earliest. A gate that is still early gets buffers ahead of its clock pin.
set gate_padding 0
for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -placement
  set added 0
  dict for {pin sinks} $gate_sinks {
    if {[catch {mean_arrival $sinks arrival_max_rise} arrival]} continue
    set count [expr {int(round(($target - $arrival) / $pad_delay))}]
    if {$count <= 0} continue
    set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
    for {set index 0} {$index < $count} {incr index} {
      drive [get_nets -of_objects $pin] [list $pin] $location $clock_buffer
    }
    incr added $count
  }
  incr gate_padding $added
  puts [format "clock trunk: gate round %d, target %.1f ps, %d buffers" $round $target $added]
  if {$added == 0} break
}

# trunk report
estimate_parasitics -placement
file mkdir $build/reports
set trunk_report [open $build/reports/5_cts_trunk.txt w]
puts $trunk_report [format "trunk buffers %d, padding buffers %d, gate padding buffers %d, tile latency %s ps" \
  $trunk_buffers $padding_buffers $gate_padding [array get tile_latency]]
puts $trunk_report [element_table]
puts $trunk_report "sinks without a clock arrival: [llength $::unclocked_sinks]"
foreach name $::unclocked_sinks {
  puts $trunk_report "  $name"
}
close $trunk_report
puts [exec cat $build/reports/5_cts_trunk.txt]
