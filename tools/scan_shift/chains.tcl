# Scan chains of a netlist, traced from each scan_in port: flops and inversions a chain.
# Run from the repository root in openroad, with SCAN_LEVEL, SCAN_NETLISTS (the level's
# netlist first, then those of its blocks) and SCAN_CHAINS (the file written).

source flow/scripts/platform.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach netlist $::env(SCAN_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(SCAN_LEVEL)
set block [ord::get_db_block]

# Where a net leads through buffers and inverters: a list of {kind object inversions},
# kind "flop" for a scan input, "port" for a scan_out port.
proc chain_ends {net inversions} {
  set ends {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend ends [list port $bterm $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend ends [list flop $inst $inversions]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend ends {*}[chain_ends [[$inst findITerm Y] getNet] $inversions]
    } elseif {[regexp {^INV} $master]} {
      lappend ends {*}[chain_ends [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
    }
  }
  return $ends
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

set problems {}
set traced {}
set on_chains 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
  set flops 0
  set inversions 0
  set net [$bterm getNet]
  set end ""
  while {$net ne "NULL" && $flops <= $scan_flops} {
    set ends [chain_ends $net 0]
    if {[llength $ends] != 1} {
      set end "[llength $ends] ways after $flops flops"
      break
    }
    lassign [lindex $ends 0] kind object extra
    incr inversions $extra
    if {$kind eq "port"} {
      set end [$object getName]
      break
    }
    incr flops
    incr inversions
    set net [[$object findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} {
    lappend problems "scan_in\[$chain\] leads to [expr {$end eq {} ? {no port} : $end}]"
    lappend traced [list $chain -1 0]
    continue
  }
  incr on_chains $flops
  lappend traced [list $chain $flops $inversions]
}

if {[llength $traced] == 0} {
  lappend problems "no scan_in port"
}
if {$on_chains != $scan_flops} {
  lappend problems "$on_chains of $scan_flops scan flops are on the chains"
}

set output [open $::env(SCAN_CHAINS) w]
foreach line [lsort -integer -index 0 $traced] {
  puts $output [join $line " "]
}
close $output
puts "[llength $traced] chains from scan_in ports, $on_chains of $scan_flops scan flops on them"
if {[llength $problems] > 0} {
  foreach problem $problems {
    puts "CHAIN TRACE FAIL: $problem"
  }
  exit 1
}
