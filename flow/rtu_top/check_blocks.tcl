# Tile placement: inside the core, on the track and row grid, no overlap, row and orientation by name

set block [ord::get_db_block]
set core [$block getCoreArea]
set faults {}
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rtu_tile"} {
    lappend tiles $inst
  }
}
if {[llength $tiles] != 16} {
  lappend faults "[llength $tiles] tiles, not 16"
}
foreach inst $tiles {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![regexp {^u_tile_(\d+)$} $name -> number]} {
    lappend faults "$name: unexpected name"
    continue
  }
  set orientation [expr {$number < 8 ? "R0" : "MX"}]
  if {[$inst getOrient] ne $orientation} {
    lappend faults "$name: orientation [$inst getOrient], not $orientation"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name: status [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name: outside the core"
  }
  if {[$box xMin] % 144 != 0 || ([$box yMin] - [$core yMin]) % 270 != 0} {
    lappend faults "$name: pins off the M3 and M5 tracks, or off the rows"
  }
  set tile_x($number) [$box xMin]
  foreach other $tiles {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "$name: overlaps [$other getName]"
    }
  }
}
for {set number 0} {$number < 16} {incr number} {
  if {![info exists tile_x($number)]} continue
  if {$number % 8 > 0 && $tile_x($number) <= $tile_x([expr {$number - 1}])} {
    lappend faults "u_tile_$number: not east of u_tile_[expr {$number - 1}]"
  }
  if {$number >= 8 && $tile_x($number) != $tile_x([expr {$number - 8}])} {
    lappend faults "u_tile_$number: not below u_tile_[expr {$number - 8}]"
  }
}
if {[llength $faults] > 0} {
  error "tile placement:\n[join $faults \n]"
}
puts "tiles: 16 placed legally"
