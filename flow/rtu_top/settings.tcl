# rtu_top: settings of synthesis, floorplan and placement

# synthesis
set design rtu_top
set hard_blocks {rtu_tile}

# floorplan
set channel 4.0
# Column widths from the placed cell area of each column's logic (west: dispatcher, kill stage,
# triangle arbiter, result queue, AHB-Lite; east: node arbiters), at about half of their rows.
set west_column 30.0
set east_column 17.0
set cell_strip 10.0
set margin 1.08
set band_track_use 0.6
set pin_layers {M4 M6}

# routing layers
set min_layer M2
set max_layer M7

# placement
# scan chains: scan_in and scan_out index, clock port of the flops
set scan_chains {64 clk 65 hclk}

# Held by case analysis in every mode; their buffer trees are built in the clock-tree stage.
set static_nets {scan_en test_mode}
# The column logic spilled into the first 300 um of the strips at 0.6 while the west column stood
# at 44% (run 35), so the target is raised.
set place_density 0.70
# Global placement stops at an overflow of 0.35: below 0.3 the placer diverged (0.24 back up
# to 0.87) in every setting tried.
set placement_overflow 0.35
set timing_driven 1
set max_wire_length 150
set place_repair_setup 1
# the dispatcher's, kill stage's and triangle arbiter's registers fixed in the west column
set place_setup_script place_anchors.tcl
# detailed placement window (um): repair buffers on wires across the routing band sit up to 32 um
# from the nearest row
set detail_displacement {40 40}
