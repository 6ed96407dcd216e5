# Yosys synthesis of one level, run as: yosys -c synth.tcl
yosys -import

set scripts [file dirname [file normalize [info script]]]
source $scripts/platform.tcl
source $::env(LEVEL_DIR)/settings.tcl

set build $::env(BUILD_DIR)
set lib_dir $::env(LIB_DIR)
set slow_libs [corner_libs $lib_dir SS]

foreach lib $slow_libs {
  read_liberty -lib -ignore_miss_func $lib
}

# sources
set blackboxes {rtu_clock_gate}
lappend blackboxes {*}$hard_blocks
set slang_args {-D SYNTHESIS --ignore-assertions}
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args --top $design {*}$::env(RTL_FILES)

hierarchy -check -top $design

# Registers of wires marked keep (the spine's group copies) hold equal data by design, and would
# otherwise be merged into one.
yosys proc
setattr -set keep 1 a:keep %ci1 {t:$dff} %i

# generic synthesis, flat below the level
synth -top $design -flatten -noabc
opt -purge

# registers take the name of the wire they drive, for the equivalence proof
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# flops to DFFHQNx1 only, the cell whose scan twin SDFHx1 is swapped in at floorplan
dfflegalize -cell {$_DFF_P_} x
set dff_args {}
foreach cell [lsearch -all -inline -not $dont_use_cells DFFHQNx1*] {
  lappend dff_args -dont_use $cell
}
lappend dff_args -dont_use SDF*
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dff_args
opt

setundef -zero

# combinational mapping for delay over all three Vt; no adder map
set abc_args {}
foreach lib $slow_libs {
  lappend abc_args -liberty $lib
}
foreach cell $dont_use_cells {
  lappend abc_args -dont_use $cell
}
# SOP balancing (&if -g) breaks up the carry chains that the default script leaves
abc -script $scripts/abc_delay.script {*}$abc_args

# clock gates
techmap -map $scripts/clock_gate_map.v
hierarchy -check -top $design

opt_clean -purge
hilomap -singleton -hicell $tie_high_cell H -locell $tie_low_cell L
setundef -zero
splitnets
opt_clean -purge
insbuf -buf BUFx2_ASAP7_75t_L A Y

tee -o $build/synth_check.txt check -assert
check -assert -mapped

set stat_args {}
foreach lib $slow_libs {
  lappend stat_args -liberty $lib
}
tee -o $build/synth_area.txt stat {*}$stat_args

# summary: cells, area, flops and the share of each Vt
set handle [open $build/synth_area.txt]
set text [read $handle]
close $handle
set counts {L 0 R 0 SL 0}
set flops 0
foreach {line count name} [regexp -all -inline -line {^\s+(\d+)\s+[-0-9.eE+]+\s+(\S+_ASAP7_75t_(?:L|R|SL))\s*$} $text] {
  regexp {_(L|R|SL)$} $name -> tag
  dict incr counts $tag $count
  if {[string match DFF* $name]} {
    incr flops $count
  }
}
regexp -line {^\s+(\d+)\s+\S+\s+cells\s*$} $text -> cells
regexp -line {Chip area for module .*: ([0-9.]+)} $text -> area
set handle [open $build/synth_stat.txt w]
puts $handle "design $design"
puts $handle "cells $cells"
puts $handle [format "area_um2 %.1f" $area]
puts $handle "flops $flops"
dict for {tag count} $counts {
  puts $handle [format "vt_%s %d %.1f%%" $tag $count [expr {100.0 * $count / $cells}]]
}
close $handle

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
