Rognac-RTU floorplan and clocking
=================================

The RTU is built as two levels. The tile, ``rtu_tile``, is hardened once and
placed sixteen times. The top level, ``rtu_top``, places the tiles in two
rows of eight that face a central spine, with the lower row mirrored about
the x axis, so that every tile has its pins on the edge next to the spine.
The spine holds the top's pipeline registers and node-cache arbiters in two
cell strips along the tile rows, with a routing band between them. The west
column holds the ray dispatch, the slot table, the termination mask, the
result queue, the donation unit, the triangle arbitration and the AHB-Lite
block. The east column holds the node-cache port registers.

.. code-block:: text

   west                                                              east
   +----+------+------+------+------+------+------+------+------+----+
   |    |  t0  |  t1  |  t2  |  t3  |  t4  |  t5  |  t6  |  t7  |    |
   |    +------+------+------+------+------+------+------+------+    |
   |    |    arb 0         arb 1         arb 2         arb 3    |    |
   | W  | routing band: node-cache buses, install, kill, export | E  |
   |    | cell strip                                            |    |
   |    +------+------+------+------+------+------+------+------+    |
   |    |  t8  |  t9  |  t10 |  t11 |  t12 |  t13 |  t14 |  t15 |    |
   +----+------+------+------+------+------+------+------+------+----+

Node-cache port k serves the group of tiles in columns 2k and 2k+1 (tiles
2k, 2k+1, 2k+8 and 2k+9). Its arbiter sits in the spine between those two
columns, and its bus runs east along the band to the port register in the
east column.

Every figure below is an estimate from the plan. The first synthesis and
placement (runs 9 to 11 of ``runs/README.rst``) measured these instead:

=============================== ===================== =====================
quantity                        plan                  measured
=============================== ===================== =====================
tile cells after synthesis      30,000                51,347 (box test about
                                                      28,000 of them)
tile flops                      5,500                 7,418
tile cell area                  4,700 um2             6,622.7 um2
tile outline at 62%             96 x 79 um            120.4 x 99.9 um
top cells after synthesis       12,000                51,156
spine height                    75 um                 84.5 um (2,412 wires)
die                             830 x 237 um          1,009.6 x 284.6 um
=============================== ===================== =====================

The tile grew because the box test, one child a cycle with twelve
directed-rounding additions and six 16 x 16 multipliers in seven stages, is
close to the whole planned tile, and the third node buffer added 400 flops.
The top grew with the queues, return FIFOs and staging registers that its
rules need. The floorplan scripts derive every outline from the measured
cell area, so the die follows without an edit.

Tile
----

The tile holds about 30,000 cells, of which about 5,500 are scan flops (the
register file of four slots by 320 bits, the short stacks and restart
trails, the node buffers, the box-test stages and the port registers). At
about 0.36 um2 for each scan flop, the flops alone take about 2,000 um2, and
the remaining 24,500 cells at about 0.11 um2 each take another 2,700 um2.

============================== =============== ===========================
quantity                       value           derivation
============================== =============== ===========================
cell area                      4,700 um2       2,000 + 2,700 (estimate)
core area at 62%               7,580 um2       4,700 / 0.62
core outline                   96 x 79 um      96 um along the spine edge
tile outline                   98.2 x 81.2 um  core plus a 1.08 um margin
signal pins                    722             from the tile port list
hold buffers, limit            376 um2         8% of the cell area
============================== =============== ===========================

The floorplan script measures the cell area of the synthesized tile and
derives the core from it at 62% with the 96:79 aspect ratio, so these
figures follow the first synthesis without an edit.

The 722 signal pins are counted from the specification's tile ports: install
167, kill 9, node response 264, node request 33, candidate 55, miss return
12, export request 1, message channel 169, and clock, reset and test 12.
They all sit on the 96 um spine edge, on the vertical layers M3 and M5,
which leaves about 0.25 um of edge for each pin when each layer takes half.
The register file is placed next to the box-test pipeline that it feeds,
in the half of the tile nearest the spine. Its read muxes and bypass are the
densest logic of the tile, so the placement keeps the box-test inputs and
the install port close to them.

Spine
-----

The spine height is set by its widest section, along the easternmost
column, where every node-cache bus has joined. The wires that cross that
section are:

=================================== =========
bus                                 wires
=================================== =========
node-cache buses, 4 x 292           1,168
install, export, triangle and kill  about 500
last arbiter's links to its tiles   about 330
total                               about 2,000
=================================== =========

A node-cache bus is 292 wires: the 32-bit request address, the 256-bit
response beat and the two valid/ready pairs. The band has no cell rows, so
its horizontal layers M2, M4 and M6 are free of rail via stacks, and the
supply crosses it on M7 and above only. M2 offers seven tracks in each
0.27 um row height, and M4 and M6 have pitches of 48 and 64 nm, so the band
gives 25.9 + 20.8 + 15.6 = 62.3 tracks per um of height. At 60% use, 2,000
wires need 2,000 / (62.3 x 0.6) = 54 um, and we plan 55 um. The top's
floorplan script counts the wires from the port lists of the top and the
tile and sizes the band the same way. Two cell strips of about 10 um, one along each tile row, hold
the arbiters and pipeline registers next to the tiles they serve.

=============================== =========================================
item                            size
=============================== =========================================
routing band                    55 um
cell strips                     2 x 10 um
spine height                    75 um
west column, east column        20 um, 12 um
channels between tiles          4 um, plain (limit 10 um)
=============================== =========================================

Die
---

With the tile's core outline, the die width is 20 + 8 x 96 + 7 x 4 + 12 =
828 um, about 830 um, and its height is 2 x 79 + 75 = 233 um, plus 2 um at
the edges, about 237 um. The ratio is 830 / 237 = 3.5, the outline that the
requirements ask for. The tile's 1.08 um margins add about 17 um to the
width and 4 um to the height (about 847 x 240 um), which keeps the ratio at
3.5:1. If the first synthesis changes the tile's cell area, both tile
dimensions scale with its square root and the die follows.

Layers and power
----------------

The tile routes signals on M2 to M6. Its grid has M1 rails along the
cell rows and M5 and M6 straps at a 5.4 um pitch, and it brings its supply
out as M6 straps, which the top connects to. The top routes signals on M2 to
M7, with its own pins on M4 and M6 on the west and east edges, and carries
its supply on M7 straps at a 10.8 um pitch and on M8 and M9 at 21.6 um. M8
and M9 are fed by the chip's bump grid. The routing band carries no supply
below M7.

The static IR-drop limit is 3% of the supply for each rail, and the levels'
drops add, so the limit is shared: 1% inside the tile (from its M6 straps
down to the cells) and 2% in the top (from the bumps down to the tiles' M6
straps and the top's own cells). At the 0.63 V supply of the slow corner,
1% is 6.3 mV. The tile's share is small because a tile's current is drawn
through a short path, while the top's grid carries the current of all
sixteen tiles along the 830 um length.

Clocks
------

``clk`` is built as two levels. Each tile has its own tree, balanced inside
the tile, and the top builds a trunk along the spine to the sixteen tile
clock pins and the spine registers, balanced to the tile's own insertion
delay, so that a spine register and a tile register see the same clock
arrival. ``hclk`` only reaches the AHB-Lite block in the west column and
gets a small tree of its own. Clock gates are ``ICGx*`` cells behind a
wrapper with their test enable on ``scan_en``.

Timing of the main paths
------------------------

Node-visit round trip
~~~~~~~~~~~~~~~~~~~~~

At zero contention, a node visit takes 29 cycles from the tile's request to
the tile's next request.

=========================================== ======
step                                        cycles
=========================================== ======
tile request register                       1
spine, tile to arbiter                      1
arbiter and port register                   1
node cache, hit latency                     12
port input register                         1
spine, arbiter to tile                      1
second beat                                 1
box test of the first hit child             7
next request                                1
subtotal                                    26
later first hit child (child 1 to 3)        up to 3
total                                       29
=========================================== ======

The table is the plan's. As built, the box test has seven stages where the
plan counted six, which adds a cycle, and the spine crossing from a tile to its arbiter in the east column
takes two registers for groups 0 to 2 and one for group 3, so the round
trip is 30 cycles for group 3 and 31 for the others. That leaves one to
two cycles of margin against the 32 cycles of demand, and the workload run
measures 1.966 visits per cycle.

A node with no hit child pops the stack, which costs one more cycle. Each
node-cache port moves one node every two cycles (two beats), so each port
can serve at most half a visit per cycle, and four ports give the two visits
per cycle of the requirements. A port serves 16 slots (four tiles of four
slots), and each slot needs the port for two cycles for each visit, so the
slots ask for 32 cycles of port time in every 29-cycle round trip. The port
stays busy with three cycles of margin. The box tester of a tile is shared
by four slots and tests one child per cycle, so at full rate it is half
busy (4 slots x 4 children in every 32 cycles), and arbitration must not
use up those three cycles.

With three slots per tile, a port has 12 slots that ask for 24 cycles in
every 29, so the port carries 12 / 29 = 0.41 visits per cycle, and the four
ports carry 1.66 visits per cycle, below the target, as the requirements
expect. Slot turnover (last misses, completion, dispatch and install)
costs about 30 cycles for each ray, which uses up the three-cycle margin
for rays of about ten visits (30 / (10 x 29 + 30) = 9%, against
3 / 32 = 9%). The workload's scenes average at least twenty visits a ray.

Kill and reclaim
~~~~~~~~~~~~~~~~

The requirements give nine cycles from the hit result entering the block to
the slots of its ray being free at the dispatcher.

===== ==============================================================
cycle step
===== ==============================================================
n     the hit result is accepted at ``tri<j>_hit``
n+1   the hit result is in the port register
n+2   the return FIFO entry is popped and checked (not cancelled, slot
      and epoch live, no kill of the same ray in the next stage)
n+3   the kill stage tests and sets the termination bit, frees every
      slot of the ray in the slot table, cancels its queued work and
      pushes the result; the slots count as free at the dispatcher
n+4   the kill message enters the spine pipeline
n+5   the tiles clear the ray's slots
===== ==============================================================

The bound is met at n+3, six cycles inside the limit. A hit on ``tri1`` in
the same cycle as a hit on ``tri0`` reaches the kill stage one cycle later,
so its ray is reclaimed at n+4. A hit that lost in this way goes first in
the next cycle, and the kill stage takes hits ahead of completions, so a hit
never waits more than that one cycle. The path that
limits the cycle time is the kill message across the spine to all sixteen
tiles. It has two register stages (n+4 and n+5) over about 800 um, so each
stage drives about half the spine length.
