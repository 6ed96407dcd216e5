# Insertion delay and skew of each clock at its flip-flops: late arrival at the slow corner, early at the fast one

set clock_report [open $reports/${stage_name}_clock.txt w]
foreach clock [all_clocks] {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  puts $clock_report "clock [get_name $clock]: [llength $pins] flip-flops"
  puts $clock_report [format "%-20s %8s %8s %8s %8s" "" min_ps mean_ps max_ps spread_ps]
  foreach {label property} {"late, slow corner" arrival_max_rise "early, fast corner" arrival_min_rise} {
    set arrivals {}
    foreach pin $pins {
      lappend arrivals [get_property $pin $property]
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $clock_report [format "%-20s %8.1f %8.1f %8.1f %8.1f" $label $low $mean $high [expr {$high - $low}]]
  }
  set slew 0.0
  foreach pin $pins {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  puts $clock_report [format "worst slew at a flip-flop clock pin: %.1f ps" $slew]
}
close $clock_report

foreach scene [sta::scenes] {
  report_clock_latency -scenes $scene -digits 1 >> $reports/${stage_name}_clock.txt
  report_clock_skew -setup -scenes $scene -digits 1 >> $reports/${stage_name}_clock.txt
  report_clock_skew -hold -scenes $scene -digits 1 >> $reports/${stage_name}_clock.txt
}
puts [exec cat $reports/${stage_name}_clock.txt]
