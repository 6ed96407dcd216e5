# rtu_top, scan shift (ps, fF)

# clocks
create_clock -name core_clk -period 10000 [get_ports clk]
create_clock -name fabric_clk -period 10000 [get_ports hclk]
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

# Every scan flop takes its scan input and every clock gate is open. scan_en is held static, because its fan-out to all sixteen tiles is not timed.
set_case_analysis 1 [get_ports scan_en]

# Test mode bypasses the reset synchronizers, so the tester drives the resets from their pins.
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# core clock: every port but AHB-Lite and the fabric chain, 50%
set core_inputs [get_ports {ray_in_valid ray_in_data* res_ready nc*_req_ready nc*_rsp_valid nc*_rsp_data* tri*_cand_ready tri*_hit_valid tri*_hit_data* scan_en test_mode}]
set core_outputs [get_ports {ray_in_ready res_valid res_data* nc*_req_valid nc*_req_addr* nc*_rsp_ready tri*_cand_valid tri*_cand_data* tri*_hit_ready}]
for {set chain 0} {$chain <= 64} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# fabric clock: AHB-Lite and the fabric chain, 50%
set fabric_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready scan_in[65]}]
set fabric_outputs [get_ports {hreadyout hrdata* hresp scan_out[65]}]
set_input_delay {*}$fabric -max 5000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 5000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# resets
# With the synchronizers bypassed, rst_n and hresetn reach the reset logic
# of both domains straight from the pins. The tester holds them inactive
# through a shift. The zero input delay only gives each a startpoint.
set_input_delay -clock core_clk 0 [get_ports rst_n]
set_input_delay -clock fabric_clk 0 [get_ports hresetn]

# Bound the bypassed resets to half the shift period, like every other port in this mode.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n hresetn}] 5000

# The reset pins are asynchronous to both clocks, so they have no hold check.
set_false_path -hold -from [get_ports {rst_n hresetn}]

# clock-domain crossings
# The functional CTRL and STATUS crossings stay in the netlist in this mode,
# and the two shift clocks come from separate pins, so they are still
# treated as asynchronous. Scan chains never cross.

# STATUS bits and the CTRL acknowledge: bound to one shift period.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk] 10000

# CTRL request and its held value: bound to one shift period.
set_max_delay -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk] 10000

# Core to fabric has no hold check, because the clocks are asynchronous.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# Fabric to core has no hold check, because the clocks are asynchronous.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
