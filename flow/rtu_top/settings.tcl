# rtu_top: settings by stage

# synthesis
set design rtu_top
set hard_blocks {rtu_tile}
set abc_delay_ps 900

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
# Held by case analysis in every mode; their buffer trees are built with the scan chains.
set static_nets {scan_en test_mode}
set place_density 0.60
# Routability mode made the placer diverge in the narrow cell strips (overflow 0.32 back up to 0.87).
set routability_driven 0
