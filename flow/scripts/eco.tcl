# ECO on the routed database: supply via arrays trimmed beside the cells' own V1 cuts, and slew,
# hold and setup repaired by threshold-voltage swaps, so that no signal wire changes
#
# A swap between the L, R and SL flavours keeps a cell's outline and pins. New or moved cells would
# need new wires, and the detailed route of such a change went wrong twice here (run 53): after a
# global_route -start_incremental in a fresh session it rerouted every net over its old wires, and
# without it it stopped on a pin that had lost its access point (DRT-1231).

source [file join [file dirname [info script]] load.tcl]
source $scripts/supply_vias.tcl
load_design $::env(STAGE_INPUT)
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
set dbu [$block getDbUnitsPerMicron]

# Hold inside a block reads 4 to 6 ps worse in flat timing at the top than alone, so the ECO asks
# for 6 ps; a level may set its own margin in back_end.tcl.
if {![info exists eco_hold_margin]} {
  set eco_hold_margin 6
}

# extraction and timing
# Extraction drops the router's patches from the database in memory (run 53 lost them all), so it
# runs in a session of its own. No wire changes here, so its SPEF serves after the swaps too.
set ::env(SPEF_FILE) $build/6_eco.spef
file delete -force $build/6_eco.spef
file mkdir $build/logs
exec openroad -no_init -exit $scripts/extract.tcl > $build/logs/6_eco_extract.log 2>@1
if {[catch {exec grep -c {^\[ERROR} $build/logs/6_eco_extract.log}] == 0 || ![file exists $build/6_eco.spef]} {
  error "eco: extraction failed (log $build/logs/6_eco_extract.log)"
}
set ::clock_tree_built 1
load_constraints $::env(SDC_FILE)
foreach name $corners {
  read_spef -corner $name $build/6_eco.spef
}
set stage_name 6_eco_input
source $scripts/timing_report.tcl

# supply vias beside the cells' own V1 cuts
# pdngen ends each rail's V1 array with 2 nm of M2, so its end cuts have no M2 end-cap, and V1.S.3
# asks 30 nm corner to corner between two such cuts. The SE pin's V1 of an SDFHx1 sits on the M2
# track next to the rail, and in run 50 stood 27 nm from an array's end cut 15 times. The router
# can't move a cell's own cut, so the array loses its end cut on that side: the next cut is then
# 36 nm further off, and the rail keeps the other cuts.

# V1 boxes of a master in its own coordinates, pins and obstructions
proc master_v1_boxes {master} {
  global master_v1
  set name [$master getName]
  if {[info exists master_v1($name)]} {
    return $master_v1($name)
  }
  set shapes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend shapes {*}[$mpin getGeometry]
    }
  }
  set boxes {}
  foreach shape $shapes {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq "V1"} {
      lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  set master_v1($name) $boxes
  return $boxes
}

# an instance's V1 boxes on the die
proc placed_v1_boxes {inst} {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set w [$master getWidth]
  set h [$master getHeight]
  set placed {}
  foreach cut [master_v1_boxes $master] {
    lassign $cut cx0 cy0 cx1 cy1
    switch -- [$inst getOrient] {
      R0 { lappend placed [list [expr {$x + $cx0}] [expr {$y + $cy0}] [expr {$x + $cx1}] [expr {$y + $cy1}]] }
      MX { lappend placed [list [expr {$x + $cx0}] [expr {$y + $h - $cy1}] [expr {$x + $cx1}] [expr {$y + $h - $cy0}]] }
      MY { lappend placed [list [expr {$x + $w - $cx1}] [expr {$y + $cy0}] [expr {$x + $w - $cx0}] [expr {$y + $cy1}]] }
      R180 { lappend placed [list [expr {$x + $w - $cx1}] [expr {$y + $h - $cy1}] [expr {$x + $w - $cx0}] [expr {$y + $h - $cy0}]] }
      default { error "eco: orientation [$inst getOrient] of [$inst getName] not handled" }
    }
  }
  return $placed
}

# Arrays whose end cut a cell's cut faces corner to corner closer than the spacing, with the side:
# a dict from sbox to a list of "left" and "right". In run 50 the deck marked only such corners; a
# cell's cut straight above an array, 27 nm from it, gave no marker.
proc v1_conflicts {block spacing} {
  # arrays by rail, and the 2 um columns that they reach
  set bucket 2000
  array set rail_arrays {}
  array set columns {}
  foreach array [supply_v1_arrays $block] {
    lassign $array sbox x0 y0 x1 y1
    lappend rail_arrays([expr {($y0 + $y1) / 2}]) $array
    for {set b [expr {($x0 - $spacing) / $bucket}]} {$b <= ($x1 + $spacing) / $bucket} {incr b} {
      set columns($b) 1
    }
  }
  set conflicts [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set near 0
    for {set b [expr {[$box xMin] / $bucket}]} {$b <= [$box xMax] / $bucket} {incr b} {
      if {[info exists columns($b)]} {
        set near 1
        break
      }
    }
    if {!$near} continue
    set cuts [placed_v1_boxes $inst]
    foreach rail [list [$box yMin] [$box yMax]] {
      if {![info exists rail_arrays($rail)]} continue
      foreach array $rail_arrays($rail) {
        lassign $array sbox ax0 ay0 ax1 ay1
        foreach cut $cuts {
          lassign $cut cx0 cy0 cx1 cy1
          set dx [expr {max(0, $ax0 - $cx1, $cx0 - $ax1)}]
          set dy [expr {max(0, $ay0 - $cy1, $cy0 - $ay1)}]
          if {$dx > 0 && $dy > 0 && $dx * $dx + $dy * $dy < $spacing * $spacing} {
            set side [expr {$cx1 <= $ax0 ? "left" : "right"}]
            if {![dict exists $conflicts $sbox] || $side ni [dict get $conflicts $sbox]} {
              dict lappend conflicts $sbox $side
            }
            puts [format "eco: V1 of %s at (%.3f, %.3f) %.1f nm from a supply array's %s end" \
              [$inst getName] [expr {double($cx0) / $::dbu}] [expr {double($cy0) / $::dbu}] \
              [expr {sqrt($dx * $dx + $dy * $dy) * 1000.0 / $::dbu}] $side]
          }
        }
      }
    }
  }
  return $conflicts
}

# A copy of a generated via with fewer cut columns
proc trimmed_via {block via columns} {
  set name [$via getName]_$columns
  set trimmed [$block findVia $name]
  if {$trimmed ne "NULL"} {
    return $trimmed
  }
  set params [$via getViaParams]
  $params setNumCutCols $columns
  set trimmed [odb::dbVia_create $block $name]
  $trimmed setViaGenerateRule [$via getViaGenerateRule]
  $trimmed setViaParams $params
  return $trimmed
}

set v1_spacing [expr {round(0.030 * $dbu)}]
set conflicts [v1_conflicts $block $v1_spacing]
set v1_conflicts_before [dict size $conflicts]
set trimmed_arrays 0
dict for {sbox sides} $conflicts {
  set via [$sbox getBlockVia]
  if {$via eq "NULL" || ![$via hasParams]} {
    error "eco: a supply V1 array to trim is not a generated via"
  }
  set params [$via getViaParams]
  set columns [expr {[$params getNumCutCols] - [llength $sides]}]
  if {[$params getNumCutRows] != 1 || $columns < 1} {
    error "eco: supply via [$via getName] cannot lose [llength $sides] cut columns"
  }
  # the centre moves half a cut pitch away from each removed end
  set pitch [expr {[$params getXCutSize] + [$params getXCutSpacing]}]
  set shift 0
  foreach side $sides {
    incr shift [expr {$side eq "left" ? $pitch / 2 : -$pitch / 2}]
  }
  lassign [$sbox getViaXY] x y
  odb::dbSBox_create [$sbox getSWire] [trimmed_via $block $via $columns] [expr {$x + $shift}] $y \
    [$sbox getWireShapeType]
  odb::dbSBox_destroy $sbox
  incr trimmed_arrays
}
set v1_conflicts_after [dict size [v1_conflicts $block $v1_spacing]]
puts "eco: $trimmed_arrays supply V1 arrays trimmed, $v1_conflicts_after conflicts left"
global_connect
source $scripts/check_supply.tcl

# threshold-voltage flavours, slowest first
proc flavour {master step} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem vt]} {
    return ""
  }
  set index [expr {[lsearch {R L SL} $vt] + $step}]
  if {$index < 0 || $index > 2} {
    return ""
  }
  return $stem[lindex {R L SL} $index]
}

# STA's full names with their brackets escaped, as the database and patterns want them
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Swap an instance to another master; return the old one.
proc swap_master {name master} {
  set inst [$::block findInst $name]
  set old [[$inst getMaster] getName]
  replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
  return $old
}

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# slew: drivers over the limit take the faster flavour
set slew_swaps 0
set text [captured {report_check_types -max_slew -violators}]
set drivers {}
foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $text] {
  foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins [escaped $pin]]] -filter "direction == output"] {
    lappend drivers [escaped [get_full_name [get_cells -of_objects $driver]]]
  }
}
foreach name [lsort -unique $drivers] {
  set faster [flavour [[[$block findInst $name] getMaster] getName] 1]
  if {$faster eq ""} {
    puts "eco: slew driver $name has no faster flavour"
    continue
  }
  swap_master $name $faster
  incr slew_swaps
  puts "eco: slew driver $name now $faster"
}

# Loads of a net still over the limit take the slower flavour, whose inputs are about 4% smaller,
# where no setup path falls below zero.
set text [captured {report_check_types -max_slew -violators}]
set loads {}
foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $text] {
  foreach load [get_pins -of_objects [get_nets -of_objects [get_pins [escaped $pin]]] -filter "direction == input"] {
    lappend loads [escaped [get_full_name [get_cells -of_objects $load]]]
  }
}
foreach name [lsort -unique $loads] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [drives_clock $inst]} continue
  set slower [flavour [[$inst getMaster] getName] -1]
  if {$slower eq ""} continue
  set setup [sta::worst_slack -max]
  set old [swap_master $name $slower]
  if {[sta::worst_slack -max] >= min(0.0, $setup)} {
    incr slew_swaps
    puts "eco: slew load $name now $slower"
  } else {
    swap_master $name $old
  }
}

# hold: cells on a path under the margin take the slower flavour, launch flop included, where
# the path's slack rises and no setup path falls below zero
# The flow keeps its scan flops LVT, and gives way on that only where a hold path needs it.
set hold_swaps 0
for {set round 1} {$round <= 3} {incr round} {
  # A swap leaves the found paths invalid, so their endpoints and cells are read first.
  set targets {}
  foreach path [find_timing_paths -path_delay min -slack_max $eco_hold_margin -group_path_count 200 -endpoint_path_count 1] {
    set endpoint [escaped [get_full_name [get_property $path endpoint]]]
    set end_cell [escaped [get_full_name [get_cells -of_objects [get_property $path endpoint]]]]
    set cells {}
    foreach point [get_property $path points] {
      set cell [escaped [get_full_name [get_cells -of_objects [get_property $point pin]]]]
      if {$cell ne $end_cell && $cell ni $cells} {
        lappend cells $cell
      }
    }
    lappend targets [list $endpoint $cells]
  }
  if {[llength $targets] == 0} break
  set changed 0
  foreach target $targets {
    lassign $target endpoint cells
    foreach name [lreverse $cells] {
      set slack [get_property [get_pins $endpoint] slack_min]
      if {$slack >= $eco_hold_margin} break
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: no instance $name in the database"
      }
      if {[drives_clock $inst]} continue
      set slower [flavour [[$inst getMaster] getName] -1]
      if {$slower eq ""} continue
      set setup [sta::worst_slack -max]
      set old [swap_master $name $slower]
      set new_slack [get_property [get_pins $endpoint] slack_min]
      set new_setup [sta::worst_slack -max]
      if {$new_slack > $slack && $new_setup >= min(0.0, $setup)} {
        incr hold_swaps
        set changed 1
        puts [format "eco: hold %s, %s now %s, %.1f to %.1f ps" $endpoint $name $slower $slack $new_slack]
      } else {
        swap_master $name $old
        puts [format "eco: hold %s, %s kept: %s gave %.1f ps and setup %.1f ps" $endpoint $name $slower \
          $new_slack $new_setup]
      }
    }
  }
  if {!$changed} break
}

# setup: cells on a path below zero take the faster flavour, launch flop included, where the path's
# slack rises and no hold path falls below the margin or below where it stood
# sta::worst_slack -min reads one corner only, so the worst hold path is found over all of them.
proc worst_hold {} {
  return [get_property [lindex [find_timing_paths -path_delay min -group_path_count 1] 0] slack]
}

set setup_swaps 0
for {set round 1} {$round <= 3} {incr round} {
  set targets {}
  foreach path [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 200 -endpoint_path_count 1] {
    set endpoint [escaped [get_full_name [get_property $path endpoint]]]
    set end_cell [escaped [get_full_name [get_cells -of_objects [get_property $path endpoint]]]]
    set cells {}
    foreach point [get_property $path points] {
      set cell [escaped [get_full_name [get_cells -of_objects [get_property $point pin]]]]
      if {$cell ne $end_cell && $cell ni $cells} {
        lappend cells $cell
      }
    }
    lappend targets [list $endpoint $cells]
  }
  if {[llength $targets] == 0} break
  set changed 0
  foreach target $targets {
    lassign $target endpoint cells
    foreach name $cells {
      set slack [get_property [get_pins $endpoint] slack_max]
      if {$slack >= 0.0} break
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: no instance $name in the database"
      }
      if {[drives_clock $inst]} continue
      set faster [flavour [[$inst getMaster] getName] 1]
      if {$faster eq ""} continue
      set hold [worst_hold]
      set old [swap_master $name $faster]
      set new_slack [get_property [get_pins $endpoint] slack_max]
      set new_hold [worst_hold]
      if {$new_slack > $slack && $new_hold >= min($eco_hold_margin, $hold)} {
        incr setup_swaps
        set changed 1
        puts [format "eco: setup %s, %s now %s, %.1f to %.1f ps" $endpoint $name $faster $slack $new_slack]
      } else {
        swap_master $name $old
      }
    }
  }
  if {!$changed} break
}
puts "eco: $slew_swaps slew, $hold_swaps hold and $setup_swaps setup swaps"

# timing after the ECO
set stage_name 6_eco
source $scripts/timing_report.tcl
set summary [open $reports/6_eco_summary.txt a]
puts $summary "v1_conflicts_before $v1_conflicts_before"
puts $summary "v1_conflicts_after $v1_conflicts_after"
puts $summary "trimmed_v1_arrays $trimmed_arrays"
puts $summary "slew_swaps $slew_swaps"
puts $summary "hold_swaps $hold_swaps"
puts $summary "setup_swaps $setup_swaps"
close $summary
puts [exec cat $reports/6_eco_summary.txt]

write_db $build/6_eco.odb
