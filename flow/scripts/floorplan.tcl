# Floorplan: scan flops, outline, macros, tracks, taps and pins

source [file join [file dirname [info script]] load.tcl]
load_design $::env(STAGE_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

# scan flops
# DFFHQNx1 and SDFHx1 differ in their pins, so each flop is rebuilt under its own name.
# SE goes to scan_en. SI loops back to the flop's own QN until the chains are stitched.
set scan_master [$db findMaster $scan_flop_cell]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $flop_cell} continue
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $pins {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [dict get $pins QN]
  incr swapped
}
puts "scan flops: $swapped"

# measured cell area
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] * 1e-6}]
}
puts [format "cell area: %.1f um2" $cell_area]

load_constraints $::env(SDC_FILE)

# outline, tracks, hard blocks and keep-outs
source $::env(LEVEL_DIR)/floorplan.tcl

# taps; rows are cut around hard blocks
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo end]

# pins, snapped onto their tracks without a message each
suppress_message PPL 70
source $::env(LEVEL_DIR)/pins.tcl
if {[llength $hard_blocks] > 0} {
  source $::env(LEVEL_DIR)/check_blocks.tcl
}

report_design_area
write_db $build/2_floorplan.odb
