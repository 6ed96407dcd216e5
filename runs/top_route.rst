Top columns and global route
============================

Run 57 left the top's global route after the clock tree with an overflow of
102,016, in and next to the two columns (``top_clock.rst``). The runs below
take the floorplan, the column registers and the repair after the tree
through placement, the tree and a global route again, by ``make`` and with
the thread counts of the earlier top runs (6 for placement and the tree, 8
for the global route).

Run 58: wider columns, spread registers, one tie a load
--------------------------------------------------------

After run 55's tree the west column's rows were full at its middle and
empty at its ends. By 40 um bands of height, the cells in the column came
to:

============ ======================= =======================
band (um)    run 54, placed           run 58, placed
============ ======================= =======================
0 to 40      4%                       3%
40 to 80     30%                      37%
80 to 120    80%                      70%
120 to 160   82%                      73%
160 to 200   83%                      75%
200 to 240   49%                      58%
240 to 286   3%                       2%
============ ======================= =======================

The column's registers are fixed nearest the middle first, in every other
slot, so they filled the middle 140 um and their logic settled beside them.
Three changes went into run 58:

- The columns are 36 um and 28 um wide (30 and 17 before), and a fixed
  register takes one slot in three (``anchor_pitch`` in
  ``flow/rtu_top/settings.tcl``). With three, the first try stopped in
  placement's final check, because repair had sized 35 registers at the
  end of a row up to ``SDFHx4``, which then overlapped the row's end cap
  (``DPL-0005``). A register now needs room for another width after it.
- Each constant input gets a tie cell of its own (``repair_tie_fanout`` in
  ``flow/rtu_top/floorplan.tcl``, 87 ``TIELOx1``). The ties are left
  unplaced for global placement, since at their loads some stood on tile
  pins, where the power grid's check found them without a rail
  (``PSM-0069``).
- Setup repair after the tree keeps the repeaters of placement
  (``-skip_buffer_removal``), and ``repair_design`` keeps placement's
  150 um wire length there and after the global route. In run 55 the
  repair had taken out every other repeater on the tiles' ``scan_out`` nets
  and sized the rest up to ``BUFx16f``, leaving 200 to 300 um between them.
  The tile's settings leave both as they were, and its clock tree and global
  route, run again on the edited scripts, came out byte for byte as before.

Placement (run 58) ended at +5.9 ps of setup at SS, no TNS, 88,575 cells and
13,979.8 um2 (run 54: +7.0 ps, 89,554 cells, 14,182.1 um2). The scan shift
simulation on the placed netlists (``make check-scan-placed``) traced 66
chains holding all 135,256 flops, and every chain shifted correctly.

Run 59: the clock-tree stage
----------------------------

================================= ================== ==================
figure                            run 55             run 59
================================= ================== ==================
setup WNS, TNS at SS (ps)         -140.2, -4,460.6   -124.4, -1,770.2
hold WNS, TNS at FF (ps)          -24.0, -27,630.8   -24.6, -33,062.1
hold buffers                      7,808              11,547 (5.27%)
cells, cell area                  103,274, 15,783.2  106,641, 15,977.3
core clock flops, SS (ps)         649.5 to 929.8     663.9 to 1,002.9
trunk element means, SS (ps)      35.7 apart         50.3 apart
pins over the slew limit at SS    127                7
stage time                        30 min             16 min
================================= ================== ==================

The tie net and the ``scan_out`` repeaters left the reports. The worst slew
is now the ``SE`` pin of ``u_node_arbiter_2.u_spine_gate`` (629.3 ps), a
gate that the trunk script moves after the ``scan_en`` tree was built.
The worst setup paths run from ``ray_in_data`` into
``u_ray_control.ray_data``, through about 20 hold buffers that the repair at
FF put in:

.. code-block:: text

                      555.0 1455.6 ^ input external delay
     1    3.6   26.4   11.8 1467.4 ^ ray_in_data[75] (in)
     1    3.6   32.6   41.5 1508.9 ^ hold61857/Y (BUFx2_ASAP7_75t_R)
   ...
     1    3.0   27.8   41.2 2038.3 ^ hold55834/Y (BUFx2_ASAP7_75t_R)
                            -124.4   slack (VIOLATED)

Those registers sit behind ``u_ray_gate``, and their clock lies about
35 ps before the mean at SS, from which the port delay counts, and later
than it at FF. The hold misses and these setup misses both come from the
spread of the flops below the trunk's taps, which grew from 280 to 339 ps.

Run 60: congestion map
----------------------

``make top-congestion-map`` on run 59 (five extra iterations, congestion
allowed) gave an overflow of 20,069, against 102,016 in run 57:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             3665448       1658991           45.26%             7 /  1 / 6443
   M3             4036628       1615218           40.01%             1 / 12 / 4586
   M4             3123382       1576506           50.47%            10 /  1 / 4120
   M5             3024983        975298           32.24%             1 /  6 / 2631
   M6             2115631        703679           33.26%             4 /  1 / 1440
   M7             1891644        213645           11.29%             1 /  5 / 849
   Total         17857716       6743337           37.76%            24 / 26 / 20069

By region, from the congestion report:

================================= =========== ==========
region                            direction   overflow
================================= =========== ==========
west column                       horizontal  4,118
west column                       vertical    3,045
over the tiles (no capacity)      horizontal  3,723
band and strips                   horizontal  3,709
east column                       vertical    2,295
over the tiles (no capacity)      vertical    1,812
band and strips                   vertical    792
east column                       horizontal  351
================================= =========== ==========

Its picture was replaced by later runs' in ``runs/rtu_top_congestion.png``
(run 57's map is kept as ``rtu_top_congestion_run57.png``). Three places are left. Where the band meets
each column, the band's wires turn upright to the column's registers, so
the column's width sets the upright tracks they have. Halfway along the
band, between x = 540 and 660 um, the gcells at y = 138 to 145 um carry
26 to 33 wires against a capacity of 25 or 26. The nets there are the
export chain's 160-bit hops between the group registers
(``u_ray_control.chain_data``, for instance from x = 680 um to 325 um),
which leave the 10 um upper strip for the band. The band's height counts
the wires beside the easternmost tiles, and the chain is not among them.

Run 61: the global-route stage on run 59
----------------------------------------

``make top-global-route`` started on run 59 with the stage's 50 extra
iterations. Pin access took 17 minutes again and an extra iteration about
6.5 minutes, and the stage's limit stopped it in the 25th:

.. code-block:: text

   [INFO GRT-0102] Start extra iteration 25/50
   stopped after 10800 s

The router prints no overflow between iterations, so the run says nothing
of how far the overflow had come down. At this pace the top's global route
has to start with little overflow to end within the stage.

Run 62: columns of 48 and 36 um, a taller band
----------------------------------------------

Run 62 widened the columns to 48 and 36 um and sized the band at 50% of its
tracks rather than 60% (77.5 um rather than 64.5 um, ``band_track_use``).
The outline is 1,077.6 x 299.7 um (3.60:1). Placement (run 62) ended at
+1.4 ps of setup at SS, no TNS, 90,083 cells and 14,289.6 um2. The west
column's cells still gather at its middle:

============ ========= =========
band (um)    run 58    run 62
============ ========= =========
0 to 40      3%        2%
40 to 80     37%       1%
80 to 120    70%       64%
120 to 160   73%       69%
160 to 200   75%       73%
200 to 240   58%       45%
240 to 300   2%        1%
============ ========= =========

With the wider column the fixed registers need fewer rows, so they and
their logic end up closer to the middle.

Runs 63 and 65: the clock tree on run 62
----------------------------------------

The first try stopped while the trunk script legalized the gates:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   [INFO DPL-0035]  wire53846
   [ERROR DPL-0036] Detailed placement failed.

``repair_design`` with the 150 um wire length had put a buffer on a wire
across the band, half the band's height (39 um) from the nearest row, and
the legalizer's default window reaches 27 um. The top's stages after
placement now legalize with a window of 50 um (``legalize_options`` in
``flow/rtu_top/back_end.tcl``; the tile keeps the default). Editing the
shared scripts reran the tile's clock tree, and this time it differed from
the committed one by one mirrored cell (``DPL-0020``: 26,017 against 26,016),
although the thread count was the same. The tile's later stages were
marked current by hand in that build folder, so the top's runs 63 to 70 read
the views of run 53's tile. The main build folder's tile stages were marked
current the same way, without running them, after the scripts' last edit;
a clean build runs them.

================================= ================== ==================
figure                            run 59             run 63
================================= ================== ==================
setup WNS, TNS at SS (ps)         -124.4, -1,770.2   +1.2, 0.0
hold WNS, TNS at FF (ps)          -24.6, -33,062.1   -64.0, -52,123.1
hold buffers                      11,547 (5.27%)     8,816 (3.99%)
cells, cell area                  106,641, 15,977.3  105,522, 16,106.6
core clock flops, SS (ps)         663.9 to 1,002.9   674.3 to 1,062.5
worst clock slew at a flop (ps)   255.4              620.2
================================= ================== ==================

Setup is met, but hold repair stopped at -96.5 ps at its own estimate
(``RSZ-0064``), and the clock slew rose. The flops with 620 ps of clock
slew are 52 of node arbiter 2's spine registers (``group_nrsp_data``),
which hang unbuffered on a copy of its spine clock gate,
``clone_1_u_node_arbiter_2.u_spine_gate``, fed through a copy of a trunk
buffer. Their hold paths are the worst ones. Run 59 holds two such copies as
well, and run 55 none. Run 65 took the same placement through the stage
with ``repair_timing -skip_gate_cloning`` and gave the same figures and the
same copies, so the setup repair did not make them. Which command made
them was not found, and the option is not kept.

Runs 64 and 66: global route with the wider columns
---------------------------------------------------

``make top-global-route`` (run 64) on run 63 went into the extra
iterations as well. ``make top-congestion-map`` (run 66, five iterations)
on the same placement gave an overflow of 5,767, against 20,069 in run 60:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             4303371       1695918           39.41%             6 /  1 / 3083
   M3             4712468       1651084           35.04%             1 /  5 / 253
   M4             3661844       1576771           43.06%             5 /  1 / 1370
   M5             3527762       1056173           29.94%             1 /  6 / 184
   M6             2482578        711379           28.65%             4 /  1 / 786
   M7             2206745        197959            8.97%             1 /  3 / 91
   Total         20894768       6889284           32.97%            18 / 17 / 5767

The band and the east column are nearly clear. Of the 5,545 in the report,
4,512 are horizontal overflow in the west column between y = 80 and 200 um,
in upright stripes that follow the columns of fixed registers. Every row
starts its registers at the column's edge and steps by three widths, so
the registers stand above one another in walls of pins that the wires
from the west ports and between the registers' logic have to cross.

Run 67: single gates balanced
-----------------------------

The gates' own means in run 59 lay 797 to 969 ps apart at SS, while the
element means agreed within 50 ps: a small gate (50 flops, about 80 ps from
its clock pin to its flops) sits early, and the ray gate (320 flops, 155 ps)
late. The trunk script now brings each gate that is still early after the
element rounds to the target with buffers ahead of its clock pin
(``single gates`` in ``flow/rtu_top/clock_trunk.tcl``). On run 62's
placement it added 203 buffers:

================================= ================== ==================
figure                            run 65             run 67
================================= ================== ==================
setup WNS, TNS at SS (ps)         +1.2, 0.0          -23.9, -47.4
hold WNS, TNS at FF (ps)          -64.0, -52,125.7   -24.1, -30,119.2
hold buffers                      8,816 (3.99%)      9,644 (4.34%)
cells, cell area                  105,521, 16,106.8  106,550, 16,214.0
core clock flops, SS (ps)         674.3 to 1,062.5   674.3 to 1,062.5
================================= ================== ==================

Hold repair now reaches its margin of -20 ps. The extremes of the flops'
arrivals are not behind gates and did not move.

Run 68: staggered registers
---------------------------

Each row now starts its fixed registers one slot later than the row
before, in turn (``flow/rtu_top/place_anchors.tcl``), so that no two
neighbouring rows have registers above one another. Placement by ``make``
with the flow of this commit (run 68) ended at -0.1 ps of setup at SS
(TNS -0.1 ps), 89,832 cells and 14,245.9 um2. The west column's cells by
band are within two points of run 62's, and ``runs/rtu_top_placed.png`` is
of this run. ``make check-targets`` passes its 32 checks on it (outline
3.60:1, band 77.7 um with no rows, cells or supply below M7, 66 chains
holding all 16,568 of the top's flops and each ending within 20 um of its
``scan_out`` pin). ``make check-scan-placed SCAN_PLACED_LEVELS="rtu_tile
rtu_top"`` on it traced the 66 chains through all 135,256 flops of the top
and its tiles, and every chain shifted correctly.

Run 69: the clock tree on run 68
--------------------------------

``make top-cts`` with the flow of this commit on run 68:

================================= ==================
figure                            run 69
================================= ==================
setup WNS, TNS at SS (ps)         -27.5, -102.6
hold WNS, TNS at FF (ps)          -21.1, -29,854.3
hold buffers                      10,207 (4.59%)
cells, cell area                  106,918, 16,217.1
core clock flops, SS (ps)         668.7 to 1,082.5
trunk element means, SS and FF    55.8 and 39.4 ps apart
gate padding buffers              196
worst clock slew at a flop (ps)   737.2
================================= ==================

The worst clock slew is again at spine registers of a node arbiter
(``group_nrsp_data[765]_reg`` and its neighbours) behind a copy of a clock
gate, as in runs 63 to 67.

In run 63 the 52 flops behind the copy were spread over both strips, and
the copy drove them without a buffer. The OpenROAD binary holds a clock-gate
cloning step in its tree builder, next to its sink-count messages, which
logs nothing at the default level. It is the likely source of the copies,
but that has not been confirmed.

Run 70: congestion map of run 69
--------------------------------

``make top-congestion-map`` on run 69 (five extra iterations, congestion
allowed):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             4303257       1740946           40.46%             6 /  1 / 1306
   M3             4712468       1673752           35.52%             1 /  4 / 252
   M4             3661844       1565597           42.75%             5 /  0 / 914
   M5             3527762       1066799           30.24%             1 /  4 / 172
   M6             2482578        698196           28.12%             5 /  0 / 647
   M7             2206745        213488            9.67%             1 /  4 / 171
   Total         20894654       6958778           33.30%            19 / 13 / 3462

The staggered registers took the overflow from 5,767 (run 66) to 3,462. Of
the 3,319 in the report, 2,519 are still horizontal overflow in the west
column between y = 80 and 200 um, now in one upright stripe at
x = 24 to 32 um. There the column's cells after the clock tree fill 83 to
87% of the rows from x = 16 to 40 um (run 69), against 57% and 52% in the
8 um at its edges.
The band, the strips and the east column hold under 300 between them. The next step is to spread
the column's logic across its full height (the rows below y = 80 um and
above y = 200 um hold under 3% of cells), for instance by giving the
column's cells padding or a density limit in placement, before the
global-route stage runs again.

Run 72: the west column's registers spread over its height
-----------------------------------------------------------

Each half of the west column now spreads its fixed registers over 90% of
its rows' free length (``west_anchor_share`` in
``flow/rtu_top/place_anchors.tcl``), rather than taking one slot in three
from the middle outwards. The log gives the step:

.. code-block:: text

   column anchors: west pitch 6.47 widths below the middle, 5.88 above
   column anchors: west 5529 (2634 by the triangle pins), east 3676

The first try stopped in placement's final check. Repair had sized a fixed
register up to ``SDFHx2``, and a chain-end register placed later in the
gap after it then overlapped it:

.. code-block:: text

   [WARNING DPL-0005] Overlap check failed (1).
    u_tri_arbiter.tret_west\[20\]_reg (SDFHx2_ASAP7_75t_L) overlaps scan_out\[19\]_reg (SDFHx1_ASAP7_75t_L)

A fixed register's room to grow now counts as taken. The second try ended
at +6.2 ps of setup at SS (run 68: -0.1 ps), 91,513 cells and 14,678.2 um2.
The column's cells now reach from the bottom to the top of the column:

============ ========= =========
band (um)    run 68    run 72
============ ========= =========
0 to 40      2%        21%
40 to 80     1%        33%
80 to 120    65%       33%
120 to 160   68%       42%
160 to 200   72%       63%
200 to 240   46%       43%
240 to 280   1%        32%
280 to 300   1%        2%
============ ========= =========

Runs 73 to 75: clock tree and congestion map on run 72
------------------------------------------------------

``make top-cts`` (run 73) gave -0.8 ps of setup at SS (TNS -1.7 ps) and
-23.0 ps of hold at FF, with 10,020 hold buffers (4.40%), 108,345 cells and
16,615.3 um2. The core clock's flops lie 668.2 to 1,022.5 ps after the clock
port at SS (354.3 ps apart, against 413.8 in run 69), and the worst clock
slew at a flop is 128.3 ps (run 69: 737.2 ps). The tree holds no copied
clock gate this time.

``make top-congestion-map`` (run 75) then gave an overflow of 20,374,
against 3,462 in run 70:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             4303228       1864580           43.33%             8 /  1 / 7040
   M3             4712468       1835954           38.96%             1 /  8 / 2333
   M4             3661844       1577717           43.09%             9 /  1 / 6015
   M5             3527762       1139574           32.30%             1 /  7 / 1237
   M6             2482578        605733           24.40%             4 /  0 / 3126
   M7             2206745        303447           13.75%             1 /  4 / 623
   Total         20894625       7327005           35.07%            24 / 21 / 20374

================================= =========== ==========
region                            direction   overflow
================================= =========== ==========
band                              horizontal  8,114
over the tiles (no capacity)      horizontal  6,303
east column                       vertical    1,817
west column                       horizontal  1,148
over the tiles (no capacity)      vertical    943
strips                            vertical    561
west column                       vertical    481
band                              vertical    382
strips                            horizontal  298
east column                       horizontal  205
================================= =========== ==========

The west column's horizontal overflow fell from 2,519 to 1,148, but nearly
all the rest lies between x = 520 and 700 um, in the band and over tile 4.
The nets there all have their pins in the upper strip: the group registers'
install copies (``u_spine_pipe.g_group[2]`` and ``[3]``), the export chain
(``u_ray_control.chain_data``) and the repeaters that repair put on long
nets. The upper strip's cells filled 52 to 77% of its rows there, against
28 to 45% in run 68, and their wires left the 10 um strip for the band and
for the tile, where there are no horizontal tracks. The global-route stage
on run 73 (run 74) was stopped by hand in its fourth extra iteration.

Run 76: strips of 14 um, density 0.6
------------------------------------

The strips are 14 um high rather than 10 (``cell_strip``), which makes the
outline 1,077.6 x 307.5 um (3.50:1), and placement aims at a density of 0.6
rather than 0.7. The lower target was set at 0.7 in run 35, before the
column's registers were fixed, when the column logic spilled into the
strips at 0.6. Placement (run 76) ended at +3.8 ps of setup at SS, 89,104
cells and 14,019.1 um2. The upper strip's densest 40 um now holds 54% of
its rows, and the west column's densest 40 um band 56%.

Runs 77 to 79: clock tree, congestion map and global route on run 76
---------------------------------------------------------------------

================================= ================== ==================
figure                            run 73             run 77
================================= ================== ==================
setup WNS, TNS at SS (ps)         -0.8, -1.7         -1.6, -1.6
hold WNS, TNS at FF (ps)          -23.0, -31,771.9   -23.6, -32,276.9
hold buffers                      10,020 (4.40%)     9,489 (4.33%)
cells, cell area                  108,345, 16,615.3  105,560, 15,972.9
core clock flops, SS (ps)         668.2 to 1,022.5   666.8 to 983.1
worst clock slew at a flop (ps)   128.3              156.5
================================= ================== ==================

``make top-congestion-map`` on run 77 (run 79, five iterations) gave an
overflow of 14,239:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             4577988       1851118           40.44%             5 /  1 / 5742
   M3             5015053       1781249           35.52%             1 /  4 / 1475
   M4             3892621       1568082           40.28%             5 /  1 / 3916
   M5             3745945       1060812           28.32%             0 /  4 / 395
   M6             2637557        600340           22.76%             4 /  1 / 2422
   M7             2353612        231265            9.83%             0 /  4 / 289
   Total         22222776       7092866           31.92%            15 / 15 / 14239

================================= =========== ==========
region                            direction   overflow
================================= =========== ==========
over the tiles (no capacity)      horizontal  7,734
band                              horizontal  3,872
strips                            vertical    1,058
over the tiles (no capacity)      vertical    712
east column                       vertical    358
strips                            horizontal  222
west column                       horizontal  126
east column                       horizontal  74
west column                       vertical    17
band                              vertical    11
================================= =========== ==========

Both columns are nearly clear (143 and 432, against 1,629 and 2,022 in
run 75). What is left lies between x = 555 and 700 um: one row of gcells
across tile 4, where the top has no horizontal tracks, with upright drops
to the upper strip, and the band's middle below it. The nets are those of
run 75, the install bus copies of groups 2 and 3 and the export chain in
the upper strip. Why the router takes them across tile 4 in one row, rather
than along the band, was not found. ``runs/rtu_top_congestion_run79.png`` is of
this run. The global-route stage on run 77 (run 78) was stopped by hand in
its 19th extra iteration, so that the session's runs ended between stages.
It wrote no overflow figure.

``make check-targets`` passes its 32 checks on run 76 (outline 3.50:1,
band 77.6 um with no rows, cells or supply below M7, 66 chains holding all
16,568 of the top's flops, each ending within 20 um of its pin). The scan
shift simulation was not run on run 76.

Runs 80 to 83: a clean build, and the nets over tile 4
------------------------------------------------------

The build folder was lost with the machine before run 80, so the tile's
back end was started again from an empty folder (run 80, ``make tile-gds
tile-views-routed FLOW_THREADS=8`` on commit 2880795, ``tile_route.rst``). Its placement and
global route came out as in run 50 to the last figure (58,790 cells,
7,944.4 um2, 0.0 ps of setup at SS and +5.8 ps of hold at FF). ``make
top-place`` (run 81) gave run 76's placement to the last figure as well
(+3.8 ps, 89,104 cells, 14,019.1 um2).

The top's back end times the tiles with the routed tile's views, which run
80 had not yet written. The diagnostic runs 82, 83 and 85 to 88 therefore
read views written from run 80's global-route database, with the propagated
clock (204.5 ps of insertion at SS, where the routed views of run 50 read
246.6 to 308.8 ps). Their hold figures are not those of the flow.

A congestion map of run 81's placement, before any clock tree (run 82),
already showed both of run 79's hot spots, with an overflow of 10,651 after
five iterations. The nets in the row of gcells over tile 4 are two-pin
nets along the upper strip, each from a repeater at x = 658 to 674 um to
an inverter at x = 516 to 562 um, for example:

.. code-block:: text

   violation type: Horizontal congestion
   	srcs: net:net32160 net:net32220 net:net33406
   	comment: capacity:0 usage:3 overflow:3
   	bbox = (548.9100, 239.4000) - (549.4800, 239.9700) on Layer -

Traced through their buffers, they run from the node arbiters' response
registers (``u_node_arbiter_0.port_data`` and ``_1``, in the east column)
to ``group_nrsp_data``, the response beat registers of groups 0 and 1.
Left free, the placer had put all 512 of them in the upper strip between
x = 394 and 565 um, east of group 0's tiles (48 to 297 um) and at the east
end of group 1's, where the 512 wires from the east and the 512 on to the
tiles met in 170 um of a 14 um strip. The install copies of groups 2 and 3
sat together at x = 583 to 694 um, group 3's 100 to 350 um west of its
tiles, and the export chain's group registers had drifted likewise. The
router took what did not fit in the strip and the band there across the
tile, where the top has no horizontal tracks.

Run 84: the group registers fixed beside their groups
-----------------------------------------------------

``flow/rtu_top/place_anchors.tcl`` now fixes 2,384 group registers in the
strips before global placement: the response beat, slot, epoch and beat
registers of each node arbiter, the install and kill copies, and the
export chain's data registers. Each bit stands between its group's two tile
columns, at the x of the tile pin it serves, so its four tile pins take the
same wire wherever it stands in that span. Bits alternate between the
upper and lower strip and spread over the span by four fractions, nearer
the end that faces their source (the east column for responses, the west
column for installs). Each register starts its search for a free site one
row further on than the one before, so that the strips' rows fill evenly
(about 24 anchored registers a row).

The cells in each strip by 40 um of x, from x = 40 um, came to:

.. code-block:: text

   run 81, upper   11 55 31 19 12 14 16 30 44 41 47 25 54 31 45 42 20 14 18 31 31 16 29 11  5
   run 84, upper    7 50 30 15 15 19 11 42 28 22 29 22 13 18 44 22 21 21 12 13 39 24 29 26 13
   run 81, lower    8 21 19  4  8  6  5 26 12  4 17  9  6 15 23 16 26 22 34 18 28  8 25 10 25
   run 84, lower    8 27 27 14 15 17  8 29 22 13 26 19  5 19 38 16 26 31  8 12 53 30 18 20 17

================================= ================== ==================
figure                            run 81             run 84
================================= ================== ==================
setup WNS, TNS at SS (ps)         +3.8, 0.0          -100.7, -283.8
hold WNS at SS, ideal clock (ps)  -9.7               -9.6
cells, cell area                  89,104, 14,019.1   90,080, 14,059.0
overflow at placement (5 iter.)   10,651 (run 82)    236 (run 85)
================================= ================== ==================

``make check-targets`` passes its 32 checks on run 84, and ``make
check-scan-placed SCAN_PLACED_LEVELS="rtu_tile rtu_top"`` shifts a random
stream through all 66 of the top's chains and the tile's four (19 min).

The congestion map of run 84's placement (run 85) has no overflow left in
the band, the strips or over the tiles: 236 in all, in the west column and
where the strips meet the east column.

Placement now misses by 100.7 ps. Every failing endpoint is reset by
``u_node_arbiter_0.spine_rst_n_reg``, group 0's reset register, which
resets registers from group 0 to the east column in one cycle. Its buffer
tree zig-zags between x = 83 and 564 um on the worst path, with two
unbuffered stretches of 203 and 275 ps. The repair after the clock tree
mends it (run 86, below). The miss at placement is listed against the
placed figure of -56 ps in the README's targets.

Runs 86 to 88: the clock tree and global route on run 84
--------------------------------------------------------

The clock tree on run 84 (run 86, with the views of run 80's global route)
gave -4.3 ps of setup at SS (TNS -8.8 ps) and -25.3 ps of hold at FF with
hold repaired to -20 ps, 9,897 hold buffers (4.51%), 106,939 cells and
16,005.6 um2. The same tree on run 81 (run 83, the same views) had given
-3.4 ps and -53.3 ps.

The congestion map after that tree (run 87, five iterations) gave an
overflow of 2,325, against 14,239 in run 79:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             4577649       1825831           39.89%             7 /  1 / 568
   M3             5015053       1727143           34.44%             1 /  5 / 596
   M4             3892621       1583440           40.68%             6 /  0 / 343
   M5             3745945        991446           26.47%             1 /  5 / 380
   M6             2637557        718678           27.25%             3 /  1 / 224
   M7             2353612        148992            6.33%             1 /  4 / 214
   Total         22222437       6995530           31.48%            19 / 16 / 2325

Nothing is left over the tiles or in the band. 878 lies where the upper
strip meets the east column, 758 where the lower strip does, and 557 in the
west column (143 in run 79). The hot nets at the east column are the
arbiters' own reset and logic nets among their fixed registers at the
strips' height. The global-route stage on run 86 (run 88) was stopped by
hand in its third extra iteration, for run 89.

Runs 89 and 90: each family in the strip on its source's side
-------------------------------------------------------------

With the bits alternating, half of each arbiter's responses stand in the
strip across the band from the arbiter, and half of the install copies in
the strip below the west column's install register. Run 89 put the
responses of groups 0 and 1 (arbiters in the column's upper half) and all
install, kill and export registers in the upper strip, and the responses
of groups 2 and 3 in the lower one. Placement met timing (+3.7 ps, TNS 0,
89,292 cells, 13,921.5 um2), but the congestion map at placement (run 90)
gave 9,205, against 236 for run 84, with the row over tile 4 back:

.. code-block:: text

   NET net34937
     _060499_     INVx4_ASAP7_75t_R    543.5  204.4
     place34938   BUFx3_ASAP7_75t_L    671.1  205.7 OUT
   == _060499_ (543,204)
     from: u_node_arbiter_0.port_data[229]_reg/QN (1047,283)
     to:   group_nrsp_data[229]_reg/D (241,205)

The band has no rows, so every repeater of a long wire stands in a strip.
With both ends of all 512 response wires of groups 0 and 1 in the upper
strip, their repeaters and inverters lined the upper strip too, beside the
install copies and the export chain's 160-bit hops, while the lower strip
carried almost nothing. The wires must then climb in and out of the band at
every repeater. Alternating bits split that load between the strips, so
run 84's placement stands, and the clock tree on run 89 (run 91) was
stopped. The
overflow where the strips meet the east column (run 87) is left for later.

Runs 93 and 94: the clock tree and congestion map by ``make``
-------------------------------------------------------------

Once run 80 had written the routed tile views, ``make top-cts
FLOW_THREADS=6`` ran on run 84's placement (run 93), and ``make
top-congestion-map`` after it (run 94).

================================= ================== ==================
figure                            run 77             run 93
================================= ================== ==================
setup WNS, TNS at SS (ps)         -1.6, -1.6         -6.5, -33.5
hold WNS, TNS at FF (ps)          -23.6, -32,276.9   -24.8, -32,635.1
hold buffers                      9,489 (4.33%)      10,528 (4.79%)
cells, cell area                  105,560, 15,972.9  107,505, 16,029.2
core clock flops, SS (ps)         666.8 to 983.1     670.1 to 995.5
element means apart, SS and FF    48.3, 35.3         46.3, 38.4
worst clock slew at a flop (ps)   156.5              226.9
overflow after the tree (5 it.)   14,239 (run 79)    2,326 (run 94)
================================= ================== ==================

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             4577644       1832507           40.03%             6 /  1 / 529
   M3             5015053       1732486           34.55%             0 /  5 / 540
   M4             3892621       1582486           40.65%             5 /  0 / 345
   M5             3745945        990722           26.45%             0 /  5 / 408
   M6             2637557        713081           27.04%             6 /  1 / 251
   M7             2353612        145560            6.18%             0 /  4 / 253
   Total         22222432       6996842           31.49%            17 / 16 / 2326

The map agrees with the scratch run 87 on the global-route views. By
region, 879 lies where the upper strip meets the east column, 747 where
the lower strip does and 566 in the west column, and none between x = 60
and 1,025 um. ``runs/rtu_top_congestion.png`` is of run 94. The worst clock
slew at a flop rose to 226.9 ps; which flop it is was not looked up.

The global-route stage on run 86 (run 92, a scratch copy with the views of
run 80's global route, six threads) finished pin access and was stopped
by hand in its 25th extra iteration, 1 h 52 min in, so that the session's
runs ended between stages. The router prints no overflow before its extra
iterations end, so it left no figure. Extra iterations took about three
minutes each on a machine shared with run 93, the scan check and a CI
rehearsal.

Run 95: each node arbiter spread over its quarter of the east column
--------------------------------------------------------------------

Run 94's overflow in the east column lay where the strips meet it, and
the cell area there told why. By 10 um of height, the column's cells after
the tree (run 93) stood in four bands of about 30 um, one for each node
arbiter, at 60 to 88% of the rows, with rows at 2 to 5% between them:

.. code-block:: text

   y (um)   0  10  20  30  40  50  60  70  80  90 100 110 120 130 140 150
   run 93   3   5  46  81  69  37   5   3   4  11  63  88  62   9   2   2
   run 98  16  22  30  61  45  35  26  12  23  31  45  63  32  28  20  15
   y (um) 160 170 180 190 200 210 220 230 240 250 260 270 280 290 300
   run 93   4  24  74  86  43   6   2   5  14  49  75  80  26   3   1
   run 98  24  25  42  65  37  25  17  25  32  31  54  56  31  27   7

The arbiters' 3,676 registers took one slot in three of the rows nearest
their port's middle, and arbiters 1 and 2 had their middles at the strips'
height, so their read muxes stood in the same gcells as the wires that
turn from the strips into the column. ``place_anchors.tcl`` now spreads each
arbiter's 919 registers over 90% of the free row length in its quarter of
the column, as the west column's are, at a pitch of 6.9 to 7.2 register
widths. The placed picture shows the four arbiters evenly spread.

Run 95 is ``make top-place`` with that change. Group 0's reset miss of
run 84 went with it, and the worst path is now inside node arbiter 0
(``queue_valid[2]`` to ``g_queue[2].addr_0[11]``).

Runs 96 to 101: global-route settings and the tree on run 95
------------------------------------------------------------

With 0.25 of every layer held back, 1,257 of run 94's 2,326 lay on M4 to
M7, which hold back less in the tile (0.15 on M4 and 0.1 on M5 and M6),
whose detailed route ended clean below far denser cells (run 80). The top
now holds back the tile's shares on M4 to M6 and 0.1 on M7, and keeps 0.25
on M2 and M3. The shares moved from ``back_end.tcl`` to a file of their own,
``flow/LEVEL/routing.tcl``, read only by the global route and the
congestion map, so that a change to them no longer reruns the clock tree.
The global-route stage also writes the router's congestion report every
fifth extra iteration, since it prints no overflow until they end.

Run 96 was the global-route stage on run 93 with these shares (scratch
copy, six threads), stopped by hand in its 19th extra iteration once run
95 was placed. Run 97 rebuilt the tile's global route by ``make``: a change
to ``global_route.tcl`` while the tile's stage was being rerun had broken
that run, and the stage removed its database. Its figures equal run 80's,
and the later tile stages were kept. Run 98 is the clock tree on run 95,
run 99 the congestion map of run 98 with the old shares (scratch copy),
run 101 the congestion map by ``make`` with the new ones, and run 100 the
global-route stage by ``make`` with them.

================================= ================== ==================
figure                            run 93             run 98
================================= ================== ==================
setup WNS, TNS at SS (ps)         -6.5, -33.5        -2.5, -17.5
hold WNS, TNS at FF (ps)          -24.8, -32,635.1   -22.7, -31,836.7
hold buffers                      10,528 (4.79%)     10,330 (4.62%)
cells, cell area                  107,505, 16,029.2  108,678, 16,284.5
core clock flops, SS (ps)         670.1 to 995.5     688.2 to 1,001.8
================================= ================== ==================

================================= ======== ======== ======== ========
congestion map, 5 iterations      run 94   run 99   run 101
================================= ======== ======== ======== ========
placement                         run 84   run 95   run 95
M4 to M7 held back                0.25     0.25     0.15 to 0.1
east column                       1,688    825      90
west column                       566      1,879    200
between the columns               0        2        0
total (router's table)            2,326    2,795    309
================================= ======== ======== ======== ========

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             4577770       1657573           36.21%             3 /  1 / 108
   M3             5015053       1606067           32.02%             0 /  2 / 20
   M4             4333341       1583564           36.54%             4 /  0 / 65
   M5             4175699        982966           23.54%             0 /  2 / 20
   M6             3450624        889583           25.78%             2 /  0 / 79
   M7             3058747        170691            5.58%             0 /  1 / 17
   Total         24611234       6890444           28.00%             9 /  6 / 309

With the old shares, run 99 moved the east column's overflow down by half
and the west column's up by a factor of three, though the west column's
cells by height are within 2 points of run 93's. Five iterations leave the
map noisy where it is near capacity, so the two shares are compared on the
same placement. The west column's hot nets in run 99 are the select and
data nets of the ray control's ray ID table (``u_ray_control.g_ray_id``)
at y = 185 to 198 um, where the column meets the upper strip.
``runs/rtu_top_congestion.png`` is of run 101; run 94's picture is kept as
``runs/rtu_top_congestion_run94.png``.

Run 100: the global-route stage on run 98
-----------------------------------------

``make top-global-route FLOW_THREADS=6`` on run 98 is the first run of the
stage whose router ended without overflow. Pin access took about 12
minutes, and the router reached zero in its 23rd extra iteration. Its
congestion reports every fifth iteration counted 530, 202, 80 and 10:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             4577770       1687225           36.86%             0 /  0 /  0
   M3             5015053       1608101           32.07%             0 /  0 /  0
   M4             4333341       1564343           36.10%             0 /  0 /  0
   M5             4175699        969171           23.21%             0 /  0 /  0
   M6             3450624        889579           25.78%             0 /  0 /  0
   M7             3058747        175461            5.74%             0 /  0 /  0
   Total         24611234       6893880           28.01%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 4228864 um
   [INFO GRT-0303] Global routing runtime = 01:02:32
   global route overflow: 0

The stage then failed all the same. Its first repair round changed little
(``repair_design`` repaired no net, and the two legalizations saw 97,029
and 97,038 cells, so nine were added), but the incremental route after it
(``global_route -end_incremental``) ran from about 00:30 until the stage's
3-hour limit stopped it (``stopped after 10800 s``) and wrote nothing.
The router prints nothing while it runs, so whether it was back in
congestion iterations is not known. Before the next run the stage needs
either a longer limit or a repair that does not reroute the whole top, for
example a single round, or the repair done ahead of one full route.

Run 102: full hold repair after the tree
----------------------------------------

Run 98 repairs hold only to -20 ps, and its worst hold paths at FF are
scan hops between registers whose clocks stand far apart, such as
``u_tri_arbiter.g_queue[11].entry_data[37]`` to ``group_nrsp_data[453]``
(-22.7 ps). Run 102 is the clock tree on run 95 with ``hold_margin`` 5 and
``input_hold_margin`` 20 (scratch copy, six threads). Legalizing passed,
but the repair cost setup far more than it gained:

================================= ================== ==================
figure                            run 98             run 102
================================= ================== ==================
hold margin, ports' margin (ps)   -20, -20           5, 20
setup WNS, TNS at SS (ps)         -2.5, -17.5        -167.2, -6,697.3
hold WNS, TNS at FF (ps)          -22.7, -31,836.7   -27.1, -191.3
hold buffers                      10,330 (4.62%)     19,857 (8.53%)
cells, cell area                  108,678, 16,284.5  118,205, 16,979.0
================================= ================== ==================

The committed margin stays at -20 ps. A dump of every core clock sink's
arrival at SS on run 98 (placement estimates, scratch script) shows why so
many paths need buffers. The flops on each leaf net of the tree arrive
within 1 to 20 ps of each other, but the leaf nets' means lie 228 ps
apart, and whole gated branches stand together at either end: the triangle
arbiter's queue entry clocks (``u_tri_arbiter.g_queue[10..11].g_entry*``)
arrive earliest, and the ray control's ray data clock (320 flops) and group
3's ``group_clk`` branches latest. The trunk's gate rounds pad an early gate
ahead of its clock pin, but leave a late one as it is, so the spread is set
by the latest gated branches. Bringing those forward, or padding every
other branch up to them, is the next change to the trunk.

Run 103: gated elements in the trunk's target
---------------------------------------------

The trunk pads every element up to the latest tile or ungated element, and
leaves later gated elements as they are. Run 103 (scratch copy of the
clock tree on run 95) counts the gated elements in that target as well.
The target rose from 910.4 to 957.3 ps and the padding grew from 371 to
568 buffers (elements and single gates),
but the spread at the sinks stayed where it was, and hold got worse:

================================= ================== ==================
figure                            run 98             run 103
================================= ================== ==================
core clock sinks at SS (ps)       668.3 to 1,001.8   716.7 to 1,049.1
element means apart, SS and FF    53.2, 38.5         50.4, 38.9
setup WNS, TNS at SS (ps)         -2.5, -17.5        -3.5, -12.9
hold WNS, TNS at FF (ps)          -22.7, -31,836.7   -29.5, -38,164.4
hold buffers                      10,330 (4.62%)     10,315 (4.60%)
================================= ================== ==================

The spread lies inside the elements, between single gated branches, and
not between the elements' means, so the change was dropped. The latest
single gates have to be brought forward (or split) rather than the rest
padded.

Run 104: the global-route stage without repair
----------------------------------------------

Run 100's log, read again, shows where its time went. ``repair_design``
printed its first row (``0 | +0.0% | 0 | 0 | 0 | 114329``) and then six
legalizations of its own (97,029 to 97,114 cells), and it had printed no
further row when the limit stopped the stage. The stage was still in
``repair_design``, ahead of its first repair round, and not in the
incremental route as the entry above says.

The level's ``routing.tcl`` now sets the number of repair rounds after the
global route. The tile keeps two. The top has none, so that its stage ends
with a database, and its timing is left to the clock tree's repair and the
routed ECO. ``make top-global-route FLOW_THREADS=8`` on run 98 took 81
minutes, of which pin access took 8 and the router 68 (the same 23 extra
iterations and 4,228,864 um as run 100). Overflow is 0.

Timing on the global route's parasitics is far from the clock tree's
placement estimate:

================================= ================== ==================
figure                            run 98 (tree)      run 104 (route)
================================= ================== ==================
setup WNS, TNS at SS (ps)         -2.5, -17.5        -625.7, -81,304.3
hold WNS, TNS at FF (ps)          -22.7, -31,836.7   -102.2, -111,499.2
core clock sinks at SS (ps)       668.3 to 1,001.8   736.6 to 1,137.8
worst clock slew at a flop (ps)   226.3              288.3
================================= ================== ==================

The worst path runs from node arbiter 0 to the group registers, where one
BUFx3 drives 62.5 fF through 364 ps of wire:

.. code-block:: text

     1   62.5   69.1   43.1 1211.3 v place36296/Y (BUFx3_ASAP7_75t_L)
               1092.9  364.4 1575.8 v wire57265/A (BUFx16f_ASAP7_75t_SL)
                            -625.7   slack (VIOLATED)

On these parasitics 1,518 pins are over the 320 ps slew limit (scratch
session on run 104). ``report_wire_length -global_route`` on the worst of
their nets shows two kinds. Flops with an SDFHx1 output drive loads 80 to
120 um away over 90 to 120 um of M2 and 30 to 50 um of M3 (for example
``u_ray_control.g_queue[3].slot_0[0]_reg/QN``), since the router takes M2,
the cheapest horizontal layer, for long runs. Nets beside the west column
detour over M4 to M7 for 150 to 200 um to reach loads 25 um away. The
placement estimate sees neither.

A repair on these parasitics in a fresh session on run 104 (scratch) had
inserted 1,546 buffers by its 37,000th net, when its own legalization
failed on 10 cells (DPL-0036) and stopped it.

Not run
-------

- The global-route stage to its end. Runs 64, 71, 74, 78, 88, 92 and 96
  were stopped by hand in their extra iterations, and run 100 reached no
  overflow but was stopped at the stage's limit in the incremental route
  of its first repair round. None wrote a database.
- Detailed route, finishing, GDS and sign-off of the top, and flat timing.
