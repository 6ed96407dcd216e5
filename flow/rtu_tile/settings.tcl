# rtu_tile: settings by stage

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
set placement_overflow 0.1
set timing_driven 1
set max_wire_length 0

# clock tree
# The tree is routed on M4 to M6, so its wires are estimated as M5 (19 ohm/um) rather than with
# the platform's clock value of 51 ohm/um.
set clock_wire_layer M5
set clock_min_layer M4
set clock_buffers {BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L

# timing repair after the tree, in ps
# Hold inside the tile reads 4 to 6 ps worse in flat timing at the top than here.
set setup_margin 0
set hold_margin 8

# global route: share of each layer's tracks held back
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25}

# finishing
set filler_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
# detailed placement window (um)
set detail_displacement {27 27}
