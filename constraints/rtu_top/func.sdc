# rtu_top, functional mode (ps, fF)

# clocks
create_clock -name core_clk -period 1111 [get_ports clk]
create_clock -name fabric_clk -period 2500 [get_ports hclk]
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

# Scan shift is off. scan_en reaches every scan flop of all sixteen tiles, so it is held static in each mode and never timed.
set_case_analysis 0 [get_ports scan_en]

# The test bypass of the reset synchronizers is off, so the resets reach only their synchronizers.
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# core clock: ray in and result, 50%
set ray_inputs [get_ports {ray_in_valid ray_in_data* res_ready}]
set ray_outputs [get_ports {ray_in_ready res_valid res_data*}]
set_input_delay {*}$core -max 555 $ray_inputs
set_input_delay {*}$core -min 0 $ray_inputs
set_output_delay {*}$core -max 555 $ray_outputs
set_output_delay {*}$core -min 0 $ray_outputs

# core clock: node-cache ports, 40%
set node_inputs [get_ports {nc*_req_ready nc*_rsp_valid nc*_rsp_data*}]
set node_outputs [get_ports {nc*_req_valid nc*_req_addr* nc*_rsp_ready}]
set_input_delay {*}$core -max 445 $node_inputs
set_input_delay {*}$core -min 0 $node_inputs
set_output_delay {*}$core -max 445 $node_outputs
set_output_delay {*}$core -min 0 $node_outputs

# core clock: triangle ports, 45%
set triangle_inputs [get_ports {tri*_cand_ready tri*_hit_valid tri*_hit_data*}]
set triangle_outputs [get_ports {tri*_cand_valid tri*_cand_data* tri*_hit_ready}]
set_input_delay {*}$core -max 500 $triangle_inputs
set_input_delay {*}$core -min 0 $triangle_inputs
set_output_delay {*}$core -max 500 $triangle_outputs
set_output_delay {*}$core -min 0 $triangle_outputs

# core clock: test ports, 50%
set core_test_inputs [get_ports {scan_en test_mode}]
set core_test_outputs {}
for {set chain 0} {$chain <= 64} {incr chain} {
  lappend core_test_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_test_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 556 $core_test_inputs
set_input_delay {*}$core -min 0 $core_test_inputs
set_output_delay {*}$core -max 556 $core_test_outputs
set_output_delay {*}$core -min 0 $core_test_outputs

# With scan_en held low, a scan_in port reaches only the scan input of the first flop of its
# chain (the chain trace of make check-scan follows each port there), and that flop then takes
# its functional data, so the port's value is never captured. The chains of the tiles at the east
# end start 1,000 um from their pins, so the setup check is removed for these ports in this mode;
# their hold check stays. The testbench drives every scan_in port at random in all of its runs.
set_false_path -setup -from [get_ports scan_in*]

# fabric clock: AHB-Lite, 40%
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set ahb_outputs [get_ports {hreadyout hrdata* hresp}]
set_input_delay {*}$fabric -max 1000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1000 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# fabric clock: the top's own fabric scan chain, 50%
set fabric_test_inputs [get_ports {scan_in[65]}]
set fabric_test_outputs [get_ports {scan_out[65]}]
set_input_delay {*}$fabric -max 1250 $fabric_test_inputs
set_input_delay {*}$fabric -min 0 $fabric_test_inputs
set_output_delay {*}$fabric -max 1250 $fabric_test_outputs
set_output_delay {*}$fabric -min 0 $fabric_test_outputs

# resets
# rst_n and hresetn are asynchronous at the pins and reach only the first
# stages of their synchronizers, in both domains. The zero input delay only
# gives each a startpoint for the bound below.
set_input_delay -clock core_clk 0 [get_ports rst_n]
set_input_delay -clock fabric_clk 0 [get_ports hresetn]

# Bound a reset edge to one core period, so both domains' synchronizers see it within a cycle of each other.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n hresetn}] 1111

# A synchronizer takes an asynchronous reset edge in either cycle, so the pins have no hold check.
set_false_path -hold -from [get_ports {rst_n hresetn}]

# clock-domain crossings
# Every path between core_clk and fabric_clk is a CTRL or STATUS crossing,
# either into a synchronizer's first stage or from data that is held until
# it is acknowledged.

# STATUS bits and the CTRL acknowledge: bound to one core period, well inside the two fabric cycles that synchronize them.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk] 1111

# CTRL request and its held value: bound to one core period, so the value settles before the synchronized request is seen.
set_max_delay -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk] 1111

# Core to fabric has no hold check, because the clocks are asynchronous and the synchronizer takes either cycle.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# Fabric to core has no hold check, because the clocks are asynchronous and the synchronizer takes either cycle.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
