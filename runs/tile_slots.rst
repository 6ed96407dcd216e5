Ray slots per tile
==================

The tile was synthesized at 3, 4, 5 and 6 ray slots (``make tile-slots``), from
the RTL draft of run 5, with the ABC delay script. The slot count is set in a copy of
``rtl/rtu_pkg.sv`` under ``build/rtu_tile/slots_N/``, and the other sources
are the repository's. Counts are from Yosys's ``stat`` after mapping, before
scan flops and placement.

===== ======== ================
slots cells    cell area (um2)
===== ======== ================
3     46,431   5,923.6
4     50,672   6,450.6
5     54,091   6,947.3
6     58,097   7,459.0
===== ======== ================

Each slot adds about 3,900 cells and 510 um2. The count nearest 30,000 cells
is the one at 3 slots, and it is still 55% above it, so the slot count alone
cannot bring the tile to its planned size. At 3 slots the node-cache ports
are no longer kept busy (24 cycles of demand against 29 of round trip), so
the choice costs throughput. ``rtl/rtu_pkg.sv`` still sets 4 slots, and every
placement run recorded here used 4.

Not done: placement at 3 slots, and a breakdown of the cells by unit.
