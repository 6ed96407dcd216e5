# rtu_top grid: M1 rails in the cell rows, straps on M7, M8 and M9, and the tiles' M6 pins joined from M7
# The routing band has no rows, so only the M7 to M9 straps cross it.

define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4

# V6 and V8 arrays at the deck's spacing
add_pdn_connect -grid top -layers {M1 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name tiles -voltage_domains CORE -macro -cells rtu_tile -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
