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

# A clock tree path in a model: rise and fall delay, with the text around them
set path_pattern {(timing_type : TYPE;\s*cell_rise\(scalar\) \{\s*values\(")([-0-9.]+)("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")([-0-9.]+)}

# Both clock tree paths of a clock pin in a model's text: {start end {type {rise r fall f}}}
proc clock_tree_paths {text port} {
  set start [string first "pin(\"$port\")" $text]
  if {$start < 0} {
    error "handoff: no pin $port in a model"
  }
  set end [string first "pin(" $text [expr {$start + 1}]]
  set end [expr {$end < 0 ? [string length $text] - 1 : $end - 1}]
  set paths {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    if {![regexp [string map [list TYPE $type] $::path_pattern] [string range $text $start $end] -> \
            before rise between fall]} {
      error "handoff: no $type with scalar delays on pin $port of a model"
    }
    dict set paths $type [list rise $rise fall $fall]
  }
  return [list $start $end $paths]
}

# The chip takes the insertion delay from the model's clock tree paths. write_timing_model picks
# the register that the clock reaches first or last, counting a block's own insertion delay from
# its model, but then writes only the delay to that register's pin, which for a block leaves its
# own tree out. Each path is therefore set again to the earliest or latest arrival at a register,
# a block's registers counting its clock tree path. The writer gives the paths without the OCV
# derates, so the arrivals are taken without them too.
unset_timing_derate
set text [file_text $model]
set inside [dict create]
foreach block_name $hard_blocks {
  dict set inside $block_name [file_text $::env(BLOCK_VIEWS)/${block_name}_$corner.lib]
}
foreach clock [all_clocks] {
  set fall_edge [sta::time_sta_ui [lindex [$clock waveform] 1]]
  set paths [dict create min_clock_tree_path {rise 1e30 fall 1e30} max_clock_tree_path {rise -1e30 fall -1e30}]
  set ends {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set block_paths {min_clock_tree_path {rise 0 fall 0} max_clock_tree_path {rise 0 fall 0}}
    if {[dict exists $inside $cell]} {
      set block_paths [lindex [clock_tree_paths [dict get $inside $cell] [get_property $pin lib_pin_name]] 2]
    }
    foreach edge {rise fall} {
      set offset [expr {$edge eq "fall" ? $fall_edge : 0.0}]
      foreach {type side} {min_clock_tree_path min max_clock_tree_path max} {
        set arrival [expr {[get_property $pin arrival_${side}_$edge] - $offset + [dict get $block_paths $type $edge]}]
        set known [dict get $paths $type $edge]
        if {$side eq "min" ? $arrival < $known : $arrival > $known} {
          dict set paths $type $edge $arrival
          dict set ends $type $edge [get_full_name $pin]
        }
      }
    }
  }

  foreach source [get_property $clock sources] {
    set port [get_name $source]
    lassign [clock_tree_paths $text $port] start end written
    set group [string range $text $start $end]
    dict for {type delays} $paths {
      if {[dict get $delays rise] > 1e29 || [dict get $delays rise] < -1e29} {
        error "handoff: clock [get_name $clock] reaches no register"
      }
      set rise [format %.5f [dict get $delays rise]]
      set fall [format %.5f [dict get $delays fall]]
      regsub [string map [list TYPE $type] $path_pattern] $group "\\1$rise\\3$fall" group
      puts [format "handoff: %s %s at %s: rise %.1f ps at %s, fall %.1f ps (%.1f ps and %.1f ps as written)" \
        $port $type $corner $rise [dict get $ends $type rise] $fall \
        [dict get $written $type rise] [dict get $written $type fall]]
    }
    set text [string replace $text $start $end $group]
  }
}
set channel [open $model w]
puts -nonewline $channel $text
close $channel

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
