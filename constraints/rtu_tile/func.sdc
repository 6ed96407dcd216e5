# rtu_tile, functional mode (ps, fF)

# clock
create_clock -name core_clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan shift is off. scan_en reaches every scan flop and clock gate of the tile, so it is held static in each mode and never timed.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
# While the flow writes the tile's Liberty views it sets timing_model, and
# the clock port then has no driver, because write_timing_model would add
# that driver's delay to every arc of the view.
if {[info exists ::timing_model] && $::timing_model} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# spine ports, 50%
# A transfer between a tile and the spine takes one core cycle from a
# register on one side of the tile edge to a register on the other. Every
# tile output comes from a flip-flop and every tile input goes into one,
# and the spine's registers sit in the cell strip along the tile's edge.
# After the 33 ps setup uncertainty, 1078 ps are shared. Each side holds a
# register, a buffer and up to half a tile edge (48 um) of wire, and the
# top's side also carries the skew between its clock trunk and the tile's
# own insertion delay, so the cycle is split evenly. Every port gets an
# outside delay of 555 ps, which leaves the tile 1111 - 555 - 33 = 523 ps.
# A port flop takes about 55 ps from clock to QN, or 30 ps of setup, at SS
# (SDFHx1, LVT). The outside minimum is 0, so the port flops also hold
# against a spine register right at the edge. The scan and test ports get
# the same 50% as the top's test ports.
set spine_inputs [all_inputs -no_clocks]
set spine_outputs [all_outputs]
set_input_delay {*}$core -max 555 $spine_inputs
set_input_delay {*}$core -min 0 $spine_inputs
set_output_delay {*}$core -max 555 $spine_outputs
set_output_delay {*}$core -min 0 $spine_outputs
