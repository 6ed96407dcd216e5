# Abstract and timing model of a finished level for the chip, one corner a session

source [file join [file dirname [info script]] load.tcl]
load_design $::env(STAGE_INPUT)
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff

# whole text of a file
proc file_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# The constraints drive every input through a BUFx2, clock ports included. The model would
# count that driver into every arc and into the clock insertion delay, so it is timed on a
# copy of the constraints that drives the other inputs only.
set constraints [file_text $::env(SDC_FILE)]
set driven [regsub -all {(set_driving_cell [^\n]*)\[all_inputs\]} $constraints {\1[all_inputs -no_clocks]} constraints]
if {$driven != 1} {
  error "handoff: $driven set_driving_cell lines on all_inputs in $::env(SDC_FILE), expected 1"
}
set model_sdc $build/handoff_model_$corner.sdc
set channel [open $model_sdc w]
puts -nonewline $channel $constraints
close $channel

# A routed level is timed on its extracted parasitics, an earlier one on placement estimates.
set ::clock_tree_built 1
load_constraints $model_sdc
if {[info exists ::env(SPEF_FILE)]} {
  read_spef $::env(SPEF_FILE)
} else {
  set_wire_parasitics
  estimate_parasitics -placement
}

# timing model
set model $handoff/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $model

# The chip takes the insertion delay from the model, so each clock port must carry both clock
# tree paths.
set text [file_text $model]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [get_name $source]
    set start [string first "pin(\"$port\")" $text]
    set end [string first "pin(" $text [expr {$start + 1}]]
    set group [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    foreach type {min_clock_tree_path max_clock_tree_path} {
      if {$start < 0 || ![regexp "timing_type : $type;\[^\}\]*values\\(\"(\[-0-9.\]+)" $group -> delay]} {
        error "handoff: no $type on clock port $port in $model"
      }
      puts [format "handoff: %s %s at %s: %.1f ps" $port $type $corner $delay]
    }
  }
}

# abstract, written once
if {$corner eq "SS"} {
  set abstract $handoff/$design.lef
  write_abstract_lef -bloat_occupied_layers $abstract

  # The chip's grid lands on the straps of the level's top supply layer, so the abstract must give
  # each of them as a shape of its supply pin.
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set text [file_text $abstract]
  foreach supply {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $supply] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          dict lappend straps [[$box getTechLayer] getRoutingLevel] $box
        }
      }
    }
    if {[dict size $straps] == 0} {
      error "handoff: $supply has no strap in the database"
    }
    set boxes [dict get $straps [tcl::mathfunc::max {*}[dict keys $straps]]]
    set layer [[[lindex $boxes 0] getTechLayer] getName]

    if {![regexp "\n\\s*PIN $supply\n(.*?)\n\\s*END $supply\n" $text -> pin]} {
      error "handoff: no pin $supply in $abstract"
    }
    set shapes {}
    foreach {match name body} [regexp -all -inline -- {LAYER (\S+) ;([^L]*)} $pin] {
      if {$name eq $layer} {
        foreach {match x1 y1 x2 y2} [regexp -all -inline -- {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $body] {
          lappend shapes [format "%.3f %.3f %.3f %.3f" $x1 $y1 $x2 $y2]
        }
      }
    }
    set missing 0
    foreach box $boxes {
      set strap [format "%.3f %.3f %.3f %.3f" {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
        {expr {double($value) / $micron}}]]
      if {$strap ni $shapes} {
        incr missing
      }
    }
    puts "handoff: $supply has [llength $shapes] $layer shapes in the abstract for [llength $boxes] straps, $missing missing"
    if {$missing > 0 || [llength $shapes] != [llength $boxes]} {
      error "handoff: the $supply pin in $abstract does not give the $layer straps"
    }
  }
}
