# rtu_tile: settings of the clock tree, repair, routing and finishing

# clock tree
# The tree is routed on M4 to M6, so its wires are estimated as M5 (19 ohm/um) rather than with
# the platform's clock value of 51 ohm/um.
set clock_wire_layer M5
set clock_min_layer M4
set clock_buffers {BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L

# timing repair after the tree, in ps
# Hold inside the tile reads 4 to 6 ps worse in flat timing at the top than here. Input ports get
# a margin of their own (flow/scripts/repair_hold.tcl).
set setup_margin 0
set hold_margin 8
set input_hold_margin 20
set repair_design_options {}
set setup_repair_options {}
# The hold repair fills the rows beside the nrsp_data pins, and the legalizer's default window of
# 27 um left 2 to 6 of its cells without a site (run 122, scratch: 34.6 um was needed).
set legalize_options {-max_displacement {50 50}}

# finishing
set filler_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
