Rognac-RTU floorplan and clocking
=================================

The RTU is built as two levels. The tile, ``rtu_tile``, is hardened once and
placed sixteen times. The top level, ``rtu_top``, places the tiles in two
rows of eight that face a central spine, with the lower row mirrored about
the x axis, so that every tile has its pins on the edge next to the spine.
The spine is two cell strips along the tile rows with a routing band between
them. The strips hold the registers that serve the tiles: the tiles'
candidate and message queues, the group registers, the spine pipeline
stages and the group copies of the install and kill bus. The west
column holds the ray dispatch, the slot table, the termination mask, the
kill stage, the result queue, the donation unit, the triangle arbitration
and the AHB-Lite block. The east column holds the four node-cache arbiters
with their port registers and return FIFOs, ``nc0`` at the north end.

.. code-block:: text

   west                                                                     east
   +--------+------+------+------+------+------+------+------+------+--------+
   |        |  t0  |  t1  |  t2  |  t3  |  t4  |  t5  |  t6  |  t7  |  nc0   |
   |        +------+------+------+------+------+------+------+------+        |
   |  west  | upper cell strip                                      |  nc1   |
   | column | routing band: node-cache buses, install, kill, links  |        |
   |        | lower cell strip                                      |  nc2   |
   |        +------+------+------+------+------+------+------+------+        |
   |        |  t8  |  t9  | t10  | t11  | t12  | t13  | t14  | t15  |  nc3   |
   +--------+------+------+------+------+------+------+------+------+--------+

Node-cache port k serves the group of tiles in columns 2k and 2k+1 (tiles
2k, 2k+1, 2k+8 and 2k+9). Its bus runs along the band from the group to its
arbiter in the east column.

Plan and build
--------------

The sizes below were first estimated in the plan. The build measured them
instead, and the floorplan scripts derive every outline from the measured
figures, so the die follows the RTL without an edit. Run numbers are those
of ``runs/README.rst`` and its records.

=============================== ================== =========================== ===============
quantity                        plan               built                       run
=============================== ================== =========================== ===============
tile cells after synthesis      30,000             51,347                      11
tile flops                      5,500              7,418                       11
tile cell area, synthesis       4,700 um2          6,622.7 um2                 11
tile cell area, routed          --                 7,944.4 um2                 50
tile outline at 62%             96 x 79 um         120.4 x 99.9 um             11
top cells after synthesis       12,000             65,255                      49
top cells after placement       --                 89,431 (14,183.0 um2)       49
spine height                    75 um              105.5 um (2,412 wires)      76
west and east columns           20 um and 12 um    48 um and 36 um             76
die                             830 x 237 um       1,077.6 x 307.5 um (3.50:1) 76
node visits per cycle           2                  1.961                       ``workload``
kill and reclaim (cycles)       at most 9          6, and 9 in the hit stream  ``workload``,
                                                                               ``double_hit``
=============================== ================== =========================== ===============

The tile grew because the box test, one child a cycle with twelve
directed-rounding additions and six 16 x 16 multipliers in seven stages, is
close to the whole planned tile, and the third node buffer added 400 flops.
The top grew with the queues, return FIFOs and spine stages that its rules
need, and its size is a listed miss. The bench figures come from its
``workload`` and ``double_hit`` runs on the RTL of commit 9778338.

Tile
----

In the plan the tile held about 30,000 cells, of which about 5,500 were
scan flops (the register file of four slots by 320 bits, the short stacks
and restart trails, the node buffers, the box-test stages and the port
registers). At about 0.36 um2 for each scan flop, the flops alone take about
2,000 um2, and the remaining 24,500 cells at about 0.11 um2 each take
another 2,700 um2.

============================== =============== ===========================
quantity                       plan            derivation
============================== =============== ===========================
cell area                      4,700 um2       2,000 + 2,700 (estimate)
core area at 62%               7,580 um2       4,700 / 0.62
core outline                   96 x 79 um      96 um along the spine edge
tile outline                   98.2 x 81.2 um  core plus a 1.08 um margin
signal pins                    722             from the tile port list
hold buffers, limit            376 um2         8% of the cell area
============================== =============== ===========================

The floorplan script measures the cell area of the synthesized tile and
derives the core from it at 62% with the 96:79 aspect ratio. With the built
tile's cell area, measured after the scan flops are swapped in, that gives a
core of 118.3 x 97.7 um and the 120.4 x 99.9 um outline of the table above.

The 722 signal pins are counted from the specification's tile ports: install
167, kill 9, node response 264, node request 33, candidate 55, miss return
12, export request 1, message channel 169, and clock, reset and test 12.
They all sit on the spine edge, on the vertical layers M3 and M5. On the
built tile's 120.4 um edge each layer takes 361 pins, about 0.33 um of edge
for each. The register file is placed next to the box-test pipeline that it
feeds, in the half of the tile nearest the spine. Its read muxes and bypass
are the densest logic of the tile, so the placement keeps the box-test
inputs and the install port close to them.

Spine and columns
-----------------

The spine height is set by its widest section, along the easternmost tile
column, where every node-cache bus has joined. The floorplan script counts
the wires that cross that section from the port lists of the top and the
tile: the four node-cache buses (1,168 wires, each with its 32-bit request
address, 256-bit response beat and two valid/ready pairs), the install and
kill bus (176) and the links of the column's two tiles to the west column
and to their arbiter (1,068), 2,412 wires in all. The band has no cell
rows, so its horizontal layers M2, M4 and M6 are free of rail via stacks,
and the supply crosses it on M7 and above only. M2 offers seven tracks in
each 0.27 um row height, and M4 and M6 have pitches of 48 and 64 nm, so the
band gives 25.9 + 20.8 + 15.6 = 62.4 tracks per um of height. At 50% use,
2,412 wires need 2,412 / (62.4 x 0.5) = 77.3 um, which is rounded up to
whole rows. The global route holds a quarter of each layer back, and it
also carries wires that the count leaves out, such as the export chain's
160-bit hops between group registers. At 60% use (64.5 um) the band
overflowed halfway along the die (run 60).

=============================== =========================================
item                            size
=============================== =========================================
routing band                    77.5 um
cell strips                     2 x 14 um
spine height                    105.5 um
west column, east column        48 um, 36 um
channels between tiles          4 um, plain (limit 10 um)
=============================== =========================================

Each column keeps its rows over the whole core height, the band's height
included, because that is where the band's wires end: the node-cache buses
at the arbiters and the install, kill and westward links at the dispatcher
and the triangle arbiter. The wires turn upright there to reach the
column's registers, so the column's width sets how many upright tracks
they have where they leave the band. The columns were first sized from the
placed area of their logic (30 and 17 um, about 4,000 and 2,300 um2 at half
of their rows). After the clock tree and hold repair they held about 4,400
and 3,400 um2, the global route overflowed in and beside both (runs 57 and
60), and they are now 48 and 36 um wide. The global route on the wider
columns (run 66) left most of its overflow in the west column, where the
fixed registers stood above one another in upright walls of pins (see
``runs/top_route.rst``).

Left to the placer, the column logic drifted along the spine towards the
tiles it serves. In run 30 the dispatcher, kill stage and triangle arbiter
sat between x = 450 and 690 um, and the worst path ran from the triangle
check stage at x = 13 um to x = 660 um, back to x = 67 um and on to the
dispatcher at x = 546 um in one cycle (-1,166.1 ps). Placement regions were
either ignored by the global placer or made it diverge (runs 21 to 23). So
we fix the registers of the column logic in their column before global
placement and leave the spine-side stages free. Only the pipelined links
then cross the die, and the logic between the fixed registers follows them
into the column. Run 36 fixed 4,924 registers in the west column and 3,676
in the east, and gave -273.1 ps after placement. ``flow/README.rst``
describes how ``flow/rtu_top/place_anchors.tcl`` finds and places them.

Installs and kills leave the west column on one bus to all sixteen tiles.
The bus takes one register in the west column and then a copy of that
register for each group, in the strip beside the group's four tiles, so no
register drives the bus along the whole spine. The copies are kept apart in
synthesis, and each is clock gated by its own group's install select. The
middles of the four groups lie about 150, 400, 650 and 900 um from the west
edge, so the west register drives up to about 870 um of wire in one cycle,
with no logic on the way, and each copy drives its four tiles' pins within
about 250 um. Each tile's install valid has a register of its own beside
the tile. The installs and kills take the same two registers, so their
order is kept at every tile.

The core reset also travels along the spine. Its synchronizer and a release
delay of ten registers sit in the west column. Starting four registers into
the delay, the reset steps east through one register for each group and
one for the east column, about a group's width (250 um) apart, so no reset
net crosses the die in one cycle. A group's register resets the group's
spine registers and the valid inputs of its tiles, and each tile takes the
reset through its own register. The specification's reset table gives the
edge at which each region enters and leaves reset. Before the chain, the
core reset was the worst path of run 34 (-446 ps).

Die
---

From west to east the core holds the 48 um column, eight tiles of 120.4 um
with seven 4 um channels and the 36 um column, 48 + 8 x 120.4 + 7 x 4 + 36 =
1,075.2 um, rounded up to whole sites. From south to north it holds two
tile rows of 99.9 um and the 105.5 um spine, 305.3 um, rounded up to
305.4 um of whole rows. With the 1.08 um margins the die is
1,077.6 x 307.5 um (run 76), a ratio of 3.50:1, as in the plan, although
the plan's die was 830 x 237 um.

The strips were 10 um high up to run 75, as in the plan. There the upper
strip's group registers, export chain and repeaters filled up to 77% of its
rows halfway along the die, and their wires spilled into the band and over
tile 4, where the top has no horizontal tracks (``runs/top_route.rst``).
At 14 um the strips hold their cells at up to about 55% (run 76).

The strips' group registers are fixed beside their groups before global
placement, like the column registers. These are the response beat of each
node arbiter, the install and kill copies and the export chain's data
registers, 2,384 in all. Each bit stands between its group's two tile
columns at the x of the tile pin that it serves, so its four tile pins take
the same wire wherever it stands in that span, and the bits alternate
between the two strips. Left free, the response registers of groups 0 and 1
(512 flops) gathered in 170 um of the upper strip east of their tiles, and
the wires that met there overflowed the strip, the band and the tile above
them (runs 79 and 82). With the registers fixed, the overflow after
placement fell from 10,651 to 236 (runs 82 and 85), and after the clock
tree from 14,239 to 2,326 (runs 79 and 94), all of it in the columns and
where the strips meet them. Group 0's responses
then cross about 850 um of the spine in one cycle, as the installs already
did.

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
sixteen tiles along the 1,040 um length.

The grid's V1 arrays between the M1 rails and M2 end their M2 2 nm past
the outer cut, so those cuts count as having no end cap, and V1.S.3 then
asks 30 nm corner to corner from any other such cut. The ``SE`` pin of an
``SDFHx1`` has its own V1 on the M2 track next to the rail, and where the
placement put it just past the end of an array it stood 27.2 nm away. The
ECO stage (``flow/scripts/eco.tcl``) finds every such corner and takes the
facing end cut out of that array, leaving two cuts. In the tile this
trimmed 67 of the 7,987 arrays (run 53).

Clocks
------

``clk`` is built as two levels. Each tile has its own tree, balanced inside
the tile. The top builds a trunk of its own along the spine
(``flow/rtu_top/clock_trunk.tcl``) and leaves only the branches below the
trunk's taps and below the clock gates to the tree builder. The trunk starts
at a buffer next to the ``clk`` port on the west edge and runs along the
lower strip, with a ``BUFx16f`` at most every 125 um, to the middle of the
four groups. There it splits twice, to the middle of each half and then of
each group, so that every group is reached over the same length of wire. At
each group a buffer on each strip feeds a site beside each tile's clock
pin, which drives the tile's pin and two taps, one for the clock gates and
one for the flops of that stretch of strip. Each end column has two sites.
The script then delays the early sites so that a top register and a tile
register see the same clock arrival, with the tile's own insertion taken
from its Liberty view.

The trunk has been built in one scratch run, run 37, on the placement of run
30 and with the stage's setup and hold repair left out
(``runs/top_clock.rst``):

==================================== ===================
figure at SS                         run 37
==================================== ===================
trunk and delay buffers              85 and 177
tile clock pins                      661.0 to 682.5 ps
top flops                            779.1 to 1,038.9 ps
element means (tiles, taps)          within 103.0 ps
worst clock slew at a flop           176.0 ps
==================================== ===================

With the tile's 219.2 ps of insertion the tile flops are clocked at about
886 ps, against the 600 ps we aimed for, because every tile pin lies about
1,000 um of trunk from the port. The trunk has not yet run on the column
floorplan of runs 33 to 36, nor on routed tile views.

Each tile scan chain ends at the top in one more register, placed in the
west column in the rows next to its ``scan_out`` pin (``u_scan_end``, fixed
by ``flow/rtu_top/place_anchors.tcl``). Without it the tile's last flop
drove the port across up to 1,000 um of spine, and the ``scan_out`` ports
missed their half-period budget by up to 604.9 ps in run 52.

``hclk`` only reaches the AHB-Lite block in the west column and gets a small
tree of its own (41 flops, 72 ps of insertion at SS with 1 ps of spread in
run 37). Clock gates are ``ICGx*`` cells behind a wrapper with their test
enable on ``scan_en``.

Timing of the main paths
------------------------

Node-visit round trip
~~~~~~~~~~~~~~~~~~~~~

A slot sends its next node request as soon as the box test finds the first
internal child that it hits. With no other traffic, a tile of groups 0 to 2
goes through these cycles, counted from the cycle in which its request
register holds a request:

===== ============ ===========================================================
cycle place        step
===== ============ ===========================================================
0     tile         request register (``nreq_valid``)
1     spine        the group's spine register
2     east column  request queue head, granted into the port register
3     port         ``nc<k>_req_valid``, accepted by the node cache
15    port         beat 0 offered 12 cycles later and accepted
16    east column  beat 0 in the port input register, beat 1 accepted
17    spine        beat 0 through the response spine register, at the tile
18    tile         beat 1 at the tile, the node moves to the front buffer
19    tile         child 0 enters the box test
26    tile         result of child 0 after seven stages
27    tile         request register holds the request for child 0
===== ============ ===========================================================

So a visit takes 27 cycles when child 0 is the first hit internal child,
one more for each later child (up to 30), and one more again when no
internal child is hit and the slot pops its stack (up to 31). The plan
counted 26 to 30. Group 3 had no spine register on its requests until
run 44, so its view of the slot table was the tiles' spine stage itself,
which the flow fixed in the east column beside the arbiter, and the view's
hop from the west column crossed the die in one cycle (-224 ps in run 43).
All four groups now have one register.

Each node-cache port moves one node every two cycles (two beats), so it can
serve at most half a visit per cycle, and four ports give the two visits per
cycle of the specification. A port serves 16 slots (four tiles of four
slots), and each visit of a slot holds the port for two cycles, so the slots
ask for 32 cycles of port time in every round of visits. The port is the
limit only while the slots come back faster than that, and at zero traffic
they have one to six cycles in hand.

Under load they use that margin up. The box tester of a tile is shared by
its four slots and tests one child a cycle, so at full rate it is about half
busy (four nodes of up to four children in every 32 cycles), and a node
waits for it when another node of the tile is in the front buffer. Slots also
wait for their port behind other slots' beats, and a slot sends no request
between the end of one ray and the first node of the next. The bench's
workload gives 1.961 node visits a cycle on the RTL of commit b8380da
(1.964 before group 3 had its spine register), so each of the 64 slots
visits a node every 64 / 1.961 = 32.6 cycles on average, 0.6 cycles more
than the port's 32. At four slots the slots, and not the ports, set the rate, and
review row D20 stays open.

With five slots a port serves 20 slots, which ask for 40 cycles of port time
in every round, and the port is then the limit. ``make test-slots5``, with
the result queue at 128 entries for the 80 rays in flight, gave 1.999 node
visits a cycle on the RTL of commit 982f5b5. With three slots a port has 12
slots that ask for 24 cycles in every round of about 31, and the copy at
three slots of review row D21 gave 1.565, below the target, as the
specification expects.

Kill and reclaim
~~~~~~~~~~~~~~~~

The specification gives nine cycles from the hit result entering the block
to the slots of its ray counting as free at the dispatcher. Everything up to
that point happens in the west column, whose registers are fixed there
before placement.

===== ===========================================================================
cycle step
===== ===========================================================================
n     the hit result is accepted at ``tri<j>_hit``
n+1   the hit is in the port register, and its return FIFO entry is read
      ahead (the entry carries its own check against the slot table)
n+2   check stage: the entry is popped and checked (not cancelled, slot and
      epoch live, no kill of the same ray in the kill stage or in the two
      cycles before), and an opaque hit goes on past the empty kill queue
n+3   kill stage: the termination bit is tested and set, every slot of the
      ray is freed in the slot table and the result is pushed, so the slots
      count as free from here
n+4   the kill register and the slot pulses, which cancel the slots' queued
      work in the west column, and the result queue's push register
n+5   west register of the install and kill bus, ``ray_in_ready`` can rise for
      a waiting ray, and the result at ``res_valid``
n+6   the group copies, at the pins of all sixteen tiles
n+8   the tiles' slots are free
===== ===========================================================================

The slots of a lone hit are free at n+3, six cycles inside the bound. The
kill stage takes one hit a cycle, ``tri0`` first, while the two ports can
bring two. The hits that the stage cannot take yet wait in the kill queue
between the check and kill stages, and the port readies are lowered before
more than four can wait. A hit with four ahead of it reaches the kill stage
at n+7, so its slots are free then, a waiting ray can be taken at n+9 and
its result leaves at n+9, exactly the bound. The bench's hit stream, with
opaque hits on both ports in every cycle, measures those 9 cycles at the
result port (``kill_reclaim_cycles_max_hit_stream`` in ``double_hit``),
and its reinstall check requires a waiting ray to be taken within nine
cycles of each hit. The workload's worst is 6, a ``tri1`` hit that waited
one cycle behind ``tri0``.

None of this depends on the spine. The kill reaches the tiles three cycles
after the kill stage, through the kill register, the west register and the
group copies of the install bus, and ahead of any install into a freed slot,
which takes the same registers. The tiles clear the ray's slots two cycles
after the kill reaches their pins, and any request, candidate or completion
that the ray sends in between is dropped at the top by its slot-table
check. The longest wire on the way is the west register's hop of about
870 um to group 3's copy.
