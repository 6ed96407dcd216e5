Runs
====

Each row is one run of the flow, newest last. Every run used the working
tree of its time, with RTL, constraints and flow not yet committed, so the
commit column names the commit checked out then, and ``+`` marks the
uncommitted changes. Runs 1 to 25 stop at placement, so their hold is the
ideal-clock figure at SS (the 10 ps hold uncertainty), and they have no
routing overflow or DRC count. From run 26 on, the figures are those of the
last stage reached, with the propagated clock, and hold is at FF. WNS and TNS
are setup at SS, in ps. Area is the cell area without taps or fill, in um2.

=== ======= ============================================ ================================= ======= ======== ====== ======== ===== ======= =========
run level   design and settings                          stage reached                     WNS     TNS      hold   overflow DRC   area    commit
=== ======= ============================================ ================================= ======= ======== ====== ======== ===== ======= =========
1   tile    stand-in RTL for bring-up, own constraints   place                             -111.9  -5,302   -10.1  --       --    5,055.0 fa95c21+
2   top     RTL draft, stand-in tile views               place, stopped in global place    --      --       --     --       --    --      6cd3a92+
3   tile    RTL draft, 4 slots, ``repair_timing``        place, stopped in repair          --      --       --     --       --    --      ecfa06c+
4   tile    RTL draft, 4 slots, default ABC script       place                             -263.4  -21,370  -10.1  --       --    6,692.8 ecfa06c+
5   tile    RTL draft, 4 slots, ABC delay script         place                             -87.6   -275.7   -10.1  --       --    6,930.9 44e233f+
6   top     RTL draft, tile views of run 5               place, stopped at ``check_setup`` --      --       --     --       --    --      c61bb5b+
7   tile    later RTL draft, 4 slots                     place                             -145.8  -618.1   -10.1  --       --    6,948.9 7d0391f+
8   tile    later RTL draft, 4 slots                     place                             +20.2   0.0      -10.1  --       --    6,933.1 a3abde3+
9   top     RTL draft, tile views of run 8               place, stopped at ``check_setup`` --      --       --     --       --    --      a3abde3+
10  top     as run 9, ``check_setup`` only reported      place (scratch copy of the stage) -1953.6 -1.83e6  -9.8   --       --    13518.4 a3abde3+
11  tile    later RTL draft, static nets held off        place                             -12.8   -17.0    -10.1  --       --    7,174.1 a3abde3+
12  tile    clean build, scan chains stitched            place, stopped at ``check_setup`` --      --       --     --       --    --      4b39da8+
13  tile    as run 12, ``check_setup`` moved later       place, crashed in stitching       --      --       --     --       --    --      --
14  tile    as run 13, ``scan_out`` buffer rewired       place                             -24.2   -32.2    -10.1  --       --    7,174.1 8be8619+
15  top     global placement only, six settings          global place, diverged            --      --       --     0.23     --    --      --
16  top     pipelined RTL, synthesis only                synth (63,269 cells)              --      --       --     --       --    8,706.0 7db4ee9
17  tile    fresh clone, ``make tile-place``, 12 threads place                             -24.2   -32.2    -10.1  --       --    7,174.1 ab9b8f9
18  top     pipelined RTL, global placement to 0.35      place, stopped in detailed place  --      --       --     --       --    --      24a513c+
19  top     as 18, band cells moved onto rows (scratch)  place                             -1610.3 --       --     --       --    --      24a513c+
20  top     as 18, timing driven, held pins in case      place (scratch copy of the stage) -846.5  -775,253 -9.9   --       --    13875.5 24a513c+
21  top     as 20, dispatcher registers in a region      global place, region ignored      --      --       --     --       --    --      24a513c+
22  top     as 20, dispatcher fenced in a 19 um column   global place, diverged            --      --       --     1.06     --    --      24a513c+
23  top     as 22, west column of 36 um                  global place, diverged            --      --       --     1.13     --    --      24a513c+
24  top     committed stage of run 20, ``make``          place                             -846.5  -775,253 -9.9   --       --    13875.5 faf845d+
25  top     as 24, top scan pins by their chain ends     place                             -1112.7 -850,516 -9.9   --       --    13843.8 faf845d+
26  tile    back-end trial on run 17, no port buffers    global route, script fault        -11.5   -193.5   -7.3   0        --    7,992.7 b6f1a49+
27  tile    ``make tile-gds``, port buffers, two repairs detailed route, stopped at 2 h    +0.1    0.0      +8.0   0        12    7,905.0 b6f1a49+
28  top     run 25, clock tree, no repair (scratch)      clock tree (scratch copy)         -1854.9 -4.80e6  -1651  --       --    15641.3 31e20ca+
29  top     run 28, global route for the congestion map  global route, stopped by hand     --      --       --     --       --    --      31e20ca+
30  top     ``make top-place``, scan_out[65] moved north place                             -1166.1 -669,228 -9.9   --       --    13692.5 8f5ba3b
31  tile    back end, 0.45 of M2 and 0.35 of M3 held     global route, overflow 7 (failed) +2.1    0.0      +6.3   7        --    7,877.2 e2d9d17
32  tile    back end, 0.4 of M2 and 0.3 of M3 held       GDS, first whole sign-off run     +27.2   0.0      -5.5   0        0     7,908.9 366d483+
33  top     group copies, west registers fixed           place (scratch)                   -511.8  -238,121 -8.0   --       --    14185.8 0ee9ef2+
34  top     column rows at band height, east fixed       place (scratch)                   -511.8  -129,596 -9.5   --       --    13638.6 0ee9ef2+
35  top     RTL of a5d88ba, more registers fixed         place (scratch)                   -569.8  -327,037 -8.9   --       --    14282.3 a5d88ba+
36  top     density 0.7, reset along the spine           place (scratch)                   -273.1  -47,418  -9.2   --       --    14023.6 982f5b5+
37  top     run 30, own clock trunk, no repair           clock tree (scratch copy)         -1235.1 --       -192.5 --       --    --      16ea3cc+
38  top     west ends of the spine links fixed           place (scratch)                   -188.9  -20,345  -9.3   --       --    14142.9 9778338+
39  top     ray input and ray ID read split              place (scratch)                   -268.1  -51,014  -9.1   --       --    14172.0 a1ccb6e
40  tile    hold margin 15 ps on every path              clock tree, legalizing failed     --      --       --     --       --    --      8c5bde4
41  tile    input ports' own hold pass of 20 ps          global route, overflow 5 (failed) +0.8    0.0      +6.3   5        --    7,910.1 ef01553
42  tile    less of M4 to M6 held back                   detailed route, machine restarted 0.0     0.0      +5.8   0        --    7,944.4 7015023
43  top     check stage reads the slot table ahead       place (scratch)                   -308.1  -34,348  -9.0   --       --    14243.4 8c5bde4+
44  top     export and kill stage read ahead             place (scratch)                   -122.7  -2,811   -9.0   --       --    14251.8 55fa8bf
45  top     FIFO entries checked on write, column order  place (scratch)                   -654.6  -1,658   -9.4   --       --    14050.4 b7f8847+
46  top     held message cancelled by ray ID             place (scratch)                   -161.5  -313     -9.5   --       --    14094.5 b7f8847+
47  top     view stage copied for the arbiters           place (scratch)                   -131.1  -3,870   -9.4   --       --    14182.4 f24ad7b
48  top     setup repair before legalization             place (scratch)                   -131.1  -882.9   -9.4   --       --    14182.5 f24ad7b+
49  top     repair after legalization, clean build       place                             -0.0    -0.0     -9.4   --       --    14183.0 b6fec30
50  tile    back end of run 42, clean build              GDS, whole sign-off run           +24.4   0.0      -0.2   0        0     7,944.4 b6fec30
51  top     run 49, trunk on the placed tile's views     clock tree, stopped in balancing  --      --       --     --       --    --      3efc9d0
52  top     run 49, trunk; figures before repair         clock tree (scratch), legalizing  -625.7  --       -167.4 --       --    --      3efc9d0+
53  tile    ECO on run 50: V1 arrays trimmed, Vt swaps   GDS, whole sign-off run (PASS)    +12.1   0.0      +6.0   0        0     7,944.4 1108116+
54  top     chain-end registers, clean top build         place                             +7.0    0.0      -9.2   --       --    14182.1 1108116+
55  top     run 54, ``make top-cts``, hold to -20 ps     clock tree                        -140.2  -4,461   -24.0  --       --    15783.2 1108116+
56  top     run 55, ``make top-global-route``            global route, stopped by hand     --      --       --     --       --    --      58f900d
57  top     run 55, congestion map, 5 iterations         global route (diagnostic)         --      --       --     102016   --    --      58f900d+
58  top     columns 36 and 28 um, ties, anchors 1 in 3   place                             +5.9    0.0      -9.8   --       --    13979.8 49d2aa8+
59  top     run 58, ``make top-cts``, repeaters kept     clock tree                        -124.4  -1,770   -24.6  --       --    15977.3 49d2aa8+
60  top     run 59, congestion map, 5 iterations         global route (diagnostic)         --      --       --     20069    --    --      49d2aa8+
61  top     run 59, ``make top-global-route``            global route, stopped at 3 h      --      --       --     --       --    --      49d2aa8+
62  top     columns 48 and 36 um, band at 50% (worktree) place                             +1.4    0.0      -9.6   --       --    14289.6 49d2aa8+
63  top     run 62, clock tree, legalizing window 50 um  clock tree                        +1.2    0.0      -64.0  --       --    16106.6 49d2aa8+
64  top     run 63, ``make top-global-route``            global route, stopped by hand     --      --       --     --       --    --      49d2aa8+
65  top     run 62, clock tree, no gate cloning          clock tree                        +1.2    0.0      -64.0  --       --    16106.8 49d2aa8+
66  top     run 65, congestion map, 5 iterations         global route (diagnostic)         --      --       --     5767     --    --      49d2aa8+
67  top     run 62, clock tree, single gates balanced    clock tree                        -23.9   -47      -24.1  --       --    16214.0 49d2aa8+
68  top     registers staggered by row, ``make``         place                             -0.1    -0.1     -9.9   --       --    14245.9 99e31ab
69  top     run 68, ``make top-cts``                     clock tree                        -27.5   -103     -21.1  --       --    16217.1 99e31ab
70  top     run 69, congestion map, 5 iterations         global route (diagnostic)         --      --       --     3462     --    --      99e31ab
71  top     run 69, ``make top-global-route``            global route, stopped by hand     --      --       --     --       --    --      99e31ab
72  top     west registers spread, ``make top-place``    place                             +6.2    0.0      -9.4   --       --    14678.2 cdb5d1a+
73  top     run 72, ``make top-cts``                     clock tree                        -0.8    -1.7     -23.0  --       --    16615.3 cdb5d1a+
74  top     run 73, ``make top-global-route``            global route, stopped by hand     --      --       --     --       --    --      cdb5d1a+
75  top     run 73, congestion map, 5 iterations         global route (diagnostic)         --      --       --     20374    --    --      cdb5d1a+
76  top     strips of 14 um, density 0.6, ``make``       place                             +3.8    0.0      -9.7   --       --    14019.1 cdb5d1a+
77  top     run 76, ``make top-cts``                     clock tree                        -1.6    -1.6     -23.6  --       --    15972.9 cdb5d1a+
78  top     run 77, ``make top-global-route``            global route, stopped by hand     --      --       --     --       --    --      cdb5d1a+
79  top     run 77, congestion map, 5 iterations         global route (diagnostic)         --      --       --     14239    --    --      cdb5d1a+
80  tile    clean back-end rebuild, ``make``             GDS, routed views                 +12.1   0.0      +6.0   0        0     7,944.4 2880795
81  top     clean ``make top-place``                     place                             +3.8    0.0      -9.7   --       --    14019.1 2880795
82  top     run 81, congestion map at placement          global route (diagnostic)         --      --       --     10651    --    --      2880795
83  top     run 81, clock tree, tile views of GR         clock tree (scratch)              -3.4    -4.8     -53.3  --       --    15889.9 2880795
84  top     group registers fixed, alternating           place                             -100.7  -283.8   -9.6   --       --    14059.0 2880795+
85  top     run 84, congestion map at placement          global route (diagnostic)         --      --       --     236      --    --      2880795+
86  top     run 84, clock tree, tile views of GR         clock tree (scratch)              -4.3    -8.8     -25.3  --       --    16005.6 2880795+
87  top     run 86, congestion map, 5 iterations         global route (diagnostic)         --      --       --     2325     --    --      2880795+
88  top     run 86, global-route stage                   global route, stopped by hand     --      --       --     --       --    --      2880795+
89  top     group registers by their source's side       place (scratch)                   +3.7    0.0      -9.2   --       --    13921.5 2880795+
90  top     run 89, congestion map at placement          global route (diagnostic)         --      --       --     9205     --    --      2880795+
91  top     run 89, clock tree                           clock tree, stopped by hand       --      --       --     --       --    --      2880795+
92  top     run 86, global-route stage (scratch)         global route, stopped by hand     --      --       --     --       --    --      b75ba29
93  top     run 84, ``make top-cts``, routed tile views  clock tree                        -6.5    -33.5    -24.8  --       --    16029.2 b75ba29
94  top     run 93, ``make top-congestion-map``          global route (diagnostic)         --      --       --     2326     --    --      b75ba29
95  top     node arbiters spread over their quarters     place                             +1.7    0.0      -9.4   --       --    14263.5 d73218b+
96  top     run 93, GR stage, M4 to M7 held back less    global route, stopped by hand     --      --       --     --       --    --      d73218b+
97  tile    global route rebuilt by ``make``             global route                      0.0     0.0      +5.8   0        --    7,944.4 d73218b+
98  top     run 95, clock tree, routed tile views        clock tree                        -2.5    -17.5    -22.7  --       --    16284.5 d73218b+
99  top     run 98, congestion map, old shares           global route (diagnostic)         --      --       --     2795     --    --      d73218b+
100 top     run 98, ``make top-global-route``            global route 0, stopped at 3 h    --      --       --     0        --    --      d73218b+
101 top     run 98, ``make top-congestion-map``          global route (diagnostic)         --      --       --     309      --    --      d73218b+
102 top     run 95, clock tree, hold repaired to +5 ps   clock tree (scratch)              -167.2  -6697.3  -27.1  --       --    16979.0 d88d3b5+
103 top     run 95, clock tree, gates in trunk target    clock tree (scratch)              -3.5    -12.9    -29.5  --       --    16331.9 d88d3b5+
104 top     run 98, ``make top-global-route``, no repair global route                      -625.7  -81,304  -102.2 0        --    16284.5 c55ca9f+
105 top     run 104, ``make top-gds``, 3 route passes    GDS (route ended early)           -552.9  -111,352 -53.8  0        56354 16284.5 1e605e0
106 top     run 98, global route, ``-resistance_aware``  global route (scratch), stopped   --      --       --     0        --    16284.5 c55ca9f+
107 top     run 95, tree legalized before balancing      clock tree (scratch)              +0.7    0.0      -23.7  --       --    16312.3 c55ca9f+
108 top     run 107, own taps for gates over 100 flops   clock tree (scratch)              +2.5    0.0      -43.1  --       --    16041.1 c55ca9f+
109 top     run 108, gates across the band split         clock tree (scratch)              -0.7    -1.2     -22.0  --       --    16039.4 c55ca9f+
110 top     run 109, hold repaired to +5 ps              clock tree (scratch)              -41.6   -75.9    -10.9  --       --    16704.5 c55ca9f+
111 top     run 109, split gates driven by a buffer      clock tree (scratch)              +2.2    0.0      -24.0  --       --    16041.4 c55ca9f+
112 top     run 111, hold repaired to +5 ps              clock tree (scratch)              -19.1   -62.4    -3.1   --       --    16716.7 c55ca9f+
113 top     run 95, committed trunk, nets named apart    clock tree (scratch)              +2.2    0.0      -24.0  --       --    16041.4 5a98de8+
114 top     run 95, ``make top-gds``, routed abstract    GDS (route ended after one pass)  -678.2  -173,590 -57.6  0        67357 16041.4 e3e6025
115 top     run 95's grid, columns padded 3 sites        place (scratch)                   -17.4   -35.9    -9.5   --       --    14263.8 8923032+
116 top     ``make top-gds``, columns padded 3 sites     global route, stopped (iter. 20)  -1.3    -1.3     -23.5  10982    --    16061.6 a124f70
117 top     run 95, ``make top-gds``, library removed    global route, route stopped       -649.3  -103,905 -86.9  0        --    16041.4 bdb172b
118 top     run 114, grids compared for IR drop          grid (scratch estimate)           --      --       --     --       --    --      bdb172b+
119 top     run 114, repair on the global route          global route (scratch), repaired  -531.0  -4,663   -39.7  --       --    --      bdb172b+
120 tile    empty folder, ``make tile-gds``              GDS and routed views              +12.1   0.0      +6.0   0        0     7,944.4 910513b
121 top     empty folder, ``make top-gds``               clock tree, global route stopped  +2.2    0.0      -24.0  --       --    16041.4 910513b
122 tile    RTL of c3e181a, 10 threads                   global route, overflow 96 left    +2.2    0.0      +3.3   96       --    --      c3e181a+
123 tile    as 122, corner at 70% in global placement    GDS and routed views              +4.8    0.0      +6.1   0        0     7,971.0 1d69162+
124 top     RTL of c3e181a, views of run 123             clock tree, global route stopped  -25.9   -227.5   -23.9  --       --    16064.4 d598635
125 top     run 124's tree, ``make top-gds``             GDS (route ended after one pass)  -445.3  -61,242  -134.7 0        67180 16064.4 7f249fa
=== ======= ============================================ ================================= ======= ======== ====== ======== ===== ======= =========

Records:

* ``tile_place_rtl.rst``: runs 3 to 5, 7, 8 and 11, the ABC script and the tile's long paths.
* ``tile_slots.rst``: cell counts at 3 to 6 ray slots.
* ``top_place.rst``: runs 2, 6, 9, 10, 15, 18 to 25, 28 to 30, 33 to 36, 38, 39, 43 to 49 and 54, the top's placement, the registers fixed in its columns, its first clock tree and global route, and its scan shift.
* ``scan_chains.rst``: runs 12 to 14, the scan chains stitched after global placement.
* ``flow_checks.rst``: the stage checks, each seen failing on a bad input.
* ``tile_route.rst``: runs 26, 27, 31, 32, 40 to 42, 50, 53, 80, 120, 122 and 123, the tile's clock tree, routing and ECO, and the tile's mutant draw on the final bench, and the tile's sign-off on run 123.
* ``top_clock.rst``: runs 37, 51, 52, 55 to 57 and 107 to 112, the top's own clock trunk, two diagnostic global routes, and the gated branches brought together.
* ``top_route.rst``: runs 58 to 105, 114 to 119, 121, 124 and 125, the columns widened, the single clock gates balanced, the group registers fixed beside their groups, the top's global route and its first detailed route, and run 125's sign-off.
* ``top_flat_timing.rst``: the flat timing check on run 105, its drivers without parasitics traced and the SPEF read once, and the check on run 125.
* ``signoff.csv``: generated by ``signoff run signoff/rtu_tile.toml --record`` on run 123, the figures that later sign-off runs are held to.

Pictures: ``rtu_tile_placed.png`` (run 50's placement, with run 14's figures), ``rtu_top_placed.png`` (run 84),
``rtu_tile_routed.png`` (run 123), ``top_congestion_run37.png`` (run 37), ``rtu_top_congestion_run57.png`` (run 57),
``rtu_top_congestion_run79.png`` (run 79), ``rtu_top_congestion_run94.png`` (run 94) and ``rtu_top_congestion.png`` (run 101).
