# Hold repair, then a second pass on the input ports alone
#
# Routing adds to the tree's insertion delay after this repair, and hold from an input port has no
# launching clock to share that growth. With 8 ps at global route, the tile's nrsp_data inputs
# read -5.5 ps after routing (run 32), while a 15 ps margin on every path asked for 7,912 hold
# buffers, which the rows could not take (run 40). Paths from registers are set false for hold
# while the second pass runs, and the exception is removed after it.

proc repair_hold {} {
  repair_timing -hold -hold_margin $::hold_margin
  if {$::input_hold_margin > $::hold_margin} {
    set launch [all_registers -clock_pins]
    set_false_path -hold -from $launch
    repair_timing -hold -hold_margin $::input_hold_margin
    unset_path_exceptions -hold -from $launch
  }
}
