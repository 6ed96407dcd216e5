# rtu_top: global route settings, read by the global route and the congestion map

# global route: share of each layer's tracks held back
# M4 to M7 hold back what the tile's do, whose detailed route ended clean with far denser cells
# below them (run 80). At 0.25 on every layer the upper layers' overflow where the strips meet the
# columns was 1,257 of 2,326 after the tree (run 94).
set layer_adjustments {M2 0.25 M3 0.25 M4 0.15 M5 0.1 M6 0.1 M7 0.1}
