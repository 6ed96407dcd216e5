# rtu_top: global route settings, read by the global route and the congestion map

# global route: share of each layer's tracks held back
# M4 to M7 hold back what the tile's do, whose detailed route ended clean with far denser cells
# below them (run 80). At 0.25 on every layer the upper layers' overflow where the strips meet the
# columns was 1,257 of 2,326 after the tree (run 94).
set layer_adjustments {M2 0.25 M3 0.25 M4 0.15 M5 0.1 M6 0.1 M7 0.1}

# rounds of timing repair on the global route's parasitics
# None at the top. On these parasitics repair_design legalized and rerouted after its changes, and
# in run 100 it had legalized six times (97,029 to 97,114 cells) and not finished its first pass
# when the stage's 3-hour limit stopped it. The top's timing is repaired at its clock tree and on
# the routed database.
set repair_rounds 0
