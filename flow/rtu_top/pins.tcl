# rtu_top pins: ray, result, triangle, AHB-Lite, clock, reset and scan on the west edge,
# node-cache ports on the east edge, each edge in groups from north to south

# The top's own chains end next to their scan_out pins, in the west column: the fabric chain
# by the AHB-Lite registers at the north end, the core chain by the result and triangle queues.
set west_groups {
  {scan_out?65?}
  {hclk hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready hreadyout hrdata* hresp}
  {scan_in?65?}
  {ray_in_*}
  {clk rst_n scan_en test_mode}
  {res_*}
  {scan_out?64? scan_in?64?}
  {tri0_*}
  {tri1_*}
  {scan_in* scan_out*}
}
set east_groups {
  {nc0_*}
  {nc1_*}
  {nc2_*}
  {nc3_*}
}
set group_gap 8

# Pins alternate between M4 and M6, each on its own track grid.
set track_offset {M4 0.012 M6 0.016}
set track_pitch {M4 0.048 M6 0.064}
set pin_width {M4 0.024 M6 0.032}
set core [$block getCoreArea]
set bottom [expr {[$core yMin] * 1e-3}]
set top [expr {[$core yMax] * 1e-3}]
set die [$block getDieArea]
set placed {}

proc place_edge {groups x} {
  set ordered {}
  set count 0
  foreach patterns $groups {
    set members {}
    foreach pattern $patterns {
      foreach bterm [$::block getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name] && $name ni $::placed} {
          lappend members $name
          lappend ::placed $name
        }
      }
    }
    lappend ordered [lsort -dictionary $members]
    incr count [llength $members]
  }
  set slots [expr {$count + $::group_gap * ([llength $ordered] - 1)}]
  set step [expr {($::top - $::bottom) / $slots}]
  set slot 0
  set index 0
  foreach members $ordered {
    foreach name $members {
      set layer [lindex $::pin_layers [expr {$index % 2}]]
      set pitch [dict get $::track_pitch $layer]
      set offset [dict get $::track_offset $layer]
      set y [expr {$::top - ($slot + 0.5) * $step}]
      set y [expr {round(($y - $offset) / $pitch) * $pitch + $offset}]
      place_pin -pin_name $name -layer $layer -location [list $x $y] \
        -pin_size [list 0.216 [dict get $::pin_width $layer]] -force_to_die_boundary
      incr slot
      incr index
    }
    incr slot $::group_gap
  }
}

place_edge $west_groups 0.108
place_edge $east_groups [expr {[$die xMax] * 1e-3 - 0.108}]

if {[llength $placed] != [llength [$block getBTerms]]} {
  error "pins outside every group: [llength [$block getBTerms]] ports, [llength $placed] grouped"
}
