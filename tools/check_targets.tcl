# Floorplan and scan targets of the tile and the top, held against the placed databases and the flow's settings,
# and with CHECK_FINAL=1 the targets of the finished levels that sign-off does not judge.
# Run from the repository root: openroad -no_init -no_splash -exit tools/check_targets.tcl
# The environment may name the levels (CHECK_LEVELS, default "tile top") and point any input
# elsewhere: TILE_SETTINGS, TOP_SETTINGS, TILE_START_DB, TILE_DB, TOP_DB, TILE_FINAL_DB, TOP_FINAL_DB,
# TILE_CLOCK_REPORT, TOP_CLOCK_REPORT, TILE_SIGNOFF_REPORT, TOP_SIGNOFF_REPORT.

set failures 0
set listed 0
set checks 0

# A miss that stands in signoff/pending as check_targets/NAME (spaces in the
# check's name written as underscores) is printed as LISTED and not counted.
set pending_keys {}
if {[file readable signoff/pending]} {
  set pending_file [open signoff/pending]
  foreach line [split [read $pending_file] "\n"] {
    if {[regexp {^check_targets/(\S+)} $line -> key]} {
      lappend pending_keys $key
    }
  }
  close $pending_file
}

proc result {name passed text} {
  incr ::checks
  if {$passed} {
    puts [format "PASS  %-24s %s" $name $text]
  } elseif {[string map {" " _} $name] in $::pending_keys} {
    incr ::listed
    puts [format "LISTED %-23s %s" $name $text]
  } else {
    incr ::failures
    puts [format "FAIL  %-24s %s" $name $text]
  }
}

proc input_path {variable default} {
  if {[info exists ::env($variable)]} {
    return $::env($variable)
  }
  return $default
}

# The first database of the list that exists, or an empty string.
proc first_existing {paths} {
  foreach path $paths {
    if {[file exists $path]} {
      return $path
    }
  }
  return ""
}

# Settings are plain Tcl, read in an interpreter of their own.
proc read_settings {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  set reader [interp create]
  $reader eval [list source $path]
  set values {}
  foreach name [$reader eval {info globals}] {
    if {[$reader eval [list array exists $name]]} continue
    dict set values $name [$reader eval [list set $name]]
  }
  interp delete $reader
  return $values
}

proc setting {settings name} {
  if {![dict exists $settings $name]} {
    return "(missing)"
  }
  return [dict get $settings $name]
}

proc open_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc microns {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc is_physical {master} {
  return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
    || [string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]}]
}

proc is_flop {master} {
  return [regexp {^(DFF|SDF|ASYNC_DFF)} [$master getName]]
}

# Signal ports, with the boxes of their pins.
proc signal_ports {block} {
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lappend ports $bterm
  }
  return $ports
}

proc pin_boxes {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  return $boxes
}

# Routing levels that carry supply wires, lowest first.
proc supply_levels {block} {
  set levels {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} continue
        set level [[$wire getTechLayer] getRoutingLevel]
        if {$level ni $levels} {
          lappend levels $level
        }
      }
    }
  }
  return [lsort -integer $levels]
}

# Walk a clock pin's net back through buffers, inverters and clock gates to a port.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The next scan flop after a net, through buffers and inverters, or the port or block pin that
# ends the chain. Repair can split a QN net into several buffered branches, so every branch is searched.
proc next_on_chain {net} {
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0 && [llength $seen] < 256} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [$net getName] in $seen} continue
    lappend seen [$net getName]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[is_flop $master] && $pin eq "SI"} {
        return [list flop $inst]
      }
      # A block's functional input on a scan net (the repair removes buffers, so a QN can
      # drive a tile pin and the next SI together) ends no chain: only its scan_in pins do.
      if {[$master isBlock] && [string match {scan_in*} $pin]} {
        return [list block $iterm]
      }
      if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        return [list port $bterm]
      }
    }
  }
  return [list none ""]
}

# Every chain that starts at a scan_in port: its flops, clock ports and end.
proc trace_chains {block} {
  set chains {}
  foreach bterm [$block getBTerms] {
    if {![string match {scan_in*} [$bterm getName]]} continue
    set flops {}
    set clocks {}
    lassign [next_on_chain [$bterm getNet]] kind object
    set steps 0
    while {[incr steps] < 100000} {
      if {$kind eq "flop"} {
        lappend flops $object
        set clock [$object findITerm CLK]
        set source [clock_source $clock]
        if {$source ni $clocks} {
          lappend clocks $source
        }
        lassign [next_on_chain [[$object findITerm QN] getNet]] kind object
      } elseif {$kind eq "block"} {
        # Through a block: its chain leaves by the scan_out pin of the scan_in pin's index.
        set output [[$object getInst] findITerm [string map {scan_in scan_out} [[$object getMTerm] getName]]]
        if {$output eq "NULL"} break
        lassign [next_on_chain [$output getNet]] kind object
      } else {
        break
      }
    }
    dict set chains [$bterm getName] [list $flops $clocks $kind $object]
  }
  return $chains
}

# Distance in um from an instance to the centre of a port's pin.
proc distance_to_port {block inst bterm} {
  set box [$inst getBBox]
  set pin [$bterm getBBox]
  set dx [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - ([$pin xMin] + [$pin xMax]) / 2.0)}]
  set dy [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - ([$pin yMin] + [$pin yMax]) / 2.0)}]
  return [microns $block [expr {$dx + $dy}]]
}

proc check_scan {level block} {
  set plain {}
  set scan 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_flop $master]} continue
    if {[string match {SDFH*} [$master getName]]} {
      incr scan
    } else {
      lappend plain [$inst getName]
    }
  }
  result "$level scan flops" [expr {[llength $plain] == 0 && $scan > 0}] \
    "$scan SDFH flops, [llength $plain] other flops [lrange $plain 0 4]"

  set chains [trace_chains $block]
  set stitched 0
  set mixed {}
  set far {}
  dict for {port chain} $chains {
    lassign $chain flops clocks kind object
    if {[llength $flops] == 0} continue
    incr stitched
    if {[llength $clocks] != 1 || [lindex $clocks 0] eq ""} {
      lappend mixed "$port ($clocks)"
    }
    if {$kind ne "port"} {
      lappend far "$port ends at $kind"
      continue
    }
    set distance [distance_to_port $block [lindex $flops end] $object]
    if {$distance > 20.0} {
      lappend far [format "%s last flop %.1f um from %s" $port $distance [$object getName]]
    }
  }
  set on_chains 0
  dict for {port chain} $chains {
    incr on_chains [llength [lindex $chain 0]]
  }
  result "$level chains stitched" [expr {$stitched > 0 && $on_chains == $scan}] \
    "$stitched chains from scan_in ports hold $on_chains of $scan scan flops"
  if {$stitched == 0} {
    result "$level chain clocks" 0 "no stitched chain to judge"
    result "$level chain ends" 0 "no stitched chain to judge"
    return
  }
  result "$level chain clocks" [expr {[llength $mixed] == 0}] \
    "[llength $mixed] of $stitched chains cross clock domains [lrange $mixed 0 3]"
  result "$level chain ends" [expr {[llength $far] == 0}] \
    "[llength $far] of $stitched chains end more than 20 um from their scan_out pin [lrange $far 0 3]"
}

set levels [input_path CHECK_LEVELS "tile top"]
if {[llength $levels] == 0 || [llength [lsearch -all -inline -not -regexp $levels {^(tile|top)$}]] > 0} {
  result "levels" 0 "CHECK_LEVELS \"$levels\" names no level or an unknown one"
  set levels {}
}

# tile
if {"tile" in $levels} {
  set tile_settings_path [input_path TILE_SETTINGS flow/rtu_tile/settings.tcl]
  set tile_start_path [input_path TILE_START_DB build/rtu_tile/2_floorplan.odb]
  set tile_path [input_path TILE_DB [first_existing {build/rtu_tile/4_place.odb build/rtu_tile/3_pdn.odb build/rtu_tile/2_floorplan.odb}]]

  if {[catch {read_settings $tile_settings_path} tile_settings]} {
    result "tile settings" 0 $tile_settings
    set tile_settings {}
  } else {
    result "tile settings" 1 $tile_settings_path
  }

  set value [setting $tile_settings start_utilization]
  result "tile utilization setting" [expr {[string is double -strict $value] && abs($value - 0.62) < 1e-9}] \
    "start_utilization $value, target 0.62"
  set value [setting $tile_settings max_layer]
  result "tile routing layers" [expr {$value eq "M6"}] "max_layer $value, target M6"
  set value [setting $tile_settings pin_layers]
  result "tile pin layer setting" [expr {[llength $value] > 0 && [llength [lsearch -all -inline -not -regexp $value {^M[3-6]$}]] == 0}] \
    "pin_layers $value, target M3 to M6"

  if {[catch {open_block $tile_start_path} tile_start]} {
    result "tile start utilization" 0 "cannot read $tile_start_path"
  } else {
    set area 0
    foreach inst [$tile_start getInsts] {
      set master [$inst getMaster]
      if {[is_physical $master]} continue
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set core [$tile_start getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set utilization [expr {100.0 * $area / $core_area}]
    result "tile start utilization" [expr {abs($utilization - 62.0) <= 1.0}] \
      [format "%.2f%% of the core in %s, target 62%% within a point" $utilization [file tail $tile_start_path]]
  }

  if {$tile_path eq "" || [catch {open_block $tile_path} tile]} {
    result "tile database" 0 "cannot read a placed or floorplanned tile database"
  } else {
    result "tile database" 1 $tile_path
    set die [$tile getDieArea]
    set off_edge {}
    set bad_layer {}
    foreach bterm [signal_ports $tile] {
      set boxes [pin_boxes $bterm]
      if {[llength $boxes] == 0} {
        lappend off_edge "[$bterm getName] (unplaced)"
      }
      foreach box $boxes {
        if {[microns $tile [expr {[$box yMin] - [$die yMin]}]] > 0.5} {
          lappend off_edge [$bterm getName]
        }
        set layer [[$box getTechLayer] getName]
        if {$layer ni {M3 M5}} {
          lappend bad_layer "[$bterm getName] $layer"
        }
      }
    }
    result "tile pin side" [expr {[llength $off_edge] == 0}] \
      "[llength $off_edge] signal pins off the spine (south) edge [lrange $off_edge 0 4]"
    result "tile pin layers" [expr {[llength $bad_layer] == 0}] \
      "[llength $bad_layer] signal pins off M3 and M5 [lrange $bad_layer 0 4]"

    set supply_levels [supply_levels $tile]
    result "tile supply layers" [expr {[llength $supply_levels] > 0 && [lindex $supply_levels end] <= 6}] \
      "supply wires on routing levels [join $supply_levels {, }], limit M6"

    check_scan tile $tile
  }

}

# top
if {"top" in $levels} {
  set top_settings_path [input_path TOP_SETTINGS flow/rtu_top/settings.tcl]
  set top_path [input_path TOP_DB [first_existing {build/rtu_top/4_place.odb build/rtu_top/3_pdn.odb build/rtu_top/2_floorplan.odb}]]

  if {[catch {read_settings $top_settings_path} top_settings]} {
    result "top settings" 0 $top_settings
    set top_settings {}
  } else {
    result "top settings" 1 $top_settings_path
  }

  set value [setting $top_settings max_layer]
  result "top routing layers" [expr {$value eq "M7"}] "max_layer $value, target M7"
  set value [setting $top_settings channel]
  result "top channel setting" [expr {[string is double -strict $value] && $value > 0 && $value <= 10.0}] \
    "channel $value um, limit 10"

  if {$top_path eq "" || [catch {open_block $top_path} top]} {
    result "top database" 0 "cannot read a placed or floorplanned top database"
  } else {
    result "top database" 1 $top_path

    # tiles: upper row 0 to 7 in R0, lower row 8 to 15 mirrored, t + 8 below t
    set tiles {}
    set missing {}
    for {set index 0} {$index < 16} {incr index} {
      set inst [$top findInst u_tile_$index]
      if {$inst eq "NULL" || [[$inst getMaster] getName] ne "rtu_tile" || [$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend missing u_tile_$index
      } else {
        lappend tiles $inst
      }
    }
    result "top tiles" [expr {[llength $missing] == 0}] "[llength $tiles] of 16 rtu_tile instances placed [lrange $missing 0 4]"

    if {[llength $missing] == 0} {
      set wrong {}
      for {set index 0} {$index < 16} {incr index} {
        set orient [[lindex $tiles $index] getOrient]
        set wanted [expr {$index < 8 ? "R0" : "MX"}]
        if {$orient ne $wanted} {
          lappend wrong "u_tile_$index $orient"
        }
      }
      result "top tile orientation" [expr {[llength $wrong] == 0}] "upper row R0, lower row MX [lrange $wrong 0 4]"

      set misplaced {}
      for {set index 0} {$index < 8} {incr index} {
        set upper [[lindex $tiles $index] getBBox]
        set lower [[lindex $tiles [expr {$index + 8}]] getBBox]
        if {[$upper xMin] != [$lower xMin] || [$upper yMin] <= [$lower yMax]} {
          lappend misplaced "u_tile_[expr {$index + 8}] not below u_tile_$index"
        }
        if {$index > 0} {
          set previous [[lindex $tiles [expr {$index - 1}]] getBBox]
          if {[$previous xMax] > [$upper xMin]} {
            lappend misplaced "u_tile_$index not east of u_tile_[expr {$index - 1}]"
          }
        }
      }
      result "top tile rows" [expr {[llength $misplaced] == 0}] "tiles 0 to 7 west to east, t + 8 below t [lrange $misplaced 0 3]"

      set widest 0.0
      foreach first {0 8} {
        for {set index $first} {$index < $first + 7} {incr index} {
          set west [[lindex $tiles $index] getBBox]
        set east [[lindex $tiles [expr {$index + 1}]] getBBox]
        set gap [microns $top [expr {[$east xMin] - [$west xMax]}]]
          set widest [expr {max($widest, $gap)}]
        }
      }
      result "top channels" [expr {$widest <= 10.0}] [format "widest channel between tiles %.2f um, limit 10" $widest]

      # spine: between the rows; the band is the spine less a cell strip along each row,
      # between the columns, which keep their rows at the band's height
      set spine_bottom [[[lindex $tiles 8] getBBox] yMax]
      set spine_top [[[lindex $tiles 0] getBBox] yMin]
      set band_west [[[lindex $tiles 0] getBBox] xMin]
      set band_east [[[lindex $tiles 7] getBBox] xMax]
      set strip [setting $top_settings cell_strip]
      if {![string is double -strict $strip]} {
        result "top routing band" 0 "cell_strip $strip in the top's settings"
      } else {
        set units [$top getDbUnitsPerMicron]
        set band_bottom [expr {$spine_bottom + round($strip * $units)}]
        set band_top [expr {$spine_top - round($strip * $units)}]
        set rows_inside 0
        foreach row [$top getRows] {
          set box [$row getBBox]
          if {[$box yMax] > $band_bottom && [$box yMin] < $band_top && [$box xMax] > $band_west && [$box xMin] < $band_east} {
            incr rows_inside
          }
        }
        set cells_inside 0
        foreach inst [$top getInsts] {
          if {[[$inst getMaster] isBlock]} continue
          set box [$inst getBBox]
          set middle [expr {([$box yMin] + [$box yMax]) / 2}]
          set center [expr {([$box xMin] + [$box xMax]) / 2}]
          if {$middle > $band_bottom && $middle < $band_top && $center > $band_west && $center < $band_east} {
            incr cells_inside
          }
        }
        # Rail ends in the strips' outer rows may reach a few nm into the band.
        set low_supply 0
        foreach net [$top getNets] {
          if {[$net getSigType] ni {POWER GROUND}} continue
          foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
              if {[$wire isVia]} continue
              set overlap [expr {min([$wire yMax], $band_top) - max([$wire yMin], $band_bottom)}]
              set across [expr {min([$wire xMax], $band_east) - max([$wire xMin], $band_west)}]
              if {[microns $top $overlap] > 0.1 && $across > 0 && [[$wire getTechLayer] getRoutingLevel] < 7} {
                incr low_supply
              }
            }
          }
        }
        result "top routing band" [expr {$band_top > $band_bottom && $rows_inside == 0 && $cells_inside == 0 && $low_supply == 0}] \
          [format "band %.1f um high: %d rows, %d cells, %d supply wires below M7 in it" \
            [microns $top [expr {$band_top - $band_bottom}]] $rows_inside $cells_inside $low_supply]
      }

      set away {}
      foreach inst $tiles {
        set box [$inst getBBox]
        set upper [expr {[$box yMin] >= $spine_top}]
        foreach iterm [$inst getITerms] {
          if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
          set pin [$iterm getBBox]
          if {$upper} {
            set gap [expr {[$pin yMin] - [$box yMin]}]
          } else {
            set gap [expr {[$box yMax] - [$pin yMax]}]
          }
          if {[microns $top $gap] > 0.5} {
            lappend away "[$inst getName]/[[$iterm getMTerm] getName]"
          }
        }
      }
      result "top tile pins" [expr {[llength $away] == 0}] "[llength $away] tile pins off the edge facing the spine [lrange $away 0 3]"
    }

    # ports: node cache east, the rest west
    set die [$top getDieArea]
    set wrong {}
    set bad_layer {}
    foreach bterm [signal_ports $top] {
      set name [$bterm getName]
      set east [string match {nc[0-3]_*} $name]
      set boxes [pin_boxes $bterm]
      if {[llength $boxes] == 0} {
        lappend wrong "$name (unplaced)"
      }
      foreach box $boxes {
        if {$east} {
          set gap [expr {[$die xMax] - [$box xMax]}]
        } else {
          set gap [expr {[$box xMin] - [$die xMin]}]
        }
        if {[microns $top $gap] > 0.5} {
          lappend wrong $name
        }
        if {[[$box getTechLayer] getRoutingLevel] > 7} {
          lappend bad_layer "$name [[$box getTechLayer] getName]"
        }
      }
    }
    result "top port sides" [expr {[llength $wrong] == 0}] \
      "[llength $wrong] ports off their edge (node cache east, all others west) [lrange $wrong 0 4]"
    result "top port layers" [expr {[llength $bad_layer] == 0}] "[llength $bad_layer] ports above M7 [lrange $bad_layer 0 4]"

    set supply_levels [supply_levels $top]
    result "top supply layers" [expr {[llength $supply_levels] > 0 && [lindex $supply_levels end] == 9}] \
      "supply wires on routing levels [join $supply_levels {, }], straps up to M9"

    set ratio [expr {double([$die dx]) / [$die dy]}]
    result "top outline" [expr {abs($ratio - 3.5) <= 0.35}] [format "%.2f:1, target about 3.5:1" $ratio]

    # tile chains: scan_in[4t + c] to chain c of tile t through buffers at most, and the tile's
    # scan_out[c] to one chain-end register whose output leads to scan_out[4t + c]
    set unwired {}
    for {set index 0} {$index < 16} {incr index} {
      set inst [$top findInst u_tile_$index]
      for {set chain 0} {$chain < 4} {incr chain} {
        set port [expr {4 * $index + $chain}]
        set input [$top findBTerm "scan_in\[$port\]"]
        set output [$inst findITerm "scan_out\[$chain\]"]
        if {$input eq "NULL" || $output eq "NULL"} {
          lappend unwired "u_tile_$index chain $chain"
          continue
        }
        lassign [next_on_chain [$input getNet]] kind object
        if {$kind ne "block" || [[$object getInst] getName] ne "u_tile_$index" || [[$object getMTerm] getName] ne "scan_in\[$chain\]"} {
          lappend unwired "scan_in\[$port\]"
        }
        lassign [next_on_chain [$output getNet]] kind object
        if {$kind eq "flop"} {
          lassign [next_on_chain [[$object findITerm QN] getNet]] kind object
        } else {
          set kind "no chain-end register"
        }
        if {$kind ne "port" || [$object getName] ne "scan_out\[$port\]"} {
          lappend unwired "scan_out\[$port\]"
        }
      }
    }
    result "top tile chains" [expr {[llength $unwired] == 0}] "[llength $unwired] tile chain ends not on their ports [lrange $unwired 0 3]"

    check_scan top $top
  }
}

# finished levels
# With CHECK_FINAL set, the routed databases, the back end's clock reports and sign-off's
# own IR-drop figures are held to the targets that sign-off does not judge.

# Cells of a level without taps, fill, decap and blocks: {cells slvt_cells cell_area hold_buffers hold_area}.
# Hold buffers are the ones repair_timing -hold inserts, which it names hold<N>.
proc cell_shares {block} {
  set cells 0
  set slvt 0
  set area 0.0
  set hold 0
  set hold_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical $master]} continue
    set cell_area [expr {double([$master getWidth]) * [$master getHeight]}]
    incr cells
    set area [expr {$area + $cell_area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
    if {[string match hold* [$inst getName]] && [regexp {^(BUF|HB)} [$master getName]]} {
      incr hold
      set hold_area [expr {$hold_area + $cell_area}]
    }
  }
  return [list $cells $slvt $area $hold $hold_area]
}

# Insertion delay and skew of each clock from the back end's report: {clock {flops late_mean late_spread early_mean early_spread}}
proc clock_figures {path} {
  set report [open $path]
  set text [read $report]
  close $report
  set figures {}
  set clock ""
  foreach line [split $text "\n"] {
    if {[regexp {^clock (\S+): (\d+) flip-flops} $line -> clock flops]} {
      dict set figures $clock [list $flops {} {} {} {}]
    } elseif {$clock ne "" && [regexp {^late, slow corner\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> low mean high spread]} {
      dict set figures $clock [lreplace [dict get $figures $clock] 1 2 $mean $spread]
    } elseif {$clock ne "" && [regexp {^early, fast corner\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> low mean high spread]} {
      dict set figures $clock [lreplace [dict get $figures $clock] 3 4 $mean $spread]
    }
  }
  return $figures
}

# sign-off's drop figure of one level, the worst of its supply nets
proc signoff_drop {path} {
  package require json
  set file [open $path]
  set report [json::json2dict [read $file]]
  close $file
  foreach place [list [list checks ir figures ir_drop_pct] [list figures ir_drop_pct]] {
    if {[dict exists $report {*}$place]} {
      set value [dict get $report {*}$place]
      if {[string is double -strict $value]} {
        return $value
      }
    }
  }
  set status [expr {[dict exists $report checks ir status] ? [dict get $report checks ir status] : "not run"}]
  error "no ir_drop_pct in $path (ir: $status)"
}

if {[input_path CHECK_FINAL 0]} {
  foreach level $levels {
    set design rtu_$level
    set path [input_path [string toupper $level]_FINAL_DB build/$design/6_final.odb]
    if {[catch {open_block $path} block]} {
      result "$level final database" 0 "cannot read $path"
      result "$level SLVT share" 0 "no final database"
      if {$level eq "tile"} {
        result "tile hold buffers" 0 "no final database"
      }
    } else {
      lassign [cell_shares $block] cells slvt area hold hold_area
      set share [expr {$cells > 0 ? 100.0 * $slvt / $cells : 100.0}]
      result "$level SLVT share" [expr {$cells > 0 && $share <= 35.0}] \
        [format "%.1f%% of %d cells are SLVT in %s, limit 35%%" $share $cells [file tail $path]]
      if {$level eq "tile"} {
        set share [expr {$area > 0 ? 100.0 * $hold_area / $area : 100.0}]
        set units [$block getDbUnitsPerMicron]
        result "tile hold buffers" [expr {$area > 0 && $share < 8.0}] \
          [format "%d hold buffers take %.1f of %.1f um2, %.2f%% of the cell area, limit under 8%%" \
            $hold [expr {$hold_area / $units / $units}] [expr {$area / $units / $units}] $share]
      }
    }

    set path [input_path [string toupper $level]_CLOCK_REPORT build/$design/reports/6_final_clock.txt]
    if {![file readable $path]} {
      result "$level clock tree" 0 "cannot read $path"
      continue
    }
    set figures [clock_figures $path]
    set broken {}
    set text {}
    dict for {clock values} $figures {
      lassign $values flops late_mean late_spread early_mean early_spread
      if {$flops == 0 || ![string is double -strict $late_mean] || ![string is double -strict $late_spread]
          || ![string is double -strict $early_mean] || ![string is double -strict $early_spread]} {
        lappend broken $clock
        continue
      }
      lappend text [format "%s insertion %.1f ps at SS, %.1f at FF, skew %.1f and %.1f ps over %d flops" \
        $clock $late_mean $early_mean $late_spread $early_spread $flops]
    }
    if {![dict exists $figures core_clk]} {
      lappend broken core_clk
    }
    if {[llength $broken] > 0} {
      result "$level clock tree" 0 "no figures for $broken in $path"
    } else {
      result "$level clock tree" 1 [join $text "; "]
    }
  }

  # The 3% per rail is shared: 1% inside the tile, 2% in the top. Sign-off holds each
  # level to its share, so only the sum is checked here.
  if {"tile" in $levels && "top" in $levels} {
    set drops {}
    set problems {}
    foreach level {tile top} {
      set path [input_path [string toupper $level]_SIGNOFF_REPORT build/signoff/rtu_$level/report.json]
      if {![file readable $path]} {
        lappend problems "cannot read $path"
      } elseif {[catch {signoff_drop $path} drop]} {
        lappend problems $drop
      } else {
        lappend drops $drop
      }
    }
    if {[llength $problems] == 0} {
      lassign $drops tile_drop top_drop
      set sum [expr {$tile_drop + $top_drop}]
      result "IR drop split" [expr {$sum <= 3.0}] \
        [format "tile %.2f%% and top %.2f%% add to %.2f%% of the supply, limit 3%%" $tile_drop $top_drop $sum]
    } else {
      result "IR drop split" 0 [join $problems "; "]
    }
  }
}

puts "$checks checks, $failures failed, $listed listed in signoff/pending"
if {$failures > 0} {
  exit 1
}
