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
set legalize_options {}

# global route: share of each layer's tracks held back
# With 0.25 on every layer the global route put 54% of M2's tracks to use and under 11% of M4 to
# M6, and the detailed router spent its first three passes on about 21,000 markers, nearly all on
# M2. More of M2 and M3 is held back, so that the guides move up. At 0.45 and 0.35 the global
# route kept an overflow of 7 (run 31).
# With the input ports' second hold pass (run 41), the first global route kept an overflow of 5 in
# five gcells beside the nrsp_data pins (M2, M5, M6), so M4 to M6, which carry 27%, 13% and 5%, give
# up less.
set layer_adjustments {M2 0.4 M3 0.3 M4 0.15 M5 0.1 M6 0.1}

# finishing
set filler_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
