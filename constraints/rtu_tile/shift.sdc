# rtu_tile, scan shift (ps, fF)

# clock
create_clock -name core_clk -period 10000 [get_ports clk]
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

# Every scan flop takes its scan input and every clock gate is open. scan_en is held static, because its fan-out to every flop is not timed.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
# The clock port has no driver while the flow writes the Liberty views (see func.sdc).
if {[info exists ::timing_model] && $::timing_model} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# every port, 50%
set shift_inputs [all_inputs -no_clocks]
set shift_outputs [all_outputs]
set_input_delay {*}$core -max 5000 $shift_inputs
set_input_delay {*}$core -min 0 $shift_inputs
set_output_delay {*}$core -max 5000 $shift_outputs
set_output_delay {*}$core -min 0 $shift_outputs
