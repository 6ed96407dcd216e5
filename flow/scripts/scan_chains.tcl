# Scan chains, stitched by location after global placement

# The clock port behind a flop's clock pin, through clock gates and buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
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

# Distance along a Hilbert curve of 2^order cells a side
proc hilbert_index {order x y} {
  set side [expr {1 << $order}]
  set index 0
  for {set step [expr {$side >> 1}]} {$step > 0} {set step [expr {$step >> 1}]} {
    set right [expr {($x & $step) > 0}]
    set up [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $right) ^ $up)}]
    if {!$up} {
      if {$right} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# A repeater on the last QN net would hide the scan_out buffer from a trace of the chain.
proc feeds_repeater {inst} {
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set block [ord::get_db_block]

# A register whose D input comes from a block's scan_out pin, through repeaters at most,
# ends that block's chain at this level. It shifts what D takes, so its SI joins D's net, and it
# stays out of the level's own chains.
proc block_chain_pin {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return "NULL"
    }
    set master [[$driver getInst] getMaster]
    if {[$master isBlock]} {
      return [expr {[string match scan_out* [[$driver getMTerm] getName]] ? $driver : "NULL"}]
    }
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
      return "NULL"
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return "NULL"
}
set chain_ends {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[block_chain_pin $inst] eq "NULL"} continue
  set scan_input [$inst findITerm SI]
  $scan_input disconnect
  $scan_input connect [[$inst findITerm D] getNet]
  lappend chain_ends [$inst getName]
}
set block_chains 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[string match scan_out* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      incr block_chains
    }
  }
}
puts "scan: [llength $chain_ends] registers end the $block_chains chains of the blocks"
if {[llength $chain_ends] != $block_chains} {
  error "scan: [llength $chain_ends] chain-end registers for $block_chains block chains"
}

# scan flops by clock port
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [$inst getName] in $chain_ends} continue
  dict lappend domains [clock_port [$inst findITerm CLK]] $inst
}
dict for {clock flops} $domains {
  puts "scan flops on $clock: [llength $flops]"
}

# chains of each clock
set chains_of [dict create]
foreach {chain clock} $scan_chains {
  dict lappend chains_of $clock $chain
}
dict for {clock flops} $domains {
  if {![dict exists $chains_of $clock]} {
    error "scan: [llength $flops] scan flops on clock '$clock', which has no chain"
  }
}

set order 10
dict for {clock chains} $chains_of {
  if {![dict exists $domains $clock]} {
    error "scan: no scan flop on clock $clock"
  }
  set flops [dict get $domains $clock]

  # Flops in order along a Hilbert curve over their bounding box, so that neighbours on a chain
  # are neighbours on the die. Each chain takes one stretch of the curve.
  set x_low 1e12
  set y_low 1e12
  set x_high -1e12
  set y_high -1e12
  set points {}
  foreach inst $flops {
    lassign [centre [$inst getBBox]] x y
    lappend points [list $inst $x $y]
    set x_low [expr {min($x_low, $x)}]
    set y_low [expr {min($y_low, $y)}]
    set x_high [expr {max($x_high, $x)}]
    set y_high [expr {max($y_high, $y)}]
  }
  set cell [expr {max(1.0, max($x_high - $x_low, $y_high - $y_low) / double((1 << $order) - 1))}]
  set keyed {}
  foreach point $points {
    lassign $point inst x y
    set grid_x [expr {int(($x - $x_low) / $cell)}]
    set grid_y [expr {int(($y - $y_low) / $cell)}]
    lappend keyed [list [hilbert_index $order $grid_x $grid_y] $inst]
  }
  set curve {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend curve [lindex $item 1]
  }

  # The last flop of each chain is the nearest one to its scan_out pin that is not the first stage
  # of a synchronizer, which would otherwise capture the shifted data straight from an asynchronous input.
  set ends [dict create]
  foreach chain $chains {
    set pin [centre [[$block findBTerm "scan_out\[$chain\]"] getBBox]]
    set best ""
    set best_distance 1e18
    foreach point $points {
      lassign $point inst x y
      if {[string match *sync.stage_1_reg [$inst getName]]} continue
      if {[dict exists $ends $inst]} continue
      if {[feeds_repeater $inst]} continue
      set distance [manhattan [list $x $y] $pin]
      if {$distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "scan: no flop to end chain $chain"
    }
    dict set ends $best $chain
  }
  set rest {}
  foreach inst $curve {
    if {![dict exists $ends $inst]} {
      lappend rest $inst
    }
  }

  # equal stretches; each runs towards its end flop
  set count [llength $chains]
  set total [llength $rest]
  set index 0
  dict for {end chain} $ends {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    set stretch [lrange $rest $first $last]
    incr index
    set end_point [centre [$end getBBox]]
    if {[llength $stretch] > 1 && [manhattan [centre [[lindex $stretch 0] getBBox]] $end_point]
        < [manhattan [centre [[lindex $stretch end] getBBox]] $end_point]} {
      set stretch [lreverse $stretch]
    }
    lappend stretch $end

    # scan_in to the first SI, each QN to the next SI, the last QN to scan_out
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }
    foreach inst $stretch {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $net
      set net [[$inst findITerm QN] getNet]
    }

    # The RTL ties scan_out low through a buffer, which now takes the last QN. Destroying the
    # buffer instead crashed the session once timing-driven placement had built its timing graph.
    set port_net [$scan_out getNet]
    set buffer "NULL"
    if {$port_net ne "NULL"} {
      foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set buffer [$iterm getInst]
        }
      }
    }
    if {$buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]]} {
      error "scan: scan_out\[$chain\] is not driven by a buffer"
    }
    set buffer_input [$buffer findITerm A]
    $buffer_input disconnect
    $buffer_input connect $net
    puts [format "scan chain %d on %s: %d flops, last %s at %.1f um from scan_out" $chain $clock \
      [llength $stretch] [$end getName] \
      [expr {[manhattan $end_point [centre [$scan_out getBBox]]] / double([$block getDbUnitsPerMicron])}]]
  }
}
