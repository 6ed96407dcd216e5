Top clock trunk
===============

The top's core clock now has a trunk of its own, built by
``flow/rtu_top/clock_trunk.tcl`` from the clock-tree stage
(``clock_trunk_script`` in ``flow/rtu_top/back_end.tcl``). The tree builder
only builds below the trunk's taps and below the clock gates. The fabric
clock is left to the tree builder, which gives its 41 flops 72 ps of
insertion at SS with 1 ps of spread.

Run 37 took the placement of run 30 through the clock-tree stage in a
scratch folder (``build/toptrunk``), with the stage's setup and hold repair
left out as in run 28, since the top still misses setup by more than a
period.

Trunk
-----

The trunk starts at a buffer next to the ``clk`` port on the west edge and
runs along the lower cell strip to the middle of the four tile groups, with
a ``BUFx16f`` at most every 125 um. It then splits twice, to the middle of
each half and to the middle of each group (columns 2g and 2g+1), so that every
group is reached over the same length of wire. At each group a buffer on
each strip feeds one site node beside each tile's clock pin. The site node
drives the tile's pin and two taps, one for the clock gates and one for the
flops of that stretch of strip. The west and east columns have two sites
each, fed from the outer groups. Every clock gate and flop goes to the
nearest site, and every clock gate is first moved to the middle of the flops
it drives (47 of the 419 gates sat more than 60 um from them).

``clock_tree_synthesis -clk_nets`` then gets the 39 tap nets, the 419 gated
nets and ``hclk``, with ``-apply_ndr none``. A tap must not be one of the
tree builder's own buffers (``BUFx12``): in the first try of run 37 the
builder skipped every tap net with CTS-0105 (``Net ... already has clock
buffer ... Skipping``), so the taps drove up to 479 flops unbuffered, with a
clock slew of 675 ps. The taps are now ``BUFx16f``. In the second try the
``SE`` pins of the moved gates saw up to 1,934 ps of slew, since the
``scan_en`` tree had been built before they moved, so the script now repairs
``scan_en`` and the enables once more after moving the gates.

After the tree the script balances. The tile flops are clocked the tile's own
insertion after the tile's pin, which the script reads from the tile's
Liberty view (the middle of its min and max clock tree path). Every tile pin,
flop tap and gate tap is then brought to the latest tile or flop tap by
``BUFx12`` buffers ahead of it, in three rounds. Gated sites that stay later
are left as they are.

Tile views
----------

The placed tile's views cannot be clocked from the top. Their clock pin is
the tile's unbuffered clock net of 7,418 flops:

.. code-block:: text

   pin("clk") { capacitance : 1678.4005;
     timing_type : max_clock_tree_path; cell_rise(scalar) { values("510.30795"); }

No cell can drive 1,678 fF within its limit (``BUFx24`` stops at 1,475 fF),
and run 28's builder clustered up to four of these pins on one buffer. For run 37 the views were written again in the scratch
folder from the placed tile after its own clock tree (``clock_tree_synthesis``
with the tile's settings, then ``write_timing_model`` with the propagated
clock, one corner a session). There the clock pin is 9.4 fF and the clock
tree path is 194 to 266 ps at SS and 117 to 151 ps at FF, so the trunk
allows 219.2 ps at SS and 131.4 ps at FF. The tile's last clock-tree stage,
on an earlier tile netlist and with its port buffers and repair, gave a mean
of 279.9 ps at SS.

Results
-------

Run 37 is the stage with the trunk above. Its clock figures against run 28
(stock tree builder), with timing before any repair:

================================== =================== ==========================
figure                             run 28              run 37
================================== =================== ==========================
placement, tile views              run 25, placed      run 30, tile's tree
core clock buffers                 2,466, 3,006 delay  85 trunk, 177 delay, 2,299
tile pins, SS (ps)                 --                  661.0-682.5
top flops, SS (ps)                 3,756.7-5,427.3     779.1-1,038.9
top flops, FF (ps)                 2,018.9-3,642.9     463.6-620.9
worst clock slew at a flop (ps)    11,162.2            176.0
setup WNS at SS (ps)               -1,854.9            -1,235.1
hold WNS at FF (ps)                -1,650.9            -192.5
================================== =================== ==========================

``reports/5_cts_clock.txt`` counts the tile pins among the flip-flops, so its
minimum (661.0 ps at SS) is a tile pin. The clock nets have no slew or
capacitance violation. The stage took 1,240 s on one thread (777 s on three
for the first try).

The trunk report (``reports/5_cts_trunk.txt``) gives each element's mean
arrival. Tile pins with the tile's latency come to 880.2 to 901.7 ps at SS and
536.7 to 550.1 ps at FF, and the median top flop lies 3.2 ps (SS) and
17.5 ps (FF) before the tiles' mean. The means of all 55 elements (16 tile
pins, 20 flop taps and 19 gate taps) lie within 103.0 ps at SS and 70.9 ps at
FF, and within 32.1 and 33.3 ps without the gates of the west column's upper
site, which stay 71 ps later than the rest. Single flops spread
further:

========================================= ======== ========
tile flops (pin + latency) and top flops  SS (ps)  FF (ps)
========================================= ======== ========
whole range                               259.8    157.3
1% to 99%                                 211.2    132.5
5% to 95%                                 125.7    80.5
========================================= ======== ========

Neither aim is met. The insertion is about 886 ps at SS against about 600.
Every tile pin is about 1,000 um of trunk from the port, and with wires
estimated as M5 a stage of about 130 um takes about 70 ps at SS (the trunk
reaches the middle of the die at about 280 ps). So the tile pins come at 661
to 683 ps, and the top flops follow them by the tile's 219 ps. The skew is mostly in the gated
trees: 23 clock gates drive flops more than 150 um apart (the port gate of
``u_node_arbiter_1`` spreads over 641 um), and the tree builder neither
balances a gated tree against the others nor keeps such a tree shallow. The
worst hold misses follow from it: ``ray_in_data[4]`` into
``u_ray_control.ray_data[4]_reg`` misses hold by 250.0 ps at SS, because
that flop, behind ``u_ray_gate``, is clocked at 1,037.5 ps, while the port's
delay counts from 782.2 ps.

Global route
------------

``flow/scripts/global_route.tcl`` ran on the first try's database with the
stage limit of 45 minutes (2,701 s, two threads). It spent the time in the
router's overflow loop, about 3.5 minutes an iteration, and was stopped
during

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 8/50

The router writes its table and congestion report only at the end, so the
overflow figures come from a scratch session on the second try's database
(the trunk of run 37, before the enables were repaired again) with the same
layers and adjustments, five iterations and congestion allowed (1,918 s on
one thread, 25:50 in the router). That session read no constraints, so the
clock nets were routed as signals on M2 to M7.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             3380140       1318254           39.00%             7 /  2 / 4149
   M3             3743106       1388564           37.10%             1 / 12 / 7928
   M4             2877346       1399983           48.66%             6 /  1 / 2842
   M5             2804368       1133460           40.42%             1 /  7 / 4049
   M6             1947580        743901           38.20%             4 /  1 / 1290
   M7             1740805        377742           21.70%             1 /  5 / 1772
   Total         16493345       6361904           38.57%            20 / 28 / 22030

The overflow sits in one place. Of the 21,981 in the congestion report,
20,574 lie between x = 510 and 660 um, under ``u_tile_4``:

================================= =========== ========== ===========
region                            direction   overflow   gcells
================================= =========== ========== ===========
upper strip                       vertical    10,285     2,513
band                              horizontal  3,257      903
over a tile (no capacity)         horizontal  3,288      2,125
band                              vertical    1,857      826
upper strip                       horizontal  1,690      584
over a tile (no capacity)         vertical    1,538      1,378
lower strip                       both        66         52
================================= =========== ========== ===========

The nets that appear most often in those gcells are the tiles' candidate,
node request and message buses (``tile_cand_data``, ``tile_nreq_addr``,
``tile_msg_data``) and unnamed repeater nets. The upper strip there holds
about 1,500 cells per 25 um against about 1,000 elsewhere in the placement
of run 30, 191 of them from ``u_ray_control``. The placer pulled the logic
that talks to all sixteen tiles to the middle of the die (as in run 19), and its wires cross the
10 um strip upright on M3 and M5 to reach the band. The gcells over the tile
have no capacity, because the tile's abstract blocks M1 to M6 and M7 runs
upright only, so they count the router's detours around the hot spot. The
band beside the east column, which sets its width, has almost no overflow
(139 east of x = 750 um), so the band is wide enough.

What would fix it is the dispatcher and the triangle arbitration kept in the
west column (the fence of runs 21 to 23, which still diverges), or the RTL
change proposed with run 10 (each tile's candidate registered next to the
tile and arbitrated by group). Until then a density limit on the upper strip
between x = 550 and 640 um (a partial placement blockage) would spread the
hot spot's cells. ``runs/top_congestion_run37.png`` (drawn by ``tools/congestion_picture.py`` from the report) draws the overflow of
each gcell over the tile outlines.

Not done
--------

- The stage's setup and hold repair was left out, so the committed
  ``cts.tcl`` has not run as a whole with the trunk.
- The views with the tile's tree exist only in the scratch folder. With the
  committed views the script reads 255 ps (the middle of 0 and 510 ps) and
  the tile pins load 1,678 fF each. The top's clock tree needs views written
  after the tile's tree, and its final balance the routed tile's views
  (``views_routed``), since a top balanced to an earlier abstract has missed
  hold on the final views elsewhere.
- Eight gates still see 626 to 714 ps of slew at their ``SE`` pins, four of
  them clones that the tree builder made after the script's repair. The
  stage's repair after the tree skips ``scan_en``, which is under case
  analysis there. The enable paths of the moved gates were not examined.
- The 176 ps clock slew at a flop was not traced, and sign-off's clock-pin
  slew at the typical corner was not measured.
- The trunk nets carry no non-default rule.
- The congestion figures come from the second try's database without its
  constraints, not from the stage, which stopped at its time limit.

Run 51: the trunk on the committed views
----------------------------------------

Run 51 took run 49's placement into ``make top-global-route`` with the views
of the placed tile, as the makefile then gave them. The trunk was built, and
the table before balancing put the tiles' flops (each tile pin plus the
255 ps that the placed view gives) 1,658 to 1,698 ps after the clock port
at SS, the top's flops at 803 to 1,386 ps and the clock gates' flops up to
1,464 ps. Each tile pin loads the placed tile's unbuffered clock
net, as the section above states, so the trunk buffer beside each tile
drove about 1,680 fF. The stage then stopped:

.. code-block:: text

   west_lower     gates      2052     -inf      inf
   east_lower     gates      1812     -inf      inf
   east_upper     gates      1550     -inf      inf
   spread of the element means at SS: inf ps
   Error: cts.tcl, 30 integer value too large to represent

Some sinks behind the clock gates of three sites had no clock arrival once
the clock was propagated, and the mean of their element became infinite.
With ideal clocks every one of the 423 gates' outputs has an arrival (a
scratch session on run 49's database), so the sinks were not identified.
The script now leaves a sink without an arrival out of the mean, lists it
in ``5_cts_trunk.txt`` and the log, and stops only when an element has no
sink with an arrival.

From the clock tree on, the top now reads the routed tile's views
(``views_routed``, ``BACKEND_VIEWS_rtu_top`` in ``mk/backend.mk``), whose
clock pin is the tile's buffered root. Its placement keeps the placed
tile's views: with ideal clocks at the top, the routed views' output arcs
would include the tile's own insertion delay. Both abstracts block M1 to
M6 over the whole tile. The top's clock tree therefore waits for the
routed tile.

Run 52: the trunk on views of the tile's clock tree (scratch)
--------------------------------------------------------------

Run 52 took run 49's placement through the clock-tree stage in a scratch
folder, with views written from the tile's own ``5_cts.odb`` (the same
``views.tcl`` with the propagated clock, one corner a session; clock pin
8.2 fF, clock tree path 202.7 to 255.3 ps at SS). Three tries:

- With a site of padding on each side of every cell, legalizing the tree
  failed on 981 cells, nearly all registers of the west column
  (``DPL-0036``). The top now legalizes its tree without padding
  (``tree_padding 0`` in ``flow/rtu_top/back_end.tcl``).
- The stage then stopped at ``check_setup`` with 117 unclocked registers,
  the flops of seven clock gates in the end columns. Probes between the
  trunk script's steps showed every gate on a clock net up to the tree
  builder and seven without one after it. The seven had been moved to the
  middle of their flops, which lay beyond the column's rows, so the move
  clamped them onto the rows' end, several onto one point. The script now
  legalizes the gates after moving them, and stops if any sink has lost its
  clock net after the tree builder.
- With both changes every sink kept its clock, and the trunk balanced the
  element means to within 27.1 ps at SS and 43.2 ps at FF (tiles' flops,
  gated and ungated taps; 86 trunk and 182 padding buffers). Across the
  16,479 flops of the core clock the late arrival at SS ran from 651.4 to
  967.4 ps, a spread of 316 ps, which the trees below the taps add. Before
  repair the stage read -625.7 ps of setup at SS and -167.4 ps of hold at
  FF, with 697 endpoints below zero.

The stage's repair then left 176 setup endpoints, the worst at the
``scan_out`` ports that carry the tiles' chains (-604.9 ps at
``scan_out[26]``), and the hold repair put in 12,319 buffers for 2,814
endpoints, after which legalization failed on six cells:

.. code-block:: text

   [INFO RSZ-0094] Found 697 endpoints with setup violations.
       final |     275 |    2237 |       20 |      4 |    26 |    +0.0% | -604.883 |   -44223.1 |   -17095.4 |    176 | scan_out[26]
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 2814 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 12319 hold buffers.
   [ERROR DPL-0036] Detailed placement failed.

The setup and hold paths have not been read. The spread of 316 ps among
the flops, below taps whose means agree within 27 ps, points at the trees
that the tree builder builds below the taps and the gates, which the next
run has to measure by tap before any repair.

Run 55: the clock-tree stage by ``make``
----------------------------------------

Run 55 is ``make top-cts FLOW_THREADS=6`` on run 54's placement, with the
views of run 53's routed tile (``views_routed``, clock tree path 228.6 ps at
SS and 142.4 ps at FF as the trunk script reads it). The stage ran whole,
repair included, in 30 minutes. The trunk balanced its 55 elements from
214.1 ps apart to 35.7 ps at SS and 37.0 ps at FF, with no sink left
without a clock.

Hold is repaired only to -20 ps for now (``hold_margin`` in
``flow/rtu_top/back_end.tcl``): the full repair of run 52 did not fit into
the rows. Here it put 7,808 buffers on 1,702 endpoints, and legalization
passed with 54.5 um of largest move.

.. code-block:: text

   [INFO RSZ-0094] Found 538 endpoints with setup violations.
       final |     117 |    1471 |       24 |      2 |    28 |    +0.0% | -147.371 |   -43728.7 |    -1602.0 |     27 | scan_out\[62\]_reg/D
   [INFO RSZ-0046] Found 1702 endpoints with hold violations.
       final |       0 |    7808 |            0 |    +0.3% | -20.000 | -31703.230 | u_node_arbiter_2.port_data[161]_reg/D

================================= ==================
figure                            run 55
================================= ==================
core clock flops, SS (ps)         649.5 to 929.8 (mean 884.3)
core clock flops, FF (ps)         401.7 to 566.9
worst clock slew at a flop (ps)   158.2
setup WNS, TNS at SS (ps)         -140.2, -4,460.6
hold WNS, TNS at FF (ps)          -24.0, -27,630.8
cells, cell area                  103,274, 15,783.2 um2
hold buffers                      7,808 (3.61% of the area)
pins over the slew limit at SS    127
================================= ==================

The chain-end registers took the ``scan_out`` ports out of the worst paths
(-604.9 ps in run 52). The worst setup paths now end at those registers,
from tiles in the middle and east of the die:

.. code-block:: text

                20.2    2.5  654.9 ^ u_tile_7/clk (rtu_tile)
     1    5.0   26.5  372.8 1027.7 v u_tile_7/scan_out[1] (rtu_tile)
               344.3  113.9 1220.8 v place36025/A (BUFx16f_ASAP7_75t_SL)
               671.3  222.4 1684.6 v place36020/A (BUFx16f_ASAP7_75t_SL)
                43.7   10.5 1999.7 v scan_out[29]_reg/D (SDFHx1_ASAP7_75t_L)
                            -140.2   slack (VIOLATED)

The repeaters that placement put on these 500 to 1,000 um nets stand too far
apart (671 ps of slew at one input, 222 ps in one wire), and the repair
after the tree did not mend them. The worst slews of the stage's report
(5,593 ps) are a different case: a single ``TIELOx1`` from synthesis
(``hilomap -singleton``) drives the constant bit
``u_spine_pipe.g_group[0].inst_slot_copy[2]`` to 86 buffers across the
spine. Neither has been fixed. The hold misses follow the 280 ps spread of
the flops below the trunk's taps, as in run 52.

Runs 56 and 57: the first global route after the clock tree
-----------------------------------------------------------

Run 56 started ``make top-global-route FLOW_THREADS=8`` on run 55. Pin
access alone took 17 minutes, and the router then went into its overflow
loop at about 4 minutes an iteration. It was stopped by hand in the second
of 50 extra iterations, since the stage's limit of one hour would have
stopped it anyway; the limit is now three hours.

Run 57 is ``make top-congestion-map`` on the same database: the stage's
layers and adjustments (a quarter of M2 to M7 held back), congestion
allowed, five extra iterations, nothing written back (1,420 s on two
threads, 23 minutes in the router). ``runs/rtu_top_congestion_run57.png`` draws
the overflow of its report over the tile outlines.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             3513184       1787074           50.87%            11 /  2 / 25739
   M3             3881904       1758767           45.31%             2 / 13 / 35766
   M4             2992900       1661488           55.51%             9 /  2 / 12450
   M5             2907537       1106670           38.06%             1 / 10 / 16326
   M6             2026653        702754           34.68%             7 /  1 / 5492
   M7             1815329        330065           18.18%             1 /  8 / 6243
   Total         17137507       7346818           42.87%            31 / 36 / 102016

The report lists 20,000 gcells, the router's cap, which hold 46,441 of the
102,016. By region, from that list:

================================= =========== ========== ===========
region                            direction   overflow   gcells
================================= =========== ========== ===========
over a tile (no capacity)         horizontal  11,022     5,948
west column                       horizontal  10,680     2,576
over a tile (no capacity)         vertical    10,091     6,768
east column                       vertical    5,300      1,560
spine                             vertical    3,587      945
spine                             horizontal  3,216      1,225
west column                       vertical    1,992      727
east column                       horizontal  553        251
================================= =========== ========== ===========

Unlike run 37, whose overflow sat halfway along the spine under
``u_tile_4``, the overflow now sits in and next to the two columns: the
west column's upper half by ``u_tile_0``, and the east column by ``u_tile_7``
and ``u_tile_15``, where the gcells over those tiles count the router's
detours around the columns. The spine itself carries a small share. The
columns (30 um and 17 um) were sized from the placed area of their logic
before the registers were fixed there, before the 7,808 hold buffers of
run 55 and before the repair's buffers, and they hold 5,529 and 3,676
fixed registers. They need to be wider, or the fixed registers spread
further along the strips, before the top can route; that has not been
tried.

Runs 107 to 112: the gated branches brought together
----------------------------------------------------

Run 98's core clock flops arrive over 213 ps at SS, and that spread lies
between whole gated branches. The trunk's handling of the gates has three
faults, each found on run 98's database with the stage's own wire settings
(scratch sessions):

- The tree builder moves each gate that it builds below to the middle of its
  flops. The 18 gates with flops in both strips (triangle queues 3 and 8 to
  11, the four ``spine_gate`` and the four ``group_gate`` cells) land in the
  routing band, where the trunk measures and pads them, and the stage's
  legalization then moves them back up to 39.6 um. Their branches arrive 48
  to 86 ps earlier than balanced (``g_queue[11]`` 908.0 to 824.2 ps, group 0
  981.3 to 906.4 ps). This is also why run 103 changed nothing.
- All gates at a site share one tap, whose own tree is three levels deep
  for the west column. Below a small gate the builder puts two levels, but
  below the ray control's ``ray_clk`` (343 sinks) and the port gates (286)
  it puts three, and balancing can only add delay. These late gates capture
  the input paths that hold about 62% of run 98's negative hold slack.
- For the same 18 gates, leaf clusters mix flops of both strips.
  ``g_group[3].group_clk`` reports ``Leaf buffers 0, Average sink wire length
  146.28 um``, and its leaf drives ``inst_data_copy[34]`` across the band at
  210 ps of slew. That flop is run 98's latest (1,001.8 ps).

Each try adds to the one before: run 107 legalizes the tree before it is
balanced, run 108 gives every gate with more than 100 flops a tap of its own
(17 gates), run 109 splits each gate with flops in both strips into one
buffer a strip, and run 111 adds a buffer beside such a gate to drive the
two. Runs 110 and 112 are runs 109 and 111 with run 102's full hold repair
(5 ps, ports 20 ps). All are scratch copies of the clock-tree stage on run
95 at six threads. Flop arrivals leave out the tiles' clock pins.

================================= ================== ================== ================== ================== ==================
figure                            run 98             run 107            run 108            run 109            run 111
================================= ================== ================== ================== ================== ==================
flop arrivals at SS (ps)          788.4 to 1,001.8   836.0 to 1,025.3   836.1 to 972.4     871.2 to 970.3     871.4 to 933.5
spread of leaf-net means (ps)     213.0              188.9              135.9              99.1               60.9
hold WNS, TNS at FF (ps)          -22.7, -31,836.7   -23.7, -35,031.3   -43.1, -36,218.4   -22.0, -30,645.9   -24.0, -35,113.8
hold buffers                      10,330 (4.62%)     10,751 (4.80%)     7,154 (3.25%)      7,077 (3.22%)      6,931 (3.15%)
setup WNS, TNS at SS (ps)         -2.5, -17.5        +0.7, 0.0          +2.5, 0.0          -0.7, -1.2         +2.2, 0.0
worst clock slew at a flop (ps)   226.3              226.3              226.3              75.0               75.0
================================= ================== ================== ================== ================== ==================

Run 108's -43.1 ps is one cross-band leaf that the repair gave up on
(RSZ-0064), which run 109 removes. Hold TNS with the -20 ps margin is mostly
input endpoints left near -20 ps (``ray_in_data`` to ``ray_data``, and the
tiles' responses to ``port_data``), so the buffer count is the better
measure. With the full repair the new tree comes close but still misses:

================================= ================== ================== ==================
figure                            run 102            run 110            run 112
================================= ================== ================== ==================
hold WNS, TNS at FF (ps)          -27.1, -191.3      -10.9, -134.7      -3.1, -4.1
hold buffers                      19,857 (8.53%)     16,201 (7.07%)     16,195 (7.06%)
setup WNS, TNS at SS (ps)         -167.2, -6,697.3   -41.6, -75.9       -19.1, -62.4
================================= ================== ================== ==================

Run 112 misses setup on ``ray_in_data[151]`` to ``ray_data[151]`` and its
neighbours, whose worst path carries 11 hold buffers, between the 555 ps
input budget and a minimum input delay of 0. The margins stay as they are.
Run 111's trunk goes into ``clock_trunk.tcl``. It adds clock buffers only
(17 taps and 54 ``BUFx16f`` for the 18 split gates). Runs 104 and 105 were
built on run 98's tree, before this change. Neither a global route nor
extraction has been run on the new tree.

Run 113 is the clock-tree stage with the committed ``clock_trunk.tcl``,
whose nets now take the prefix ``clock_trunk_net_`` (scratch copy, four
threads). Its figures equal run 111's (setup +2.2 ps, hold -24.0 ps at FF,
6,931 hold buffers), and in the Verilog written from its database none of
the 454 trunk nets shares its name with an instance, against 449 in run
105's final netlist.
