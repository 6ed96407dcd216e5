# Session set-up common to every OpenROAD stage

set scripts [file dirname [file normalize [info script]]]
source $scripts/platform.tcl
source $::env(LEVEL_DIR)/settings.tcl
source $::env(LEVEL_DIR)/back_end.tcl

set build $::env(BUILD_DIR)
set lib_dir $::env(LIB_DIR)
set_thread_count $::env(THREADS)

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach block $hard_blocks {
  read_lef $::env(BLOCK_VIEWS)/$block.lef
}

suppress_message STA 1212
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

# The stages after placement time the slow and the fast corner together (CORNERS="SS FF").
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
set corner [lindex $corners 0]
set corner_option {}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach name $corners {
  if {[llength $corners] > 1} {
    set corner_option [list -corner $name]
  }
  foreach lib [corner_libs $lib_dir $name] {
    read_liberty {*}$corner_option $lib
  }
  foreach block $hard_blocks {
    read_liberty {*}$corner_option $::env(BLOCK_VIEWS)/${block}_$name.lib
  }
}

# Read the previous stage's database, or the netlist for the first one.
proc load_design {stage_input} {
  if {[file extension $stage_input] eq ".odb"} {
    read_db $stage_input
  } else {
    read_verilog $stage_input
    link_design $::design
  }
  set_dont_use $::dont_use_cells
}

# Output of a command as text, still shown in the log
proc captured {command} {
  utl::teeStringBegin
  set status [catch {uplevel 1 $command} result]
  set text [utl::teeStringEnd]
  if {$status} {
    error $result
  }
  return $text
}

# Read the constraints; a name that matches nothing stops the stage.
proc load_constraints {sdc} {
  set text [captured [list read_sdc $sdc]]
  set misses [regexp -all -inline -line {^.*(?:not found|no valid objects).*$} $text]
  if {[llength $misses] > 0} {
    error "constraints name objects that do not exist:\n[join $misses \n]"
  }
}

proc set_wire_parasitics {} {
  source $::platform/setRC.tcl
}
