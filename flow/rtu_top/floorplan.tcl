# rtu_top: two rows of eight tiles facing a central spine, the lower row mirrored about x

set tile_master [$db findMaster rtu_tile]
set tile_width [expr {[$tile_master getWidth] * 1e-3}]
set tile_height [expr {[$tile_master getHeight] * 1e-3}]
set site_width 0.054
set row_height 0.27
# The x halo clears the rows from the channels between tiles.
set macro_halo {2.0 0.54}

# Spine height from the wires that run along it beside the easternmost column: all four
# node-cache buses, the install and kill bus, and the candidate, message and node links
# of that column's two tiles. They use the band's horizontal tracks on M2, M4 and M6.
proc port_bits {patterns} {
  set bits 0
  foreach bterm [$::block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        incr bits
        break
      }
    }
  }
  return $bits
}
proc tile_pin_bits {patterns} {
  set bits 0
  foreach mterm [$::tile_master getMTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$mterm getName]]} {
        incr bits
        break
      }
    }
  }
  return $bits
}
set node_cache_bits [port_bits {nc*}]
set broadcast_bits [tile_pin_bits {inst_* kill_*}]
set westward_bits [tile_pin_bits {cand_* tret_* msg_* xreq_*}]
set link_bits [tile_pin_bits {nreq_* nrsp_*}]
set spine_wires [expr {$node_cache_bits + $broadcast_bits + 2 * $westward_bits + 2 * $link_bits}]

# horizontal tracks per um: M2 has 7 tracks a row, M4 a 0.048 pitch, M6 a 0.064 pitch
set tracks_per_um [expr {7 / 0.27 + 1 / 0.048 + 1 / 0.064}]
set band [expr {$spine_wires / ($band_track_use * $tracks_per_um)}]
set band [expr {ceil($band / $row_height) * $row_height}]
set spine [expr {$band + 2 * $cell_strip}]
puts [format "spine: %d wires (node cache %d, install and kill %d, westward 2 x %d, links 2 x %d)" \
  $spine_wires $node_cache_bits $broadcast_bits $westward_bits $link_bits]
puts [format "spine: band %.2f um at %.0f%% of %.1f tracks/um, height %.2f um" \
  $band [expr {100 * $band_track_use}] $tracks_per_um $spine]

# outline
set core_width [expr {$west_column + 8 * $tile_width + 7 * $channel + $east_column}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {2 * $tile_height + $spine}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "top outline: %.3f x %.3f um (%.2f:1)" $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# tiles 0 to 7 in the upper row and 8 to 15 in the lower row, west to east
# Tile origins sit on a multiple of both the M3 and the M5 pitch, so that every tile pin is on a track.
set pin_grid 0.144
set lower_y $margin
set upper_y [expr {$margin + $core_height - $tile_height}]
for {set column 0} {$column < 8} {incr column} {
  set x [expr {$margin + $west_column + $column * ($tile_width + $channel)}]
  set x [expr {round($x / $pin_grid) * $pin_grid}]
  place_macro -macro_name u_tile_$column -location [list $x $upper_y] -orientation R0
  place_macro -macro_name u_tile_[expr {$column + 8}] -location [list $x $lower_y] -orientation MX
}

# routing band: no cell rows between the columns, so its tracks stay free of rail vias
# The columns keep their rows at the band's height, where the band's wires end.
set band_low [expr {$lower_y + $tile_height + $cell_strip}]
set band_high [expr {$upper_y - $cell_strip}]
set dbu [$block getDbUnitsPerMicron]
set west_end [expr {round(($margin + $west_column) * $dbu)}]
set east_start [expr {round(($margin + $core_width - $east_column) * $dbu)}]
set site_dbu [expr {round($site_width * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_low [expr {[$box yMin] / double($dbu)}]
  set row_high [expr {[$box yMax] / double($dbu)}]
  if {$row_high > $band_low + 1e-3 && $row_low < $band_high - 1e-3} {
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set x_low [$box xMin]
    set x_high [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {(min($x_high, $west_end) - $x_low) / $site_dbu}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $x_low $y $orient HORIZONTAL $west_sites $site_dbu
    }
    set east_sites [expr {($x_high - max($x_low, $east_start)) / $site_dbu}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site [expr {$x_high - $east_sites * $site_dbu}] $y $orient \
        HORIZONTAL $east_sites $site_dbu
    }
  }
}
odb::dbBlockage_create $block $west_end [expr {round($band_low * $dbu)}] $east_start [expr {round($band_high * $dbu)}]
puts [format "routing band: y %.2f to %.2f um" $band_low $band_high]

# one tie cell for each constant input
# Synthesis leaves a single TIELOx1 for the whole top, and its net reached 86 buffers across the
# spine with 5.6 ns of slew after the clock tree (run 55).
foreach {cell port} [list $tie_low_cell L $tie_high_cell H] {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 1 $library/$cell/$port
}
# The new ties stand at their loads, some on tile pins, until global placement moves them.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [list $tie_low_cell $tie_high_cell]} {
    $inst setPlacementStatus NONE
  }
}
