# rtu_top: settings by stage

# synthesis
set design rtu_top
set hard_blocks {rtu_tile}

# floorplan
set channel 4.0
set west_column 20.0
set east_column 12.0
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
set place_density 0.60
# Global placement stops at an overflow of 0.35: below 0.3 the placer diverged (0.24 back up
# to 0.87) in every setting tried.
set placement_overflow 0.35
set timing_driven 1
set max_wire_length 150
# detailed placement window (um): repair buffers on wires across the routing band sit up to 32 um
# from the nearest row
set detail_displacement {40 40}

# clock tree
# The trunk runs along the spine on M4 to M7, so its wires are estimated as M5 (19 ohm/um)
# rather than with the platform's clock value of 51 ohm/um.
set clock_wire_layer M5
set clock_min_layer M4
set clock_buffers {BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L

# timing repair after the tree, in ps
set setup_margin 0
set hold_margin 0

# global route: share of each layer's tracks held back
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}

# finishing
set filler_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
