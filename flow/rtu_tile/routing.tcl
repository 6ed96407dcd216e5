# rtu_tile: global route settings, read by the global route and the congestion map

# global route: share of each layer's tracks held back
# With 0.25 on every layer the global route put 54% of M2's tracks to use and under 11% of M4 to
# M6, and the detailed router spent its first three passes on about 21,000 markers, nearly all on
# M2. More of M2 and M3 is held back, so that the guides move up. At 0.45 and 0.35 the global
# route kept an overflow of 7 (run 31).
# With the input ports' second hold pass (run 41), the first global route kept an overflow of 5 in
# five gcells beside the nrsp_data pins (M2, M5, M6), so M4 to M6, which carry 27%, 13% and 5%, give
# up less.
set layer_adjustments {M2 0.4 M3 0.3 M4 0.15 M5 0.1 M6 0.1}

# rounds of timing repair on the global route's parasitics, each followed by legalization and an
# incremental route
set repair_rounds 2
