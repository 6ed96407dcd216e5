# Clock tree, then setup repair at SS and hold repair at FF

source [file join [file dirname [info script]] load.tcl]
load_design $::env(STAGE_INPUT)
set block [ord::get_db_block]

# Hard blocks take the abstract of the views that the back end reads (the routed tile's at the
# top). read_db replaces the libraries that load.tcl read, so the blocks kept the abstract read at
# the floorplan (run 105: the placed tile's obstructions, 1 um short of the routed tile's shapes).
# The abstract is read again under a library of its own, and every instance is swapped to it.
foreach block_name $hard_blocks {
  set lib_name ${block_name}_[file tail $::env(BLOCK_VIEWS)]
  if {[[ord::get_db] findLib $lib_name] eq "NULL"} {
    ord::read_lef_cmd $::env(BLOCK_VIEWS)/$block_name.lef $lib_name "" 0 1
  }
  set view_lib [[ord::get_db] findLib $lib_name]
  if {$view_lib eq "NULL" || [set view_master [$view_lib findMaster $block_name]] eq "NULL"} {
    error "abstract: no $block_name in $::env(BLOCK_VIEWS)/$block_name.lef"
  }
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $block_name && $master ne $view_master} {
      if {![$inst swapMaster $view_master]} {
        error "abstract: [$inst getName] can't take $lib_name"
      }
      incr swapped
    }
  }
  puts "abstract: $swapped $block_name instances take $::env(BLOCK_VIEWS)/$block_name.lef"

  # The old library goes once no instance uses it, since a lookup by name finds the first
  # master of that name (sign-off's macros check found the placed abstract in run 114).
  foreach lib [[ord::get_db] getLibs] {
    set master [$lib findMaster $block_name]
    if {$lib ne $view_lib && $master ne "NULL" && [llength [$lib getMasters]] == 1} {
      set used 0
      foreach inst [$block getInsts] {
        if {[$inst getMaster] eq $master} {
          set used 1
          break
        }
      }
      if {!$used} {
        puts "abstract: library [$lib getName] removed"
        odb::dbLib_destroy $lib
      }
    }
  }
}
load_constraints $::env(SDC_FILE)
set_wire_parasitics
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# port buffers and the scan_en tree
# buffer_ports and repair_design leave a net under case analysis alone, so the case analysis is
# lifted while both run. scan_en is never timed in any mode, so its tree only has to meet slew and
# load limits.
foreach name $static_nets {
  unset_case_analysis [get_ports $name]
}
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design {*}$repair_design_options
load_constraints $::env(SDC_FILE)

# clock tree
# A level may build its own trunk first (clock_trunk_script), which then also runs the tree builder.
if {[info exists clock_trunk_script]} {
  source $::env(LEVEL_DIR)/$clock_trunk_script
} else {
  clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_enable -repair_clock_nets
}
# A level may set tree_padding, in sites on each side of every cell while the tree is legalized.
set tree_padding [expr {[info exists tree_padding] ? $tree_padding : 1}]
set_placement_padding -global -left $tree_padding -right $tree_padding
detailed_placement {*}$legalize_options
set_placement_padding -global -left 0 -right 0

# Port delays now count from the registers' mean clock arrival, so the constraints are read again.
set ::clock_tree_built 1
load_constraints $::env(SDC_FILE)
source $scripts/check_timing_setup.tcl
estimate_parasitics -placement
set stage_name 5_cts_tree
set reports $build/reports
file mkdir $reports
source $scripts/clock_report.tcl
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# timing repair
repair_design {*}$repair_design_options
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 {*}$setup_repair_options
source $scripts/repair_hold.tcl
repair_hold
detailed_placement {*}$legalize_options
optimize_mirroring
check_placement -verbose
global_connect
source $scripts/check_supply.tcl

# reports
estimate_parasitics -placement
set stage_name 5_cts
source $scripts/clock_report.tcl
source $scripts/timing_report.tcl

write_db $build/5_cts.odb
