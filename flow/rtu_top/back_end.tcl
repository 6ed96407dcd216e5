# rtu_top: settings of the clock tree, repair, routing and finishing

# clock tree
# The trunk runs along the spine on M4 to M7, so its wires are estimated as M5 (19 ohm/um)
# rather than with the platform's clock value of 51 ohm/um.
set clock_wire_layer M5
set clock_min_layer M4
set clock_buffers {BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L

# The core clock's trunk is built by script (clock_trunk.tcl) and the tree builder
# only builds below its taps. Trunk buffers stand at most clock_trunk_spacing um apart.
set clock_trunk_script clock_trunk.tcl
set clock_trunk_buffer BUFx16f_ASAP7_75t_L
set clock_trunk_spacing 125
# The west column's registers stand in rows by function, close together. With a site of padding
# on each side of every cell, legalizing the tree left 981 cells unplaced (DPL-0036), nearly all
# in the column, so the top legalizes its tree without padding.
set tree_padding 0

# timing repair after the tree, in ps
# Hold is repaired only up to -20 ps for now. A full repair in run 52 inserted 12,319 buffers for
# 2,814 endpoints, mostly skew between the trees below the trunk's taps, and legalizing them then
# failed on six cells. What is left stands in signoff/pending.
set setup_margin 0
set hold_margin -20
set input_hold_margin -20

# Setup repair after the tree removed every other repeater that placement had put 100 um apart on
# the tiles' scan_out nets and sized the rest up to BUFx16f, which left 200 to 300 um between
# them and 671 ps of slew (run 55). Repair keeps the placement's repeaters and wire length here.
set repair_design_options [list -max_wire_length $max_wire_length]
set setup_repair_options {-skip_buffer_removal}
# Repair buffers on wires across the routing band stand up to half its height (39 um) from the
# nearest row, beyond the legalizer's default of 27 um (DPL-0036 on one buffer in run 63).
set legalize_options {-max_displacement {50 50}}

# finishing
set filler_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
