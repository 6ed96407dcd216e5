# rtu_tile: settings of synthesis, floorplan and placement

# synthesis
set design rtu_tile
set hard_blocks {}

# floorplan
set start_utilization 0.62
set aspect_width 96.0
set aspect_height 79.0
set pin_layers {M3 M5}

# routing layers
set min_layer M2
set max_layer M6

# placement
# scan chains: scan_in and scan_out index, clock port of the flops
set scan_chains {0 clk 1 clk 2 clk 3 clk}

# Held by case analysis in every mode; their buffer trees are built in the clock-tree stage.
set static_nets {scan_en test_mode}
set place_density 0.70
set place_setup_script place_corner.tcl
set placement_overflow 0.1
set timing_driven 1
set max_wire_length 0
# detailed placement window (um)
set detail_displacement {27 27}
