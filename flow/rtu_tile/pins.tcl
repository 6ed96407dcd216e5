# rtu_tile pins: all on the south edge, which faces the spine, by interface from west to east
# Buses that run to the west column sit at the west end and the node-cache links at the east end,
# so that no bus crosses another under the tile's edge. The lower row is mirrored about x, which
# keeps this order.

set groups {
  {msg_* xreq_valid}
  {inst_* kill_*}
  {cand_* tret_*}
  {clk rst_n scan_en test_mode scan_in* scan_out*}
  {nreq_*}
  {nrsp_*}
}
set group_gap 8

# pins of each group, bus bits in index order
set placed {}
set ordered {}
foreach patterns $groups {
  set members {}
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && $name ni $placed} {
        lappend members $name
        lappend placed $name
      }
    }
  }
  lappend ordered [lsort -dictionary $members]
}
if {[llength $placed] != [llength [$block getBTerms]]} {
  error "pins outside every group: [llength [$block getBTerms]] ports, [llength $placed] grouped"
}

# Pins alternate between M3 and M5, each on its own track grid.
set core [$block getCoreArea]
set left [expr {[$core xMin] * 1e-3}]
set right [expr {[$core xMax] * 1e-3}]
set slots [expr {[llength $placed] + $group_gap * ([llength $ordered] - 1)}]
set step [expr {($right - $left) / $slots}]
set track_offset {M3 0.009 M5 0.012}
set track_pitch {M3 0.036 M5 0.048}
set pin_width {M3 0.018 M5 0.024}

set slot 0
set index 0
foreach members $ordered {
  foreach name $members {
    set layer [lindex $pin_layers [expr {$index % 2}]]
    set pitch [dict get $track_pitch $layer]
    set offset [dict get $track_offset $layer]
    set x [expr {$left + ($slot + 0.5) * $step}]
    set x [expr {round(($x - $offset) / $pitch) * $pitch + $offset}]
    place_pin -pin_name $name -layer $layer -location [list $x 0.108] \
      -pin_size [list [dict get $pin_width $layer] 0.216] -force_to_die_boundary
    incr slot
    incr index
  }
  incr slot $group_gap
}
