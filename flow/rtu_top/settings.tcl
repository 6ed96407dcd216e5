# rtu_top: settings of synthesis, floorplan and placement

# synthesis
set design rtu_top
set hard_blocks {rtu_tile}

# floorplan
set channel 4.0
# Column widths (west: dispatcher, kill stage, triangle arbiter, result queue, AHB-Lite; east:
# node arbiters). Each column takes the band's wires where they end and turns them upright to
# its registers, so its width sets the upright tracks at the band's edges. At 30 and 17 um
# (run 57) and at 36 and 28 um (run 60) the global route overflowed where the band meets them.
set west_column 48.0
set east_column 36.0
# The strips hold the spine's group registers, the export chain and the repeaters of the long
# nets. At 10 um the upper strip's cells filled 60 to 77% of its rows from x = 520 to 700 um, and
# their wires spilled into the band and over tile 4 (run 75).
set cell_strip 14.0
set margin 1.08
# At 60% the band overflowed halfway along, where the export chain's 160-bit hops between
# groups leave the upper strip for the band (run 60).
set band_track_use 0.5
set pin_layers {M4 M6}

# routing layers
set min_layer M2
set max_layer M7

# placement
# scan chains: scan_in and scan_out index, clock port of the flops
set scan_chains {64 clk 65 hclk}

# Held by case analysis in every mode; their buffer trees are built in the clock-tree stage.
set static_nets {scan_en test_mode}
# At 0.6 the column logic spilled into the first 300 um of the strips while the west column stood at
# 44% (run 35), before its registers were fixed there. With them fixed and spread over the column,
# 0.7 let the strips and the column's middle fill to 63 to 77% (run 72).
set place_density 0.60
# Global placement stops at an overflow of 0.35: below 0.3 the placer diverged (0.24 back up
# to 0.87) in every setting tried.
set placement_overflow 0.35
set timing_driven 1
set max_wire_length 150
set place_repair_setup 1
# the dispatcher's, kill stage's and triangle arbiter's registers fixed in the west column
set place_setup_script place_anchors.tcl
# A fixed register takes one slot in anchor_pitch along its row. At every other slot the registers
# filled the middle 140 um of the west column, and its cells there came to 90% of the rows after
# the clock tree, while the rows above and below stayed nearly empty (run 55).
set anchor_pitch 3
# detailed placement window (um): repair buffers on wires across the routing band sit up to 32 um
# from the nearest row
set detail_displacement {40 40}
