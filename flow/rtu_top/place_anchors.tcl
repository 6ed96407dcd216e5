# rtu_top: registers of the column logic fixed in the west and east columns
#
# Left to the placer, the dispatcher, kill stage and triangle arbiter settle halfway along the
# spine, between the west ports and the sixteen tiles, and the check stage's path to the kill
# stage crossed 650 um twice in one cycle (run 30). The node arbiters of groups 0 and 1 settled
# beside their tiles, 800 um from their ports on the east edge. The registers of this logic are
# therefore fixed in the columns before global placement. Their spine-side registers (tile queues,
# group registers, spine stages, the slot-table views) stay free, so only the pipelined links
# cross the die. The registers take one flop-sized slot in anchor_pitch of the rows nearest their
# pins, which leaves room for their logic beside them.

# The west column's registers spread over this share of their half's free row length, so that
# each steps by more than anchor_pitch widths (the log gives the pitch).
set west_anchor_share 0.9

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_height [expr {[$core yMax] - [$core yMin]}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# registers by name, less those that serve the spine or face a port in the west
set west_patterns {
  u_ray_control.* u_tri_arbiter.* u_result_queue.* u_spine_pipe.west_* slot_epoch* killed_slots*
  inst_valid* inst_beat*
  inst_slot* inst_epoch* inst_tiles* kill_valid* kill_ray_id* stage_hit_* result_* ray_in_ready*
}
set spine_patterns {
  *.g_queue* *.g_group* *.flight_* *.credit_flight* *.tret_flight* u_ray_control.g_chain*
  u_ray_control.chain_* u_ray_control.ray_data* u_ray_control.export_beat*
  *.hit_q* *.view_*
}
# the node arbiters less their spine stages (request_*, queue_*, the earlier views and credits);
# the last view stage (group_*) is read in the grant's cycle
set east_patterns {
  .g_queue* .grant_pointer* .push_* .entry_* .g_fifo* .fifo_* .accept_* .node_credit* .port_* .group_*
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set west_lower {}
set west_upper {}
set east_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match SDFH* [$master getName]] && ![string match DFF* [$master getName]]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_node_arbiter_(\d)(\..*)$} $name -> arbiter rest] && [matches_any $rest $east_patterns]} {
    lappend east_flops [list $arbiter $name $inst]
  } elseif {[regexp {^nc(\d)_(req|rsp)_} $name -> arbiter]} {
    lappend east_flops [list $arbiter $name $inst]
  } elseif {[matches_any $name $west_patterns] && ![matches_any $name $spine_patterns]} {
    if {[string match u_tri_arbiter.* $name] || [string match stage_hit_* $name]} {
      lappend west_lower [list 0 $name $inst]
    } else {
      lappend west_upper [list 0 $name $inst]
    }
  }
}

# cells already fixed (taps and end caps), by row
set fixed_cells [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED} || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend fixed_cells [$box yMin] [list [$box xMin] [$box xMax]]
}

# free stretches of a row between x low and high
proc row_stretches {row low high} {
  set box [$row getBBox]
  set start [expr {max([$box xMin], $low)}]
  set end [expr {min([$box xMax], $high)}]
  set taken {}
  if {[dict exists $::fixed_cells [$box yMin]]} {
    set taken [dict get $::fixed_cells [$box yMin]]
  }
  set stretches {}
  foreach interval [lsort -integer -index 0 $taken] {
    lassign $interval taken_low taken_high
    if {$taken_high <= $start || $taken_low >= $end} continue
    if {$taken_low > $start} {
      lappend stretches [list $start $taken_low]
    }
    set start [expr {max($start, $taken_high)}]
  }
  if {$end > $start} {
    lappend stretches [list $start $end]
  }
  return $stretches
}

# rows that reach into a column, nearest a height first, on one side of a limit or both
proc column_rows {low high target {side both}} {
  set rows {}
  set middle [expr {([$::core yMin] + [$::core yMax]) / 2}]
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $high || [$box xMax] <= $low} continue
    if {$side eq "lower" && [$box yMax] > $middle} continue
    if {$side eq "upper" && [$box yMin] < $middle} continue
    lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $target)}] $row]
  }
  return [lsort -integer -index 0 $rows]
}

# Place flops along the rows, in order, one in each step of pitch widths; return those left over.
proc anchor {flops rows low high {pitch ""}} {
  if {$pitch eq ""} {
    set pitch $::anchor_pitch
  }
  set index 0
  set row_number 0
  foreach entry $rows {
    set row [lindex $entry 1]
    set y [[$row getBBox] yMin]
    # Each row starts a third of a step later than the row before, in turn, so that the registers
    # do not line up into upright walls of pins. Lined up, they left the global route 4,500 of
    # horizontal overflow in the west column (run 66).
    set stagger [expr {$row_number % 3}]
    incr row_number
    foreach stretch [row_stretches $row $low $high] {
      lassign $stretch x end
      if {$index < [llength $flops]} {
        set width [[[lindex $flops $index 2] getMaster] getWidth]
        set x [expr {$x + round($stagger * $pitch * $width / 3.0)}]
        set stagger 0
      }
      set x [expr {(($x + $::site_width - 1) / $::site_width) * $::site_width}]
      while {$index < [llength $flops]} {
        set inst [lindex $flops $index 2]
        set width [[$inst getMaster] getWidth]
        # Room for one more width, since repair may size a fixed register up (SDFHx4 ran into
        # the row's end cap with none).
        if {$x + 2 * $width > $end} break
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        # The register's room to grow counts as taken, so that a register placed later in the gap
        # after it (a chain end) is not overlapped once repair sizes it up (DPL-0005 on an
        # SDFHx2 in the first try of run 72).
        dict lappend ::fixed_cells $y [list $x [expr {$x + 2 * $width}]]
        incr index
        set step [expr {round($pitch * $width)}]
        set x [expr {(($x + $step + $::site_width - 1) / $::site_width) * $::site_width}]
      }
    }
    if {$index >= [llength $flops]} break
  }
  return [lrange $flops $index end]
}

# Pitch at which flops spread over a share of the rows' free length, and never closer than
# anchor_pitch
proc spread_pitch {flops rows low high share} {
  set length 0
  foreach entry $rows {
    foreach stretch [row_stretches [lindex $entry 1] $low $high] {
      lassign $stretch start end
      incr length [expr {$end - $start}]
    }
  }
  set widths 0
  foreach entry $flops {
    incr widths [[[lindex $entry 2] getMaster] getWidth]
  }
  if {$widths == 0} {
    return $::anchor_pitch
  }
  return [expr {max($::anchor_pitch, $share * $length / double($widths))}]
}

# Order of the column's registers away from the middle, group by group
# Sorted by name alone, the slot table ended up at the top of the column, about 150 um from the
# check stage and the queue arrivals that read it, and those reads missed by up to 118 ps (run 44).
# The slot table and the kill stage now take the rows next to the middle, the triangle check stage
# and arrival queues the rows just below, and the result queue and termination mask the far ends.
set upper_order {
  {slot_epoch* u_ray_control.table_state* killed_slots* u_ray_control.killed_slots_late* complete_*
    kill_valid* kill_ray_id*}
  {u_ray_control.stage_* u_ray_control.held_* u_ray_control.set_* u_ray_control.export_slot_live*
    u_ray_control.donate_* u_ray_control.message_*}
  {u_ray_control.g_ray_id*}
  {u_ray_control.choice* u_ray_control.bus_* u_ray_control.ray_* u_ray_control.group_free* inst_*
    ray_in_ready* u_spine_pipe.west_*}
  {u_ray_control.g_west* u_ray_control.arrival_*}
}
set lower_order {
  {stage_hit_* u_tri_arbiter.kill_* u_tri_arbiter.check_* u_tri_arbiter.g_port*.head*
    u_tri_arbiter.g_port*.after_select* u_tri_arbiter.g_port*.late_* u_tri_arbiter.g_port*.count*
    u_tri_arbiter.g_port*.hit_q* u_tri_arbiter.hit_port_valid* u_tri_arbiter.check_valid*}
  {u_tri_arbiter.g_west* u_tri_arbiter.arrival_*}
}
proc in_order {flops order} {
  set ranked {}
  foreach entry $flops {
    set rank [llength $order]
    for {set index 0} {$index < [llength $order]} {incr index} {
      if {[matches_any [lindex $entry 1] [lindex $order $index]]} {
        set rank $index
        break
      }
    }
    lappend ranked [list $rank {*}$entry]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 [lsort -dictionary -index 2 $ranked]] {
    lappend sorted [lrange $entry 1 end]
  }
  return $sorted
}

# west column: triangle registers in the lower half by the tri0 and tri1 pins, the rest above
set west_low [expr {round($margin * $dbu)}]
set west_high [expr {round(($margin + $west_column) * $dbu)}]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set west_lower [in_order $west_lower $lower_order]
set west_upper [in_order $west_upper $upper_order]
# Each half's registers spread over west_anchor_share of its rows' free length. At one slot in three
# they took only the middle 140 um of the 298 um column, their logic filled 83 to 87% of those
# rows after the clock tree while the rows above and below held under 3%, and the global route
# overflowed by 2,519 horizontally there (runs 69 and 70).
set lower_rows [column_rows $west_low $west_high $middle lower]
set upper_rows [column_rows $west_low $west_high $middle upper]
set lower_pitch [spread_pitch $west_lower $lower_rows $west_low $west_high $west_anchor_share]
set upper_pitch [spread_pitch $west_upper $upper_rows $west_low $west_high $west_anchor_share]
puts [format "column anchors: west pitch %.2f widths below the middle, %.2f above" $lower_pitch $upper_pitch]
set left [anchor $west_lower $lower_rows $west_low $west_high $lower_pitch]
set left [concat $left [anchor $west_upper $upper_rows $west_low $west_high $upper_pitch]]
set left [anchor $left [column_rows $west_low $west_high $middle] $west_low $west_high]
if {[llength $left] > 0} {
  error "column anchors: [llength $left] west registers do not fit"
}

# east column: each node arbiter by its port's pins, nc0 at the north end to nc3 at the south
# Each arbiter's registers spread over its quarter of the column. At one slot in three they took
# 30 um of it, with their logic at 86 to 88% of the rows after the clock tree, and arbiters 1 and 2
# stood where the strips meet the column; the congestion map overflowed by 1,688 there (run 94).
set east_anchor_share 0.9
set east_high [expr {[$core xMax]}]
set east_low [expr {$east_high - round($east_column * $dbu)}]
set east_count 0
for {set arbiter 0} {$arbiter < 4} {incr arbiter} {
  set flops [lsort -dictionary -index 1 [lsearch -all -inline -index 0 $east_flops $arbiter]]
  set target [expr {[$core yMax] - round(($arbiter + 0.5) * $core_height / 4.0)}]
  set rows {}
  foreach entry [column_rows $east_low $east_high $target] {
    if {[lindex $entry 0] <= $core_height / 8} {
      lappend rows $entry
    }
  }
  set pitch [spread_pitch $flops $rows $east_low $east_high $east_anchor_share]
  puts [format "column anchors: node arbiter %d, %d registers at a pitch of %.1f widths" \
    $arbiter [llength $flops] $pitch]
  set left [anchor $flops $rows $east_low $east_high $pitch]
  if {[llength $left] > 0} {
    error "column anchors: [llength $left] registers of node arbiter $arbiter do not fit"
  }
  incr east_count [llength $flops]
}
puts [format "column anchors: west %d (%d by the triangle pins), east %d" \
  [expr {[llength $west_lower] + [llength $west_upper]}] [llength $west_lower] $east_count]

# Group registers in the strips beside their group
# Left free, the node response registers of groups 0 and 1 (512 flops) settled together in the
# upper strip at x = 394 to 565 um, between the arbiters and their tiles, and the install and
# export copies of groups 2 and 3 at x = 420 to 816 um. Their wires crowded into the strip there
# and the global route overflowed in the band's middle and over tile 4 (runs 75 and 79). Each bit
# now stands between the two tile columns of its group, at the x of the tile pin it serves, so
# its four tile pins cost the same wire wherever it stands in that span. The bits spread over the
# span by the fractions below, nearer the end that faces their source (the arbiters for responses,
# the west column for installs), and alternate between the strips. With each family in the strip
# on its source's side, the upper strip took the long wires of both groups' responses and all the
# installs and export hops, and the overflow over tile 4 came back (run 90).
set strip_families {
  {^group_nrsp_data\[(\d+)\]_reg$}                               256 nrsp_data   {0.5 0.625 0.75 0.875}
  {^group_nrsp_slot\[(\d+)\]_reg$}                               3   nrsp_slot   {0.5 0.625 0.75 0.875}
  {^group_nrsp_epoch\[(\d+)\]_reg$}                              2   nrsp_epoch  {0.5 0.625 0.75 0.875}
  {^u_node_arbiter_(\d)\.nrsp_beat_reg$}                         0   nrsp_beat   {0.5 0.625 0.75 0.875}
  {^u_spine_pipe\.g_group\[(\d)\]\.inst_data_copy\[(\d+)\]_reg$}  -   inst_data   {0.125 0.25 0.375 0.5}
  {^u_spine_pipe\.g_group\[(\d)\]\.inst_slot_copy\[(\d+)\]_reg$}  -   inst_slot   {0.125 0.25 0.375 0.5}
  {^u_spine_pipe\.g_group\[(\d)\]\.inst_epoch_copy\[(\d+)\]_reg$} -   inst_epoch  {0.125 0.25 0.375 0.5}
  {^u_spine_pipe\.g_group\[(\d)\]\.inst_beat_copy_reg$}          -   inst_beat   {0.125 0.25 0.375 0.5}
  {^u_spine_pipe\.g_group\[(\d)\]\.kill_ray_id_copy\[(\d+)\]_reg$} - kill_ray_id {0.125 0.25 0.375 0.5}
  {^u_spine_pipe\.g_group\[(\d)\]\.kill_valid_copy_reg$}         -   kill_valid  {0.125 0.25 0.375 0.5}
  {^u_ray_control\.chain_data\[(\d+)\]_reg$}                     160 msg_data    {0.125 0.375 0.625 0.875}
}

set strip_rows {upper {} lower {}}
set lower_top [[[$block findInst u_tile_8] getBBox] yMax]
set upper_bottom [[[$block findInst u_tile_0] getBBox] yMin]
foreach row [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]] {
  set box [$row getBBox]
  if {[$box yMin] < $lower_top || [$box yMax] > $upper_bottom} continue
  # the columns' rows at the band's height
  if {[$box dx] < [$core dx] / 2} continue
  dict lappend strip_rows [expr {[$box yMin] > $middle ? "upper" : "lower"}] $row
}

# nearest free x to a target in a row, with room for three widths; "" if none within reach
proc strip_slot {row target width reach} {
  set room [expr {3 * $width}]
  set best ""
  foreach stretch [row_stretches $row [expr {$target - $reach}] [expr {$target + $reach + $room}]] {
    lassign $stretch low high
    if {$high - $low < $room} continue
    set x [expr {min(max($target, $low), $high - $room)}]
    set x [expr {(($x + $::site_width - 1) / $::site_width) * $::site_width}]
    if {$x + $room > $high} continue
    if {$best eq "" || abs($x - $target) < abs($best - $target)} {
      set best $x
    }
  }
  return $best
}

set strip_count 0
set strip_turn {upper 0 lower 0}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [string map {\\ {}} [$inst getName]]
  foreach {pattern width pin fractions} $strip_families {
    if {![regexp $pattern $name -> first second]} continue
    if {$width eq "-"} {
      set group $first
      set bit [expr {$second eq "" ? 0 : $second}]
    } elseif {$width == 0} {
      set group $first
      set bit 0
    } else {
      set group [expr {$first / $width}]
      set bit [expr {$first % $width}]
    }
    set tile_pin [expr {[string match *_beat $pin] || [string match *_valid $pin] ? $pin : "$pin\[$bit\]"}]
    set xs {}
    foreach tile [list [expr {2 * $group}] [expr {2 * $group + 1}]] {
      set iterm [[$block findInst u_tile_$tile] findITerm $tile_pin]
      if {$iterm eq "NULL"} {
        error "strip anchors: $name serves u_tile_$tile/$tile_pin, which does not exist"
      }
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    lassign $xs west east
    set target [expr {round($west + ($east - $west) * [lindex $fractions [expr {$bit % 4}]])}]
    set side [expr {($bit / 4) % 2 ? "lower" : "upper"}]
    set rows [dict get $strip_rows $side]
    set count [llength $rows]
    set master_width [[$inst getMaster] getWidth]
    set reach [expr {round(20 * $dbu)}]
    set chosen ""
    # Each register starts its search one row further on than the one before in its strip, so
    # that registers with nearby targets do not stack in the rows by the tiles.
    set start [dict get [dict incr strip_turn $side] $side]
    for {set step 0} {$step < $count && $chosen eq ""} {incr step} {
      set row [lindex $rows [expr {($start + $step) % $count}]]
      set x [strip_slot $row $target $master_width $reach]
      if {$x ne "" && abs($x - $target) < 2 * $dbu} {
        set chosen [list $row $x]
      }
    }
    if {$chosen eq ""} {
      foreach row $rows {
        set x [strip_slot $row $target $master_width $reach]
        if {$x ne "" && ($chosen eq "" || abs($x - $target) < abs([lindex $chosen 1] - $target))} {
          set chosen [list $row $x]
        }
      }
    }
    if {$chosen eq ""} {
      error "strip anchors: no room for $name within 20 um of x = [expr {$target / double($dbu)}] um"
    }
    lassign $chosen row x
    set y [[$row getBBox] yMin]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend fixed_cells $y [list $x [expr {$x + 3 * $master_width}]]
    incr strip_count
    break
  }
}
puts "strip anchors: $strip_count group registers beside their groups"

# Each tile chain's end register (D on a tile's scan_out pin) in the west column, in the rows
# nearest its scan_out port
set chain_end_count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set tile_pin ""
  foreach iterm [[[$inst findITerm D] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock] && [$iterm isOutputSignal] &&
        [string match scan_out* [[$iterm getMTerm] getName]]} {
      set tile_pin $iterm
    }
  }
  if {$tile_pin eq ""} continue
  set tile_name [[$tile_pin getInst] getName]
  if {![regexp {^u_tile_(\d+)$} $tile_name -> tile] ||
      ![regexp {^scan_out\[(\d+)\]$} [[$tile_pin getMTerm] getName] -> chain]} {
    error "column anchors: [$inst getName] takes $tile_name/[[$tile_pin getMTerm] getName], not a tile chain"
  }
  set pin [$block findBTerm "scan_out\[[expr {4 * $tile + $chain}]\]"]
  set pin_y [expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2}]
  set name [$inst getName]
  set left [anchor [list [list 0 $name $inst]] [column_rows $west_low $west_high $pin_y] $west_low $west_high]
  if {[llength $left] > 0} {
    error "column anchors: the chain-end register $name does not fit"
  }
  incr chain_end_count
}
if {$chain_end_count != 64} {
  error "column anchors: $chain_end_count chain-end registers, not one for each of the 64 tile chains"
}
puts "column anchors: $chain_end_count chain-end registers by their scan_out pins"
