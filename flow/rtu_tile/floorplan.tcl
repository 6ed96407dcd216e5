# rtu_tile outline: measured cell area at the starting utilization, in the planned shape

set site_width 0.054
set row_height 0.27
set margin 1.08
set macro_halo 0

set core_area [expr {$cell_area / $start_utilization}]
set core_height [expr {sqrt($core_area * $aspect_height / $aspect_width)}]
set core_height [expr {ceil($core_height / $row_height / 2) * 2 * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "tile outline: %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
