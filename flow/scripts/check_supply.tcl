# Every supply pin on its net, and a grid that reaches every rail

set open_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_pins] > 0} {
  error "[llength $open_pins] supply pins not on a supply net, first: [lrange $open_pins 0 9]"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}
puts "supply: every supply pin connected, grid checked"
